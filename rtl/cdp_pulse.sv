// Command pulse

module cdp_pulse (
  input logic clk,
  input logic rst_n,
  input logic level,
  output logic pulse
);

  logic level_q;
  logic pulse_q;

  // detect the rising edge of the control-domain level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= 1'b0;
      pulse_q <= 1'b0;
    end else begin
      level_q <= level;
      pulse_q <= level & ~level_q;
    end
  end

  assign pulse = pulse_q;

endmodule
