// Prefetch tracker

module cdp_tracker
  import cdp_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic flush,
  input  logic flush_cmd,

  input  logic in_valid,
  input  logic [LINE_BITS-1:0] in_pline,
  input  cand_t in_cand,
  output logic in_ready,

  input  logic match_valid,
  input  logic [LINE_BITS-1:0] match_line,
  output logic match_hit,
  output logic [VHI_BITS-1:0] match_vhi,
  output logic [SIG_BITS-1:0] match_sig,
  output logic [DEPTH_BITS-1:0] match_depth,

  output logic log_valid,
  output logic [LINE_BITS-1:0] log_line,
  output logic [SLOT_BITS-1:0] log_slot,
  output logic [SIG_BITS-1:0] log_sig,

  output logic eval_valid,
  output logic [LINE_BITS-1:0] eval_line,
  output logic [SLOT_BITS-1:0] eval_slot,
  output logic [SIG_BITS-1:0] eval_sig,

  output logic [15:0] pf_latency,

  output logic pf_valid,
  output logic [LINE_BITS-1:0] pf_line,
  input  logic pf_ready,

  input  logic [15:0] timeout,
  input  logic [7:0] filter_age,

  input  bist_t bist,
  output logic [1:0] bist_fail,

  output logic ev_completion,
  output logic ev_filter_hit,
  output logic ev_filter_lost_lookup,
  output logic ev_filter_lost_insert,
  output logic ev_inflight_hit,
  output logic ev_inflight_full,
  output logic ev_prefetch,
  output logic ev_timeout,
  output logic ev_eval_only,
  output logic ev_request_discard
);

  localparam int INDEX_BITS = $clog2(INFLIGHT_ENTRIES);

  // I2 stage
  logic i2_valid_q;
  logic [LINE_BITS-1:0] i2_line_q;
  cand_t i2_cand_q;

  // evaluate-only port
  logic eval_valid_q;
  logic [LINE_BITS-1:0] eval_line_q;
  logic [SLOT_BITS-1:0] eval_slot_q;
  logic [SIG_BITS-1:0] eval_sig_q;

  logic ev_filter_hit_q;
  logic ev_inflight_hit_q;
  logic ev_inflight_full_q;
  logic ev_eval_only_q;

  logic table_full;
  logic queue_full;
  logic stall;
  logic i2_live;
  logic i2_go;
  logic filter_found;
  logic inflight_hit;
  logic allocate;
  logic eval_pass;
  logic [INDEX_BITS-1:0] free_index;
  logic sent_valid;
  logic [INDEX_BITS-1:0] sent_index;
  logic release_valid;
  logic [INDEX_BITS-1:0] release_index;

  // stall a prefetch candidate while the table or the request queue is full
  assign stall = i2_valid_q & ~i2_cand_q.eval_only & (table_full | queue_full);
  assign in_ready = ~i2_valid_q | ~stall;

  // I2 register, emptied by a TLB flush
  always_ff @(posedge clk) begin
    if (!rst_n || flush || flush_cmd) begin
      i2_valid_q <= 1'b0;
    end else if (in_ready) begin
      i2_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      i2_line_q <= in_pline;
      i2_cand_q <= in_cand;
    end
  end

  // issued-line filter, read in I1 and compared in I2
  cdp_issue_filter u_issue_filter (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .filter_age(filter_age),
    .lookup_valid(in_valid & in_ready),
    .lookup_line(in_pline),
    .check_line(i2_line_q),
    .found(filter_found),
    .insert_write(i2_valid_q),
    .insert_commit(allocate),
    .bist(bist),
    .bist_fail(bist_fail),
    .ev_lost_lookup(ev_filter_lost_lookup),
    .ev_lost_insert(ev_filter_lost_insert)
  );

  // decide the candidate: filtered, logged for evaluation, dropped or allocated
  assign i2_live = i2_valid_q & ~flush_cmd & ~flush;
  assign i2_go = i2_live & ~stall;
  assign eval_pass = i2_go & i2_cand_q.eval_only & ~filter_found;
  assign allocate = i2_go & ~i2_cand_q.eval_only & ~filter_found & ~inflight_hit;

  cdp_inflight #(
    .ENTRIES(INFLIGHT_ENTRIES),
    .INDEX_BITS(INDEX_BITS)
  ) u_inflight (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .timeout(timeout),
    .check_line(i2_line_q),
    .check_hit(inflight_hit),
    .full(table_full),
    .free_index(free_index),
    .write_enable(i2_valid_q),
    .allocate(allocate),
    .alloc_vhi(i2_cand_q.vline[VLINE_BITS-1:VLINE_BITS-VHI_BITS]),
    .alloc_sig(i2_cand_q.sig),
    .alloc_depth(i2_cand_q.depth),
    .alloc_slot(i2_cand_q.slot),
    .sent_valid(sent_valid),
    .sent_index(sent_index),
    .release_valid(release_valid),
    .release_index(release_index),
    .match_valid(match_valid),
    .match_line(match_line),
    .match_hit(match_hit),
    .match_vhi(match_vhi),
    .match_sig(match_sig),
    .match_depth(match_depth),
    .log_valid(log_valid),
    .log_line(log_line),
    .log_slot(log_slot),
    .log_sig(log_sig),
    .pf_latency(pf_latency),
    .ev_completion(ev_completion),
    .ev_timeout(ev_timeout)
  );

  cdp_request_queue #(
    .INDEX_BITS(INDEX_BITS)
  ) u_request_queue (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .flush(flush),
    .flush_cmd(flush_cmd),
    .enq_write(i2_valid_q),
    .enq_commit(allocate),
    .enq_line(i2_line_q),
    .enq_index(free_index),
    .full(queue_full),
    .pf_valid(pf_valid),
    .pf_line(pf_line),
    .pf_ready(pf_ready),
    .sent_valid(sent_valid),
    .sent_index(sent_index),
    .release_valid(release_valid),
    .release_index(release_index),
    .ev_prefetch(ev_prefetch),
    .ev_request_discard(ev_request_discard)
  );

  // evaluate-only port register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      eval_valid_q <= 1'b0;
    end else begin
      eval_valid_q <= eval_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (eval_pass) begin
      eval_line_q <= i2_line_q;
      eval_slot_q <= i2_cand_q.slot;
      eval_sig_q <= i2_cand_q.sig;
    end
  end

  assign eval_valid = eval_valid_q;
  assign eval_line = eval_line_q;
  assign eval_slot = eval_slot_q;
  assign eval_sig = eval_sig_q;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_filter_hit_q <= 1'b0;
      ev_inflight_hit_q <= 1'b0;
      ev_inflight_full_q <= 1'b0;
      ev_eval_only_q <= 1'b0;
    end else begin
      ev_filter_hit_q <= i2_go & filter_found;
      ev_inflight_hit_q <= i2_go & ~i2_cand_q.eval_only & ~filter_found & inflight_hit;
      ev_inflight_full_q <= i2_live & ~i2_cand_q.eval_only & table_full;
      ev_eval_only_q <= eval_pass;
    end
  end

  assign ev_filter_hit = ev_filter_hit_q;
  assign ev_inflight_hit = ev_inflight_hit_q;
  assign ev_inflight_full = ev_inflight_full_q;
  assign ev_eval_only = ev_eval_only_q;

endmodule
