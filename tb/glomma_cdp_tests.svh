// Prefetcher test sequences

  localparam logic [7:0] KEEP_ALL = 8'hf0;
  localparam logic [7:0] LEARN_DEFAULT = {MARGIN_DEFAULT, THRESHOLD_DEFAULT};
  localparam logic [NUM_EVENTS-1:0] EXACT_BASE = (1 << EV_FILL) | (1 << EV_COMPLETION) | (1 << EV_CANDIDATE) |
                                                 (1 << EV_DEPTH_DROP) | (1 << EV_PREFETCH) |
                                                 (1 << EV_TLB_REQUEST) | (1 << EV_TLB_FAULT) |
                                                 (1 << EV_TLB_RESP_DISCARD) | (1 << EV_DEMAND) |
                                                 (1 << EV_TIMEOUT);

  localparam logic [NUM_EVENTS-1:0] EXACT_TRACKER = EXACT_BASE | (1 << EV_TLB_HIT) | (1 << EV_TLB_MISS) |
                                                    (1 << EV_FILTER_HIT) | (1 << EV_INFLIGHT_HIT) |
                                                    (1 << EV_EVAL_ONLY);

  int root_next = 0;

  // lines and pages used by directed tests
  function automatic logic [511:0] junk_line();
    logic [511:0] data;
    for (int slot = 0; slot < 8; slot++) data[64*slot +: 64] = junk_word();
    return data;
  endfunction

  function automatic logic [41:0] page_line(int page, int index);
    return {POOL_PAGE + 36'(page), 6'(index)};
  endfunction

  function automatic logic [41:0] new_root();
    root_next++;
    return root_vline(root_next);
  endfunction

  // root fill whose pointers are made when it reaches the port
  task automatic traffic_root(logic [7:0] sig);
    demand_fill(root_vline(random_range(0, 4095)), '0, sig, 0);
    demand_fills[demand_fills.size() - 1].lazy = 1;
  endtask

  // queue a root fill now with pointers at the given slots
  task automatic send_root(logic [41:0] targets [8], logic [7:0] slots, logic [7:0] sig);
    logic [511:0] data;
    data = junk_line();
    for (int slot = 0; slot < 8; slot++) begin
      if (slots[slot]) data[64*slot +: 64] = pointer_word(targets[slot]);
    end
    demand_fill(new_root(), data, sig, 0);
  endtask

  task automatic send_one(logic [41:0] target, int slot, logic [7:0] sig);
    logic [41:0] targets [8];
    foreach (targets[i]) targets[i] = target;
    send_root(targets, 8'(1 << slot), sig);
  endtask

  // content of a line that points to one other line
  task automatic set_chain(logic [41:0] from, logic [41:0] to, int slot);
    logic [511:0] data;
    data = junk_line();
    data[64*slot +: 64] = pointer_word(to);
    memory[physical_line(from)] = data;
  endtask

  // bring pages into the prefetch TLB through misses
  task automatic warm_pages(int first_page, int count);
    int attempts;
    attempts = 0;
    while (attempts < 20) begin
      int missing;
      missing = 0;
      for (int page = first_page; page < first_page + count; page++) begin
        if (!model.tlb_installed.exists(POOL_PAGE + 36'(page))) begin
          missing++;
          if (missing <= 4) send_one(page_line(page, 63), 0, 8'hee);
        end
      end
      if (missing == 0) break;
      wait_cycles(60);
      attempts++;
    end
    if (attempts == 20) fail("TLB warm-up did not finish");
    drain(20);
  endtask

  // measure fills and prefetches over a window
  task automatic measure(int window, output int fill_rate, output int prefetch_rate);
    longint fills_start;
    longint prefetches_start;
    fills_start = fills_seen;
    prefetches_start = prefetches_seen;
    wait_cycles(window);
    fill_rate = int'((fills_seen - fills_start) * 1000 / window);
    prefetch_rate = int'((prefetches_seen - prefetches_start) * 1000 / window);
  endtask

  // read STATUS and compare the bits under a mask
  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if ((status & mask) != (value & mask)) fail($sformatf("STATUS %h, expected %s", status, what));
  endtask

  //--------------------------------------------------------------------------

  task automatic test_workload();
    int fill_rate;
    int prefetch_rate;
    logic [31:0] ring_before;
    logic [31:0] ring_after;
    logic [31:0] staging_before;
    logic [31:0] staging_after;
    logic [31:0] counters [NUM_EVENTS];
    watchdog_cycles = 16000;
    content_mode = 1;
    l2_latency_min = 10;
    l2_latency_max = 14;
    tlb_latency_min = 4;
    tlb_latency_max = 8;
    startup(16'd20, KEEP_ALL);

    // fill every free fill cycle with roots; the L2 holds half of the depth-four lines already
    note("warming up");
    l2_drop_depth = 4;
    l2_drop_percent = 50;
    demand_fill_auto = 1;
    demand_auto = 1;
    wait_cycles(5000);

    // candidates must overflow the queue during the window, so that it holds work throughout
    note("measuring");
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_STAGING_DROP, staging_before);
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_RING_DROP, ring_before);
    measure(3000, fill_rate, prefetch_rate);
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_STAGING_DROP, staging_after);
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_RING_DROP, ring_after);
    $display("FIGURE fills_per_kcycle %0d", fill_rate);
    $display("FIGURE prefetches_per_kcycle %0d", prefetch_rate);
    note($sformatf("candidates dropped in the window: %0d at staging, %0d at the ring", staging_after - staging_before,
                   ring_after - ring_before));
    if (staging_after - staging_before + ring_after - ring_before < 500) fail("candidate queue not overflowing in the window");

    demand_fill_auto = 0;
    demand_auto = 0;
    drain(200);
    check_counters(EXACT_BASE & ~(1 << EV_CANDIDATE), counters);
    if (counters[EV_TIMEOUT] != 32'(l2_dropped)) begin
      fail($sformatf("%0d timeouts for %0d dropped prefetches", counters[EV_TIMEOUT], l2_dropped));
    end
    note($sformatf("filter inserts lost: %0d of %0d prefetches (%0d per thousand)", counters[EV_FILTER_LOST_INSERT],
                   counters[EV_PREFETCH], counters[EV_FILTER_LOST_INSERT] * 1000 / counters[EV_PREFETCH]));
  endtask

  //--------------------------------------------------------------------------

  task automatic test_latency();
    int worst;
    logic [31:0] counters [NUM_EVENTS];
    watchdog_cycles = 5000;
    model.strict = 1;
    startup(16'd64, KEEP_ALL);
    warm_pages(5, 1);

    // one pointer per root, each slot in turn, nothing else in flight
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      longint sent_edge;
      longint requests_before;
      int latency;
      requests_before = prefetches_seen;
      send_one(page_line(5, trial), trial, 8'h21);
      @(posedge clk);
      while (fill_valid !== 1'b1) @(posedge clk);
      sent_edge = cycle;
      while (prefetches_seen == requests_before && cycle < sent_edge + 40) @(posedge clk);
      latency = int'(last_request_cycle - sent_edge);
      if (prefetches_seen == requests_before) fail("no prefetch for an uncontended fill");
      note($sformatf("slot %0d: fill to request %0d cycles", trial, latency));
      if (latency > worst) worst = latency;
      drain(30);
    end
    $display("FIGURE fill_to_request_cycles %0d", worst);
    if (worst > 11) fail($sformatf("fill-to-request latency %0d is above 11 cycles", worst));
    drain(30);

    // with ENABLE low no fill is taken, so a prefetch whose fill comes then expires
    note("scanner disabled");
    l2_latency_min = 40;
    l2_latency_max = 40;
    send_one(page_line(5, 20), 3, 8'h21);
    wait_cycles(20);
    write_reg(REG_CTRL, 32'h0);
    send_one(page_line(5, 21), 3, 8'h21);
    drain(120);
    write_reg(REG_CTRL, 32'h1);
    l2_latency_min = 10;
    l2_latency_max = 14;
    send_one(page_line(5, 22), 3, 8'h21);
    drain(30);

    check_missing();
    check_counters(EXACT_TRACKER, counters);
    if (counters[EV_TLB_HIT] != 10) fail($sformatf("%0d TLB hits, expected 10", counters[EV_TLB_HIT]));
    if (counters[EV_TLB_MISS] != 1) fail($sformatf("%0d TLB misses, expected 1", counters[EV_TLB_MISS]));
    if (counters[EV_TIMEOUT] != 1) fail($sformatf("%0d timeouts, expected the one fill sent while disabled", counters[EV_TIMEOUT]));
  endtask

  //--------------------------------------------------------------------------

  task automatic test_ready_stress();
    logic [31:0] counters [NUM_EVENTS];
    watchdog_cycles = 14000;
    content_mode = 1;
    pool_pages = 32;
    startup(16'd256, KEEP_ALL);
    warm_pages(0, 32);
    pf_ready_percent = 40;
    tlb_req_ready_percent = 30;
    tlb_reorder = 1;
    tlb_latency_min = 2;
    tlb_latency_max = 30;
    bready_percent = 30;
    rready_percent = 30;
    l2_latency_min = 4;
    l2_latency_max = 40;

    note("random ready patterns on every sending channel");
    for (int burst = 0; burst < 24; burst++) begin
      logic [31:0] value;
      logic [1:0] resp;
      logic [31:0] data;
      int order;
      logic [3:0] strobes;
      for (int root = 0; root < 6; root++) traffic_root(8'h33);
      value = random32();
      strobes = 4'(random32());
      order = random_range(-2, 2);
      axi_write(REG_FILTER_AGE, value, strobes, order, resp);
      axi_read(REG_FILTER_AGE, data, resp);
      order = random_range(-2, 2);
      axi_write(REG_ROUND, value, 4'hf, order, resp);
      axi_read(REG_ROUND, data, resp);
      axi_read(REG_COUNTER_BASE + 12'(4 * random_range(0, NUM_EVENTS - 1)), data, resp);
      wait_cycles(random_range(50, 250));
    end

    note("draining");
    drain(300);
    pf_ready_percent = 100;
    tlb_req_ready_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    wait_cycles(300);
    check_counters(EXACT_BASE & ~(1 << EV_CANDIDATE), counters);
    if (counters[EV_TIMEOUT] != 0) fail("prefetch timed out although every fill came back");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_axi_fabric();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] unmapped [5];
    watchdog_cycles = 6000;
    bready_percent = 60;
    rready_percent = 60;

    // reset values with the core still in reset
    core_reset_request = 1;
    ctrl_reset_request = 1;
    wait_cycles(12);
    outputs_judged = 1;
    ctrl_reset_request = 0;
    wait_cycles(6);
    note("register reset values");
    axi_read(REG_ID, data, resp);
    axi_read(REG_CTRL, data, resp);
    axi_read(REG_TIMEOUT, data, resp);
    axi_read(REG_ROUND, data, resp);
    axi_read(REG_LEARN, data, resp);
    axi_read(REG_FILTER_AGE, data, resp);
    axi_read(REG_COMMAND, data, resp);
    axi_read(REG_BIST_RESULT, data, resp);
    axi_read(REG_STATUS, data, resp);
    if (data !== 32'h42) fail($sformatf("STATUS %h in core reset, expected 42", data));
    axi_read(REG_COUNTER_BASE, data, resp);
    axi_read(REG_COUNTER_BASE + 12'h04 * EV_TIMEOUT, data, resp);
    axi_write(REG_COUNTER_BASE, 32'h1, 4'hf, 0, resp);

    // a TIMEOUT of 0 reads back as 0 and counts as 1 in the startup wait
    note("start the core");
    write_reg(REG_TIMEOUT, 32'd0);
    axi_read(REG_TIMEOUT, data, resp);
    core_reset_request = 0;
    model.core_reset();
    wait_startup();
    axi_read(REG_STATUS, data, resp);
    if (data[6] !== 1'b0) fail($sformatf("STATUS %h shows the core in reset", data));

    note("read-write registers, strobes, upper bits");
    axi_write(REG_FILTER_AGE, 32'hffff_ff5a, 4'hf, 0, resp);
    axi_read(REG_FILTER_AGE, data, resp);
    axi_write(REG_TIMEOUT, 32'hdead_1234, 4'b0001, 0, resp);
    axi_read(REG_TIMEOUT, data, resp);
    axi_write(REG_TIMEOUT, 32'hdead_5678, 4'b0010, 0, resp);
    axi_read(REG_TIMEOUT, data, resp);
    axi_write(REG_TIMEOUT, 32'hffff_ffff, 4'b1100, 0, resp);
    axi_read(REG_TIMEOUT, data, resp);
    axi_write(REG_TIMEOUT, 32'd64, 4'hf, 0, resp);
    axi_write(REG_LEARN, 32'h0000_00a7, 4'hf, 0, resp);
    axi_read(REG_LEARN, data, resp);
    axi_write(REG_LEARN, 32'h0000_0011, 4'b0000, 0, resp);
    axi_read(REG_LEARN, data, resp);
    axi_write(REG_ROUND, 32'h0000_0123, 4'hf, 0, resp);
    axi_read(REG_ROUND, data, resp);
    axi_write(REG_ROUND, 32'h0001_9abc, 4'hf, 0, resp);
    axi_read(REG_ROUND, data, resp);
    axi_write(REG_CTRL, 32'hffff_fffe, 4'hf, 0, resp);
    axi_read(REG_CTRL, data, resp);
    axi_write(REG_CTRL, 32'h1, 4'hf, 0, resp);
    axi_read(REG_CTRL, data, resp);

    note("read-only and write-only registers");
    axi_write(REG_ID, 32'h0, 4'hf, 0, resp);
    axi_read(REG_ID, data, resp);
    axi_write(REG_BIST_RESULT, 32'h1ff, 4'hf, 0, resp);
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 0) fail($sformatf("BIST_RESULT %h after reset", data));
    axi_write(REG_STATUS, 32'hffff_ffff, 4'hf, 0, resp);
    axi_write(REG_COMMAND, 32'h0, 4'hf, 0, resp);
    axi_read(REG_COMMAND, data, resp);
    axi_write(REG_COUNTER_BASE + 12'h04 * EV_FILL, 32'h55, 4'hf, 0, resp);
    axi_read(REG_COUNTER_BASE + 12'h04 * EV_FILL, data, resp);
    if (data != 0) fail($sformatf("fill counter %h with no fills", data));

    note("unmapped addresses");
    unmapped = '{12'h024, 12'h0fc, 12'h100 + 12'h004 * NUM_EVENTS, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      axi_write(unmapped[i], 32'hffff_ffff, 4'hf, 0, resp);
    end
    axi_read(REG_TIMEOUT, data, resp);

    note("address and data in either order");
    for (int order = -4; order <= 4; order++) begin
      axi_write(REG_FILTER_AGE, 32'(order + 8), 4'hf, order, resp);
      axi_read(REG_FILTER_AGE, data, resp);
    end

    note("write and read of one register at once");
    for (int trial = 0; trial < 6; trial++) begin
      axi_job_t write_request;
      axi_job_t read_request;
      write_request = make_job(1, REG_FILTER_AGE, 32'(trial * 17 + 3), trial % 2, trial / 2 % 2);
      read_request = make_job(0, REG_FILTER_AGE, 0, trial % 3, 0);
      write_jobs.push_back(write_request);
      read_jobs.push_back(read_request);
      while (!axi_done.exists(write_request.id) || !axi_done.exists(read_request.id)) @(posedge clk);
    end

    note("random ready patterns");
    bready_percent = 25;
    rready_percent = 25;
    for (int trial = 0; trial < 20; trial++) begin
      logic [31:0] value;
      logic [3:0] strobes;
      int order;
      value = random32();
      strobes = 4'(random32());
      order = random_range(-3, 3);
      axi_write(REG_FILTER_AGE, value, strobes, order, resp);
      axi_read(REG_FILTER_AGE, data, resp);
    end
    bready_percent = 100;
    rready_percent = 100;

    note("phase error is sticky until cleared");
    expect_status(32'h10, 32'h0, "no phase error");
    wait_cycles(4);
    while ((cycle + 1) % 2 != 1) @(posedge clk);
    phase_fault = 1;
    @(posedge clk);
    @(posedge clk);
    phase_fault = 0;
    wait_cycles(6);
    expect_status(32'h10, 32'h10, "a phase error");
    write_reg(REG_COMMAND, 32'h4);
    wait_cycles(6);
    expect_status(32'h10, 32'h0, "the phase error cleared");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] counters [NUM_EVENTS];
    pending_fill_t late_fills[$];
    longint release_edge;
    watchdog_cycles = 9000;
    content_mode = 1;
    l2_latency_min = 20;
    l2_latency_max = 30;
    pool_pages = 16;
    startup(16'd64, KEEP_ALL);
    warm_pages(0, 16);
    write_reg(REG_FILTER_AGE, 32'h21);
    write_reg(REG_ROUND, 32'h0000_0777);

    note("traffic before the reset");
    for (int root = 0; root < 60; root++) begin
      traffic_root(8'h44);
      wait_cycles(12);
    end

    // assert the core reset with prefetches in flight, keeping their fills for later
    note($sformatf("core reset with %0d fills outstanding", l2_fills.size()));
    if (l2_fills.size() == 0) fail("no prefetch in flight at the reset");
    core_reset_request = 1;
    wait_cycles(3);
    model.core_reset();
    run_state = RUN_OFF;
    pf_waiting = 0;
    tlb_waiting = 0;
    late_fills = l2_fills;
    l2_fills.delete();
    demand_fills.delete();
    for (int root = 0; root < 4; root++) traffic_root(8'h44);
    wait_cycles(8);
    axi_read(REG_COUNTER_BASE + 12'h04 * EV_FILL, data, resp);
    axi_read(REG_COUNTER_BASE + 12'h04 * EV_PREFETCH, data, resp);
    axi_read(REG_FILTER_AGE, data, resp);
    axi_read(REG_ROUND, data, resp);
    axi_read(REG_STATUS, data, resp);
    if (data !== 32'h42) fail($sformatf("STATUS %h in core reset, expected 42", data));
    wait_cycles(20);

    // every port active in the first cycle after the reset ends
    core_reset_request = 0;
    @(posedge clk);
    release_edge = cycle;
    demand_fill(root_vline(4000), virus_line(), 8'h44, 0);
    demand_accesses.push_back('{line: 34'h1234, due: 0});
    offer_tlb_response(36'h0_0000_0777, 28'h777, 1'b0);
    read_jobs.push_back(make_job(0, REG_COUNTER_BASE, 0, 0, 0));

    // fills of prefetches sent before the reset come back while the pipeline waits
    wait_cycles(100);
    foreach (late_fills[i]) begin
      late_fills[i].due = cycle + 10 + i;
      l2_fills.push_back(late_fills[i]);
    end
    note($sformatf("%0d late fills returned during start-up", late_fills.size()));
    wait_running(startup_edge());
    if (tlb_resp_active) fail("TLB response offered at the reset's end not taken");

    note("traffic after the reset");
    for (int root = 0; root < 40; root++) begin
      traffic_root(8'h44);
      wait_cycles(12);
    end
    drain(200);
    check_counters(EXACT_BASE & ~(1 << EV_CANDIDATE), counters);
    axi_read(REG_FILTER_AGE, data, resp);
    axi_read(REG_ROUND, data, resp);
  endtask

  //--------------------------------------------------------------------------

  task automatic test_ctrl_reset();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] counters [NUM_EVENTS];
    longint prefetches_before;
    int write_id;
    int read_id;
    watchdog_cycles = 8000;
    content_mode = 1;
    pool_pages = 16;
    startup(16'd64, KEEP_ALL);
    warm_pages(0, 16);
    write_reg(REG_FILTER_AGE, 32'h05);
    write_reg(REG_ROUND, 32'h0000_0800);

    note("traffic before the control reset");
    for (int root = 0; root < 40; root++) begin
      traffic_root(8'h55);
      wait_cycles(10);
    end

    // control reset alone; the pipeline keeps going
    note("control reset");
    for (int root = 0; root < 8; root++) traffic_root(8'h55);
    prefetches_before = prefetches_seen;
    ctrl_reset_request = 1;
    regs.reset();
    wait_cycles(6);
    write_id = axi_next_id;
    write_jobs.push_back(make_job(1, REG_FILTER_AGE, 32'h3c, 0, 0));
    read_id = axi_next_id;
    read_jobs.push_back(make_job(0, REG_TIMEOUT, 0, 0, 0));
    wait_cycles(40);
    if (axi_done.exists(write_id) || axi_done.exists(read_id)) fail("control port answered in reset");
    if (prefetches_seen == prefetches_before) fail("no prefetch during the control reset");
    while ((cycle + 1) % 2 != 0) @(posedge clk);
    ctrl_reset_request = 0;

    // the waiting beats transfer at the third control edge after the release
    wait_cycles(16);
    if (!axi_done.exists(write_id) || !axi_done.exists(read_id)) begin
      fail("control port slow after the reset");
    end else if (axi_accept_cycle[write_id] != ctrl_release_edge + 4 || axi_accept_cycle[read_id] != ctrl_release_edge + 4) begin
      fail($sformatf("first AXI beats after the reset at %0d and %0d, expected %0d", axi_accept_cycle[write_id],
                     axi_accept_cycle[read_id], ctrl_release_edge + 4));
    end
    axi_read(REG_CTRL, data, resp);
    axi_read(REG_ROUND, data, resp);
    axi_read(REG_LEARN, data, resp);
    axi_read(REG_FILTER_AGE, data, resp);

    note("traffic after the control reset");
    for (int root = 0; root < 30; root++) begin
      traffic_root(8'h55);
      wait_cycles(10);
    end
    drain(200);
    check_counters(EXACT_BASE & ~(1 << EV_CANDIDATE), counters);
  endtask

  //--------------------------------------------------------------------------

  task automatic test_pf_stall();
    logic [31:0] counters [NUM_EVENTS];
    watchdog_cycles = 9000;
    model.strict = 1;
    startup(16'd64, KEEP_ALL);
    warm_pages(0, 8);

    // chains six deep from each root; only four levels may be fetched
    note("chains behind long pf_ready stalls");
    for (int chain = 0; chain < 6; chain++) begin
      logic [41:0] node [7];
      for (int level = 1; level < 7; level++) node[level] = page_line(level, chain * 8 + level);
      for (int level = 1; level < 6; level++) set_chain(node[level], node[level + 1], (chain + level) % 8);
      send_one(node[1], chain % 8, 8'h66);
      wait_cycles(3);
    end
    for (int phase = 0; phase < 10; phase++) begin
      pf_ready_percent = 0;
      wait_cycles(200);
      pf_ready_percent = 100;
      wait_cycles(phase % 2 == 0 ? 15 : 40);
    end
    drain(200);
    check_missing();
    check_counters(EXACT_TRACKER, counters);
    if (counters[EV_PREFETCH] != 24) fail($sformatf("%0d prefetches, expected 24", counters[EV_PREFETCH]));
  endtask

  //--------------------------------------------------------------------------

  task automatic test_l2_drop();
    int fill_rate;
    int prefetch_rate;
    int entries;
    logic [31:0] full_before;
    logic [31:0] full_after;
    logic [31:0] counters [NUM_EVENTS];
    longint latency_sum_before;
    longint returned_before;
    longint first_request;
    real latency;
    real allocation;
    real round_trip;
    real bound;
    real share;
    int window;
    int timeout_value;
    int held;
    int late_count;
    logic [31:0] timeouts_before;
    longint first_free;
    longint last_first_free;
    longint prefetches_before;
    watchdog_cycles = 26000;
    timeout_value = 400;
    content_mode = 1;
    pool_pages = 64;
    l2_latency_min = 10;
    l2_latency_max = 14;
    startup(16'(timeout_value), KEEP_ALL);
    warm_pages(0, 64);

    // with every prefetch dropped the table fills up; count the requests before the first timeout
    note("in-flight capacity");
    l2_drop_percent = 100;
    begin
      longint start_count;
      start_count = prefetches_seen;
      for (int root = 0; root < 40; root++) traffic_root(8'h91);
      while (prefetches_seen == start_count) @(posedge clk);
      first_request = last_request_cycle;
      while (cycle < first_request + 120) @(posedge clk);
      entries = int'(prefetches_seen - start_count);
    end
    note($sformatf("%0d requests sent before the first timeout", entries));
    if (entries < 24 || entries > 48) fail($sformatf("in-flight table holds %0d entries", entries));
    drain(timeout_value + 50);

    // wait out every timeout first, so that a second burst finds the whole table free
    note("in-flight capacity after every entry timed out");
    begin
      longint start_count;
      int refilled;
      start_count = prefetches_seen;
      for (int root = 0; root < 40; root++) traffic_root(8'h91);
      while (prefetches_seen == start_count) @(posedge clk);
      first_request = last_request_cycle;
      while (cycle < first_request + 120) @(posedge clk);
      refilled = int'(prefetches_seen - start_count);
      note($sformatf("%0d requests sent before the first timeout", refilled));
      if (refilled != entries) begin
        fail($sformatf("%0d entries free after every entry timed out, expected %0d", refilled, entries));
      end
    end
    drain(timeout_value + 50);

    note("one prefetch in four dropped by the L2");
    l2_drop_depth = 0;
    l2_drop_percent = 0;
    l2_drop_period = 4;
    pool_pages = 512;
    demand_fill_auto = 1;
    wait_cycles(3000);
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_INFLIGHT_FULL, full_before);
    latency_sum_before = l2_latency_sum;
    returned_before = l2_returned;
    window = 2500;
    measure(window, fill_rate, prefetch_rate);
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_INFLIGHT_FULL, full_after);

    // rate bound from the in-flight table; allocation to handshake takes two cycles with pf_ready high
    latency = real'(l2_latency_sum - latency_sum_before) / real'(l2_returned - returned_before);
    allocation = 2.0;
    round_trip = allocation + latency + 1.0;
    share = 1.0 / real'(l2_drop_period);
    bound = real'(entries) / ((1.0 - share) * round_trip + share * (allocation + real'(timeout_value)));
    if (bound > 1.0) bound = 1.0;
    note($sformatf("prefetches_per_kcycle %0d, predicted %0d, in-flight table full in %0d of %0d cycles",
                   prefetch_rate, int'(bound * 1000.0), full_after - full_before, window));
    if (full_after - full_before > window / 2) begin
      if (prefetch_rate > int'(bound * 1050.0) || prefetch_rate < int'(bound * 950.0)) begin
        fail("prefetch rate more than 5% from the in-flight bound");
      end
    end else begin
      fail("in-flight table not full in most cycles with one prefetch in four dropped");
    end
    demand_fill_auto = 0;
    l2_drop_period = 0;
    drain(300);

    // fills at the timeout edge: latency TIMEOUT - 1 completes, TIMEOUT is a demand fill
    note("fills at the timeout edge");
    pool_pages = 64;
    l2_latency_min = timeout_value - 1;
    l2_latency_max = timeout_value - 1;
    traffic_root(8'h92);
    wait_cycles(40);
    l2_latency_min = timeout_value;
    l2_latency_max = timeout_value;
    traffic_root(8'h93);
    wait_cycles(40);
    l2_latency_min = 10;
    l2_latency_max = 14;
    drain(timeout_value + 100);

    // a lower TIMEOUT frees the expired entries one an edge, starting by the B transfer
    note("TIMEOUT lowered with the in-flight table full");
    dropped_lines.delete();
    l2_drop_period = 1;
    for (int root = 0; root < 30; root++) traffic_root(8'h94);
    wait_cycles(150);
    held = dropped_lines.size();
    note($sformatf("%0d requests held in flight", held));
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_TIMEOUT, timeouts_before);
    write_reg(REG_TIMEOUT, 32'd20);
    first_free = last_write_accept + 2;
    last_first_free = cycle;
    l2_drop_period = 0;

    // a counter read shows the frees up to three edges before its rvalid
    for (int i = 0; i < 3; i++) begin
      logic [31:0] timeouts;
      longint response;
      longint low;
      longint high;
      read_reg(REG_COUNTER_BASE + 12'h04 * EV_TIMEOUT, timeouts);
      response = last_read_accept + 2;
      low = response - 2 - last_first_free;
      high = response - 2 - first_free;
      if (low < 0) low = 0;
      if (high < 0) high = 0;
      if (low > held) low = held;
      if (high > held) high = held;
      note($sformatf("%0d entries freed by the read at edge %0d", timeouts - timeouts_before, last_read_accept));
      if (timeouts - timeouts_before < low || timeouts - timeouts_before > high) begin
        fail($sformatf("%0d entries freed by timeout at edge %0d, expected %0d to %0d", timeouts - timeouts_before,
                       response, low, high));
      end
    end

    // late fills, newest first, race the entries still waiting to be freed
    late_count = 0;
    for (int i = 0; i < dropped_lines.size() && i < 24; i++) begin
      pending_fill_t late;
      late.pline = dropped_lines[dropped_lines.size() - 1 - i];
      late.sent = cycle;
      late.due = cycle + 1 + i;
      l2_fills.push_back(late);
      late_count++;
    end
    drain(200);

    // a log held behind back-to-back lookups on its bank takes the bank once it has waited eight cycles
    note("recent-table log behind back-to-back demand lookups");
    content_mode = 0;
    write_reg(REG_FILTER_AGE, 32'h0);
    wait_cycles(EPOCH_CYCLES + 50);
    warm_pages(5, 1);
    begin
      logic [41:0] target;
      logic [33:0] target_line;
      logic [31:0] lost_before;
      logic [31:0] lost_after;
      logic [31:0] logs_lost_before;
      logic [31:0] logs_lost_after;
      bit bank;
      target = page_line(5, 37);
      target_line = physical_line(target);
      memory[target_line] = junk_line();
      bank = target_line[0] ^ target_line[6] ^ target_line[12] ^ target_line[18];
      read_reg(REG_COUNTER_BASE + 12'h04 * EV_RPT_LOST_LOOKUP, lost_before);
      read_reg(REG_COUNTER_BASE + 12'h04 * EV_RPT_LOST_LOG, logs_lost_before);
      for (int i = 0; i < 160; i++) begin
        logic [33:0] line;
        line = {8'h3c, 26'(random32())};
        line[0] = bank ^ line[6] ^ line[12] ^ line[18];
        demand_accesses.push_back('{line: line, due: 0});
      end
      prefetches_before = prefetches_seen;
      send_one(target, 2, 8'h95);
      while (demand_accesses.size() > 0) @(posedge clk);
      drain(40);
      read_reg(REG_COUNTER_BASE + 12'h04 * EV_RPT_LOST_LOOKUP, lost_after);
      read_reg(REG_COUNTER_BASE + 12'h04 * EV_RPT_LOST_LOG, logs_lost_after);
      note($sformatf("%0d prefetch, %0d lookups lost, %0d logs lost", prefetches_seen - prefetches_before,
                     lost_after - lost_before, logs_lost_after - logs_lost_before));
      if (prefetches_seen != prefetches_before + 1) fail("bench: target line was not prefetched");
      if (lost_after - lost_before != 1 || logs_lost_after != logs_lost_before) begin
        fail($sformatf("%0d lookups and %0d logs lost behind 160 lookups on bank %0d, expected one lookup",
                       lost_after - lost_before, logs_lost_after - logs_lost_before, bank));
      end
    end
    check_counters(EXACT_BASE & ~(1 << EV_CANDIDATE), counters);
    note($sformatf("%0d of %0d late fills completed a waiting entry", 32'(l2_dropped) + 2 - counters[EV_TIMEOUT],
                   late_count));
    if (counters[EV_TIMEOUT] > 32'(l2_dropped) + 2 || counters[EV_TIMEOUT] + late_count < 32'(l2_dropped) + 2) begin
      fail($sformatf("%0d timeouts for %0d dropped prefetches, two fills at the timeout edge and %0d late fills",
                     counters[EV_TIMEOUT], l2_dropped, late_count));
    end
  endtask

  //--------------------------------------------------------------------------

  // one learning round of demand accesses; hits are queued first, fillers after
  task automatic demand_round(logic [33:0] hits [$], int spacing);
    int remaining;
    remaining = int'(regs.round_length[15:0]) - model.demand_in_round;
    foreach (hits[i]) begin
      demand_accesses.push_back('{line: hits[i], due: cycle + spacing * i});
      remaining--;
    end
    for (int i = 0; i < remaining; i++) begin
      demand_accesses.push_back('{line: {8'h3c, 26'(random32())}, due: 0});
    end
    while (demand_accesses.size() > 0) @(posedge clk);
    wait_cycles(400);
  endtask

  task automatic test_learning();
    logic [41:0] useful [$];
    logic [41:0] last_row_useful [$];
    logic [41:0] stopped_targets [$];
    logic [33:0] hits [$];
    logic [31:0] counters [NUM_EVENTS];
    longint prefetches_before;
    int page;
    watchdog_cycles = 18000;
    model.strict = 1;
    l2_latency_min = 10;
    l2_latency_max = 12;
    startup(16'd400, LEARN_DEFAULT);
    warm_pages(0, 16);
    page = 0;

    // round one: signature 21 finds its useful pointer in slot 5 behind decoys in slots 0 and 1
    note("round one: decoys in slots 0 and 1, useful pointer in slot 5");
    for (int root = 0; root < 32; root++) begin
      logic [41:0] targets [8];
      targets[0] = page_line(root % 16, 2 * (root / 16));
      targets[1] = page_line(root % 16, 2 * (root / 16) + 1);
      targets[5] = page_line(root % 16, 8 + root / 16);
      for (int slot = 2; slot < 8; slot++) if (slot != 5) targets[slot] = targets[0];
      useful.push_back(targets[5]);
      send_root(targets, 8'b0010_0011, 8'h21);
      wait_cycles(6);
    end

    // signature ff, the last row swept, learns slot 1
    for (int root = 0; root < 16; root++) begin
      send_one(page_line(root, 4), 1, 8'hff);
      last_row_useful.push_back(page_line(root, 4));
      wait_cycles(6);
    end

    // signature 42 gets no credit and stops
    for (int root = 0; root < 8; root++) begin
      logic [41:0] targets [8];
      targets[3] = page_line(root, 16 + root);
      targets[6] = page_line(root, 24 + root);
      foreach (targets[slot]) if (slot != 3 && slot != 6) targets[slot] = targets[3];
      send_root(targets, 8'b0100_1000, 8'h42);
      wait_cycles(6);
    end
    drain(60);
    hits.delete();

    // interleave the credits of 21 and ff so that the credit queue holds both
    foreach (useful[i]) begin
      hits.push_back(physical_line(useful[i]));
      if (i < last_row_useful.size()) hits.push_back(physical_line(last_row_useful[i]));
    end
    demand_round(hits, 2);
    note($sformatf("round one ended: mask 21 %b, mask 42 %b, mask ff %b", model.chase_mask[8'h21],
                   model.chase_mask[8'h42], model.chase_mask[8'hff]));
    if (model.chase_mask[8'hff] != 8'b0000_0010) fail("bench: signature ff did not learn slot 1");

    // round two: 21 chases slot 5 only, 42 sends nothing but is evaluated
    note("round two: stopped signature evaluated");
    useful.delete();
    prefetches_before = prefetches_seen;
    for (int root = 0; root < 8; root++) begin
      logic [41:0] targets [8];
      targets[3] = page_line(8 + root, 16 + root);
      targets[6] = page_line(8 + root, 24 + root);
      foreach (targets[slot]) if (slot != 3 && slot != 6) targets[slot] = targets[3];
      stopped_targets.push_back(targets[3]);
      send_root(targets, 8'b0100_1000, 8'h42);
      wait_cycles(6);
    end

    // every other signature is stopped too, so none may chase slot 1 or any other
    note("round two: every stopped signature evaluated");
    for (int sig = 0; sig < 255; sig++) begin
      logic [41:0] targets [8];
      int other_slot;
      if (sig == 8'h21 || sig == 8'h42) continue;
      other_slot = 4 + sig % 4;
      foreach (targets[slot]) targets[slot] = page_line(sig % 16, 6 + (sig / 16) % 2);
      targets[other_slot] = page_line(sig % 16, 10 + (sig / 16) % 2);
      send_root(targets, 8'(1 << other_slot) | 8'b0000_0010, 8'(sig));
      wait_cycles(6);
    end
    drain(40);
    if (prefetches_seen != prefetches_before) fail("stopped signature sent a prefetch");

    // a slow prefetch sets a long evaluation delay; early demands then miss and late ones credit
    l2_latency_min = 150;
    l2_latency_max = 150;
    send_one(page_line(3, 40), 5, 8'h21);
    drain(40);
    l2_latency_min = 10;
    l2_latency_max = 12;
    hits.delete();
    for (int root = 0; root < 8; root++) begin
      logic [41:0] targets [8];
      targets[3] = page_line(root, 48 + root);
      targets[6] = page_line(root, 56 + root);
      foreach (targets[slot]) if (slot != 3 && slot != 6) targets[slot] = targets[3];
      send_root(targets, 8'b0100_1000, 8'h42);
      wait_cycles(2);
      demand_accesses.push_back('{line: physical_line(targets[3]), due: cycle + 60});
      demand_accesses.push_back('{line: physical_line(targets[6]), due: cycle + 61});
      wait_cycles(70);
    end
    foreach (stopped_targets[i]) hits.push_back(physical_line(stopped_targets[i]));
    for (int root = 0; root < 16; root++) begin
      logic [41:0] targets [8];
      targets[0] = page_line(root, 32 + root % 8);
      targets[1] = targets[0];
      targets[5] = page_line(root % 16, 12 + root / 16);
      foreach (targets[slot]) if (slot > 1 && slot != 5) targets[slot] = targets[0];
      send_root(targets, 8'b0010_0011, 8'h21);
      useful.push_back(targets[5]);
      wait_cycles(6);
    end
    drain(60);
    foreach (useful[i]) hits.push_back(physical_line(useful[i]));
    wait_cycles(300);
    demand_round(hits, 2);
    note($sformatf("round two ended: mask 21 %b, mask 42 %b", model.chase_mask[8'h21], model.chase_mask[8'h42]));
    if (model.chase_mask[8'h42] == 0) fail("bench: stopped signature earned no credit");

    // round three: the stopped signature chases again
    note("round three: signature 42 restarts");
    prefetches_before = prefetches_seen;
    for (int root = 0; root < 8; root++) begin
      logic [41:0] targets [8];
      targets[3] = page_line(root, 40 + root);
      targets[6] = page_line(8 + root, 40 + root);
      foreach (targets[slot]) if (slot != 3 && slot != 6) targets[slot] = targets[3];
      send_root(targets, 8'b0100_1000, 8'h42);
      wait_cycles(6);
    end
    drain(60);
    if (prefetches_seen == prefetches_before) fail("signature 42 did not restart");
    check_missing();
    check_counters(EXACT_TRACKER | (1 << EV_RPT_HIT) | (1 << EV_ROUND), counters);
  endtask

  //--------------------------------------------------------------------------

  task automatic test_aligned();
    logic [31:0] counters [NUM_EVENTS];
    logic [41:0] targets [8];
    longint first_time;
    longint requests_before;
    watchdog_cycles = 14000;
    model.strict = 1;
    startup(16'd64, KEEP_ALL);
    write_reg(REG_FILTER_AGE, 32'h1);
    warm_pages(0, 4);

    // issued-line filter ages out after the programmed epochs
    note("filter aging with FILTER_AGE 1");
    foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 16);
    send_root(targets, 8'b0000_0011, 8'h71);
    drain(30);
    first_time = cycle;
    requests_before = prefetches_seen;
    wait_cycles(500);
    send_root(targets, 8'b0000_0011, 8'h71);
    drain(30);
    if (prefetches_seen != requests_before) fail("line sent again inside the filter age");
    while (cycle < first_time + 2 * EPOCH_CYCLES + 200) @(posedge clk);
    requests_before = prefetches_seen;
    send_root(targets, 8'b0000_0011, 8'h71);
    send_root(targets, 8'b0000_0011, 8'h71);
    drain(30);
    if (prefetches_seen != requests_before + 2) fail("aged line not sent again");
    check_missing();

    // nodes aligned to 128 bytes at full rate
    note("aligned nodes at full rate");
    model.strict = 0;
    content_mode = 2;
    demand_fill_auto = 1;
    demand_auto = 1;
    wait_cycles(4000);
    demand_fill_auto = 0;
    demand_auto = 0;
    drain(200);
    check_counters(EXACT_BASE & ~(1 << EV_CANDIDATE), counters);
    if (counters[EV_RPT_HIT] == 0) fail("no credit from aligned nodes");
    if (counters[EV_FILTER_LOST_INSERT] * 10 > counters[EV_PREFETCH]) fail("more than one insert in ten lost");
    if (counters[EV_RPT_LOST_LOG] * 10 > counters[EV_COMPLETION]) fail("more than one log in ten lost");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_bist();
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] counters [NUM_EVENTS];
    logic [31:0] fills_before;
    logic [41:0] targets [8];
    longint tlb_before;
    longint start_edge;
    longint restart_edge;
    bit held_beat;
    watchdog_cycles = 14000;
    content_mode = 1;
    pf_ready_percent = 80;
    pool_pages = 16;
    startup(16'd64, KEEP_ALL);
    warm_pages(0, 16);

    note("traffic before the memory test");
    for (int root = 0; root < 60; root++) begin
      traffic_root(8'h77);
      wait_cycles(8);
    end

    // start the test in mid-traffic; it acts at the edge of the B transfer
    note("memory test started");
    counter_sums_hold = 0;
    run_state = RUN_UNSURE;
    write_reg(REG_COMMAND, 32'h1);
    start_edge = cycle;

    // a request can still be loaded into either port at the start edge and must come from a
    // candidate made before the test. The TLB takes its beat at once, and the prefetch beat is
    // held past the end of the test so that it sets the restart.
    pf_ready_percent = 0;
    tlb_req_ready_percent = 100;
    @(posedge clk);
    held_beat = pf_waiting;
    if (held_beat) begin
      if (!model.has_candidate(pf_waiting_line)) begin
        fail($sformatf("prefetch beat %h offered at the memory test start matches no candidate", pf_waiting_line));
      end
      exempt_valid = 1;
      exempt_line = pf_waiting_line;
    end
    model.bist_start();
    run_state = RUN_OFF;
    expect_status(32'h3, 32'h2, "memory test busy and the pipeline stopped");
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 0) fail($sformatf("BIST_RESULT %h during the test", data));

    // a second start during the test is ignored
    write_reg(REG_COMMAND, 32'h1);
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_FILL, fills_before);

    // RUNNING rises TIMEOUT cycles after the later of the test end and the held beat's transfer
    while (cycle < start_edge + 2600) @(posedge clk);
    pf_ready_percent = 100;
    restart_edge = start_edge + 2565;
    if (held_beat) begin
      while (exempt_valid) @(posedge clk);
      note($sformatf("beat held through the test transferred at %0d", last_request_cycle));
      if (last_request_cycle > restart_edge) restart_edge = last_request_cycle;
    end
    wait_running(restart_edge + regs.effective_timeout());
    expect_status(32'he, 32'h4, "memory test done without failure");
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 0) fail($sformatf("BIST_RESULT %h", data));
    read_reg(REG_COUNTER_BASE + 12'h04 * EV_FILL, data);
    if (data < fills_before) fail("counters cleared by the memory test");
    model.count[EV_FILL] = data;
    drain(100);

    // tables start empty again: a page seen before misses and a line sent before is sent again
    note("tables after the memory test");
    model.strict = 1;
    pf_ready_percent = 100;
    content_mode = 0;
    tlb_before = tlb_requests_seen;
    foreach (targets[slot]) targets[slot] = '0;
    for (int i = 0; i < 2; i++) begin
      logic [35:0] vpage;
      logic [33:0] line;
      line = recent_requests[i];
      void'(pages.reverse(line[33:6], NEVER - 1, vpage));
      targets[i] = {vpage, line[5:0]};
    end
    send_root(targets, 8'b0000_0011, 8'h78);
    drain(40);
    if (tlb_requests_seen == tlb_before) fail("TLB kept a translation through the memory test");
    wait_cycles(40);
    send_root(targets, 8'b0000_0011, 8'h78);
    drain(40);
    check_missing();
    read_counters(counters);
  endtask

  //--------------------------------------------------------------------------

  // the macros in BIST_RESULT order, by a part of the path that the RTL and a flat netlist share
  string macro_paths [NUM_MACROS] = '{"u_recent_table.u_rpt0.", "u_recent_table.u_rpt1.", "u_score_table.u_score.",
                                      "u_cand_queue.u_bank0.", "u_cand_queue.u_bank1.", "u_tlb.u_ways_low.",
                                      "u_tlb.u_ways_high.", "u_issue_filter.u_bank0.", "u_issue_filter.u_bank1."};

  // a prefetch beat held at the port over the start of the last memory test
  bit bist_held_beat = 0;

  // prefetches seen when the held beat transferred
  longint beat_requests = 0;

  // a root whose eight words all point into pages 0 to 3
  task automatic send_pointers(int number, logic [7:0] sig);
    logic [41:0] targets [8];
    foreach (targets[slot]) targets[slot] = page_line(slot % 4, (8 * number + slot) % 62);
    send_root(targets, 8'hff, sig);
  endtask

  // Start a memory test from the COMMAND register. It acts at the edge of the B transfer. While a
  // failed test stops the scanner, fills are offered at every edge of the write, and none of them
  // may be taken, the one at the start edge included.
  task automatic bist_start_test(output longint start_edge);
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] fills_before;
    logic [31:0] fills_after;
    bit stopped;
    stopped = model.scan_stopped;
    if (stopped) begin
      read_counter(EV_FILL, fills_before);
      for (int i = 0; i < 12; i++) send_pointers(i, 8'h7c);
    end
    run_state = RUN_UNSURE;
    write_reg(REG_COMMAND, 32'h1);
    start_edge = cycle;
    if (stopped && fill_valid !== 1'b1) fail("bench: no fill offered at the start edge of the memory test");

    // a beat still waiting at the port stays until its handshake
    @(posedge clk);
    bist_held_beat = pf_waiting;
    if (bist_held_beat) begin
      if (!model.has_candidate(pf_waiting_line)) begin
        fail($sformatf("prefetch beat %h offered at the memory test start matches no candidate", pf_waiting_line));
      end
      exempt_valid = 1;
      exempt_line = pf_waiting_line;
    end
    model.bist_start();
    run_state = RUN_OFF;

    // the start clears the result of the test before
    expect_status(32'hf, 32'h2, "memory test busy, not done, no failure and the pipeline stopped");
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 0) fail($sformatf("BIST_RESULT %h after the start of a test", data));
    if (stopped) begin
      read_counter(EV_FILL, fills_after);
      if (fills_after != fills_before) begin
        fail($sformatf("%0d fills taken around a memory test start while stopped", fills_after - fills_before));
      end
    end
  endtask

  // the test ends at s + 2,565; the fault is taken away then
  task automatic bist_test_end(longint start_edge, logic [NUM_MACROS-1:0] expected);
    while (cycle < start_edge + 2570) @(posedge clk);
    fakeram7_fault::clear();
    model.memory_test_done(expected);
  endtask

  // RUNNING rises TIMEOUT cycles after the later of the test end and the held beat's transfer.
  // With rise_fills, fills come at the edges around the rise, and after a failed test none of them
  // may be taken.
  task automatic bist_resume(longint start_edge, logic [NUM_MACROS-1:0] expected, string what, bit rise_fills = 0);
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] fills_before;
    logic [31:0] fills_after;
    longint restart_edge;
    longint requests_before;
    longint tlb_before;
    restart_edge = start_edge + 2565;
    if (bist_held_beat) begin
      while (cycle < start_edge + 2600) @(posedge clk);
      pf_ready_percent = 100;
      while (exempt_valid) @(posedge clk);
      beat_requests = prefetches_seen;
      note($sformatf("beat held through the test transferred at %0d", last_request_cycle));
      if (last_request_cycle > restart_edge) restart_edge = last_request_cycle;
    end
    if (rise_fills) begin
      read_counter(EV_FILL, fills_before);
      requests_before = prefetches_seen;
      tlb_before = tlb_requests_seen;
      for (int i = 0; i < 4; i++) begin
        send_pointers(i, 8'h7d);
        demand_fills[demand_fills.size() - 1].due = restart_edge + regs.effective_timeout() - 1 + i;
      end
    end
    wait_running(restart_edge + regs.effective_timeout());
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 32'(expected)) fail($sformatf("BIST_RESULT %h with %s, expected %h", data, what, expected));
    if (expected != 0) expect_status(32'hf, 32'hd, "running again, memory test done and failed");
    else expect_status(32'hf, 32'h5, "running again, memory test done without failure");
    note($sformatf("BIST_RESULT %h with %s", data, what));
    if (rise_fills) begin
      drain(30);
      read_counter(EV_FILL, fills_after);
      note($sformatf("%0d of the fills around RUNNING's rise taken", fills_after - fills_before));
      if (expected != 0 && fills_after != fills_before) fail("fill taken at RUNNING's rise after a failed test");
      if (expected != 0 && (prefetches_seen != requests_before || tlb_requests_seen != tlb_before)) begin
        fail("request after the fills at RUNNING's rise after a failed test");
      end
    end
  endtask

  // one memory test from the COMMAND register with the macro models' fault as chosen; the fault is
  // taken away when the test ends, and the result must be exactly the expected bits
  task automatic bist_run(logic [NUM_MACROS-1:0] expected, string what, bit rise_fills = 0);
    longint start_edge;
    bist_start_test(start_edge);
    bist_test_end(start_edge, expected);
    bist_resume(start_edge, expected, what, rise_fills);
  endtask

  // While a failed test stops the scanner, a burst of fills whose every word is a pointer is not
  // taken, so nothing is requested. Demand accesses still count.
  task automatic stopped_burst(string what);
    logic [31:0] fills_before;
    logic [31:0] fills_after;
    logic [31:0] demands_before;
    logic [31:0] demands_after;
    longint requests_before;
    longint tlb_before;
    read_counter(EV_FILL, fills_before);
    read_counter(EV_DEMAND, demands_before);
    requests_before = prefetches_seen;
    tlb_before = tlb_requests_seen;
    for (int i = 0; i < 4; i++) send_pointers(i, 8'h7e);
    for (int i = 0; i < 4; i++) demand_accesses.push_back('{line: miss_line(i % 2), due: 0});
    drain(40);
    read_counter(EV_FILL, fills_after);
    read_counter(EV_DEMAND, demands_after);
    if (fills_after != fills_before) fail($sformatf("%0d fills taken after %s", fills_after - fills_before, what));
    if (demands_after - demands_before != 4) begin
      fail($sformatf("%0d of 4 demand accesses counted after %s", demands_after - demands_before, what));
    end
    if (prefetches_seen != requests_before || tlb_requests_seen != tlb_before) begin
      fail($sformatf("%0d prefetches and %0d TLB requests after %s", prefetches_seen - requests_before,
                     tlb_requests_seen - tlb_before, what));
    end
  endtask

  // a fault of a macro model, as fakeram7_fault takes it
  typedef struct {
    int macro;
    fakeram7_fault::kind_t kind;
    int row;
    int other;
    int bit_index;
    bit value;
  } fault_case_t;

  function automatic string choose_fault(fault_case_t item);
    fakeram7_fault::choose(macro_paths[item.macro], item.kind, item.row, item.other, item.bit_index, item.value);
    return $sformatf("%s fault in %s (row %0d, other %0d, bit %0d, value %0d)", item.kind.name(),
                     macro_paths[item.macro], item.row, item.other, item.bit_index, item.value);
  endfunction

  // two pointers to warm pages give two prefetches
  task automatic expect_two_prefetches(logic [41:0] targets [8], logic [7:0] sig, string what);
    longint requests_before;
    requests_before = prefetches_seen;
    send_root(targets, 8'b0000_0011, sig);
    drain(30);
    if (prefetches_seen != requests_before + 2) fail($sformatf("no prefetches %s", what));
    check_missing();
  endtask

  task automatic test_bist_fault();
    fault_case_t cases [12];
    fault_case_t last_case;
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] discards_before;
    logic [31:0] counters [NUM_EVENTS];
    logic [41:0] targets [8];
    logic [NUM_MACROS-1:0] expected;
    longint requests_before;
    longint tlb_before;
    longint start_edge;
    longint wait_end;
    string what;
    watchdog_cycles = 60000;
    model.strict = 1;
    startup(16'd64, KEEP_ALL);

    // each macro once, each kind in every model: stuck (row, bit reads value), address (row reaches
    // the other row) and coupling (raising bit of the other row sets it in row)
    cases[0] = '{MACRO_RPT0, fakeram7_fault::STUCK, 0, 0, 0, 1'b1};
    cases[1] = '{MACRO_RPT1, fakeram7_fault::ADDRESS, 128, 127, 0, 1'b0};
    cases[2] = '{MACRO_SCORE, fakeram7_fault::COUPLING, 16, 255, 31, 1'b0};
    cases[3] = '{MACRO_QUEUE0, fakeram7_fault::STUCK, 127, 0, 63, 1'b0};
    cases[4] = '{MACRO_QUEUE1, fakeram7_fault::ADDRESS, 5, 100, 0, 1'b0};
`ifdef CDP_TLB_SETS_256
    cases[5] = '{MACRO_TLB0, fakeram7_fault::COUPLING, 200, 70, 255, 1'b0};
    cases[6] = '{MACRO_TLB1, fakeram7_fault::STUCK, 131, 0, 128, 1'b1};
`else
    cases[5] = '{MACRO_TLB0, fakeram7_fault::COUPLING, 63, 0, 255, 1'b0};
    cases[6] = '{MACRO_TLB1, fakeram7_fault::STUCK, 31, 0, 128, 1'b1};
`endif
    cases[7] = '{MACRO_FILTER0, fakeram7_fault::ADDRESS, 255, 0, 0, 1'b0};
    cases[8] = '{MACRO_FILTER1, fakeram7_fault::COUPLING, 1, 2, 33, 1'b0};
    cases[9] = '{MACRO_QUEUE0, fakeram7_fault::COUPLING, 64, 63, 7, 1'b0};
`ifdef CDP_TLB_SETS_256
    cases[10] = '{MACRO_TLB1, fakeram7_fault::ADDRESS, 64, 255, 0, 1'b0};
`else
    cases[10] = '{MACRO_TLB1, fakeram7_fault::ADDRESS, 0, 63, 0, 1'b0};
`endif
    cases[11] = '{MACRO_FILTER0, fakeram7_fault::STUCK, 200, 0, 32, 1'b0};

    // Every failed test stops the scanner until the next start. Some cases add a check of the
    // stop: the fills at RUNNING's rise (0), CTRL.ENABLE written (2), a control reset (3), a start
    // in the wait after a failed test (5 and 6) and a beat and TLB response held over the test (9).
    for (int i = 0; i < 12; i++) begin
      what = choose_fault(cases[i]);
      expected = NUM_MACROS'(1) << cases[i].macro;

      // Start the next case's test in this one's wait, which a longer TIMEOUT leaves room for. The
      // start is taken and clears the result.
      if (i == 5) begin
        write_reg(REG_TIMEOUT, 32'd300);
        bist_start_test(start_edge);
        bist_test_end(start_edge, expected);
        axi_read(REG_BIST_RESULT, data, resp);
        if (data != 32'(expected)) fail($sformatf("BIST_RESULT %h with %s, expected %h", data, what, expected));
        expect_status(32'hf, 32'hc, "memory test done and failed, the pipeline waiting");
        wait_end = start_edge + 2565 + regs.effective_timeout();
        note($sformatf("%s found; next test started in the wait", what));
        i++;
        what = choose_fault(cases[i]);
        expected = NUM_MACROS'(1) << cases[i].macro;
      end

      // hold a prefetch beat at the port and a TLB response over the test
      if (i == 9) begin
        note("prefetch beat and TLB response held over a failing test");
        tlb_hold = 1;
        tlb_before = tlb_requests_seen;
        send_one(page_line(7, 3), 0, 8'h7b);
        while (tlb_requests_seen == tlb_before) @(posedge clk);
        pf_ready_percent = 0;
        send_one(page_line(1, 40), 0, 8'h7b);
        while (pf_valid !== 1'b1) @(posedge clk);
        wait_cycles(4);
      end

      bist_start_test(start_edge);
      if (i == 6 && start_edge >= wait_end) fail("bench: memory test started after the wait");
      if (i == 9 && !bist_held_beat) fail("bench: no prefetch beat held at the memory test start");
      bist_test_end(start_edge, expected);
      bist_resume(start_edge, expected, what, i == 0);
      if (i == 6) write_reg(REG_TIMEOUT, 32'd64);
      if (i == 9) begin
        read_counter(EV_TLB_RESP_DISCARD, discards_before);
        tlb_hold = 0;
      end
      stopped_burst(what);

      // the held TLB response is taken and discarded while stopped; no request after the beat
      if (i == 9) begin
        read_counter(EV_TLB_RESP_DISCARD, data);
        if (data != discards_before + 1) fail($sformatf("%0d TLB responses discarded while stopped", data - discards_before));
        if (prefetches_seen != beat_requests) begin
          fail($sformatf("%0d requests after the handshake of the held beat", prefetches_seen - beat_requests));
        end
      end

      // CTRL.ENABLE reads back what was written, and a fill is still not taken
      if (i == 2) begin
        note("CTRL.ENABLE written while stopped");
        write_reg(REG_CTRL, 32'h0);
        axi_read(REG_CTRL, data, resp);
        write_reg(REG_CTRL, 32'h1);
        axi_read(REG_CTRL, data, resp);
        if (data != 32'h1) fail($sformatf("CTRL %h after writing ENABLE 1", data));
        stopped_burst("CTRL.ENABLE written back to 1");
      end

      // a control reset alone sets ENABLE back to 1, and the stop holds
      if (i == 3) begin
        note("control reset while stopped");
        write_reg(REG_CTRL, 32'h0);
        ctrl_reset_request = 1;
        regs.reset();
        wait_cycles(6);
        while ((cycle + 1) % 2 != 0) @(posedge clk);
        ctrl_reset_request = 0;
        wait_cycles(16);
        axi_read(REG_CTRL, data, resp);
        if (data != 32'h1) fail($sformatf("CTRL %h after a control reset, expected ENABLE 1", data));
        axi_read(REG_BIST_RESULT, data, resp);
        if (data != 32'(expected)) fail($sformatf("BIST_RESULT %h after a control reset, expected %h", data, expected));
        expect_status(32'hf, 32'hd, "running, memory test done and failed after a control reset");
        write_reg(REG_TIMEOUT, 32'd64);
        write_reg(REG_LEARN, {24'h0, KEEP_ALL});
        stopped_burst("a control reset");
      end

      // a later test of good memories clears the result, and the scanner takes fills again
      if (i == 8) begin
        bist_run('0, "no fault");
        note("traffic after a passing memory test");
        warm_pages(0, 4);
        foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 32);
        expect_two_prefetches(targets, 8'h72, "after a passing memory test");
      end
    end

    // After a failed test the scanner takes no fill, so nothing is requested, while the pipeline
    // runs and the result stays. A test that passes starts the scanner again. The fault is gone,
    // and the test left all rows zero.
    note("traffic after a failed memory test");
    foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 16);
    requests_before = prefetches_seen;
    tlb_before = tlb_requests_seen;
    send_root(targets, 8'b0000_0011, 8'h71);
    drain(30);
    if (prefetches_seen != requests_before || tlb_requests_seen != tlb_before) begin
      fail("request after a failed memory test");
    end
    check_missing();
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 32'(NUM_MACROS'(1) << cases[11].macro)) fail($sformatf("BIST_RESULT %h not kept while running", data));
    expect_status(32'hf, 32'hd, "running, memory test done and failed");
    bist_run('0, "no fault");
    warm_pages(0, 4);
    expect_two_prefetches(targets, 8'h71, "after a passing memory test that followed a failed one");

    // counters went on through the stops
    counter_sums_hold = 0;
    check_counters(EXACT_BASE, counters);

    // a core reset clears the stop, the result and BIST_DONE, and the startup clear compares
    // nothing, even with a fault on
    last_case = '{MACRO_RPT1, fakeram7_fault::STUCK, 9, 0, 4, 1'b1};
    expected = NUM_MACROS'(1) << last_case.macro;
    bist_run(expected, choose_fault(last_case));
    stopped_burst("the test before the core reset");
    note("core reset after a failed memory test, with a fault during the startup clear");
    fakeram7_fault::choose(macro_paths[MACRO_SCORE], fakeram7_fault::STUCK, 0, 0, 0, 1'b1);
    core_reset_request = 1;
    wait_cycles(3);
    model.core_reset();
    run_state = RUN_OFF;
    wait_cycles(8);
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 0) fail($sformatf("BIST_RESULT %h in core reset", data));
    axi_read(REG_STATUS, data, resp);
    if (data !== 32'h42) fail($sformatf("STATUS %h in core reset, expected 42", data));
    core_reset_request = 0;
    wait_startup();
    fakeram7_fault::clear();
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 0) fail($sformatf("BIST_RESULT %h after a core reset", data));
    expect_status(32'hf, 32'h1, "running, no memory test done after the core reset");
    warm_pages(0, 4);
    foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 48);
    expect_two_prefetches(targets, 8'h73, "after a core reset that followed a failed test");

    // a core reset in the middle of a failing test clears the stop as well
    last_case = '{MACRO_TLB0, fakeram7_fault::STUCK, 40, 0, 200, 1'b1};
    what = choose_fault(last_case);
    note($sformatf("core reset during a memory test with %s", what));
    bist_start_test(start_edge);
    while (cycle < start_edge + 1200) @(posedge clk);
    fakeram7_fault::clear();
    core_reset_request = 1;
    wait_cycles(3);
    model.core_reset();
    run_state = RUN_OFF;
    wait_cycles(8);
    core_reset_request = 0;
    wait_startup();
    axi_read(REG_BIST_RESULT, data, resp);
    if (data != 0) fail($sformatf("BIST_RESULT %h after a core reset during a test", data));
    expect_status(32'hf, 32'h1, "running, no memory test done after the core reset");
    warm_pages(0, 4);
    foreach (targets[slot]) targets[slot] = page_line(slot % 4, 2 * slot + 1);
    expect_two_prefetches(targets, 8'h74, "after a core reset during a failing test");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_tlb();
    logic [31:0] counters [NUM_EVENTS];
    logic [41:0] targets [8];
    logic [35:0] fault_page;
    logic [35:0] cancelled_page;
    logic [33:0] queued_line;
    logic [33:0] follow_line;
    longint requests_before;
    int discards;
    watchdog_cycles = 9000;
    model.strict = 1;
    counter_sums_hold = 0;
    tlb_latency_min = 30;
    tlb_latency_max = 30;
    startup(16'd64, KEEP_ALL);

    // two misses to one page send one request; the receiver raises ready only after valid
    note("misses and a second miss to an outstanding page, ready after valid");
    tlb_ready_after_valid = 1;
    requests_before = tlb_requests_seen;
    targets[0] = page_line(1, 0);
    targets[1] = page_line(1, 1);
    send_root(targets, 8'b0000_0011, 8'h81);
    drain(20);
    if (tlb_requests_seen == requests_before) fail("no TLB request offered while tlb_req_ready was low");
    if (tlb_requests_seen != requests_before + 1) fail("second miss to an outstanding page sent a request");
    send_root(targets, 8'b0000_0011, 8'h81);
    drain(20);

    // faults install nothing
    note("faults");
    tlb_ready_after_valid = 0;
    fault_page = POOL_PAGE + 36'd2;
    pages.set_fault(fault_page, 1);
    targets[0] = page_line(2, 0);
    targets[1] = page_line(2, 1);
    send_root(targets, 8'b0000_0011, 8'h82);
    drain(20);
    send_root(targets, 8'b0000_0011, 8'h82);
    drain(20);
    tlb_latency_min = 6;
    tlb_latency_max = 6;

    // flush with a request outstanding; its late answer must be discarded
    note("flush with a request outstanding and prefetches queued");
    cancelled_page = POOL_PAGE + 36'd3;
    tlb_hold = 1;
    targets[0] = page_line(3, 0);
    send_root(targets, 8'b0000_0001, 8'h83);
    wait_cycles(30);
    pf_ready_percent = 0;
    for (int i = 0; i < 4; i++) targets[i] = page_line(1, 8 + i);
    send_root(targets, 8'b0000_0011, 8'h84);
    targets[0] = page_line(1, 12);
    targets[1] = page_line(1, 13);
    send_root(targets, 8'b0000_0011, 8'h84);
    wait_cycles(40);
    exempt_valid = (pf_valid === 1'b1);
    exempt_line = pf_line;
    write_reg(REG_COMMAND, 32'h2);
    wait_cycles(8);
    model.tlb_flush(cycle);
    model.kill_candidates();
    pages.remap(POOL_PAGE + 36'd1, cycle);
    pages.remap(cancelled_page, cycle);
    expect_status(32'h20, 32'h20, "flush busy");
    targets[0] = page_line(3, 5);
    send_root(targets, 8'b0000_0001, 8'h83);
    wait_cycles(40);
    tlb_hold = 0;
    wait_cycles(40);
    expect_status(32'h20, 32'h0, "flush done");
    pf_ready_percent = 100;
    drain(40);
    send_root(targets, 8'b0000_0001, 8'h83);
    drain(60);
    send_root(targets, 8'b0000_0001, 8'h83);
    targets[0] = page_line(1, 20);
    send_root(targets, 8'b0000_0001, 8'h83);
    drain(60);

    // a fill that completes a prefetch still waiting at the port
    note("fill of a line whose prefetch is still queued");
    send_one(page_line(1, 30), 0, 8'h85);
    drain(60);
    pf_ready_percent = 0;
    queued_line = physical_line(page_line(1, 31));
    follow_line = physical_line(page_line(1, 32));
    set_chain(page_line(1, 31), page_line(1, 32), 4);
    send_one(page_line(1, 31), 2, 8'h85);
    wait_cycles(30);
    if (!model.expect_allocated(queued_line)) fail("bench: queued line has no candidate");
    begin
      demand_fill_t fill;
      fill.pline = queued_line;
      fill.vpage = {VHI ^ 12'h0f0, 24'h123456};
      fill.sig = 8'h99;
      fill.due = 0;
      demand_fills.push_back(fill);
    end
    wait_cycles(30);
    pf_ready_percent = 100;
    drain(60);
    wait_cycles(200);
    check_missing();
    check_counters(EXACT_BASE, counters);
    if (counters[EV_TIMEOUT] != 0) fail("entry completed while queued was not freed at its handshake");

    // counts worked out from the sequence above
    if (counters[EV_TLB_HIT] != 10 || counters[EV_TLB_MISS] != 10) begin
      fail($sformatf("TLB hits %0d and misses %0d, expected 10 and 10", counters[EV_TLB_HIT], counters[EV_TLB_MISS]));
    end
    if (counters[EV_TLB_FAULT] != 2) fail($sformatf("%0d faults, expected 2", counters[EV_TLB_FAULT]));
    if (counters[EV_REQUEST_DISCARD] != 3) begin
      fail($sformatf("%0d requests discarded by the flush, expected 3", counters[EV_REQUEST_DISCARD]));
    end
    if (counters[EV_TLB_RESP_DISCARD] != 1) begin
      fail($sformatf("%0d responses discarded, expected the cancelled one", counters[EV_TLB_RESP_DISCARD]));
    end

    // Fill the request queue and hold the TLB stages behind it, then flush. No candidate
    // caught in the stall may give a request afterwards.
    note("flush with the TLB stages stalled behind a full request queue");
    pf_ready_percent = 0;
    for (int root = 0; root < 10; root++) begin
      targets[0] = page_line(1, 40 + 2 * root);
      targets[1] = page_line(1, 41 + 2 * root);
      send_root(targets, 8'b0000_0011, 8'h86);
      wait_cycles(2);
    end
    wait_cycles(40);
    exempt_valid = (pf_valid === 1'b1);
    exempt_line = pf_line;
    requests_before = prefetches_seen;
    write_reg(REG_COMMAND, 32'h2);
    wait_cycles(8);
    model.tlb_flush(cycle);
    model.kill_candidates();
    wait_cycles(40);
    expect_status(32'h20, 32'h0, "flush done with the stages stalled");
    pf_ready_percent = 100;
    drain(80);
    if (prefetches_seen > requests_before + exempt_valid + 1) begin
      fail($sformatf("%0d requests after a flush of a stalled pipeline", prefetches_seen - requests_before));
    end
  endtask

  //--------------------------------------------------------------------------

  `include "glomma_cdp_directed.svh"

  //--------------------------------------------------------------------------

  // start a second test in the same run: the traffic and TLB settings go back to
  // their first values, the page table and memory are emptied, and the test's own
  // startup resets the block and the model
  task automatic next_test(string name);
    note($sformatf("next test %s", name));
    watchdog_base = cycle;
    content_mode = 0;
    pool_pages = 512;
    l2_latency_min = 10;
    l2_latency_max = 14;
    l2_drop_percent = 0;
    l2_drop_depth = 0;
    l2_drop_period = 0;
    l2_hold = 0;
    demand_auto = 0;
    pf_ready_percent = 100;
    tlb_req_ready_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    counter_sums_hold = 1;
    exempt_valid = 0;
    model.strict = 0;

    // TLB responses
    tlb_latency_min = 6;
    tlb_latency_max = 10;
    tlb_hold = 0;
    tlb_reorder = 0;
    tlb_ready_after_valid = 0;

    // page table and line contents
    pages.reset();
    memory.delete();
  endtask

  // Sign-off takes twelve runs, so four of them run a second test after the first
  task automatic run_selected_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ready_stress": test_ready_stress();
      "axi_fabric": test_axi_fabric();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      "pf_stall": test_pf_stall();
      "l2_drop": test_l2_drop();
      "learning": begin
        test_learning();
        next_test("credit_queue");
        test_credit_queue();
      end
      "aligned": begin
        test_aligned();
        next_test("write_buffers");
        test_write_buffers();
      end
      "bist": begin
        test_bist();
        next_test("bist_fault");
        test_bist_fault();
      end
      "tlb": begin
        test_inflight_sweep();
        next_test("tlb");
        test_tlb();
`ifdef CDP_TLB_SETS_256
        next_test("tlb_sets");
        test_tlb_sets();
`endif
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
