Stop the scanner after a failed memory test in the model and the testbench

--- a/model/cdp_model.sv
+++ b/model/cdp_model.sv
@@ -184,6 +184,14 @@
       scramble = scramble_value;
     endfunction
 
+    // forget every mapping and fault
+    function void reset();
+      ppage_of.delete();
+      faulting.delete();
+      vpage_of.delete();
+      retired_at.delete();
+    endfunction
+
     // give a page its mapping on first use
     function logic [27:0] lookup(logic [35:0] vpage);
       if (!ppage_of.exists(vpage)) begin
@@ -322,6 +330,9 @@
     // BIST start seen, RUNNING not yet back
     bit stopped;
 
+    // a failed memory test stops the scanner until the next BIST start or core reset
+    bit scan_stopped;
+
     // options of the run
     bit verbose;
     bit strict;
@@ -356,6 +367,7 @@
       timeout_unsure = 0;
       pf_latency = 64;
       stopped = 0;
+      scan_stopped = 0;
     endfunction
 
     // BIST start: as a flush, but outstanding TLB requests stay, cancelled, and pf_latency is kept
@@ -366,6 +378,12 @@
       tlb_outstanding = outstanding;
       foreach (tlb_outstanding[page]) tlb_cancelled[page] = 1;
       stopped = 1;
+      scan_stopped = 0;
+    endfunction
+
+    // end of a memory test with its result
+    function void memory_test_done(logic [NUM_MACROS-1:0] result);
+      scan_stopped = result != 0;
     endfunction
 
     function void pipeline_running();
@@ -539,6 +557,7 @@
       bit prefetch_fill;
       bit maybe_prefetch;
       expire(cycle);
+      if (scan_stopped) return;
       prefetch_fill = 0;
       maybe_prefetch = 0;
 
@@ -743,6 +762,10 @@
         error($sformatf("request %h repeated while its first request is in flight", pline));
         return;
       end
+      if (scan_stopped && !offered_at_flush) begin
+        error($sformatf("request %h while a failed memory test stops the scanner", pline));
+        return;
+      end
       // a beat held over a BIST start has lost its entry
       if (offered_at_flush && stopped) begin
         last_request[pline] = cycle;
@@ -856,6 +879,9 @@
       if (!page_wanted.exists(vpage) || cycle - page_wanted[vpage] > 2000) begin
         error($sformatf("TLB request for page %h that no recent candidate wanted", vpage));
       end
+      if (scan_stopped) begin
+        error($sformatf("TLB request for page %h while a failed memory test stops the scanner", vpage));
+      end
       tlb_outstanding[vpage] = cycle;
     endfunction
 
--- a/tb/glomma_cdp_tests.svh
+++ b/tb/glomma_cdp_tests.svh
@@ -1079,16 +1079,48 @@
                                       "u_cand_queue.u_bank0.", "u_cand_queue.u_bank1.", "u_tlb.u_ways_low.",
                                       "u_tlb.u_ways_high.", "u_issue_filter.u_bank0.", "u_issue_filter.u_bank1."};
 
