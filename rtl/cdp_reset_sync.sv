// Reset synchronizer

module cdp_reset_sync (
  input logic clk,
  input logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Both edges of the reset pass two plain flops. The kit's scan flops have no
  // asynchronous clear, so assertion is synchronized like release.
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  assign rst_out_n = stage2_q;

endmodule
