// Macro wrapper

module cdp_sram
  import cdp_pkg::*;
#(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32
) (
  input logic clk,
  input logic ce,
  input logic we,
  input logic [$clog2(DEPTH)-1:0] addr,
  input logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input bist_t bist,
  output logic bist_fail
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  bist_t test_q;
  logic bist_in_range;
  logic macro_ce;
  logic macro_we;
  logic [ADDR_BITS-1:0] macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic check_q;
  logic expect_q;
  logic fail_q;

  // The test bus is registered here, beside the macro, so that its select
  // drives only this wrapper's muxes and the bus may cross the block in a
  // full cycle. It needs no reset, because it copies a bus that has one.
  always_ff @(posedge clk) begin
    test_q <= bist;
  end

  // select the test bus while BIST runs
  assign bist_in_range = 32'(test_q.addr) < DEPTH;
  assign macro_ce = test_q.active ? (test_q.ce & bist_in_range) : ce;
  assign macro_we = test_q.active ? test_q.we : we;
  assign macro_addr = test_q.active ? test_q.addr[ADDR_BITS-1:0] : addr;
  assign macro_wdata = test_q.active ? {WIDTH{test_q.write_bit}} : wdata;

  // pick the macro by shape
  if (DEPTH == 256 && WIDTH == 32) begin : g_macro
    fakeram7_256x32 u_macro (
      .rd_out(rdata),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(macro_wdata),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end else if (DEPTH == 256 && WIDTH == 34) begin : g_macro
    fakeram7_256x34 u_macro (
      .rd_out(rdata),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(macro_wdata),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_macro
    fakeram7_128x64 u_macro (
      .rd_out(rdata),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(macro_wdata),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end else if (DEPTH == 64 && WIDTH == 256) begin : g_macro
    fakeram7_64x256 u_macro (
      .rd_out(rdata),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(macro_wdata),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end else if (DEPTH == 256 && WIDTH == 256) begin : g_macro
    fakeram7_256x256 u_macro (
      .rd_out(rdata),
      .addr_in(macro_addr),
      .we_in(macro_we),
      .wd_in(macro_wdata),
      .clk(clk),
      .ce_in(macro_ce)
    );
  end

  // compare test reads one cycle later
  always_ff @(posedge clk) begin
    check_q <= test_q.active & test_q.ce & ~test_q.we & test_q.check & bist_in_range;
    expect_q <= test_q.expect_bit;
    fail_q <= check_q & (rdata != {WIDTH{expect_q}});
  end

  assign bist_fail = fail_q;

endmodule