-  // one memory test from the COMMAND register with the macro models' fault as chosen; the fault is
-  // taken away when the test ends, and the result must be exactly the expected bits
-  task automatic bist_run(logic [NUM_MACROS-1:0] expected, string what);
+  // a prefetch beat held at the port over the start of the last memory test
+  bit bist_held_beat = 0;
+
+  // prefetches seen when the held beat transferred
+  longint beat_requests = 0;
+
+  // a root whose eight words all point into pages 0 to 3
+  task automatic send_pointers(int number, logic [7:0] sig);
+    logic [41:0] targets [8];
+    foreach (targets[slot]) targets[slot] = page_line(slot % 4, (8 * number + slot) % 62);
+    send_root(targets, 8'hff, sig);
+  endtask
+
+  // Start a memory test from the COMMAND register. It acts at the edge of the B transfer. While a
+  // failed test stops the scanner, fills are offered at every edge of the write, and none of them
+  // may be taken, the one at the start edge included.
+  task automatic bist_start_test(output longint start_edge);
     logic [31:0] data;
     logic [1:0] resp;
-    longint start_edge;
+    logic [31:0] fills_before;
+    logic [31:0] fills_after;
+    bit stopped;
+    stopped = model.scan_stopped;
+    if (stopped) begin
+      read_counter(EV_FILL, fills_before);
+      for (int i = 0; i < 12; i++) send_pointers(i, 8'h7c);
+    end
     run_state = RUN_UNSURE;
     write_reg(REG_COMMAND, 32'h1);
     start_edge = cycle;
+    if (stopped && fill_valid !== 1'b1) fail("bench: no fill offered at the start edge of the memory test");
+
+    // a beat still waiting at the port stays until its handshake
     @(posedge clk);
+    bist_held_beat = pf_waiting;
+    if (bist_held_beat) begin
+      if (!model.has_candidate(pf_waiting_line)) begin
+        fail($sformatf("prefetch beat %h offered at the memory test start matches no candidate", pf_waiting_line));
+      end
+      exempt_valid = 1;
+      exempt_line = pf_waiting_line;
+    end
     model.bist_start();
     run_state = RUN_OFF;
 
@@ -1096,16 +1128,102 @@
     expect_status(32'hf, 32'h2, "memory test busy, not done, no failure and the pipeline stopped");
     axi_read(REG_BIST_RESULT, data, resp);
     if (data != 0) fail($sformatf("BIST_RESULT %h after the start of a test", data));
+    if (stopped) begin
+      read_counter(EV_FILL, fills_after);
+      if (fills_after != fills_before) begin
+        fail($sformatf("%0d fills taken around a memory test start while stopped", fills_after - fills_before));
+      end
+    end
+  endtask
 
-    // the test ends at s + 2,565; RUNNING rises TIMEOUT cycles later
+  // the test ends at s + 2,565; the fault is taken away then
+  task automatic bist_test_end(longint start_edge, logic [NUM_MACROS-1:0] expected);
     while (cycle < start_edge + 2570) @(posedge clk);
     fakeram7_fault::clear();
-    wait_running(start_edge + 2565 + regs.effective_timeout());
+    model.memory_test_done(expected);
+  endtask
+
+  // RUNNING rises TIMEOUT cycles after the later of the test end and the held beat's transfer.
+  // With rise_fills, fills come at the edges around the rise, and after a failed test none of them
+  // may be taken.
+  task automatic bist_resume(longint start_edge, logic [NUM_MACROS-1:0] expected, string what, bit rise_fills = 0);
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [31:0] fills_before;
+    logic [31:0] fills_after;
+    longint restart_edge;
+    longint requests_before;
+    longint tlb_before;
+    restart_edge = start_edge + 2565;
+    if (bist_held_beat) begin
+      while (cycle < start_edge + 2600) @(posedge clk);
+      pf_ready_percent = 100;
+      while (exempt_valid) @(posedge clk);
+      beat_requests = prefetches_seen;
+      note($sformatf("beat held through the test transferred at %0d", last_request_cycle));
+      if (last_request_cycle > restart_edge) restart_edge = last_request_cycle;
+    end
+    if (rise_fills) begin
+      read_counter(EV_FILL, fills_before);
+      requests_before = prefetches_seen;
+      tlb_before = tlb_requests_seen;
+      for (int i = 0; i < 4; i++) begin
+        send_pointers(i, 8'h7d);
+        demand_fills[demand_fills.size() - 1].due = restart_edge + regs.effective_timeout() - 1 + i;
+      end
+    end
+    wait_running(restart_edge + regs.effective_timeout());
     axi_read(REG_BIST_RESULT, data, resp);
     if (data != 32'(expected)) fail($sformatf("BIST_RESULT %h with %s, expected %h", data, what, expected));
     if (expected != 0) expect_status(32'hf, 32'hd, "running again, memory test done and failed");
     else expect_status(32'hf, 32'h5, "running again, memory test done without failure");
     note($sformatf("BIST_RESULT %h with %s", data, what));
+    if (rise_fills) begin
+      drain(30);
+      read_counter(EV_FILL, fills_after);
+      note($sformatf("%0d of the fills around RUNNING's rise taken", fills_after - fills_before));
+      if (expected != 0 && fills_after != fills_before) fail("fill taken at RUNNING's rise after a failed test");
+      if (expected != 0 && (prefetches_seen != requests_before || tlb_requests_seen != tlb_before)) begin
+        fail("request after the fills at RUNNING's rise after a failed test");
+      end
+    end
+  endtask
+
+  // one memory test from the COMMAND register with the macro models' fault as chosen; the fault is
+  // taken away when the test ends, and the result must be exactly the expected bits
+  task automatic bist_run(logic [NUM_MACROS-1:0] expected, string what, bit rise_fills = 0);
+    longint start_edge;
+    bist_start_test(start_edge);
+    bist_test_end(start_edge, expected);
+    bist_resume(start_edge, expected, what, rise_fills);
+  endtask
+
+  // While a failed test stops the scanner, a burst of fills whose every word is a pointer is not
+  // taken, so nothing is requested. Demand accesses still count.
+  task automatic stopped_burst(string what);
+    logic [31:0] fills_before;
+    logic [31:0] fills_after;
+    logic [31:0] demands_before;
+    logic [31:0] demands_after;
+    longint requests_before;
+    longint tlb_before;
+    read_counter(EV_FILL, fills_before);
+    read_counter(EV_DEMAND, demands_before);
+    requests_before = prefetches_seen;
+    tlb_before = tlb_requests_seen;
+    for (int i = 0; i < 4; i++) send_pointers(i, 8'h7e);
+    for (int i = 0; i < 4; i++) demand_accesses.push_back('{line: miss_line(i % 2), due: 0});
+    drain(40);
+    read_counter(EV_FILL, fills_after);
+    read_counter(EV_DEMAND, demands_after);
+    if (fills_after != fills_before) fail($sformatf("%0d fills taken after %s", fills_after - fills_before, what));
+    if (demands_after - demands_before != 4) begin
+      fail($sformatf("%0d of 4 demand accesses counted after %s", demands_after - demands_before, what));
+    end
+    if (prefetches_seen != requests_before || tlb_requests_seen != tlb_before) begin
+      fail($sformatf("%0d prefetches and %0d TLB requests after %s", prefetches_seen - requests_before,
+                     tlb_requests_seen - tlb_before, what));
+    end
   endtask
 
   // a fault of a macro model, as fakeram7_fault takes it
@@ -1118,13 +1236,37 @@
     bit value;
   } fault_case_t;
 
+  function automatic string choose_fault(fault_case_t item);
+    fakeram7_fault::choose(macro_paths[item.macro], item.kind, item.row, item.other, item.bit_index, item.value);
+    return $sformatf("%s fault in %s (row %0d, other %0d, bit %0d, value %0d)", item.kind.name(),
+                     macro_paths[item.macro], item.row, item.other, item.bit_index, item.value);
+  endfunction
+
+  // two pointers to warm pages give two prefetches
+  task automatic expect_two_prefetches(logic [41:0] targets [8], logic [7:0] sig, string what);
+    longint requests_before;
+    requests_before = prefetches_seen;
+    send_root(targets, 8'b0000_0011, sig);
+    drain(30);
+    if (prefetches_seen != requests_before + 2) fail($sformatf("no prefetches %s", what));
+    check_missing();
+  endtask
+
   task automatic test_bist_fault();
     fault_case_t cases [12];
+    fault_case_t last_case;
     logic [31:0] data;
     logic [1:0] resp;
+    logic [31:0] discards_before;
+    logic [31:0] counters [NUM_EVENTS];
     logic [41:0] targets [8];
+    logic [NUM_MACROS-1:0] expected;
     longint requests_before;
-    watchdog_cycles = 45000;
+    longint tlb_before;
+    longint start_edge;
+    longint wait_end;
+    string what;
+    watchdog_cycles = 60000;
     model.strict = 1;
     startup(16'd64, KEEP_ALL);
 
@@ -1143,34 +1285,134 @@
     cases[10] = '{MACRO_TLB1, fakeram7_fault::ADDRESS, 0, 63, 0, 1'b0};
     cases[11] = '{MACRO_FILTER0, fakeram7_fault::STUCK, 200, 0, 32, 1'b0};
 
-    foreach (cases[i]) begin
-      string what;
-      what = $sformatf("%s fault in %s (row %0d, other %0d, bit %0d, value %0d)", cases[i].kind.name(),
-                       macro_paths[cases[i].macro], cases[i].row, cases[i].other, cases[i].bit_index, cases[i].value);
-      fakeram7_fault::choose(macro_paths[cases[i].macro], cases[i].kind, cases[i].row, cases[i].other,
-                             cases[i].bit_index, cases[i].value);
-      bist_run(NUM_MACROS'(1) << cases[i].macro, what);
-
-      // a later test of good memories clears the result
-      if (i == 8) bist_run('0, "no fault");
+    // Every failed test stops the scanner until the next start. Some cases add a check of the
+    // stop: the fills at RUNNING's rise (0), CTRL.ENABLE written (2), a control reset (3), a start
+    // in the wait after a failed test (5 and 6) and a beat and TLB response held over the test (9).
+    for (int i = 0; i < 12; i++) begin
+      what = choose_fault(cases[i]);
+      expected = NUM_MACROS'(1) << cases[i].macro;
+
+      // Start the next case's test in this one's wait, which a longer TIMEOUT leaves room for. The
+      // start is taken and clears the result.
+      if (i == 5) begin
+        write_reg(REG_TIMEOUT, 32'd300);
+        bist_start_test(start_edge);
+        bist_test_end(start_edge, expected);
+        axi_read(REG_BIST_RESULT, data, resp);
+        if (data != 32'(expected)) fail($sformatf("BIST_RESULT %h with %s, expected %h", data, what, expected));
+        expect_status(32'hf, 32'hc, "memory test done and failed, the pipeline waiting");
+        wait_end = start_edge + 2565 + regs.effective_timeout();
+        note($sformatf("%s found; next test started in the wait", what));
+        i++;
+        what = choose_fault(cases[i]);
+        expected = NUM_MACROS'(1) << cases[i].macro;
+      end
+
+      // hold a prefetch beat at the port and a TLB response over the test
+      if (i == 9) begin
+        note("prefetch beat and TLB response held over a failing test");
+        tlb_hold = 1;
+        tlb_before = tlb_requests_seen;
+        send_one(page_line(7, 3), 0, 8'h7b);
+        while (tlb_requests_seen == tlb_before) @(posedge clk);
+        pf_ready_percent = 0;
+        send_one(page_line(1, 40), 0, 8'h7b);
+        while (pf_valid !== 1'b1) @(posedge clk);
+        wait_cycles(4);
+      end
+
+      bist_start_test(start_edge);
+      if (i == 6 && start_edge >= wait_end) fail("bench: memory test started after the wait");
+      if (i == 9 && !bist_held_beat) fail("bench: no prefetch beat held at the memory test start");
+      bist_test_end(start_edge, expected);
+      bist_resume(start_edge, expected, what, i == 0);
+      if (i == 6) write_reg(REG_TIMEOUT, 32'd64);
+      if (i == 9) begin
+        read_counter(EV_TLB_RESP_DISCARD, discards_before);
+        tlb_hold = 0;
+      end
+      stopped_burst(what);
+
+      // the held TLB response is taken and discarded while stopped; no request after the beat
+      if (i == 9) begin
+        read_counter(EV_TLB_RESP_DISCARD, data);
+        if (data != discards_before + 1) fail($sformatf("%0d TLB responses discarded while stopped", data - discards_before));
+        if (prefetches_seen != beat_requests) begin
+          fail($sformatf("%0d requests after the handshake of the held beat", prefetches_seen - beat_requests));
+        end
+      end
+
+      // CTRL.ENABLE reads back what was written, and a fill is still not taken
+      if (i == 2) begin
+        note("CTRL.ENABLE written while stopped");
+        write_reg(REG_CTRL, 32'h0);
+        axi_read(REG_CTRL, data, resp);
+        write_reg(REG_CTRL, 32'h1);
+        axi_read(REG_CTRL, data, resp);
+        if (data != 32'h1) fail($sformatf("CTRL %h after writing ENABLE 1", data));
+        stopped_burst("CTRL.ENABLE written back to 1");
+      end
+
+      // a control reset alone sets ENABLE back to 1, and the stop holds
+      if (i == 3) begin
+        note("control reset while stopped");
+        write_reg(REG_CTRL, 32'h0);
+        ctrl_reset_request = 1;
+        regs.reset();
+        wait_cycles(6);
+        while ((cycle + 1) % 2 != 0) @(posedge clk);
+        ctrl_reset_request = 0;
+        wait_cycles(16);
+        axi_read(REG_CTRL, data, resp);
+        if (data != 32'h1) fail($sformatf("CTRL %h after a control reset, expected ENABLE 1", data));
+        axi_read(REG_BIST_RESULT, data, resp);
+        if (data != 32'(expected)) fail($sformatf("BIST_RESULT %h after a control reset, expected %h", data, expected));
+        expect_status(32'hf, 32'hd, "running, memory test done and failed after a control reset");
+        write_reg(REG_TIMEOUT, 32'd64);
+        write_reg(REG_LEARN, {24'h0, KEEP_ALL});
+        stopped_burst("a control reset");
+      end
+
+      // a later test of good memories clears the result, and the scanner takes fills again
+      if (i == 8) begin
+        bist_run('0, "no fault");
+        note("traffic after a passing memory test");
+        warm_pages(0, 4);
+        foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 32);
+        expect_two_prefetches(targets, 8'h72, "after a passing memory test");
+      end
     end
 
-    // After a failed test the pipeline runs as after a good one, and the result stays. The fault is
-    // gone, and the test left all rows zero.
+    // After a failed test the scanner takes no fill, so nothing is requested, while the pipeline
+    // runs and the result stays. A test that passes starts the scanner again. The fault is gone,
+    // and the test left all rows zero.
     note("traffic after a failed memory test");
-    warm_pages(0, 4);
     foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 16);
     requests_before = prefetches_seen;
+    tlb_before = tlb_requests_seen;
     send_root(targets, 8'b0000_0011, 8'h71);
     drain(30);
-    if (prefetches_seen != requests_before + 2) fail("no prefetches after a failed memory test");
+    if (prefetches_seen != requests_before || tlb_requests_seen != tlb_before) begin
+      fail("request after a failed memory test");
+    end
     check_missing();
     axi_read(REG_BIST_RESULT, data, resp);
     if (data != 32'(NUM_MACROS'(1) << cases[11].macro)) fail($sformatf("BIST_RESULT %h not kept while running", data));
     expect_status(32'hf, 32'hd, "running, memory test done and failed");
+    bist_run('0, "no fault");
+    warm_pages(0, 4);
+    expect_two_prefetches(targets, 8'h71, "after a passing memory test that followed a failed one");
+
+    // counters went on through the stops
+    counter_sums_hold = 0;
+    check_counters(EXACT_BASE, counters);
 
-    // a core reset clears the result and BIST_DONE, and the startup clear compares nothing, even
-    // with a fault on
+    // a core reset clears the stop, the result and BIST_DONE, and the startup clear compares
+    // nothing, even with a fault on
+    last_case = '{MACRO_RPT1, fakeram7_fault::STUCK, 9, 0, 4, 1'b1};
+    expected = NUM_MACROS'(1) << last_case.macro;
+    bist_run(expected, choose_fault(last_case));
+    stopped_burst("the test before the core reset");
     note("core reset after a failed memory test, with a fault during the startup clear");
     fakeram7_fault::choose(macro_paths[MACRO_SCORE], fakeram7_fault::STUCK, 0, 0, 0, 1'b1);
     core_reset_request = 1;
@@ -1188,6 +1430,30 @@
     axi_read(REG_BIST_RESULT, data, resp);
     if (data != 0) fail($sformatf("BIST_RESULT %h after a core reset", data));
     expect_status(32'hf, 32'h1, "running, no memory test done after the core reset");
+    warm_pages(0, 4);
+    foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 48);
+    expect_two_prefetches(targets, 8'h73, "after a core reset that followed a failed test");
+
+    // a core reset in the middle of a failing test clears the stop as well
+    last_case = '{MACRO_TLB0, fakeram7_fault::STUCK, 40, 0, 200, 1'b1};
+    what = choose_fault(last_case);
+    note($sformatf("core reset during a memory test with %s", what));
+    bist_start_test(start_edge);
+    while (cycle < start_edge + 1200) @(posedge clk);
+    fakeram7_fault::clear();
+    core_reset_request = 1;
+    wait_cycles(3);
+    model.core_reset();
+    run_state = RUN_OFF;
+    wait_cycles(8);
+    core_reset_request = 0;
+    wait_startup();
+    axi_read(REG_BIST_RESULT, data, resp);
+    if (data != 0) fail($sformatf("BIST_RESULT %h after a core reset during a test", data));
+    expect_status(32'hf, 32'h1, "running, no memory test done after the core reset");
+    warm_pages(0, 4);
+    foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 1);
+    expect_two_prefetches(targets, 8'h74, "after a core reset during a failing test");
   endtask
 
   //--------------------------------------------------------------------------
@@ -1345,8 +1611,9 @@
 
   //--------------------------------------------------------------------------
 
-  // start a second test in the same run: the traffic settings go back to their
-  // first values, and the test's own startup resets the block and the model
+  // start a second test in the same run: the traffic and TLB settings go back to
+  // their first values, the page table and memory are emptied, and the test's own
+  // startup resets the block and the model
   task automatic next_test(string name);
     note($sformatf("next test %s", name));
     watchdog_base = cycle;
@@ -1366,6 +1633,17 @@
     counter_sums_hold = 1;
     exempt_valid = 0;
     model.strict = 0;
+
+    // TLB responses
+    tlb_latency_min = 6;
+    tlb_latency_max = 10;
+    tlb_hold = 0;
+    tlb_reorder = 0;
+    tlb_ready_after_valid = 0;
+
+    // page table and line contents
+    pages.reset();
+    memory.delete();
   endtask
 
   // Sign-off takes twelve runs, so four of them run a second test after the first
--- a/tb/glomma_cdp_directed.svh
+++ b/tb/glomma_cdp_directed.svh
@@ -252,6 +252,93 @@
     end
   endtask
 
+  // Eight completions in one bank log at consecutive edges, so that the write buffer fills up,
+  // while a demand lookup wants that bank at every edge. Each log takes one lookup and none is
+  // dropped.
+  task automatic rpt_full_buffer();
+    logic [41:0] logged [8];
+    logic [31:0] lost_before;
+    logic [31:0] lost_after;
+    logic [31:0] logs_before;
+    logic [31:0] logs_after;
+    logic [31:0] hits_before;
+    logic [31:0] hits_after;
+    longint first_fill;
+    note("eight recent-table logs behind a lookup at every edge");
+    for (int i = 0; i < 8; i++) logged[i] = bank_line(4, 0, 12 + i);
+    l2_hold = 1;
+    for (int i = 0; i < 8; i += 2) send_pair(logged[i], 2, logged[i + 1], 5, 8'h3b);
+    wait_cycles(60);
+    if (l2_fills.size() != 8) fail($sformatf("bench: %0d fills held, expected 8", l2_fills.size()));
+    read_counter(EV_RPT_LOST_LOOKUP, lost_before);
+    read_counter(EV_RPT_LOST_LOG, logs_before);
+
+    // release the fills at consecutive edges and look up their bank at every edge for 24 edges
+    first_fill = cycle + 4;
+    foreach (l2_fills[i]) l2_fills[i].due = first_fill + i;
+    l2_hold = 0;
+    for (int i = 0; i < 24; i++) demand_accesses.push_back('{line: miss_line(0), due: first_fill + i});
+    wait_cycles(50);
+    read_counter(EV_RPT_LOST_LOOKUP, lost_after);
+    read_counter(EV_RPT_LOST_LOG, logs_after);
+    note($sformatf("%0d lookups and %0d logs lost", lost_after - lost_before, logs_after - logs_before));
+    if (lost_after - lost_before != 8 || logs_after != logs_before) begin
+      fail($sformatf("%0d lookups and %0d logs lost behind eight logs, expected 8 and 0", lost_after - lost_before,
+                     logs_after - logs_before));
+    end
+
+    // check that the eight logs reached the table
+    read_counter(EV_RPT_HIT, hits_before);
+    foreach (logged[i]) demand_accesses.push_back('{line: physical_line(logged[i]), due: 0});
+    wait_cycles(24);
+    read_counter(EV_RPT_HIT, hits_after);
+    if (hits_after - hits_before != 8) begin
+      fail($sformatf("%0d of the eight logged lines credited", hits_after - hits_before));
+    end
+  endtask
+
+  // A log that meets a lookup of its bank in every cycle takes the bank in its eighth cycle in
+  // the write buffer. The completing fill is sampled at edge f and its log enters the buffer at
+  // f + 3, so the lookups sampled at f + 3 to f + 9 keep the bank and the one at f + 10 is lost.
+  task automatic rpt_log_cycle();
+    logic [41:0] logged [2];
+    logic [31:0] lost_before;
+    logic [31:0] lost_after;
+    logic [31:0] hits_before;
+    logic [31:0] hits_after;
+    longint fill_edge;
+    note("cycle in which a recent-table log takes its bank");
+    foreach (logged[trial]) begin
+      logged[trial] = bank_line(4, 0, 20 + trial);
+      l2_hold = 1;
+      send_one(logged[trial], 2, 8'h3c);
+      memory[physical_line(logged[trial])] = junk_line();
+      wait_cycles(40);
+      if (l2_fills.size() != 1) fail($sformatf("bench: %0d fills held, expected 1", l2_fills.size()));
+      read_counter(EV_RPT_LOST_LOOKUP, lost_before);
+
+      // lookups of the bank at f + 3 to f + 9, and at f + 10 in the second trial
+      fill_edge = cycle + 4;
+      l2_fills[0].due = fill_edge;
+      l2_hold = 0;
+      for (int d = 3; d <= 9 + trial; d++) demand_accesses.push_back('{line: miss_line(0), due: fill_edge + d});
+      wait_cycles(30);
+      read_counter(EV_RPT_LOST_LOOKUP, lost_after);
+      note($sformatf("lookups at f + 3 to f + %0d: %0d lost", 9 + trial, lost_after - lost_before));
+      if (lost_after - lost_before != trial) begin
+        fail($sformatf("%0d lookups lost with lookups at f + 3 to f + %0d, expected %0d", lost_after - lost_before,
+                       9 + trial, trial));
+      end
+    end
+
+    // both logs reached the table
+    read_counter(EV_RPT_HIT, hits_before);
+    foreach (logged[trial]) demand_accesses.push_back('{line: physical_line(logged[trial]), due: 0});
+    wait_cycles(20);
+    read_counter(EV_RPT_HIT, hits_after);
+    if (hits_after - hits_before != 2) fail($sformatf("%0d of the two logged lines credited", hits_after - hits_before));
+  endtask
+
   // send a burst of candidates in filter bank 0, two a root, and check the change of three counters
   task automatic filter_burst(logic [41:0] lines [$], string what, int lost_expected, int filter_expected,
                               int inflight_expected);
@@ -331,6 +418,10 @@
     drain(40);
     filter_aged_inserts();
     drain(60);
+    rpt_full_buffer();
+    drain(40);
+    rpt_log_cycle();
+    drain(40);
     check_missing();
     check_counters(EXACT_BASE | (1 << EV_RPT_HIT) | (1 << EV_EVAL_ONLY), counters);
   endtask
