// Four-state reset test
`timescale 1ns / 1ps

module four_state_tb;

  // The core clock period comes from the design file, as +period_ns
  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "four_state: no +period_ns given");
    end
  end
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic ctrl_phase = 1'b0;
  logic [15:0] scan_out;
  logic pf_valid;
  logic [33:0] pf_line;
  logic tlb_req_valid;
  logic [35:0] tlb_req_vpage;
  logic tlb_resp_ready;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  int cycle = 0;
  int unknown = 0;

  // Inputs other than clock, resets and phase stay low
`ifdef CDP_TLB_SETS_256
  glomma_cdp_tlb2k dut (
`else
  glomma_cdp dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_phase(ctrl_phase),
    .fill_valid(1'b0),
    .fill_data('0),
    .fill_paddr('0),
    .fill_vpage('0),
    .fill_sig('0),
    .dmd_valid(1'b0),
    .dmd_line('0),
    .pf_valid(pf_valid),
    .pf_line(pf_line),
    .pf_ready(1'b0),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_vpage(tlb_req_vpage),
    .tlb_req_ready(1'b0),
    .tlb_resp_valid(1'b0),
    .tlb_resp_vpage('0),
    .tlb_resp_ppage('0),
    .tlb_resp_fault(1'b0),
    .tlb_resp_ready(tlb_resp_ready),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr('0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b0),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr('0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b0),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(period_ns / 2.0) clk = ~clk;

  // Drive the control clock's phase, high in every second core cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ctrl_phase <= (cycle % 2 == 0);
  end

  // Sample the control outputs between edges, once reset has acted
  always @(negedge clk) begin
    logic [31:0] controls;
    controls = {pf_valid, tlb_req_valid, tlb_resp_ready, axi_awready, axi_wready, axi_bvalid,
                axi_arready, axi_rvalid, axi_bresp, axi_rresp, scan_out};
    if (cycle >= SETTLE_CYCLES && $isunknown(controls)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four_state: cycle %0d: unknown control output %b", cycle, controls);
      end
    end
  end

  initial begin
    $display("four_state: both resets asserted for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    $display("four_state: resets released at cycle %0d", cycle);
    repeat (RUN_CYCLES) @(posedge clk);
    if (unknown == 0) begin
      $display("four_state: PASS no unknown control output in %0d cycles", cycle - SETTLE_CYCLES);
    end else begin
      $error("four_state: FAIL %0d samples with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
