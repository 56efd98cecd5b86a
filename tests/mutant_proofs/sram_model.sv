// Macro wrapper for equivalence proofs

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

  (* ram_style = "block" *) logic [WIDTH-1:0] rows [DEPTH];

  always_ff @(posedge clk) begin
    if (ce) begin
      rdata <= rows[addr];
      if (we) begin
        rows[addr] <= wdata;
      end
    end
  end

  assign bist_fail = 1'b0;

endmodule
