// Control clock divider

module cdp_clock_div (
  input logic clk,
  input logic ctrl_phase,
  input logic test_enable,
  input logic rst_n,
  input logic clear_error,
  output logic ctrl_clk,
  output logic phase_error
);

  logic phase_q;
  logic error_q;

  // The phase flop has no reset, so the control clock keeps running through a
  // core reset.
  always_ff @(posedge clk) begin
    phase_q <= ctrl_phase;
  end

  // pass the edge that follows each fabric phase
  cdp_clock_gate u_gate (
    .clk(clk),
    .enable(~phase_q),
    .test_enable(test_enable),
    .gated_clk(ctrl_clk)
  );

  // flag a phase that fails to alternate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else if (clear_error) begin
      error_q <= 1'b0;
    end else if (ctrl_phase == phase_q) begin
      error_q <= 1'b1;
    end
  end

  assign phase_error = error_q;

endmodule
