// Directed test sequences

  // the specification's in-flight table size
  localparam int INFLIGHT_SIZE = 44;

  // MARGIN 0, THRESHOLD 3
  localparam logic [7:0] LEARN_TIE = 8'h03;

  // bank of the recent-prefetch table and the issued-line filter
  function automatic bit table_bank(logic [33:0] pline);
    return pline[0] ^ pline[6] ^ pline[12] ^ pline[18];
  endfunction

  // a line of the page in the given bank, in a row of its own for each number
  function automatic logic [41:0] bank_line(int page, bit bank, int number);
    logic [41:0] vline;
    vline = page_line(page, 2 * number);
    if (table_bank(physical_line(vline)) != bank) vline = page_line(page, 2 * number + 1);
    return vline;
  endfunction

  // demand access that misses, in the given bank
  function automatic logic [33:0] miss_line(bit bank);
    logic [33:0] line;
    line = {8'h3c, 26'(random32())};
    line[0] = bank ^ line[6] ^ line[12] ^ line[18];
    return line;
  endfunction

  // space the last queued roots, so that the candidate queue keeps both candidates of each
  task automatic space_roots(int count, int spacing);
    longint first;
    first = cycle + 2;
    for (int i = 0; i < count; i++) demand_fills[demand_fills.size() - count + i].due = first + spacing * i;
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    read_reg(REG_COUNTER_BASE + 12'(4 * index), value);
  endtask

  // Send a root with two pointers. The lines pointed to hold no pointer, whatever an earlier test
  // in the same run left in them.
  task automatic send_pair(logic [41:0] first, int first_slot, logic [41:0] second, int second_slot,
                           logic [7:0] sig);
    logic [41:0] targets [8];
    memory[physical_line(first)] = junk_line();
    memory[physical_line(second)] = junk_line();
    foreach (targets[slot]) targets[slot] = first;
    targets[second_slot] = second;
    send_root(targets, 8'(1 << first_slot) | 8'(1 << second_slot), sig);
  endtask

  //--------------------------------------------------------------------------

  // Eight signatures credited back to back fill the credit queue, so that every entry is shifted
  // while it holds a merged count. With MARGIN 0 and THRESHOLD 3 a signature keeps both of its
  // slots only while their scores are equal and at least 3, so an entry lost in a shift changes
  // its mask.
  task automatic test_credit_queue();
    logic [7:0] sigs [8];
    logic [41:0] learned [8][2];
    logic [33:0] hits [$];
    logic [31:0] counters [NUM_EVENTS];
    logic [31:0] eval_before;
    logic [31:0] eval_after;
    longint prefetches_before;
    int probe;
    watchdog_cycles = 9000;
    model.strict = 1;
    sigs = '{8'h13, 8'h2a, 8'h47, 8'h5c, 8'h81, 8'h9e, 8'hb4, 8'hed};
    startup(16'd100, LEARN_TIE);
    warm_pages(1, 2);

    note("prefetches to learn from, two slots a signature");
    for (int k = 0; k < 8; k++) begin
      learned[k][0] = page_line(1, 2 * k);
      learned[k][1] = page_line(1, 2 * k + 1);
      send_pair(learned[k][0], k, learned[k][1], (k + 3) % 8, sigs[k]);
      wait_cycles(4);
    end
    drain(60);

    // credit each slot three times, in six passes over the signatures at one credit an edge
    note("credit burst over eight signatures");
    for (int pass = 0; pass < 6; pass++) begin
      for (int k = 0; k < 8; k++) hits.push_back(physical_line(learned[k][pass % 2]));
    end
    demand_round(hits, 1);
    for (int k = 0; k < 8; k++) begin
      logic [7:0] expected;
      expected = 8'(1 << k) | 8'(1 << ((k + 3) % 8));
      if (model.chase_mask[sigs[k]] != expected) begin
        fail($sformatf("bench: signature %h learned %b, expected %b", sigs[k], model.chase_mask[sigs[k]], expected));
      end
    end

    // probe each mask with one chased and one masked slot a fill
    note("masks probed with one chased and one masked slot a fill");
    read_counter(EV_EVAL_ONLY, eval_before);
    prefetches_before = prefetches_seen;
    probe = 0;
    for (int k = 0; k < 8; k++) begin
      send_pair(page_line(2, probe), k, page_line(2, probe + 1), (k + 5) % 8, sigs[k]);
      send_pair(page_line(2, probe + 2), (k + 3) % 8, page_line(2, probe + 3), (k + 6) % 8, sigs[k]);
      probe += 4;
      wait_cycles(6);
    end
    drain(60);
    read_counter(EV_EVAL_ONLY, eval_after);
    note($sformatf("%0d prefetches and %0d evaluate-only candidates from the probes",
                   prefetches_seen - prefetches_before, eval_after - eval_before));
    if (prefetches_seen - prefetches_before != 16) begin
      fail($sformatf("%0d prefetches from the probes, expected 16", prefetches_seen - prefetches_before));
    end
    if (eval_after - eval_before != 16) begin
      fail($sformatf("%0d evaluate-only candidates from the probes, expected 16", eval_after - eval_before));
    end
    check_missing();
    check_counters(EXACT_TRACKER | (1 << EV_RPT_HIT) | (1 << EV_ROUND) | (1 << EV_CREDIT_DROP), counters);
  endtask

  //--------------------------------------------------------------------------

  // Queue roots of new lines on pages 8 to 10, two pointers each, leaving line 63 of each page to
  // the TLB warm-up. The TLB test marks page 2 faulty and remaps pages 1 and 3, and the page table
  // stays so for the rest of its run.
  task automatic sweep_burst(ref int next_line, input int count);
    for (int i = 0; i < count; i += 2) begin
      logic [41:0] first;
      logic [41:0] second;
      first = page_line(8 + next_line / 62, next_line % 62);
      second = page_line(8 + (next_line + 1) / 62, (next_line + 1) % 62);
      send_pair(first, 1, second, 6, 8'h5a);
      next_line += 2;
    end
    space_roots(count / 2, 2);
  endtask

  // wait for the requests of a burst that the in-flight table must cap at its size
  task automatic expect_capped(longint start_count, string what);
    logic [31:0] full_before;
    logic [31:0] full_after;
    read_counter(EV_INFLIGHT_FULL, full_before);
    wait_cycles(150);
    read_counter(EV_INFLIGHT_FULL, full_after);
    note($sformatf("%0d requests in flight %s", prefetches_seen - start_count, what));
    if (prefetches_seen - start_count != INFLIGHT_SIZE) begin
      fail($sformatf("%0d requests in flight %s, expected %0d", prefetches_seen - start_count, what, INFLIGHT_SIZE));
    end
    if (full_after == full_before) fail("no candidate waited for a free in-flight entry");
  endtask

  // Every in-flight entry is allocated, completed, timed out and reused. Each burst holds two
  // candidates more than the table, and the L2 returns no fill until the table is full.
  task automatic test_inflight_sweep();
    logic [31:0] counters [NUM_EVENTS];
    logic [31:0] counts_start;
    logic [31:0] counts_end;
    longint start_count;
    int next_line;
    int burst;
    int timeout_value;
    watchdog_cycles = 6000;
    model.strict = 1;
    timeout_value = 300;
    burst = INFLIGHT_SIZE + 2;
    startup(16'(timeout_value), KEEP_ALL);
    warm_pages(8, 3);
    next_line = 0;

    note("every entry allocated, then completed");
    read_counter(EV_COMPLETION, counts_start);
    l2_hold = 1;
    start_count = prefetches_seen;
    sweep_burst(next_line, burst);
    expect_capped(start_count, "with every fill held");
    l2_hold = 0;
    drain(40);
    read_counter(EV_COMPLETION, counts_end);
    if (counts_end - counts_start != burst) begin
      fail($sformatf("%0d completions, expected %0d", counts_end - counts_start, burst));
    end

    note("every entry reused, then timed out");
    read_counter(EV_TIMEOUT, counts_start);
    l2_drop_percent = 100;
    start_count = prefetches_seen;
    sweep_burst(next_line, burst);
    expect_capped(start_count, "after every entry completed");
    wait_cycles(2 * timeout_value);
    read_counter(EV_TIMEOUT, counts_end);
    if (counts_end - counts_start != burst) begin
      fail($sformatf("%0d timeouts, expected %0d", counts_end - counts_start, burst));
    end

    note("every entry reused after its timeout");
    l2_drop_percent = 0;
    l2_hold = 1;
    start_count = prefetches_seen;
    sweep_burst(next_line, burst);
    expect_capped(start_count, "after every entry timed out");
    l2_hold = 0;
    drain(40);
    check_missing();
    check_counters(EXACT_TRACKER, counters);
  endtask

  //--------------------------------------------------------------------------

  // Four completions in one bank log at consecutive edges while a demand lookup wants that bank
  // at every edge. Each log waits eight cycles and then takes one lookup, so four are lost.
  task automatic rpt_aged_logs();
    logic [41:0] logged [4];
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] logs_before;
    logic [31:0] logs_after;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    longint first_fill;
    note("recent-table logs behind a lookup at every edge");
    for (int i = 0; i < 4; i++) logged[i] = bank_line(4, 0, i);
    l2_hold = 1;
    send_pair(logged[0], 2, logged[1], 5, 8'h3a);
    send_pair(logged[2], 2, logged[3], 5, 8'h3a);
    wait_cycles(40);
    if (l2_fills.size() != 4) fail($sformatf("bench: %0d fills held, expected 4", l2_fills.size()));
    read_counter(EV_RPT_LOST_LOOKUP, lost_before);
    read_counter(EV_RPT_LOST_LOG, logs_before);

    // release the fills at consecutive edges and look up their bank at every edge for sixteen edges
    first_fill = cycle + 4;
    foreach (l2_fills[i]) l2_fills[i].due = first_fill + i;
    l2_hold = 0;
    for (int i = 0; i < 16; i++) demand_accesses.push_back('{line: miss_line(0), due: first_fill + i});
    wait_cycles(40);
    read_counter(EV_RPT_LOST_LOOKUP, lost_after);
    read_counter(EV_RPT_LOST_LOG, logs_after);
    note($sformatf("%0d lookups and %0d logs lost", lost_after - lost_before, logs_after - logs_before));
    if (lost_after - lost_before != 4 || logs_after != logs_before) begin
      fail($sformatf("%0d lookups and %0d logs lost behind four logs, expected 4 and 0", lost_after - lost_before,
                     logs_after - logs_before));
    end

    // check that the four logs reached the table
    read_counter(EV_RPT_HIT, hits_before);
    foreach (logged[i]) demand_accesses.push_back('{line: physical_line(logged[i]), due: 0});
    wait_cycles(20);
    read_counter(EV_RPT_HIT, hits_after);
    if (hits_after - hits_before != 4) begin
      fail($sformatf("%0d of the four logged lines credited", hits_after - hits_before));
    end
  endtask

  // Eight completions in one bank log at consecutive edges, so that the write buffer fills up,
  // while a demand lookup wants that bank at every edge. Each log takes one lookup and none is
  // dropped.
  task automatic rpt_full_buffer();
    logic [41:0] logged [8];
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] logs_before;
    logic [31:0] logs_after;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    longint first_fill;
    note("eight recent-table logs behind a lookup at every edge");
    for (int i = 0; i < 8; i++) logged[i] = bank_line(4, 0, 12 + i);
    l2_hold = 1;
    for (int i = 0; i < 8; i += 2) send_pair(logged[i], 2, logged[i + 1], 5, 8'h3b);
    wait_cycles(60);
    if (l2_fills.size() != 8) fail($sformatf("bench: %0d fills held, expected 8", l2_fills.size()));
    read_counter(EV_RPT_LOST_LOOKUP, lost_before);
    read_counter(EV_RPT_LOST_LOG, logs_before);

    // release the fills at consecutive edges and look up their bank at every edge for 24 edges
    first_fill = cycle + 4;
    foreach (l2_fills[i]) l2_fills[i].due = first_fill + i;
    l2_hold = 0;
    for (int i = 0; i < 24; i++) demand_accesses.push_back('{line: miss_line(0), due: first_fill + i});
    wait_cycles(50);
    read_counter(EV_RPT_LOST_LOOKUP, lost_after);
    read_counter(EV_RPT_LOST_LOG, logs_after);
    note($sformatf("%0d lookups and %0d logs lost", lost_after - lost_before, logs_after - logs_before));
    if (lost_after - lost_before != 8 || logs_after != logs_before) begin
      fail($sformatf("%0d lookups and %0d logs lost behind eight logs, expected 8 and 0", lost_after - lost_before,
                     logs_after - logs_before));
    end

    // check that the eight logs reached the table
    read_counter(EV_RPT_HIT, hits_before);
    foreach (logged[i]) demand_accesses.push_back('{line: physical_line(logged[i]), due: 0});
    wait_cycles(24);
    read_counter(EV_RPT_HIT, hits_after);
    if (hits_after - hits_before != 8) begin
      fail($sformatf("%0d of the eight logged lines credited", hits_after - hits_before));
    end
  endtask

  // A log that meets a lookup of its bank in every cycle takes the bank in its eighth cycle in
  // the write buffer. The completing fill is sampled at edge f and its log enters the buffer at
  // f + 3, so the lookups sampled at f + 3 to f + 9 keep the bank and the one at f + 10 is lost.
  task automatic rpt_log_cycle();
    logic [41:0] logged [2];
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    longint fill_edge;
    note("cycle in which a recent-table log takes its bank");
    foreach (logged[trial]) begin
      logged[trial] = bank_line(4, 0, 20 + trial);
      l2_hold = 1;
      send_one(logged[trial], 2, 8'h3c);
      memory[physical_line(logged[trial])] = junk_line();
      wait_cycles(40);
      if (l2_fills.size() != 1) fail($sformatf("bench: %0d fills held, expected 1", l2_fills.size()));
      read_counter(EV_RPT_LOST_LOOKUP, lost_before);

      // lookups of the bank at f + 3 to f + 9, and at f + 10 in the second trial
      fill_edge = cycle + 4;
      l2_fills[0].due = fill_edge;
      l2_hold = 0;
      for (int d = 3; d <= 9 + trial; d++) demand_accesses.push_back('{line: miss_line(0), due: fill_edge + d});
      wait_cycles(30);
      read_counter(EV_RPT_LOST_LOOKUP, lost_after);
      note($sformatf("lookups at f + 3 to f + %0d: %0d lost", 9 + trial, lost_after - lost_before));
      if (lost_after - lost_before != trial) begin
        fail($sformatf("%0d lookups lost with lookups at f + 3 to f + %0d, expected %0d", lost_after - lost_before,
                       9 + trial, trial));
      end
    end

    // both logs reached the table
    read_counter(EV_RPT_HIT, hits_before);
    foreach (logged[trial]) demand_accesses.push_back('{line: physical_line(logged[trial]), due: 0});
    wait_cycles(20);
    read_counter(EV_RPT_HIT, hits_after);
    if (hits_after - hits_before != 2) fail($sformatf("%0d of the two logged lines credited", hits_after - hits_before));
  endtask

  // send a burst of candidates in filter bank 0, two a root, and check the change of three counters
  task automatic filter_burst(logic [41:0] lines [$], string what, int lost_expected, int filter_expected,
                              int inflight_expected);
    logic [31:0] counts_start [3];
    logic [31:0] counts_end [3];
    int change [3];
    int events [3];
    events = '{EV_FILTER_LOST_LOOKUP, EV_FILTER_HIT, EV_INFLIGHT_HIT};
    foreach (events[i]) read_counter(events[i], counts_start[i]);
    for (int i = 0; i + 1 < lines.size(); i += 2) send_pair(lines[i], 3, lines[i + 1], 4, 8'h6b);
    space_roots(lines.size() / 2, 2);
    wait_cycles(80);
    foreach (events[i]) begin
      read_counter(events[i], counts_end[i]);
      change[i] = int'(counts_end[i] - counts_start[i]);
    end
    note($sformatf("%s: %0d lookups lost, %0d filter hits, %0d in-flight hits", what, change[0], change[1], change[2]));
    if (change[0] != lost_expected || change[1] != filter_expected || change[2] != inflight_expected) begin
      fail($sformatf("%s: %0d lost, %0d filter and %0d in-flight hits, expected %0d, %0d and %0d", what, change[0],
                     change[1], change[2], lost_expected, filter_expected, inflight_expected));
    end
  endtask

  // Filter inserts of new lines wait while candidates of four held lines keep the bank busy. The
  // held lines are in the filter and in flight, so a lost lookup shows as an in-flight hit.
  task automatic filter_aged_inserts();
    logic [41:0] held [4];
    logic [41:0] lines [$];
    note("filter inserts behind a lookup at every edge");
    foreach (held[i]) held[i] = bank_line(5, 0, i);
    l2_hold = 1;
    send_pair(held[0], 3, held[1], 4, 8'h6b);
    send_pair(held[2], 3, held[3], 4, 8'h6b);
    wait_cycles(60);

    // hold six inserts behind sixteen lookups, so that each insert takes one lookup
    for (int i = 0; i < 6; i++) lines.push_back(bank_line(5, 0, 4 + i));
    for (int i = 0; i < 16; i++) lines.push_back(held[i % 4]);
    filter_burst(lines, "six inserts, sixteen lookups after them", 6, 10, 6);

    // Six or eight inserts are followed by lookups that come before any insert has waited eight
    // cycles. Second candidates for the new lines find their inserts in the write buffer, and the
    // bursts reach all eight places of the buffer.
    lines.delete();
    for (int i = 0; i < 6; i++) lines.push_back(bank_line(5, 0, 10 + i));
    for (int i = 0; i < 4; i++) lines.push_back(bank_line(5, 0, 10 + i));
    filter_burst(lines, "six inserts, the first four looked up again", 0, 4, 0);
    lines.delete();
    for (int i = 0; i < 6; i++) lines.push_back(bank_line(5, 0, 16 + i));
    lines.push_back(bank_line(5, 0, 20));
    lines.push_back(bank_line(5, 0, 21));
    lines.push_back(held[0]);
    lines.push_back(held[1]);
    filter_burst(lines, "six inserts, the last two looked up again", 0, 4, 0);
    lines.delete();
    for (int i = 0; i < 8; i++) lines.push_back(bank_line(5, 0, 22 + i));
    lines.push_back(bank_line(5, 0, 28));
    lines.push_back(bank_line(5, 0, 29));
    filter_burst(lines, "eight inserts, the last two looked up again", 0, 2, 0);

    // repeat the full buffer, now that every place was last left by an insert that waited
    lines.delete();
    for (int i = 0; i < 8; i++) lines.push_back(bank_line(4, 0, 4 + i));
    lines.push_back(bank_line(4, 0, 10));
    lines.push_back(bank_line(4, 0, 11));
    filter_burst(lines, "eight more inserts, the last two looked up again", 0, 2, 0);
    l2_hold = 0;
  endtask

  task automatic test_write_buffers();
    logic [31:0] counters [NUM_EVENTS];
    watchdog_cycles = 6000;
    model.strict = 1;
    startup(16'd1000, KEEP_ALL);
    warm_pages(4, 2);
    rpt_aged_logs();
    drain(40);
    filter_aged_inserts();
    drain(60);
    rpt_full_buffer();
    drain(40);
    rpt_log_cycle();
    drain(40);
    check_missing();
    check_counters(EXACT_BASE | (1 << EV_RPT_HIT) | (1 << EV_EVAL_ONLY), counters);
  endtask

  //--------------------------------------------------------------------------

`ifdef CDP_TLB_SETS_256

  // pool page NUMBER of a TLB set; the pool starts at set 0
  function automatic int set_page(int set, int number);
    return number * TLB_SETS + set;
  endfunction

  function automatic logic [35:0] pool_page(int page);
    return POOL_PAGE + 36'(page);
  endfunction

  // a new line for each probe, so that no probe meets the issued-line filter
  int probe_next = 0;

  function automatic logic [41:0] probe_line(int page);
    probe_next++;
    return page_line(page, probe_next % 62);
  endfunction

  // bring the pages into the TLB through misses, four a round as the miss queue takes them
  task automatic warm_list(int members [$]);
    int attempts;
    attempts = 0;
    while (attempts < 100) begin
      int missing [$];
      foreach (members[i]) begin
        if (!model.tlb_has(pool_page(members[i]))) missing.push_back(members[i]);
      end
      if (missing.size() == 0) break;
      for (int i = 0; i < missing.size() && i < 4; i += 2) begin
        if (i + 1 < missing.size()) send_pair(probe_line(missing[i]), 0, probe_line(missing[i + 1]), 5, 8'hd1);
        else send_one(probe_line(missing[i]), 0, 8'hd1);
      end
      drain(8);
      attempts++;
    end
    if (attempts == 100) fail("TLB warm-up of a page list did not finish");
  endtask

  // One lookup of the page: it must miss exactly when the model's TLB does not hold it
  task automatic probe(int page, string what);
    int requests;
    bit held;
    held = model.tlb_has(pool_page(page));
    requests = tlb_requested.size();
    send_one(probe_line(page), 0, 8'hd2);
    drain(12);
    if (held && tlb_requested.size() != requests) begin
      fail($sformatf("%s: page %h missed, the model holds it", what, pool_page(page)));
    end
    if (!held && (tlb_requested.size() != requests + 1 || tlb_requested[requests] != pool_page(page))) begin
      fail($sformatf("%s: page %h hit, the model's TLB does not hold it", what, pool_page(page)));
    end
  endtask

  // Refill a new page into a full set. Only the page that the model's replacement names may be
  // gone: the others still hit, then the victim misses.
  task automatic expect_eviction(int members [$], int new_page, string what);
    logic [35:0] victim;
    int victim_page;
    if (!model.tlb_victim(pool_page(new_page), victim)) fail($sformatf("bench: %s evicts nothing", what));
    victim_page = int'(victim - POOL_PAGE);
    note($sformatf("%s: page %h into set %0d, the model evicts page %h from way %0d", what, pool_page(new_page),
                   model.tlb_set(pool_page(new_page)), victim, model.tlb_way(victim)));
    probe(new_page, what);
    foreach (members[i]) begin
      if (members[i] != victim_page) probe(members[i], $sformatf("%s, a page kept", what));
    end
    probe(victim_page, $sformatf("%s, the evicted page", what));
  endtask

  // Every set holds a page when a flush command comes, and afterwards every lookup misses. The
  // responses are held, so no refill comes between the lookups.
  task automatic tlb_flush_all_sets();
    int members [$];
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    longint prefetches_before;
    note("a page in every set, then a flush command");
    for (int set = 0; set < TLB_SETS; set++) members.push_back(set_page(set, 1));
    warm_list(members);
    write_reg(REG_COMMAND, 32'h2);
    wait_cycles(8);
    model.tlb_flush(cycle);
    read_counter(EV_TLB_HIT, hits_before);
    read_counter(EV_TLB_MISS, misses_before);
    prefetches_before = prefetches_seen;
    tlb_hold = 1;
    for (int set = 0; set < TLB_SETS; set += 2) send_pair(probe_line(members[set]), 2, probe_line(members[set + 1]), 6, 8'hd3);
    space_roots(TLB_SETS / 2, 2);
    wait_cycles(TLB_SETS + 60);
    read_counter(EV_TLB_HIT, hits_after);
    read_counter(EV_TLB_MISS, misses_after);
    note($sformatf("%0d hits and %0d misses after the flush", hits_after - hits_before, misses_after - misses_before));
    if (hits_after != hits_before || misses_after - misses_before != TLB_SETS) begin
      fail($sformatf("%0d hits and %0d misses over the %0d sets after a flush, expected 0 and %0d",
                     hits_after - hits_before, misses_after - misses_before, TLB_SETS, TLB_SETS));
    end
    if (prefetches_seen != prefetches_before) fail("prefetch after a flush of every set");

    // empty the TLB again once the four held requests have refilled
    tlb_hold = 0;
    drain(40);
    write_reg(REG_COMMAND, 32'h2);
    wait_cycles(8);
    model.tlb_flush(cycle);
  endtask

  // Two hits to one full set at consecutive edges. The ways are chosen in both halves of the
  // tree so that the victim differs unless the second hit's update starts from the first's.
  task automatic tlb_back_to_back(int members [$], int new_page);
    int set;
    logic [6:0] tree;
    int first;
    int second;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    set = model.tlb_set(pool_page(new_page));
    tree = model.tlb_plru[set];
    first = -1;
    for (int a = 0; a < 8 && first < 0; a++) begin
      for (int b = 0; b < 8 && first < 0; b++) begin
        logic [2:0] both;
        both = plru_victim(plru_touch(plru_touch(tree, 3'(a)), 3'(b)));
        if (a / 4 != b / 4 && both != plru_victim(tree) && both != plru_victim(plru_touch(tree, 3'(a))) &&
            both != plru_victim(plru_touch(tree, 3'(b)))) begin
          first = a;
          second = b;
        end
      end
    end
    if (first < 0) fail("bench: no pair of ways tells the back-to-back hits apart");
    note($sformatf("hits to ways %0d and %0d of set %0d at consecutive edges", first, second, set));
    read_counter(EV_TLB_HIT, hits_before);
    send_one(probe_line(int'(model.tlb_page[set][first] - POOL_PAGE)), 0, 8'hd4);
    send_one(probe_line(int'(model.tlb_page[set][second] - POOL_PAGE)), 0, 8'hd4);
    demand_fills[0].due = cycle + 2;
    demand_fills[1].due = cycle + 3;
    drain(12);
    read_counter(EV_TLB_HIT, hits_after);
    if (hits_after - hits_before != 2) fail($sformatf("%0d of the back-to-back lookups hit", hits_after - hits_before));
    expect_eviction(members, new_page, "refill after back-to-back hits");
  endtask

  // A hit updates the pseudo-LRU of a full set in the cycle in which a response for that set is
  // taken, and the refill that follows must choose its victim from the updated tree. The way hit
  // is one whose update moves the victim.
  task automatic tlb_touch_at_response(int members [$], int new_page);
    int set;
    logic [6:0] tree;
    int touched;
    int requests;
    longint response_edge;
    logic [35:0] victim;
    set = model.tlb_set(pool_page(new_page));
    tree = model.tlb_plru[set];
    touched = -1;
    for (int way = 0; way < 8 && touched < 0; way++) begin
      if (plru_victim(plru_touch(tree, 3'(way))) != plru_victim(tree)) touched = way;
    end
    note($sformatf("hit to way %0d of set %0d as a response for the set is taken", touched, set));

    // hold the response to the miss of the new page
    tlb_hold = 1;
    requests = tlb_requested.size();
    send_one(probe_line(new_page), 0, 8'hd6);
    while (tlb_requested.size() == requests) @(posedge clk);
    wait_cycles(4);

    // the hit's lookup reads the macros at the edge that takes the response
    response_edge = cycle + 12;
    tlb_responses[0].due = response_edge;
    send_one(probe_line(int'(model.tlb_page[set][touched] - POOL_PAGE)), 0, 8'hd6);
    demand_fills[0].due = response_edge - FILL_TO_LOOKUP;
    tlb_hold = 0;
    drain(12);

    // the page that the model's refill evicted misses, the others hit
    if (!model.tlb_has(pool_page(new_page))) fail("bench: the held response installed nothing");
    victim = '0;
    foreach (members[i]) begin
      if (!model.tlb_has(pool_page(members[i]))) victim = pool_page(members[i]);
    end
    note($sformatf("the model's refill evicted page %h", victim));
    foreach (members[i]) begin
      if (pool_page(members[i]) != victim) probe(members[i], "refill after a hit in its response cycle, a page kept");
    end
    probe(int'(victim - POOL_PAGE), "refill after a hit in its response cycle, the evicted page");
  endtask

  // edges from a root's fill to its candidate's TLB read, and from the acceptance of a command
  // write to the edge at which the command acts
  localparam int FILL_TO_LOOKUP = 4;
  localparam int WRITE_TO_COMMAND = 4;

  // Roots at consecutive edges, one pointer each, read the TLB at every edge around a flush
  // command. A lookup two edges or more before the flush hits, the one whose compare meets the
  // command is dropped, and every later one misses, the one in the command's own cycle first. The
  // pages move to new frames at the flush, so a prefetch from a flushed translation shows.
  task automatic tlb_flush_at_lookup();
    int members [$];
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    longint first_fill;
    longint flush_edge;
    int hits_expected;
    int misses_expected;
    int at_flush;
    int requests;
    note("lookups at every edge around a flush command");
    for (int i = 0; i < 24; i++) members.push_back(set_page(64 + 5 * i, 3));
    warm_list(members);
    read_counter(EV_TLB_HIT, hits_before);
    read_counter(EV_TLB_MISS, misses_before);
    requests = tlb_requested.size();

    // hold the prefetch fills, which would come ahead of the roots
    l2_hold = 1;
    foreach (members[i]) send_one(probe_line(members[i]), 0, 8'hd5);
    first_fill = cycle + 2;
    foreach (demand_fills[i]) demand_fills[i].due = first_fill + i;
    wait_cycles(6);
    write_reg(REG_COMMAND, 32'h2);
    flush_edge = last_write_accept + WRITE_TO_COMMAND;
    while (cycle < flush_edge + 1) @(posedge clk);
    model.tlb_flush(cycle);
    model.kill_candidates();
    foreach (members[i]) pages.remap(pool_page(members[i]), cycle);
    wait_cycles(60);
    l2_hold = 0;
    drain(60);

    // count the outcomes from the edges
    hits_expected = 0;
    misses_expected = 0;
    at_flush = -1;
    foreach (members[i]) begin
      longint lookup_edge;
      lookup_edge = first_fill + i + FILL_TO_LOOKUP;
      if (lookup_edge < flush_edge - 1) hits_expected++;
      if (lookup_edge >= flush_edge) misses_expected++;
      if (lookup_edge == flush_edge) at_flush = i;
    end
    if (at_flush < 0 || hits_expected == 0) fail("bench: no lookup in the cycle of the flush command");
    read_counter(EV_TLB_HIT, hits_after);
    read_counter(EV_TLB_MISS, misses_after);
    note($sformatf("flush at edge %0d: %0d hits and %0d misses, the first miss page %h", flush_edge,
                   hits_after - hits_before, misses_after - misses_before,
                   (tlb_requested.size() > requests) ? tlb_requested[requests] : 36'h0));
    if (hits_after - hits_before != hits_expected || misses_after - misses_before != misses_expected) begin
      fail($sformatf("%0d hits and %0d misses around a flush command, expected %0d and %0d", hits_after - hits_before,
                     misses_after - misses_before, hits_expected, misses_expected));
    end
    if (at_flush >= 0 && (tlb_requested.size() <= requests || tlb_requested[requests] != pool_page(members[at_flush]))) begin
      fail($sformatf("lookup of page %h in the cycle of the flush command did not miss first",
                     pool_page(members[at_flush])));
    end
  endtask

  task automatic test_tlb_sets();
    logic [31:0] counters [NUM_EVENTS];
    int full [$];
    watchdog_cycles = 20000;
    model.strict = 1;
    counter_sums_hold = 0;
    tlb_latency_min = 6;
    tlb_latency_max = 6;
    startup(16'd64, KEEP_ALL);

    // every set, then a flush of all of them
    tlb_flush_all_sets();

    // set 255: eight pages, a fault that evicts nothing, then a ninth page
    note("eight pages in set 255 and a faulting ninth");
    for (int i = 0; i < 8; i++) full.push_back(set_page(TLB_SETS - 1, 2 + i));
    warm_list(full);
    pages.set_fault(pool_page(set_page(TLB_SETS - 1, 10)), 1);
    probe(set_page(TLB_SETS - 1, 10), "faulting page in a full set");
    probe(set_page(TLB_SETS - 1, 10), "faulting page again");
    probe(full[1], "page of the full set");
    probe(full[5], "page of the full set");
    expect_eviction(full, set_page(TLB_SETS - 1, 11), "ninth page in set 255");

    // set 0: back-to-back hits, then a refill whose victim shows both updates
    full.delete();
    for (int i = 0; i < 8; i++) full.push_back(set_page(0, 2 + i));
    warm_list(full);
    tlb_back_to_back(full, set_page(0, 11));

    // set 128: a hit in the cycle of a response to its set
    full.delete();
    for (int i = 0; i < 8; i++) full.push_back(set_page(TLB_SETS / 2, 2 + i));
    warm_list(full);
    tlb_touch_at_response(full, set_page(TLB_SETS / 2, 11));
    check_counters(EXACT_TRACKER, counters);

    // the flush meets lookups that the model counted as hits
    tlb_flush_at_lookup();
    check_missing();
    check_counters(EXACT_BASE, counters);
  endtask

`endif
