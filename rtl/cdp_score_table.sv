// Score table and chase mask

module cdp_score_table
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic credit_valid,
  input  logic [SIG_BITS-1:0] credit_sig,
  input  logic [SLOT_BITS-1:0] credit_slot,

  input  logic demand,
  input  logic [15:0] round_length,
  input  logic [3:0] threshold,
  input  logic [3:0] margin,

  input  logic [SIG_BITS-1:0] mask_sig,
  output logic [7:0] mask_bits,

  input  bist_t bist,
  output logic bist_fail,

  output logic ev_credit_drop,
  output logic ev_round
);

  localparam int QUEUE_ENTRIES = 8;
  localparam int ROWS = 256;
  localparam int SLOTS = 8;

  typedef logic [SLOTS-1:0][3:0] scores_t;

  function automatic logic [3:0] add_saturate(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[4] ? 4'hF : sum[3:0];
  endfunction

  // Macro port owners
  logic rmw_write_q;
  logic sweep_read;
  logic rmw_read;

  // Credit queue, oldest entry first
  logic [SIG_BITS-1:0] queue_sig_q [QUEUE_ENTRIES];
  scores_t queue_count_q [QUEUE_ENTRIES];
  logic [3:0] queue_used_q;

  // Merge the credit into a queued entry of its signature
  logic merge_hit;
  logic [2:0] merge_index;
  logic credit_drop;

  always_comb begin
    merge_hit = 1'b0;
    merge_index = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if ((4'(i) < queue_used_q) && !((i == 0) && rmw_read) && (queue_sig_q[i] == credit_sig)) begin
        merge_hit = 1'b1;
        merge_index = 3'(i);
      end
    end
  end

  // Shift out the popped head, merge or append the credit
  logic [SIG_BITS-1:0] queue_sig_next [QUEUE_ENTRIES];
  scores_t queue_count_next [QUEUE_ENTRIES];
  logic [3:0] queue_used_after_pop;
  logic append;

  assign queue_used_after_pop = queue_used_q - 4'(rmw_read);
  assign append = credit_valid && !merge_hit && (queue_used_after_pop != 4'(QUEUE_ENTRIES));
  assign credit_drop = credit_valid && !merge_hit && (queue_used_after_pop == 4'(QUEUE_ENTRIES));

  always_comb begin
    int source;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      source = rmw_read ? i + 1 : i;
      if (source < QUEUE_ENTRIES) begin
        queue_sig_next[i] = queue_sig_q[source];
        queue_count_next[i] = queue_count_q[source];
      end else begin
        queue_sig_next[i] = queue_sig_q[i];
        queue_count_next[i] = queue_count_q[i];
      end
      if (credit_valid && merge_hit && (3'(source) == merge_index) && (source < QUEUE_ENTRIES)) begin
        queue_count_next[i][credit_slot] = add_saturate(queue_count_q[source][credit_slot], 4'd1);
      end
      if (append && (4'(i) == queue_used_after_pop)) begin
        queue_sig_next[i] = credit_sig;
        queue_count_next[i] = '0;
        queue_count_next[i][credit_slot] = 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_used_q <= '0;
    end else begin
      queue_used_q <= queue_used_after_pop + 4'(append);
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_read || credit_valid) begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        queue_sig_q[i] <= queue_sig_next[i];
        queue_count_q[i] <= queue_count_next[i];
      end
    end
  end

  // Round length, never below the minimum
  logic [15:0] round_limit;
  logic [15:0] demand_count_q;
  logic round_end;
  logic sweep_active_q;
  logic [7:0] sweep_row_q;

  assign round_limit = (round_length < ROUND_MIN) ? ROUND_MIN : round_length;
  assign round_end = demand && (demand_count_q >= round_limit - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      demand_count_q <= '0;
    end else if (demand) begin
      demand_count_q <= round_end ? 16'd0 : demand_count_q + 16'd1;
    end
  end

  // Share the port between the sweep and credits, turn by turn
  logic last_sweep_q;

  assign sweep_read = !rmw_write_q && sweep_active_q && (!last_sweep_q || (queue_used_q == '0));
  assign rmw_read = !rmw_write_q && !sweep_read && (queue_used_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      last_sweep_q <= 1'b0;
    end else if (sweep_read || rmw_read) begin
      last_sweep_q <= sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sweep_active_q <= 1'b0;
      sweep_row_q <= '0;
    end else if (sweep_read) begin
      sweep_active_q <= sweep_row_q != 8'(ROWS - 1);
      sweep_row_q <= sweep_row_q + 8'd1;
    end else if (round_end) begin
      sweep_active_q <= 1'b1;
    end
  end

  // Read-modify-write registers
  logic [SIG_BITS-1:0] rmw_sig_q;
  scores_t rmw_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rmw_write_q <= 1'b0;
    end else begin
      rmw_write_q <= rmw_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_read) begin
      rmw_sig_q <= queue_sig_q[0];
      rmw_count_q <= queue_count_q[0];
    end
  end

  // Stale rows read as zero until their next credit. Thirty-two rows share
  // one load enable, so that synthesis gates the clock of each group on it;
  // the rows of a group that neither the sweep nor a write names load their
  // own value.
  logic [ROWS-1:0] stale_q;
  logic [ROWS-1:0] stale_next;
  logic [ROWS/32-1:0] stale_load;
  logic stale_clear;

  assign stale_clear = !rst_n || flush;

  always_comb begin
    for (int g = 0; g < ROWS / 32; g++) begin
      stale_load[g] = stale_clear || (sweep_read && (sweep_row_q[7:5] == 3'(g)))
          || (rmw_write_q && (rmw_sig_q[7:5] == 3'(g)));
    end
    for (int r = 0; r < ROWS; r++) begin
      if (stale_clear) begin
        stale_next[r] = 1'b0;
      end else if (sweep_read && (sweep_row_q == 8'(r))) begin
        stale_next[r] = 1'b1;
      end else if (rmw_write_q && (rmw_sig_q == 8'(r))) begin
        stale_next[r] = 1'b0;
      end else begin
        stale_next[r] = stale_q[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < ROWS / 32; g++) begin
      if (stale_load[g]) begin
        stale_q[32*g +: 32] <= stale_next[32*g +: 32];
      end
    end
  end

  // Score macro
  scores_t score_rdata;
  scores_t rmw_base;
  scores_t rmw_result;
  logic score_ce;
  logic [7:0] score_addr;

  assign rmw_base = stale_q[rmw_sig_q] ? '0 : score_rdata;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rmw_result[s] = add_saturate(rmw_base[s], rmw_count_q[s]);
    end
  end

  assign score_ce = rmw_write_q || sweep_read || rmw_read;

  always_comb begin
    if (rmw_write_q) begin
      score_addr = rmw_sig_q;
    end else if (sweep_read) begin
      score_addr = sweep_row_q;
    end else begin
      score_addr = queue_sig_q[0];
    end
  end

  cdp_sram #(.DEPTH(ROWS), .WIDTH(32)) u_score (
    .clk(clk),
    .ce(score_ce),
    .we(rmw_write_q),
    .addr(score_addr),
    .wdata(rmw_result),
    .rdata(score_rdata),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // Sweep stage 2: clear stale scores
  logic capture_valid_q;
  logic capture_stale_q;
  logic [7:0] capture_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= sweep_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_read) begin
      capture_stale_q <= stale_q[sweep_row_q];
      capture_row_q <= sweep_row_q;
    end
  end

  logic best_valid_q;
  scores_t best_scores_q;
  logic [7:0] best_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      best_valid_q <= 1'b0;
    end else begin
      best_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      best_scores_q <= capture_stale_q ? '0 : score_rdata;
      best_row_q <= capture_row_q;
    end
  end

  // Sweep stage 3: best score and keep floor
  logic [3:0] best;
  logic [3:0] floor;

  always_comb begin
    best = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (best_scores_q[s] > best) begin
        best = best_scores_q[s];
      end
    end
    floor = (best > margin) ? best - margin : 4'd0;
  end

  logic keep_valid_q;
  scores_t keep_scores_q;
  logic [3:0] keep_floor_q;
  logic [7:0] keep_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      keep_valid_q <= 1'b0;
    end else begin
      keep_valid_q <= best_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid_q) begin
      keep_scores_q <= best_scores_q;
      keep_floor_q <= floor;
      keep_row_q <= best_row_q;
    end
  end

  // Sweep stage 4: chase-mask row
  logic [7:0] keep;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      keep[s] = (keep_scores_q[s] >= keep_floor_q) && (keep_scores_q[s] >= threshold);
    end
  end

  logic [7:0] mask_q [ROWS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!rst_n || flush) begin
        mask_q[r] <= '1;
      end else if (keep_valid_q && (keep_row_q == 8'(r))) begin
        mask_q[r] <= keep;
      end
    end
  end

  assign mask_bits = mask_q[mask_sig];

  // Events
  logic ev_credit_drop_q;
  logic ev_round_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ev_credit_drop_q <= 1'b0;
      ev_round_q <= 1'b0;
    end else begin
      ev_credit_drop_q <= credit_drop;
      ev_round_q <= keep_valid_q && (keep_row_q == 8'(ROWS - 1));
    end
  end

  assign ev_credit_drop = ev_credit_drop_q;
  assign ev_round = ev_round_q;

endmodule
