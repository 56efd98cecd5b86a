// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int flops;
  int cycles;
  int errors = 0;

  // Functional inputs stay low; the resets stay released
`ifdef CDP_TLB_SETS_256
  glomma_cdp_tlb2k dut (
`else
  glomma_cdp dut (
`endif
    .clk(clk),
    .rst_n(1'b1),
    .ctrl_rst_n(1'b1),
    .ctrl_phase(1'b0),
    .fill_valid(1'b0),
    .fill_data('0),
    .fill_paddr('0),
    .fill_vpage('0),
    .fill_sig('0),
    .dmd_valid(1'b0),
    .dmd_line('0),
    .pf_valid(),
    .pf_line(),
    .pf_ready(1'b0),
    .tlb_req_valid(),
    .tlb_req_vpage(),
    .tlb_req_ready(1'b0),
    .tlb_resp_valid(1'b0),
    .tlb_resp_vpage('0),
    .tlb_resp_ppage('0),
    .tlb_resp_fault(1'b0),
    .tlb_resp_ready(),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_awaddr('0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_bresp(),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_araddr('0),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_rdata(),
    .axi_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    int total;
    int shortest;
    int longest;
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan_shift: FAIL no +flops given");
    end
    cycles = 2 * (flops / CHAINS + 1) + 32;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: FAIL %0d flops need more than %0d cycles", flops, MAX_CYCLES);
    end

    // Shift random bits in behind an unknown one; the flops start unknown
    $display("scan_shift: shifting %0d cycles through %0d chains of %0d flops in all", cycles, CHAINS, flops);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = CHAINS'($urandom);
      driven[t] = scan_in;
    end

    // A chain's length is the first cycle at which its output is known, and
    // from then on the output repeats the input, inverted through an odd
    // number of QN outputs.
    total = 0;
    shortest = MAX_CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      logic inverted;
      length = 0;
      while (length < cycles && $isunknown(seen[length][chain])) length++;
      if (length >= cycles) begin
        $display("scan_shift: chain %0d: output never known", chain);
        errors++;
        continue;
      end
      inverted = seen[length][chain] ^ driven[0][chain];
      mismatches = 0;
      for (int t = length; t < cycles; t++) begin
        if (seen[t][chain] !== (driven[t - length][chain] ^ inverted)) mismatches++;
      end
      $display("scan_shift: chain %0d: %0d flops, %s, %0d mismatches", chain, length,
               inverted ? "inverting" : "non-inverting", mismatches);
      if (mismatches != 0) errors++;
      if (inverted != length[0]) begin
        $display("scan_shift: chain %0d: polarity does not match %0d QN outputs", chain, length);
        errors++;
      end
      total += length;
      shortest = length < shortest ? length : shortest;
      longest = length > longest ? length : longest;
    end

    if (total != flops) begin
      $display("scan_shift: chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end
    if (longest - shortest > 1) begin
      $display("scan_shift: chain lengths %0d to %0d are not balanced", shortest, longest);
      errors++;
    end
    if (errors == 0) begin
      $display("scan_shift: PASS %0d flops in %0d chains of %0d to %0d", total, CHAINS, shortest, longest);
    end else begin
      $error("scan_shift: FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
