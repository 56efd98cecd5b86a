// Reset synchronizer whose second stage is never loaded

module cdp_reset_sync (
  input logic clk,
  input logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
  end

  assign rst_out_n = stage2_q;

endmodule
