// Prefetch request queue

module cdp_request_queue
  import cdp_pkg::*;
#(
  parameter int INDEX_BITS = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic flush,
  input  logic flush_cmd,

  input  logic enq_write,
  input  logic enq_commit,
  input  logic [LINE_BITS-1:0] enq_line,
  input  logic [INDEX_BITS-1:0] enq_index,
  output logic full,

  output logic pf_valid,
  output logic [LINE_BITS-1:0] pf_line,
  input  logic pf_ready,

  output logic sent_valid,
  output logic [INDEX_BITS-1:0] sent_index,
  output logic release_valid,
  output logic [INDEX_BITS-1:0] release_index,

  output logic ev_prefetch,
  output logic ev_request_discard
);

  localparam int DEPTH = 8;

  // queue storage
  logic [LINE_BITS-1:0] line_q [DEPTH];
  logic [INDEX_BITS-1:0] index_q [DEPTH];
  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [3:0] count_q;
  logic [3:0] discard_q;

  // port register
  logic pf_valid_q;
  logic [LINE_BITS-1:0] pf_line_q;
  logic [INDEX_BITS-1:0] pf_index_q;
  logic pf_tracked_q;

  logic ev_prefetch_q;
  logic ev_discard_q;

  logic empty;
  logic discarding;
  logic pop_discard;
  logic pf_advance;
  logic take;
  logic pop;
  logic push;
  logic handshake;

  assign full = count_q[3];
  assign empty = (count_q == 4'd0);

  // discard the entries that were queued when the flush came, one a cycle
  assign discarding = flush | (discard_q != 4'd0);
  assign pop_discard = discarding & ~empty;

  // load the port register when it is empty or taken this cycle
  assign pf_advance = ~pf_valid_q | pf_ready;
  assign take = pf_advance & run & ~empty & ~discarding & ~flush_cmd;
  assign pop = take | pop_discard;
  assign push = enq_commit & ~full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= head_q + 3'd1;
      end
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (enq_write && !full) begin
      line_q[tail_q] <= enq_line;
      index_q[tail_q] <= enq_index;
    end
  end

  // the tracker allocates nothing in a flush cycle, so every entry left is unsent
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      discard_q <= '0;
    end else if (flush_cmd) begin
      discard_q <= count_q - {3'd0, pop_discard};
    end else if (pop_discard) begin
      discard_q <= discard_q - 4'd1;
    end
  end

  assign release_valid = pop_discard;
  assign release_index = index_q[head_q];

  // port register keeps an offered beat through a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid_q <= 1'b0;
    end else if (pf_advance) begin
      pf_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pf_line_q <= line_q[head_q];
      pf_index_q <= index_q[head_q];
    end
  end

  // after a flush the beat no longer names an in-flight entry
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pf_tracked_q <= 1'b0;
    end else if (take) begin
      pf_tracked_q <= 1'b1;
    end
  end

  assign pf_valid = pf_valid_q & rst_n;
  assign pf_line = pf_line_q;

  assign handshake = pf_valid & pf_ready;
  assign sent_valid = handshake & pf_tracked_q;
  assign sent_index = pf_index_q;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_prefetch_q <= 1'b0;
      ev_discard_q <= 1'b0;
    end else begin
      ev_prefetch_q <= handshake;
      ev_discard_q <= pop_discard;
    end
  end

  assign ev_prefetch = ev_prefetch_q;
  assign ev_request_discard = ev_discard_q;

endmodule
