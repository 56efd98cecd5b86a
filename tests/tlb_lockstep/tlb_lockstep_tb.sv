// TLB lockstep bench
`timescale 1ns / 1ps

module tlb_lockstep_tb;
  import cdp_pkg::*;

  localparam int SETS = TLB_SETS;
  localparam int SET_BITS = $clog2(SETS);
  localparam int TAG_BITS = VPAGE_BITS - SET_BITS;
  localparam int WAYS = 8;
  localparam int POOL_SETS = 6;
  localparam int POOL_TAGS = 16;
  localparam int REPORT_LIMIT = 10;

  // run length, progress and the count each hard case must reach
  int unsigned cycles = 200000;
  int unsigned progress = 50000;
  int unsigned min_cases = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic flush = 1'b0;
  logic flush_cmd = 1'b0;
  logic in_valid = 1'b0;
  cand_t in_cand = '0;
  logic out_ready = 1'b0;
  logic tlb_req_ready = 1'b0;
  logic tlb_resp_valid = 1'b0;
  logic [VPAGE_BITS-1:0] tlb_resp_vpage = '0;
  logic [PPAGE_BITS-1:0] tlb_resp_ppage = '0;
  logic tlb_resp_fault = 1'b0;
  bist_t bist = '0;

  logic unit_in_ready, ref_in_ready;
  logic unit_out_valid, ref_out_valid;
  logic [LINE_BITS-1:0] unit_out_pline, ref_out_pline;
  cand_t unit_out_cand, ref_out_cand;
  logic unit_req_valid, ref_req_valid;
  logic [VPAGE_BITS-1:0] unit_req_vpage, ref_req_vpage;
  logic unit_resp_ready, ref_resp_ready;
  logic unit_flush_busy, ref_flush_busy;
  logic [1:0] unit_bist_fail, ref_bist_fail;
  logic unit_hit, ref_hit;
  logic unit_miss, ref_miss;
  logic unit_request, ref_request;
  logic unit_fault, ref_fault;
  logic unit_discard, ref_discard;

  cdp_tlb u_unit (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .flush(flush),
    .flush_cmd(flush_cmd),
    .in_valid(in_valid),
    .in_cand(in_cand),
    .in_ready(unit_in_ready),
    .out_valid(unit_out_valid),
    .out_pline(unit_out_pline),
    .out_cand(unit_out_cand),
    .out_ready(out_ready),
    .tlb_req_valid(unit_req_valid),
    .tlb_req_vpage(unit_req_vpage),
    .tlb_req_ready(tlb_req_ready),
    .tlb_resp_valid(tlb_resp_valid),
    .tlb_resp_vpage(tlb_resp_vpage),
    .tlb_resp_ppage(tlb_resp_ppage),
    .tlb_resp_fault(tlb_resp_fault),
    .tlb_resp_ready(unit_resp_ready),
    .flush_busy(unit_flush_busy),
    .bist(bist),
    .bist_fail(unit_bist_fail),
    .ev_tlb_hit(unit_hit),
    .ev_tlb_miss(unit_miss),
    .ev_tlb_request(unit_request),
    .ev_tlb_fault(unit_fault),
    .ev_tlb_resp_discard(unit_discard)
  );

  cdp_tlb_reference u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .flush(flush),
    .flush_cmd(flush_cmd),
    .in_valid(in_valid),
    .in_cand(in_cand),
    .in_ready(ref_in_ready),
    .out_valid(ref_out_valid),
    .out_pline(ref_out_pline),
    .out_cand(ref_out_cand),
    .out_ready(out_ready),
    .tlb_req_valid(ref_req_valid),
    .tlb_req_vpage(ref_req_vpage),
    .tlb_req_ready(tlb_req_ready),
    .tlb_resp_valid(tlb_resp_valid),
    .tlb_resp_vpage(tlb_resp_vpage),
    .tlb_resp_ppage(tlb_resp_ppage),
    .tlb_resp_fault(tlb_resp_fault),
    .tlb_resp_ready(ref_resp_ready),
    .flush_busy(ref_flush_busy),
    .bist(bist),
    .bist_fail(ref_bist_fail),
    .ev_tlb_hit(ref_hit),
    .ev_tlb_miss(ref_miss),
    .ev_tlb_request(ref_request),
    .ev_tlb_fault(ref_fault),
    .ev_tlb_resp_discard(ref_discard)
  );

  always #5 clk = ~clk;

  // page pool: a few sets, set 0 and the last among them, with more tags
  // than ways
  logic [SET_BITS-1:0] pool_set [POOL_SETS];
  logic [TAG_BITS-1:0] pool_tag [POOL_SETS][POOL_TAGS];
  int active_sets;
  int active_tags;
  int flush_cmd_per_mille;

  // pages requested by the units and not yet answered
  logic [VPAGE_BITS-1:0] pending_page [$];
  int unsigned pending_due [$];
  int run_low_left = 0;
  int reset_left = 8;

  // bench copy of the set state, kept from the ports, for the counts
  logic [WAYS-1:0] model_valid [SETS];
  logic [TAG_BITS-1:0] model_tag [SETS][WAYS];
  logic [WAYS-2:0] model_plru [SETS];

  // pipeline as seen from the ports
  logic t1_valid = 1'b0;
  cand_t t1_cand = '0;
  cand_t t2_cand = '0;
  logic response_valid = 1'b0;
  logic [VPAGE_BITS-1:0] response_page = '0;
  logic refill_read = 1'b0;
  logic [VPAGE_BITS-1:0] refill_page = '0;
  logic checked_hit = 1'b0;
  logic [VPAGE_BITS-1:0] checked_page = '0;
  logic lookup_forward = 1'b0;
  logic refill_forward = 1'b0;

  // counts
  int unsigned cycle = 0;
  int unsigned mismatches = 0;
  int unsigned model_errors = 0;
  int unsigned hits = 0;
  int unsigned misses = 0;
  int unsigned requests = 0;
  int unsigned faults = 0;
  int unsigned discards = 0;
  int unsigned refills = 0;
  int unsigned refreshes = 0;
  int unsigned evictions = 0;
  int unsigned flush_cmds = 0;
  int unsigned flush_cmd_lookups = 0;
  int unsigned flushes = 0;
  int unsigned run_low_cycles = 0;
  int unsigned resets = 0;
  int unsigned lookup_forwards = 0;
  int unsigned refill_forwards = 0;
  int unsigned stranger_responses = 0;
  int unsigned set0_evictions = 0;
  int unsigned last_set_evictions = 0;

  function automatic int unsigned chance(int unsigned per_mille);
    return ($urandom_range(999) < per_mille);
  endfunction

  function automatic logic [VPAGE_BITS-1:0] pool_page();
    int s = $urandom_range(active_sets - 1);
    int t = $urandom_range(active_tags - 1);
    return {pool_tag[s][t], pool_set[s]};
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(logic [VPAGE_BITS-1:0] page);
    return page[SET_BITS-1:0];
  endfunction

  function automatic logic [SET_BITS-1:0] cand_set(cand_t cand);
    return cand.vline[6 +: SET_BITS];
  endfunction

  // pseudo-LRU as the unit keeps it
  function automatic logic [2:0] plru_victim(logic [WAYS-2:0] bits);
    logic [2:0] way;
    way[2] = bits[0];
    way[1] = way[2] ? bits[2] : bits[1];
    way[0] = bits[3 + {way[2], way[1]}];
    return way;
  endfunction

  function automatic logic [WAYS-2:0] plru_touch(logic [WAYS-2:0] bits, logic [2:0] way);
    logic [WAYS-2:0] next = bits;
    next[0] = ~way[2];
    if (way[2]) next[2] = ~way[1];
    else next[1] = ~way[1];
    next[3 + {way[2], way[1]}] = ~way[0];
    return next;
  endfunction

  // way of the bench copy holding a page, or -1
  function automatic int model_way(logic [VPAGE_BITS-1:0] page);
    logic [SET_BITS-1:0] s = set_of(page);
    for (int w = 0; w < WAYS; w++) begin
      if (model_valid[s][w] && model_tag[s][w] == page[VPAGE_BITS-1:SET_BITS]) return w;
    end
    return -1;
  endfunction

  // choose the traffic of the next phase
  task automatic new_phase();
    active_sets = $urandom_range(POOL_SETS, 1);
    active_tags = $urandom_range(POOL_TAGS, 6);
    case ($urandom_range(3))
      0: flush_cmd_per_mille = 0;
      1: flush_cmd_per_mille = 2;
      2: flush_cmd_per_mille = 10;
      default: flush_cmd_per_mille = 40;
    endcase
  endtask

  // compare one output of the two units
  task automatic compare(string name, logic [127:0] unit_value, logic [127:0] ref_value);
    if (unit_value !== ref_value) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("tlb_lockstep: MISMATCH cycle %0d %s: unit %0h, reference %0h", cycle, name, unit_value, ref_value);
      end
    end
  endtask

  task automatic compare_ports();
    compare("in_ready", unit_in_ready, ref_in_ready);
    compare("out_valid", unit_out_valid, ref_out_valid);
    if (ref_out_valid) begin
      compare("out_pline", unit_out_pline, ref_out_pline);
      compare("out_cand", unit_out_cand, ref_out_cand);
    end
    compare("tlb_req_valid", unit_req_valid, ref_req_valid);
    if (ref_req_valid) compare("tlb_req_vpage", unit_req_vpage, ref_req_vpage);
    compare("tlb_resp_ready", unit_resp_ready, ref_resp_ready);
    compare("flush_busy", unit_flush_busy, ref_flush_busy);
    compare("bist_fail", unit_bist_fail, ref_bist_fail);
    compare("ev_tlb_hit", unit_hit, ref_hit);
    compare("ev_tlb_miss", unit_miss, ref_miss);
    compare("ev_tlb_request", unit_request, ref_request);
    compare("ev_tlb_fault", unit_fault, ref_fault);
    compare("ev_tlb_resp_discard", unit_discard, ref_discard);
  endtask

  // drive the inputs of one cycle from the last cycle's handshakes
  task automatic drive(logic in_taken, logic resp_taken);
    if ((cycle % 2000) == 0) new_phase();

    // reset, flush and run
    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(19999) == 0) begin
      reset_left = $urandom_range(4, 1);
      resets++;
    end
    rst_n = (reset_left == 0);
    flush = rst_n && chance(1);
    if (run_low_left > 0) begin
      run_low_left--;
    end else if (rst_n && chance(1)) begin
      run_low_left = $urandom_range(60, 4);
    end
    run = rst_n && (run_low_left == 0);
    flush_cmd = rst_n && chance(flush_cmd_per_mille);

    // candidates, held until taken
    if (in_taken || !in_valid || chance(5)) begin
      in_valid = chance(800);
      in_cand = CAND_BITS'({$urandom, $urandom});
      in_cand.vline[VLINE_BITS-1:6] = pool_page();
    end

    out_ready = chance(700);
    tlb_req_ready = chance(650);

    // responses, held until taken: a due request, some faulting, or a
    // pool page never requested
    if (resp_taken || !tlb_resp_valid) begin
      int due[$];
      due = pending_due.find_index(d) with (d <= cycle);
      tlb_resp_valid = 1'b0;
      if (due.size() > 0 && chance(600)) begin
        int i = due[$urandom_range(due.size() - 1)];
        tlb_resp_valid = 1'b1;
        tlb_resp_vpage = pending_page[i];
        pending_page.delete(i);
        pending_due.delete(i);
      end else if (chance(15)) begin
        tlb_resp_valid = 1'b1;
        tlb_resp_vpage = pool_page();
        stranger_responses++;
      end
      tlb_resp_ppage = PPAGE_BITS'({$urandom, $urandom});
      tlb_resp_fault = chance(100);
    end
  endtask

  // follow the set state from the ports, count the hard cases and check
  // the bench copy against the units' hits
  task automatic follow();
    logic lookup_read;
    logic refill_commit;
    logic ev_hit = ref_hit;
    logic ev_check = ref_hit | ref_miss;
    logic valid_clear = !rst_n || flush || flush_cmd;

    // hit or miss of the lookup checked in the last cycle
    if (ev_check) begin
      if (ev_hit !== checked_hit) begin
        model_errors++;
        if (model_errors <= REPORT_LIMIT) begin
          $display("tlb_lockstep: MODEL cycle %0d page %h: hit %0d, bench copy %0d", cycle, checked_page, ev_hit,
                   checked_hit);
        end
      end
      if (ev_hit) begin
        int w = model_way(checked_page);
        hits++;
        if (w >= 0) model_plru[set_of(checked_page)] = plru_touch(model_plru[set_of(checked_page)], 3'(w));
        lookup_forwards += lookup_forward;
        refill_forwards += refill_forward;
      end else begin
        misses++;
      end
    end
    requests += ref_request;
    faults += ref_fault;
    discards += ref_discard;

    // lookup read, and the checks and forwards of this cycle
    lookup_read = t1_valid && ref_in_ready;
    flush_cmds += flush_cmd;
    flush_cmd_lookups += flush_cmd && lookup_read;
    flushes += flush;
    run_low_cycles += rst_n && !run;
    checked_page = t2_cand.vline[VLINE_BITS-1:6];
    checked_hit = model_way(checked_page) >= 0;
    lookup_forward = lookup_read && cand_set(t1_cand) == cand_set(t2_cand);
    refill_forward = response_valid && set_of(response_page) == cand_set(t2_cand);

    // refill write at this edge, from the response of the last cycle
    refill_commit = refill_read && !ref_discard && !ref_fault && !flush_cmd && !flush;
    if (refill_commit) begin
      logic [SET_BITS-1:0] s = set_of(refill_page);
      int w = model_way(refill_page);
      refills++;
      if (w >= 0) begin
        refreshes++;
      end else if (~&model_valid[s]) begin
        for (int i = WAYS - 1; i >= 0; i--) if (!model_valid[s][i]) w = i;
      end else begin
        w = plru_victim(model_plru[s]);
        evictions++;
        set0_evictions += (s == 0);
        last_set_evictions += (s == SET_BITS'(SETS - 1));
      end
      model_valid[s][w] = 1'b1;
      model_tag[s][w] = refill_page[VPAGE_BITS-1:SET_BITS];
      model_plru[s] = plru_touch(model_plru[s], 3'(w));
    end

    // clear at this edge
    if (valid_clear) begin
      for (int s = 0; s < SETS; s++) model_valid[s] = '0;
    end
    if (!rst_n || flush) begin
      for (int s = 0; s < SETS; s++) model_plru[s] = '0;
    end

    // pipeline registers at this edge
    refill_read = response_valid && rst_n;
    refill_page = response_page;
    response_valid = tlb_resp_valid && ref_resp_ready;
    if (response_valid) response_page = tlb_resp_vpage;
    if (lookup_read) t2_cand = t1_cand;
    if (in_valid && ref_in_ready) t1_cand = in_cand;
    if (!rst_n || flush) t1_valid = 1'b0;
    else if (ref_in_ready) t1_valid = in_valid;

    // requests taken at this edge are answered after a delay
    if (ref_req_valid && tlb_req_ready) begin
      pending_page.push_back(ref_req_vpage);
      pending_due.push_back(cycle + $urandom_range(40, 1));
    end
  endtask

  task automatic report();
    $display("tlb_lockstep: %0d cycles, %0d mismatches, %0d bench copy errors", cycle, mismatches, model_errors);
    $display("tlb_lockstep: hits %0d, misses %0d, requests %0d, faults %0d, discards %0d, responses not requested %0d",
             hits, misses, requests, faults, discards, stranger_responses);
    $display("tlb_lockstep: refills %0d, same page %0d, evictions %0d (set 0: %0d, set %0d: %0d)", refills, refreshes,
             evictions, set0_evictions, SETS - 1, last_set_evictions);
    $display("tlb_lockstep: flush commands %0d, in a lookup read %0d, flushes %0d, run low cycles %0d, resets %0d",
             flush_cmds, flush_cmd_lookups, flushes, run_low_cycles, resets);
    $display("tlb_lockstep: touch forwards into the lookup copy %0d, into the refill copy %0d", lookup_forwards,
             refill_forwards);
  endtask

  initial begin
    automatic logic in_taken = 1'b0;
    automatic logic resp_taken = 1'b0;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("progress=%d", progress));
    void'($value$plusargs("min_cases=%d", min_cases));

    // pool of sets and tags
    pool_set[0] = '0;
    pool_set[1] = '1;
    pool_set[2] = SET_BITS'(1);
    pool_set[3] = SET_BITS'(SETS / 2);
    pool_set[4] = SET_BITS'(SETS - 2);
    pool_set[5] = SET_BITS'(SETS / 2 - 1);
    for (int s = 0; s < POOL_SETS; s++) begin
      for (int t = 0; t < POOL_TAGS; t++) pool_tag[s][t] = TAG_BITS'({$urandom, $urandom});
      pool_tag[s][0] = '0;
      pool_tag[s][1] = '1;
    end
    for (int s = 0; s < SETS; s++) begin
      model_valid[s] = '0;
      model_plru[s] = '0;
    end
    $display("tlb_lockstep: %0d sets, %0d cycles", SETS, cycles);

    while (cycle < cycles && mismatches < REPORT_LIMIT) begin
      @(negedge clk);
      drive(in_taken, resp_taken);
      #4;
      compare_ports();
      in_taken = in_valid && ref_in_ready;
      resp_taken = tlb_resp_valid && ref_resp_ready;
      follow();
      cycle++;
      if (cycle % progress == 0) $display("tlb_lockstep: cycle %0d, %0d hits, %0d evictions", cycle, hits, evictions);
    end

    report();
    if (mismatches > 0) begin
      $error("tlb_lockstep: FAIL the unit's ports differ from the reference's");
    end else if (model_errors > 0) begin
      $error("tlb_lockstep: FAIL the bench copy of the set state lost track");
    end else if (hits < min_cases || misses < min_cases || evictions < min_cases || set0_evictions < min_cases ||
                 last_set_evictions < min_cases || flush_cmd_lookups < min_cases || lookup_forwards < min_cases ||
                 refill_forwards < min_cases) begin
      $error("tlb_lockstep: FAIL a hard case came fewer than %0d times", min_cases);
    end else begin
      $display("tlb_lockstep: PASS");
    end
    $finish;
  end

endmodule
