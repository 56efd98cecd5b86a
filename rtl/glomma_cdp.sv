// Content-directed prefetcher. The 2,048-entry TLB derivative has the same
// ports under its own name, so that a chip can never take one for the other.

`ifdef CDP_TLB_SETS_256
module glomma_cdp_tlb2k
`else
module glomma_cdp
`endif
  import cdp_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 44
) (
  input logic clk,
  input logic rst_n,
  input logic ctrl_rst_n,
  input logic ctrl_phase,

  // fill observation
  input logic fill_valid,
  input logic [511:0] fill_data,
  input logic [39:0] fill_paddr,
  input logic [35:0] fill_vpage,
  input logic [7:0] fill_sig,

  // demand monitor
  input logic dmd_valid,
  input logic [33:0] dmd_line,

  // prefetch requests
  output logic pf_valid,
  output logic [33:0] pf_line,
  input logic pf_ready,

  // TLB request and response
  output logic tlb_req_valid,
  output logic [35:0] tlb_req_vpage,
  input logic tlb_req_ready,
  input logic tlb_resp_valid,
  input logic [35:0] tlb_resp_vpage,
  input logic [27:0] tlb_resp_ppage,
  input logic tlb_resp_fault,
  output logic tlb_resp_ready,

  // AXI4-Lite on the control clock
  input logic axi_awvalid,
  output logic axi_awready,
  input logic [11:0] axi_awaddr,
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // test
  input logic scan_en,
  input logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic ctrl_clk;
  logic core_rst_n;
  logic ctrl_sync_rst_n;
  logic phase_error;

  // configuration and commands
  logic ctrl_enable;
  logic [15:0] timeout;
  logic [15:0] round_length;
  logic [3:0] threshold;
  logic [3:0] margin;
  logic [7:0] filter_age;
  logic bist_start_level;
  logic tlb_flush_level;
  logic clear_error_level;
  logic bist_start;
  logic flush_cmd;
  logic clear_error;

  // startup and memory test
  logic run;
  logic flush;
  bist_t bist;
  logic bist_busy;
  logic bist_done;
  logic [NUM_MACROS-1:0] bist_result;
  logic [NUM_MACROS-1:0] bist_fail;
  logic scan_enable;

  // scanner to tracker and slot filter
  logic match_valid;
  logic [33:0] match_line;
  logic match_hit;
  logic [11:0] match_vhi;
  logic [7:0] match_sig;
  logic [2:0] match_depth;
  logic [7:0] mask_sig;
  logic [7:0] mask_bits;
  logic [1:0] cand_valid;
  cand_t cand0;
  cand_t cand1;

  // queue to TLB to tracker
  logic queue_valid;
  cand_t queue_cand;
  logic queue_ready;
  logic tlb_out_valid;
  logic [33:0] tlb_out_pline;
  cand_t tlb_out_cand;
  logic tracker_ready;
  logic flush_busy;

  // tracker to slot filter
  logic log_valid;
  logic [33:0] log_line;
  logic [2:0] log_slot;
  logic [7:0] log_sig;
  logic eval_valid;
  logic [33:0] eval_line;
  logic [2:0] eval_slot;
  logic [7:0] eval_sig;
  logic [15:0] pf_latency;

  // events
  logic ev_fill;
  logic ev_depth_drop;
  logic [1:0] ev_candidate;
  logic ev_demand;
  logic ev_rpt_hit;
  logic ev_rpt_lost_lookup;
  logic ev_rpt_lost_log;
  logic ev_credit_drop;
  logic ev_round;
  logic ev_eval_delay_drop;
  logic [1:0] ev_staging_drop;
  logic [1:0] ev_ring_drop;
  logic ev_tlb_hit;
  logic ev_tlb_miss;
  logic ev_tlb_request;
  logic ev_tlb_fault;
  logic ev_tlb_resp_discard;
  logic ev_completion;
  logic ev_filter_hit;
  logic ev_filter_lost_lookup;
  logic ev_filter_lost_insert;
  logic ev_inflight_hit;
  logic ev_inflight_full;
  logic ev_prefetch;
  logic ev_timeout;
  logic ev_eval_only;
  logic ev_request_discard;
  logic [NUM_EVENTS-1:0][1:0] events;
  logic [NUM_EVENTS-1:0][31:0] counters;

  // The scan chains are stitched in the layout.
  assign scan_out = '0;

  // core reset
  cdp_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  // control clock
  cdp_clock_div u_clock_div (
    .clk(clk),
    .ctrl_phase(ctrl_phase),
    .test_enable(scan_en),
    .rst_n(core_rst_n),
    .clear_error(clear_error),
    .ctrl_clk(ctrl_clk),
    .phase_error(phase_error)
  );

  // control reset
  cdp_reset_sync u_ctrl_reset_sync (
    .clk(ctrl_clk),
    .rst_in_n(ctrl_rst_n),
    .rst_out_n(ctrl_sync_rst_n)
  );

  // registers
  cdp_ctrl u_ctrl (
    .ctrl_clk(ctrl_clk),
    .rst_n(ctrl_sync_rst_n),
    .core_rst_n(core_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .running(run),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .phase_error(phase_error),
    .flush_busy(flush_busy),
    .counters(counters),
    .enable(ctrl_enable),
    .timeout(timeout),
    .round_length(round_length),
    .threshold(threshold),
    .margin(margin),
    .filter_age(filter_age),
    .bist_start(bist_start_level),
    .tlb_flush(tlb_flush_level),
    .clear_phase_error(clear_error_level)
  );

  // commands into the core clock
  cdp_pulse u_bist_pulse (
    .clk(clk),
    .rst_n(core_rst_n),
    .level(bist_start_level),
    .pulse(bist_start)
  );

  cdp_pulse u_flush_pulse (
    .clk(clk),
    .rst_n(core_rst_n),
    .level(tlb_flush_level),
    .pulse(flush_cmd)
  );

  cdp_pulse u_clear_pulse (
    .clk(clk),
    .rst_n(core_rst_n),
    .level(clear_error_level),
    .pulse(clear_error)
  );

  // startup and memory test
  cdp_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .timeout(timeout),
    .port_busy(pf_valid),
    .fail(bist_fail),
    .run(run),
    .flush(flush),
    .bist(bist),
    .busy(bist_busy),
    .done(bist_done),
    .result(bist_result)
  );

  // The scanner takes no fill while the last memory test has a failure.
  // The failure, the OR of the result bits, is registered beside the
  // scanner's enable gate, and CTRL.ENABLE goes straight from its register
  // into that gate, so that a configuration write still takes effect at
  // the edge at which axi_bvalid rises.
  logic bist_failed_q;
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_failed_q <= 1'b0;
    end else begin
      bist_failed_q <= |bist_result;
    end
  end
  assign scan_enable = ctrl_enable & ~bist_failed_q;

  // The result never changes while RUNNING is 1, so the registered failure
  // equals the OR of the result bits in every cycle in which the scanner
  // can take a fill, and the register loses no cycle. The two registers
  // here serve these checks alone.
  logic [NUM_MACROS-1:0] result_before;
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    result_before <= bist_result;
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (bist_result == result_before || !run);
      assert (bist_failed_q == |bist_result || !run);
    end
  end

  // fill scanner
  cdp_fill_scan u_fill_scan (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .flush(flush),
    .enable(scan_enable),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_paddr(fill_paddr),
    .fill_vpage(fill_vpage),
    .fill_sig(fill_sig),
    .match_valid(match_valid),
    .match_line(match_line),
    .match_hit(match_hit),
    .match_vhi(match_vhi),
    .match_sig(match_sig),
    .match_depth(match_depth),
    .mask_sig(mask_sig),
    .mask_bits(mask_bits),
    .cand_valid(cand_valid),
    .cand0(cand0),
    .cand1(cand1),
    .ev_fill(ev_fill),
    .ev_depth_drop(ev_depth_drop),
    .ev_candidate(ev_candidate)
  );

  // slot filter and learning
  cdp_slot_filter u_slot_filter (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .flush(flush),
    .dmd_valid(dmd_valid),
    .dmd_line(dmd_line),
    .mask_sig(mask_sig),
    .mask_bits(mask_bits),
    .log_valid(log_valid),
    .log_line(log_line),
    .log_slot(log_slot),
    .log_sig(log_sig),
    .eval_valid(eval_valid),
    .eval_line(eval_line),
    .eval_slot(eval_slot),
    .eval_sig(eval_sig),
    .pf_latency(pf_latency),
    .round_length(round_length),
    .threshold(threshold),
    .margin(margin),
    .bist(bist),
    .bist_fail(bist_fail[MACRO_SCORE:MACRO_RPT0]),
    .ev_demand(ev_demand),
    .ev_rpt_hit(ev_rpt_hit),
    .ev_rpt_lost_lookup(ev_rpt_lost_lookup),
    .ev_rpt_lost_log(ev_rpt_lost_log),
    .ev_credit_drop(ev_credit_drop),
    .ev_round(ev_round),
    .ev_eval_delay_drop(ev_eval_delay_drop)
  );

  // candidate queue
  cdp_cand_queue u_cand_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .enq_valid(cand_valid),
    .enq0(cand0),
    .enq1(cand1),
    .deq_valid(queue_valid),
    .deq(queue_cand),
    .deq_ready(queue_ready),
    .bist(bist),
    .bist_fail(bist_fail[MACRO_QUEUE1:MACRO_QUEUE0]),
    .ev_staging_drop(ev_staging_drop),
    .ev_ring_drop(ev_ring_drop)
  );

  // prefetch TLB
  cdp_tlb u_tlb (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .flush(flush),
    .flush_cmd(flush_cmd),
    .in_valid(queue_valid),
    .in_cand(queue_cand),
    .in_ready(queue_ready),
    .out_valid(tlb_out_valid),
    .out_pline(tlb_out_pline),
    .out_cand(tlb_out_cand),
    .out_ready(tracker_ready),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_vpage(tlb_req_vpage),
    .tlb_req_ready(tlb_req_ready),
    .tlb_resp_valid(tlb_resp_valid),
    .tlb_resp_vpage(tlb_resp_vpage),
    .tlb_resp_ppage(tlb_resp_ppage),
    .tlb_resp_fault(tlb_resp_fault),
    .tlb_resp_ready(tlb_resp_ready),
    .flush_busy(flush_busy),
    .bist(bist),
    .bist_fail(bist_fail[MACRO_TLB1:MACRO_TLB0]),
    .ev_tlb_hit(ev_tlb_hit),
    .ev_tlb_miss(ev_tlb_miss),
    .ev_tlb_request(ev_tlb_request),
    .ev_tlb_fault(ev_tlb_fault),
    .ev_tlb_resp_discard(ev_tlb_resp_discard)
  );

  // in-flight table, issued-line filter and prefetch port
  cdp_tracker #(
    .INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .flush(flush),
    .flush_cmd(flush_cmd),
    .in_valid(tlb_out_valid),
    .in_pline(tlb_out_pline),
    .in_cand(tlb_out_cand),
    .in_ready(tracker_ready),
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
    .eval_valid(eval_valid),
    .eval_line(eval_line),
    .eval_slot(eval_slot),
    .eval_sig(eval_sig),
    .pf_latency(pf_latency),
    .pf_valid(pf_valid),
    .pf_line(pf_line),
    .pf_ready(pf_ready),
    .timeout(timeout),
    .filter_age(filter_age),
    .bist(bist),
    .bist_fail(bist_fail[MACRO_FILTER1:MACRO_FILTER0]),
    .ev_completion(ev_completion),
    .ev_filter_hit(ev_filter_hit),
    .ev_filter_lost_lookup(ev_filter_lost_lookup),
    .ev_filter_lost_insert(ev_filter_lost_insert),
    .ev_inflight_hit(ev_inflight_hit),
    .ev_inflight_full(ev_inflight_full),
    .ev_prefetch(ev_prefetch),
    .ev_timeout(ev_timeout),
    .ev_eval_only(ev_eval_only),
    .ev_request_discard(ev_request_discard)
  );

  // gather the events in register order
  assign events[EV_FILL] = {1'b0, ev_fill};
  assign events[EV_COMPLETION] = {1'b0, ev_completion};
  assign events[EV_CANDIDATE] = ev_candidate;
  assign events[EV_DEPTH_DROP] = {1'b0, ev_depth_drop};
  assign events[EV_STAGING_DROP] = ev_staging_drop;
  assign events[EV_RING_DROP] = ev_ring_drop;
  assign events[EV_TLB_HIT] = {1'b0, ev_tlb_hit};
  assign events[EV_TLB_MISS] = {1'b0, ev_tlb_miss};
  assign events[EV_TLB_REQUEST] = {1'b0, ev_tlb_request};
  assign events[EV_TLB_FAULT] = {1'b0, ev_tlb_fault};
  assign events[EV_FILTER_HIT] = {1'b0, ev_filter_hit};
  assign events[EV_FILTER_LOST_LOOKUP] = {1'b0, ev_filter_lost_lookup};
  assign events[EV_FILTER_LOST_INSERT] = {1'b0, ev_filter_lost_insert};
  assign events[EV_INFLIGHT_HIT] = {1'b0, ev_inflight_hit};
  assign events[EV_INFLIGHT_FULL] = {1'b0, ev_inflight_full};
  assign events[EV_PREFETCH] = {1'b0, ev_prefetch};
  assign events[EV_TIMEOUT] = {1'b0, ev_timeout};
  assign events[EV_EVAL_ONLY] = {1'b0, ev_eval_only};
  assign events[EV_EVAL_DELAY_DROP] = {1'b0, ev_eval_delay_drop};
  assign events[EV_DEMAND] = {1'b0, ev_demand};
  assign events[EV_RPT_HIT] = {1'b0, ev_rpt_hit};
  assign events[EV_RPT_LOST_LOOKUP] = {1'b0, ev_rpt_lost_lookup};
  assign events[EV_RPT_LOST_LOG] = {1'b0, ev_rpt_lost_log};
  assign events[EV_CREDIT_DROP] = {1'b0, ev_credit_drop};
  assign events[EV_ROUND] = {1'b0, ev_round};
  assign events[EV_REQUEST_DISCARD] = {1'b0, ev_request_discard};
  assign events[EV_TLB_RESP_DISCARD] = {1'b0, ev_tlb_resp_discard};

  // event counters
  cdp_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .increment(events),
    .count(counters)
  );

endmodule
