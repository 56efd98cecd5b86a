// Evaluate-only delay queue

module cdp_eval_delay
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic in_valid,
  input  logic [LINE_BITS-1:0] in_line,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic [SIG_BITS-1:0] in_sig,

  input  logic [15:0] delay,

  output logic out_valid,
  output logic [LINE_BITS-1:0] out_line,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic [SIG_BITS-1:0] out_sig,
  input  logic out_ready,

  output logic ev_drop
);

  localparam int ENTRIES = 16;

  typedef struct packed {
    logic [15:0] stamp;
    logic [LINE_BITS-1:0] line;
    logic [SLOT_BITS-1:0] slot;
    logic [SIG_BITS-1:0] sig;
  } held_t;

  // Cycle count for time stamps
  logic [15:0] now_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 16'd1;
    end
  end

  // Ring of held lines
  held_t held_q [ENTRIES];
  logic [3:0] head_q;
  logic [3:0] tail_q;
  logic [4:0] count_q;

  held_t head;
  logic [15:0] waited;
  logic pop;
  logic push;
  logic full;

  assign head = held_q[head_q];
  assign waited = now_q - head.stamp;
  assign out_valid = (count_q != '0) && (waited >= delay);
  assign out_line = head.line;
  assign out_slot = head.slot;
  assign out_sig = head.sig;

  assign pop = out_valid && out_ready;
  assign full = count_q == 5'(ENTRIES);
  assign push = in_valid && (!full || pop);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + 4'(pop);
      tail_q <= tail_q + 4'(push);
      count_q <= count_q + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      held_q[tail_q] <= '{stamp: now_q, line: in_line, slot: in_slot, sig: in_sig};
    end
  end

  // Drop when every entry is taken
  logic ev_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ev_drop_q <= 1'b0;
    end else begin
      ev_drop_q <= in_valid && !push;
    end
  end

  assign ev_drop = ev_drop_q;

endmodule
