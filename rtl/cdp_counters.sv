// Event counters

module cdp_counters
  import cdp_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [NUM_EVENTS-1:0][1:0] increment,
  output logic [NUM_EVENTS-1:0][31:0] count
);

  logic [NUM_EVENTS-1:0][1:0] increment_q;
  logic [NUM_EVENTS-1:0][31:0] count_q;

  // Register the increments first, because the events come from units placed
  // across the whole block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // count with wrap-around
  for (genvar i = 0; i < NUM_EVENTS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[i] <= '0;
      end else if (increment_q[i] != 2'd0) begin
        count_q[i] <= count_q[i] + 32'(increment_q[i]);
      end
    end
  end

  assign count = count_q;

endmodule
