// Prefetcher top-level testbench

`timescale 1ns/1ps

module glomma_cdp_tb;

  import cdp_pkg::*;
  import cdp_model_pkg::*;

  // virtual address layout of the workloads
  localparam logic [11:0] VHI = 12'h1a5;
  localparam logic [35:0] POOL_PAGE = {VHI, 24'h040000};
  localparam logic [35:0] ROOT_PAGE = {VHI, 24'h7f0000};
  localparam int POOL_LINES = 32768;
  localparam int POOL_STRIDE = 12345;

  // run states of the core pipeline as far as the bench knows them
  localparam int RUN_OFF = 0;
  localparam int RUN_ON = 1;
  localparam int RUN_UNSURE = 2;

  // clock, fabric clock and edge count
  real period_ns;
  real half_high;
  real half_low;
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  longint cycle = 0;

  // dut ports
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic ctrl_phase = 1'b0;
  logic fill_valid = 1'b0;
  logic [511:0] fill_data = '0;
  logic [39:0] fill_paddr = '0;
  logic [35:0] fill_vpage = '0;
  logic [7:0] fill_sig = '0;
  logic dmd_valid = 1'b0;
  logic [33:0] dmd_line = '0;
  logic pf_valid;
  logic [33:0] pf_line;
  logic pf_ready = 1'b0;
  logic tlb_req_valid;
  logic [35:0] tlb_req_vpage;
  logic tlb_req_ready = 1'b0;
  logic tlb_resp_valid = 1'b0;
  logic [35:0] tlb_resp_vpage = '0;
  logic [27:0] tlb_resp_ppage = '0;
  logic tlb_resp_fault = 1'b0;
  logic tlb_resp_ready;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef CDP_TLB_SETS_256
  glomma_cdp_tlb2k dut (.*);
`else
  glomma_cdp dut (.*);
`endif

  // reference model
  cdp_reg_model regs;
  cdp_page_table pages;
  cdp_ref_model model;

  // run control
  string test_name;
  int errors = 0;
  longint watchdog_cycles = 40000;
  longint watchdog_base = 0;
  int unsigned rng_state = 32'h1234_5678;
  bit outputs_judged = 0;
  bit verbose = 0;
  int candidate_lifetime = 4000;
  bit counter_sums_hold = 1;

  // random numbers from the bench's own generator, the same in every simulator
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // draw each word in its own statement, so that every simulator sees the same stream
  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0] = random32();
    return value;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0d] %s: MISMATCH %s", cycle, test_name, message);
    $error("%s", message);
  endfunction

  // clock from the period plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low);
      cycle = cycle + 1;
      fabric_clk = (cycle % 2 == 0);
      clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Bench state shared by the port models
  //--------------------------------------------------------------------------

  // resets as driven
  bit core_reset_request = 1;
  bit ctrl_reset_request = 1;
  longint core_reset_edge = 1;
  longint core_release_edge = -1;
  longint ctrl_reset_edge = 2;
  longint ctrl_release_edge = -1;
  int run_state = RUN_OFF;
  bit phase_fault = 0;

  // fill port and second-level memory
  typedef struct {
    logic [33:0] pline;
    longint sent;
    longint due;
  } pending_fill_t;
  typedef struct {
    logic [33:0] pline;
    logic [35:0] vpage;
    logic [7:0] sig;
    longint due;
    bit lazy;
  } demand_fill_t;
  pending_fill_t l2_fills[$];
  demand_fill_t demand_fills[$];
  logic [511:0] memory [logic [33:0]];
  int content_mode = 0;
  int pool_next = 0;
  int pool_pages = 512;
  int l2_latency_min = 10;
  int l2_latency_max = 14;
  int l2_drop_percent = 0;
  int l2_drop_depth = 0;
  int l2_drop_period = 0;
  longint l2_requests = 0;
  logic [33:0] dropped_lines[$];
  bit l2_hold = 0;
  longint l2_dropped = 0;
  longint l2_returned = 0;
  longint l2_latency_sum = 0;
  bit demand_fill_auto = 0;
  longint fills_seen = 0;

  // demand port
  typedef struct {
    logic [33:0] line;
    longint due;
  } demand_access_t;
  demand_access_t demand_accesses[$];
  bit demand_auto = 0;
  logic [33:0] recent_requests[$];
  longint demands_sent = 0;

  // prefetch port
  int pf_ready_percent = 100;
  bit pf_waiting = 0;
  logic [33:0] pf_waiting_line;
  longint prefetches_seen = 0;
  bit exempt_valid = 0;
  logic [33:0] exempt_line;
  longint last_request_cycle = 0;

  // TLB ports
  typedef struct {
    logic [35:0] vpage;
    logic [27:0] ppage;
    bit fault;
    longint due;
  } tlb_response_t;
  tlb_response_t tlb_responses[$];
  int tlb_req_ready_percent = 100;
  bit tlb_ready_after_valid = 0;
  int tlb_latency_min = 6;
  int tlb_latency_max = 10;
  bit tlb_hold = 0;
  bit tlb_reorder = 0;
  bit tlb_resp_active = 0;
  tlb_response_t tlb_resp_current;
  bit tlb_waiting = 0;
  logic [35:0] tlb_waiting_vpage;
  longint tlb_requests_seen = 0;
  logic [35:0] tlb_requested[$];
  longint tlb_resp_taken_edge = -1;

  //--------------------------------------------------------------------------
  // AXI fabric model
  //--------------------------------------------------------------------------

  typedef struct {
    int id;
    bit is_write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
  } axi_job_t;

  axi_job_t write_jobs[$];
  axi_job_t read_jobs[$];
  bit axi_done [int];
  logic [1:0] axi_resp_of [int];
  logic [31:0] axi_data_of [int];
  longint axi_accept_cycle [int];
  int axi_next_id = 0;
  longint last_read_accept = 0;
  int bready_percent = 100;
  int rready_percent = 100;

  bit write_active = 0;
  axi_job_t write_job;
  bit aw_done = 0;
  bit w_done = 0;
  bit write_applied = 0;
  longint write_accept_edge;
  logic [1:0] write_expect_resp;
  bit timeout_write = 0;
  longint last_write_accept = 0;

  bit read_active = 0;
  axi_job_t read_job;
  bit ar_done = 0;
  longint read_accept_edge;
  logic [1:0] read_expect_resp;
  logic [31:0] read_expect_data;
  logic [31:0] read_expect_known;

  // CTRL.ENABLE as seen by fills, which take a new value only after bvalid rises
  bit enable_before = 1;
  longint enable_from = -1;

  // AXI outputs seen after the last fabric edge
  logic [6:0] axi_flags_seen;
  logic [35:0] axi_data_seen;
  bit axi_hold_b = 0;
  bit axi_hold_r = 0;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  // core reset as reported by a B or R beat that rises at the given core edge
  function automatic int core_reset_view(longint response_edge);
    if (response_edge < core_reset_edge + 2) return RESET_OUT;
    if (!core_reset_request && core_release_edge > core_reset_edge && response_edge > core_release_edge + 1) begin
      return RESET_OUT;
    end
    return (response_edge == core_reset_edge + 2) ? RESET_ENTRY : RESET_IN;
  endfunction

  // fabric edge: take the handshakes that happen at the next edge
  task automatic fabric_sample();
    longint next_edge;
    next_edge = cycle + 1;

    // hold B and R while not taken
    if (axi_hold_b && !ctrl_reset_request && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp)) begin
      fail("axi B beat changed or dropped before bready");
    end
    if (axi_hold_r && !ctrl_reset_request &&
        (axi_rvalid !== 1'b1 || axi_rdata !== held_rdata || axi_rresp !== held_rresp)) begin
      fail("axi R beat changed or dropped before rready");
    end

    // read address; a read at the edge of a write's last beat sees the old value
    if (!read_active && axi_arvalid && axi_arready) fail("axi read beat taken with no job");
    if (read_active && !ar_done && axi_arvalid && axi_arready) begin
      read_expect_resp = regs.read(read_job.addr, core_reset_view(next_edge + 2), read_expect_data, read_expect_known);
      ar_done = 1;
      read_accept_edge = next_edge;
      axi_accept_cycle[read_job.id] = next_edge;
    end

    // write address and data
    if (write_active && axi_awvalid && axi_awready) aw_done = 1;
    if (write_active && axi_wvalid && axi_wready) w_done = 1;
    if (!write_active && (axi_awready && axi_awvalid || axi_wready && axi_wvalid)) fail("axi write beat taken with no job");
    if (write_active && aw_done && w_done && !write_applied) begin
      int old_timeout;
      bit old_enable;
      old_timeout = regs.effective_timeout();
      old_enable = regs.ctrl[0];
      write_expect_resp = regs.write(write_job.addr, write_job.data, write_job.strb,
                                     core_reset_view(next_edge + 2) != RESET_OUT);

      // the new value holds from the edge at which bvalid rises
      if (regs.effective_timeout() != old_timeout) begin
        model.timeout_written(next_edge + 2, old_timeout);
        timeout_write = 1;
      end
      if (regs.ctrl[0] != old_enable) begin
        enable_before = old_enable;
        enable_from = next_edge + 3;
      end
      write_applied = 1;
      write_accept_edge = next_edge;
      last_write_accept = next_edge;
      axi_accept_cycle[write_job.id] = next_edge;
    end

    // responses rise at the control edge after the last address or data beat
    if (write_applied && !ctrl_reset_request && axi_bvalid !== (next_edge >= write_accept_edge + 4)) begin
      fail($sformatf("axi write %h: bvalid %b at edge %0d after the write at %0d", write_job.addr, axi_bvalid,
                     next_edge, write_accept_edge));
    end
    if (ar_done && !ctrl_reset_request && axi_rvalid !== (next_edge >= read_accept_edge + 4)) begin
      fail($sformatf("axi read %h: rvalid %b at edge %0d after the read at %0d", read_job.addr, axi_rvalid,
                     next_edge, read_accept_edge));
    end

    // write response
    if (axi_bvalid && !write_applied) fail("axi bvalid with no write accepted");
    if (axi_bvalid && axi_bready && write_applied) begin
      if (axi_bresp != write_expect_resp) begin
        fail($sformatf("axi write %h: bresp %0d, expected %0d", write_job.addr, axi_bresp, write_expect_resp));
      end
      if (timeout_write) model.timeout_applied(next_edge);
      timeout_write = 0;
      axi_resp_of[write_job.id] = axi_bresp;
      axi_done[write_job.id] = 1;
      write_active = 0;
      aw_done = 0;
      w_done = 0;
      write_applied = 0;
    end
    axi_hold_b = axi_bvalid && !axi_bready;
    held_bresp = axi_bresp;


    // read data
    if (axi_rvalid && !ar_done) fail("axi rvalid with no read accepted");
    if (axi_rvalid && axi_rready && ar_done) begin
      bit data_ok;
      data_ok = ((axi_rdata ^ read_expect_data) & read_expect_known) == 0;
      if (axi_rresp != read_expect_resp) begin
        fail($sformatf("axi read %h: rresp %0d, expected %0d", read_job.addr, axi_rresp, read_expect_resp));
      end else if (axi_rresp == 2'b00 && !data_ok) begin
        fail($sformatf("axi read %h: data %h, expected %h", read_job.addr, axi_rdata, read_expect_data));
      end else if (axi_rresp == 2'b10 && axi_rdata != 0) begin
        fail($sformatf("axi read %h with an error gave data %h", read_job.addr, axi_rdata));
      end
      axi_resp_of[read_job.id] = axi_rresp;
      axi_data_of[read_job.id] = axi_rdata;
      axi_done[read_job.id] = 1;
      read_active = 0;
      ar_done = 0;
    end
    axi_hold_r = axi_rvalid && !axi_rready;
    held_rdata = axi_rdata;
    held_rresp = axi_rresp;
  endtask

  // after the fabric edge: drive the next beats
  task automatic fabric_drive();
    begin
      if (!write_active && write_jobs.size() > 0) begin
        write_job = write_jobs.pop_front();
        write_active = 1;
        aw_done = 0;
        w_done = 0;
        write_applied = 0;
      end else if (write_active) begin
        if (write_job.aw_delay > 0) write_job.aw_delay--;
        if (write_job.w_delay > 0) write_job.w_delay--;
      end
      if (!read_active && read_jobs.size() > 0) begin
        read_job = read_jobs.pop_front();
        read_active = 1;
        ar_done = 0;
      end else if (read_active) begin
        if (read_job.aw_delay > 0) read_job.aw_delay--;
      end
    end
    axi_awvalid <= write_active && !aw_done && write_job.aw_delay == 0;
    axi_awaddr <= write_active && !aw_done ? write_job.addr : 12'(random32());
    axi_wvalid <= write_active && !w_done && write_job.w_delay == 0;
    axi_wdata <= write_active && !w_done ? write_job.data : random32();
    axi_wstrb <= write_active && !w_done ? write_job.strb : 4'(random32());
    axi_bready <= chance(bready_percent);
    axi_arvalid <= read_active && !ar_done && read_job.aw_delay == 0;
    axi_araddr <= read_active && !ar_done ? read_job.addr : 12'(random32());
    axi_rready <= chance(rready_percent);
  endtask

  // control outputs may change only on fabric edges
  task automatic fabric_phase_check(bit after_fabric_edge);
    logic [6:0] flags;
    logic [35:0] data;
    flags = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, 2'b00};
    data = {axi_rresp, axi_bresp, axi_rdata};
    if (!outputs_judged) return;
    if (after_fabric_edge) begin
      axi_flags_seen = flags;
      axi_data_seen = data;
    end else if (flags != axi_flags_seen || (axi_bvalid && data[33:32] != axi_data_seen[33:32]) ||
                 (axi_rvalid && (data[31:0] != axi_data_seen[31:0] || data[35:34] != axi_data_seen[35:34]))) begin
      fail("control port outputs changed on a core next_edge between fabric edges");
      axi_flags_seen = flags;
      axi_data_seen = data;
    end
  endtask

  function automatic axi_job_t make_job(bit is_write, logic [11:0] addr, logic [31:0] data, int aw_delay,
                                         int w_delay);
    axi_job_t job;
    job.id = axi_next_id;
    axi_next_id++;
    job.is_write = is_write;
    job.addr = addr;
    job.data = data;
    job.strb = 4'hf;
    job.aw_delay = aw_delay;
    job.w_delay = w_delay;
    return job;
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, output logic [1:0] resp);
    axi_job_t job;
    job.id = axi_next_id++;
    job.is_write = 1;
    job.addr = addr;
    job.data = data;
    job.strb = strb;
    job.aw_delay = (order > 0) ? order : 0;
    job.w_delay = (order < 0) ? -order : 0;
    write_jobs.push_back(job);
    while (!axi_done.exists(job.id)) @(posedge clk);
    resp = axi_resp_of[job.id];
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_job_t job;
    job.id = axi_next_id++;
    job.is_write = 0;
    job.addr = addr;
    job.aw_delay = 0;
    read_jobs.push_back(job);
    while (!axi_done.exists(job.id)) @(posedge clk);
    last_read_accept = axi_accept_cycle[job.id];
    data = axi_data_of[job.id];
    resp = axi_resp_of[job.id];
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hf, 0, resp);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  //--------------------------------------------------------------------------
  // Memory contents and address helpers
  //--------------------------------------------------------------------------

  function automatic logic [63:0] pointer_word(logic [41:0] vline);
    return {16'h0, vline, 6'(random32())};
  endfunction

  function automatic logic [41:0] pool_vline(int index);
    logic [35:0] vpage;
    vpage = POOL_PAGE + 36'(index / 64);
    return {vpage, 6'(index % 64)};
  endfunction

  function automatic logic [41:0] next_pool_vline();
    int index;
    int lines;
    lines = pool_pages * 64;
    index = int'((longint'(pool_next) * POOL_STRIDE) % lines);
    if (content_mode == 2) index = int'((longint'(pool_next) * POOL_STRIDE) % (lines / 2)) * 2;
    pool_next++;
    return pool_vline(index);
  endfunction

  function automatic logic [33:0] physical_line(logic [41:0] vline);
    return {pages.lookup(vline[41:6]), vline[5:0]};
  endfunction

  // every word a pointer; only the two slots that the scanner will pick get fresh lines
  function automatic logic [511:0] virus_line();
    logic [511:0] data;
    int start;
    start = int'(model.fill_number[model.epoch] % 8);
    for (int slot = 0; slot < 8; slot++) begin
      if (slot == start || slot == (start + 1) % 8) begin
        data[64*slot +: 64] = pointer_word(next_pool_vline());
      end else begin
        data[64*slot +: 64] = pointer_word(pool_vline(int'(random32() % (pool_pages * 64)) & (content_mode == 2 ? ~1 : ~0)));
      end
    end
    return data;
  endfunction

  // words that fail the candidate rules in different ways
  function automatic logic [63:0] junk_word();
    case (random32() % 4)
      0: return 64'(random32()) & 64'h0000_0000_000f_ffff;
      1: return {16'h0001, 48'(random32())};
      2: return {16'h0, VHI ^ 12'h001, 36'(random32())};
      default: return random64();
    endcase
  endfunction

  function automatic logic [511:0] line_content(logic [33:0] pline);
    if (!memory.exists(pline)) begin
      logic [511:0] data;
      if (content_mode == 1 || content_mode == 2) begin
        data = virus_line();
      end else begin
        for (int slot = 0; slot < 8; slot++) data[64*slot +: 64] = junk_word();
      end
      memory[pline] = data;
    end
    return memory[pline];
  endfunction

  function automatic logic [41:0] root_vline(int index);
    return {ROOT_PAGE + 36'(index / 64), 6'(index % 64)};
  endfunction

  // queue a demand fill of a root line with the given words
  task automatic demand_fill(logic [41:0] vline, logic [511:0] data, logic [7:0] sig, longint due);
    demand_fill_t fill;
    fill.pline = physical_line(vline);
    fill.vpage = vline[41:6];
    fill.sig = sig;
    fill.due = due;
    fill.lazy = 0;
    memory[fill.pline] = data;
    demand_fills.push_back(fill);
  endtask

  //--------------------------------------------------------------------------
  // Core-side port models, run once between edges
  //--------------------------------------------------------------------------

  function automatic bit fill_enable(longint sample_edge);
    return (sample_edge < enable_from) ? enable_before : regs.ctrl[0];
  endfunction

  task automatic drive_resets();
    if (rst_n == core_reset_request) begin
      if (core_reset_request) begin
        core_reset_edge = cycle + 1;
        run_state = RUN_OFF;
      end else begin
        core_release_edge = cycle + 1;
      end
    end
    if (ctrl_rst_n == ctrl_reset_request) begin
      if (ctrl_reset_request) begin
        ctrl_reset_edge = cycle + 1 + ((cycle + 1) % 2);
        regs.reset();
      end else begin
        ctrl_release_edge = cycle + 1;
      end
    end
    rst_n <= !core_reset_request;
    ctrl_rst_n <= !ctrl_reset_request;
    if (phase_fault) ctrl_phase <= 1'b1;
    else ctrl_phase <= ((cycle + 1) % 2 == 0);
  endtask

  // no handshake output while its domain is held in reset
  task automatic check_reset_outputs();
    if (!outputs_judged) return;
    if (rst_n === 1'b0 && cycle >= core_reset_edge + 1) begin
      if (pf_valid !== 1'b0 || tlb_req_valid !== 1'b0 || tlb_resp_ready !== 1'b0) begin
        fail($sformatf("core handshake output high at edge %0d of the reset (pf_valid %b tlb_req_valid %b tlb_resp_ready %b)",
                       cycle + 2 - core_reset_edge, pf_valid, tlb_req_valid, tlb_resp_ready));
      end
    end
    if (ctrl_rst_n === 1'b0 && cycle >= ctrl_reset_edge + 3) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
        fail($sformatf("control handshake output high %0d core cycles after control edge 1 of the reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       cycle + 1 - ctrl_reset_edge, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end
  endtask

  // fill port: prefetch fills first, then demand fills
  task automatic drive_fill();
    longint next_edge;
    bit sent;
    next_edge = cycle + 1;
    sent = 0;
    if (!l2_hold && l2_fills.size() > 0 && l2_fills[0].due <= next_edge) begin
      pending_fill_t pending;
      logic [511:0] data;
      logic [35:0] garbage_vpage;
      logic [7:0] garbage_sig;
      pending = l2_fills.pop_front();
      data = line_content(pending.pline);
      garbage_vpage = {VHI ^ 12'h800, 24'(random32())};
      garbage_sig = 8'(random32());
      fill_valid <= 1'b1;
      fill_data <= data;
      fill_paddr <= {pending.pline, 6'h0};
      fill_vpage <= garbage_vpage;
      fill_sig <= garbage_sig;
      l2_returned++;
      l2_latency_sum += next_edge - pending.sent;
      present_fill(next_edge, pending.pline, garbage_vpage, garbage_sig, data);
      sent = 1;
    end else if (demand_fills.size() > 0 && demand_fills[0].due <= next_edge) begin
      demand_fill_t fill;
      logic [511:0] data;
      fill = demand_fills.pop_front();
      if (fill.lazy) memory[fill.pline] = virus_line();
      data = memory[fill.pline];
      fill_valid <= 1'b1;
      fill_data <= data;
      fill_paddr <= {fill.pline, 6'h0};
      fill_vpage <= fill.vpage;
      fill_sig <= fill.sig;
      present_fill(next_edge, fill.pline, fill.vpage, fill.sig, data);
      sent = 1;
    end
    if (!sent) begin
      fill_valid <= 1'b0;
      fill_data <= random512();
      fill_paddr <= 40'(random64());
      fill_vpage <= 36'(random32());
      fill_sig <= 8'(random32());
    end
    if (demand_fill_auto && demand_fills.size() < 2) begin
      demand_fill(root_vline(random_range(0, 4095)), '0, 8'h11, 0);
      demand_fills[demand_fills.size() - 1].lazy = 1;
    end
  endtask

  task automatic present_fill(longint next_edge, logic [33:0] pline, logic [35:0] vpage, logic [7:0] sig,
                              logic [511:0] data);
    fills_seen++;
    if (verbose) note($sformatf("fill %h sig %h vpage %h run %0d", pline, sig, vpage, run_state));
    if (run_state == RUN_ON && fill_enable(next_edge)) begin
      model.fill(next_edge, pline, vpage, sig, data, 1);
    end else if (run_state == RUN_UNSURE) begin
      model.fill(next_edge, pline, vpage, sig, data, 0);
    end
  endtask

  // demand port
  task automatic drive_demand();
    longint next_edge;
    next_edge = cycle + 1;
    if (demand_auto && demand_accesses.size() == 0) begin
      demand_access_t access;
      access.due = 0;
      if (recent_requests.size() > 40 && chance(50)) access.line = recent_requests[random_range(0, 20)];
      else access.line = 34'(random64());
      demand_accesses.push_back(access);
    end
    if (demand_accesses.size() > 0 && demand_accesses[0].due <= next_edge) begin
      demand_access_t access;
      access = demand_accesses.pop_front();
      dmd_valid <= 1'b1;
      dmd_line <= access.line;
      demands_sent++;
      if (run_state == RUN_ON) begin
        void'(model.demand(next_edge, access.line));
        if (model.demand_in_round >= regs.round_length[15:0]) model.end_round();
      end
    end else begin
      dmd_valid <= 1'b0;
      dmd_line <= 34'(random64());
    end
  endtask

  // prefetch port and the second-level memory behind it
  task automatic drive_prefetch();
    logic ready;
    longint next_edge;
    next_edge = cycle + 1;
    if (outputs_judged && pf_waiting && !core_reset_request) begin
      if (pf_valid !== 1'b1 || pf_line !== pf_waiting_line) begin
        fail($sformatf("prefetch beat %h withdrawn or changed before its handshake", pf_waiting_line));
      end
    end
    ready = chance(pf_ready_percent);
    pf_ready <= ready;
    if (outputs_judged && pf_valid === 1'b1 && ready) begin
      bit exempt;
      exempt = exempt_valid && pf_line == exempt_line;
      if (exempt) exempt_valid = 0;
      prefetches_seen++;
      last_request_cycle = next_edge;
      if (verbose) note($sformatf("prefetch %h", pf_line));
      model.request(next_edge, pf_line, exempt);
      accept_prefetch(next_edge, pf_line);
    end
    pf_waiting = outputs_judged && pf_valid === 1'b1 && !ready;
    pf_waiting_line = pf_line;
  endtask

  task automatic accept_prefetch(longint next_edge, logic [33:0] pline);
    pending_fill_t pending;
    int depth;
    int position;
    depth = model.entry_depth(pline);
    recent_requests.push_front(pline);
    if (recent_requests.size() > 64) void'(recent_requests.pop_back());
    l2_requests++;
    if (l2_drop_period > 0 && l2_requests % l2_drop_period == 0) begin
      l2_dropped++;
      dropped_lines.push_back(pline);
      return;
    end
    if (l2_drop_percent > 0 && (l2_drop_depth == 0 || depth == l2_drop_depth) && chance(l2_drop_percent)) begin
      l2_dropped++;
      return;
    end
    pending.pline = pline;
    pending.sent = next_edge;
    pending.due = next_edge + random_range(l2_latency_min, l2_latency_max);
    position = l2_fills.size();
    while (position > 0 && l2_fills[position - 1].due > pending.due) position--;
    l2_fills.insert(position, pending);
  endtask

  // second-level TLB
  task automatic drive_tlb();
    logic ready;
    longint next_edge;
    next_edge = cycle + 1;

    // request channel
    if (outputs_judged && tlb_waiting && !core_reset_request) begin
      if (tlb_req_valid !== 1'b1 || tlb_req_vpage !== tlb_waiting_vpage) begin
        fail($sformatf("TLB request %h withdrawn or changed before its handshake", tlb_waiting_vpage));
      end
    end
    ready = chance(tlb_req_ready_percent);

    // hold ready low until valid is seen, which a receiver is free to do
    if (tlb_ready_after_valid && tlb_req_valid !== 1'b1) ready = 1'b0;
    tlb_req_ready <= ready;
    if (outputs_judged && tlb_req_valid === 1'b1 && ready) begin
      tlb_response_t response;
      tlb_requests_seen++;
      tlb_requested.push_back(tlb_req_vpage);
      if (verbose) note($sformatf("TLB request %h", tlb_req_vpage));
      model.tlb_request(next_edge, tlb_req_vpage);
      response.vpage = tlb_req_vpage;
      response.ppage = pages.lookup(tlb_req_vpage);
      response.fault = pages.is_fault(tlb_req_vpage);
      response.due = next_edge + random_range(tlb_latency_min, tlb_latency_max);
      tlb_responses.push_back(response);
    end
    tlb_waiting = outputs_judged && tlb_req_valid === 1'b1 && !ready;
    tlb_waiting_vpage = tlb_req_vpage;

    // response channel: while running, ready is low only in the cycle after a transfer
    if (outputs_judged && run_state == RUN_ON && !core_reset_request &&
        tlb_resp_ready !== (cycle != tlb_resp_taken_edge)) begin
      fail($sformatf("tlb_resp_ready %b, last response taken at %0d", tlb_resp_ready, tlb_resp_taken_edge));
    end

    // a response stays offered until taken
    if (!tlb_resp_active && !tlb_hold && tlb_responses.size() > 0) begin
      int pick;
      pick = -1;
      foreach (tlb_responses[i]) begin
        if (tlb_responses[i].due <= next_edge && (pick < 0 || tlb_reorder && chance(50))) pick = i;
      end
      if (pick >= 0) begin
        tlb_resp_current = tlb_responses[pick];
        tlb_responses.delete(pick);
        tlb_resp_active = 1;
      end
    end
    tlb_resp_valid <= tlb_resp_active;
    tlb_resp_vpage <= tlb_resp_active ? tlb_resp_current.vpage : 36'(random32());
    tlb_resp_ppage <= tlb_resp_active ? tlb_resp_current.ppage : 28'(random32());
    tlb_resp_fault <= tlb_resp_active ? tlb_resp_current.fault : 1'(random32());
    if (tlb_resp_active && outputs_judged && tlb_resp_ready === 1'b1) begin
      if (verbose) note($sformatf("TLB response %h fault %b", tlb_resp_current.vpage, tlb_resp_current.fault));
      model.tlb_response(next_edge, tlb_resp_current.vpage, tlb_resp_current.fault);
      tlb_resp_active = 0;
      tlb_resp_taken_edge = next_edge;
    end
  endtask

  // offer a response that no request asked for
  task automatic offer_tlb_response(logic [35:0] vpage, logic [27:0] ppage, bit fault);
    tlb_response_t response;
    response.vpage = vpage;
    response.ppage = ppage;
    response.fault = fault;
    response.due = 0;
    tlb_responses.push_front(response);
  endtask

  // one step between edges
  task automatic step();
    if (cycle - watchdog_base > watchdog_cycles) begin
      fail($sformatf("watchdog: test did not finish in %0d cycles", watchdog_cycles));
      finish_test();
    end
    check_reset_outputs();
    drive_resets();
    // the fabric samples just before its clock rises and drives just after
    if (!fabric_clk) begin
      fabric_phase_check(0);
      if (outputs_judged) fabric_sample();
    end else begin
      fabric_phase_check(1);
      fabric_drive();
    end
    drive_fill();
    drive_demand();
    drive_prefetch();
    drive_tlb();
    if (model.errors != 0) begin
      fail(model.last_error);
      model.errors = 0;
    end
    if (!model.strict && cycle % 256 == 0) model.retire_candidates(cycle, candidate_lifetime);
  endtask

  always @(negedge clk) step();

  //--------------------------------------------------------------------------
  // Test sequences
  //--------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // both resets, configuration while the core is held, then start
  task automatic startup(logic [15:0] timeout_value, logic [7:0] learn_value);
    core_reset_request = 1;
    ctrl_reset_request = 1;
    wait_cycles(12);
    outputs_judged = 1;
    ctrl_reset_request = 0;
    wait_cycles(8);
    regs.reset();
    write_reg(REG_TIMEOUT, {16'h0, timeout_value});
    write_reg(REG_LEARN, {24'h0, learn_value});
    core_reset_request = 0;
    model.core_reset();
    wait_startup();
  endtask

  // poll STATUS until RUNNING rises at the given edge. A read shows the state after
  // the edge before its rvalid, so one whose AR transfers at edge E sees a rise at E + 1.
  task automatic wait_running(longint rise_edge);
    logic [31:0] status;
    longint seen_off;
    seen_off = 0;
    do begin
      wait_cycles(4);
      read_reg(REG_STATUS, status);
      if (!status[0]) seen_off = last_read_accept;
    end while (!status[0] && cycle < rise_edge + 6000);
    if (!status[0]) fail("pipeline did not start");
    if (last_read_accept + 1 < rise_edge) begin
      fail($sformatf("RUNNING seen by the read at %0d, before its rise at %0d", last_read_accept, rise_edge));
    end
    if (seen_off + 1 >= rise_edge) begin
      fail($sformatf("RUNNING still 0 for the read at %0d, after its rise at %0d", seen_off, rise_edge));
    end
    wait_cycles(2);
    model.pipeline_running();
    run_state = RUN_ON;
    note($sformatf("pipeline running (STATUS %h)", status));
  endtask

  // RUNNING rises at edge 263 + TIMEOUT counted from the release, edge 1 being the first after it
  function automatic longint startup_edge();
    return core_release_edge - 1 + 263 + regs.effective_timeout();
  endfunction

  task automatic wait_startup();
    wait_cycles(2);
    wait_running(startup_edge());
  endtask

  // wait until every port is quiet
  task automatic drain(int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (l2_fills.size() == 0 && demand_fills.size() == 0 && demand_accesses.size() == 0 &&
          tlb_responses.size() == 0 && !tlb_resp_active && pf_valid !== 1'b1 && tlb_req_valid !== 1'b1) quiet++;
      else quiet = 0;
    end
  endtask

  // read every counter
  task automatic read_counters(output logic [31:0] values [NUM_EVENTS]);
    for (int i = 0; i < NUM_EVENTS; i++) read_reg(REG_COUNTER_BASE + 12'(4 * i), values[i]);
  endtask

  function automatic string event_name(int index);
    case (index)
      EV_FILL: return "fill";
      EV_COMPLETION: return "completion";
      EV_CANDIDATE: return "candidate";
      EV_DEPTH_DROP: return "depth_drop";
      EV_STAGING_DROP: return "staging_drop";
      EV_RING_DROP: return "ring_drop";
      EV_TLB_HIT: return "tlb_hit";
      EV_TLB_MISS: return "tlb_miss";
      EV_TLB_REQUEST: return "tlb_request";
      EV_TLB_FAULT: return "tlb_fault";
      EV_FILTER_HIT: return "filter_hit";
      EV_FILTER_LOST_LOOKUP: return "filter_lost_lookup";
      EV_FILTER_LOST_INSERT: return "filter_lost_insert";
      EV_INFLIGHT_HIT: return "inflight_hit";
      EV_INFLIGHT_FULL: return "inflight_full";
      EV_PREFETCH: return "prefetch";
      EV_TIMEOUT: return "timeout";
      EV_EVAL_ONLY: return "eval_only";
      EV_EVAL_DELAY_DROP: return "eval_delay_drop";
      EV_DEMAND: return "demand";
      EV_RPT_HIT: return "rpt_hit";
      EV_RPT_LOST_LOOKUP: return "rpt_lost_lookup";
      EV_RPT_LOST_LOG: return "rpt_lost_log";
      EV_CREDIT_DROP: return "credit_drop";
      EV_ROUND: return "round";
      EV_REQUEST_DISCARD: return "request_discard";
      EV_TLB_RESP_DISCARD: return "tlb_resp_discard";
      default: return "unknown";
    endcase
  endfunction

  // compare counters with the model; exact lists the events that it predicts exactly
  task automatic check_counters(input logic [NUM_EVENTS-1:0] exact, output logic [31:0] values [NUM_EVENTS]);
    string line;
    model.expire(cycle);
    read_counters(values);
    line = "";
    for (int i = 0; i < NUM_EVENTS; i++) begin
      if (values[i] != 0) line = {line, $sformatf(" %s=%0d", event_name(i), values[i])};
    end
    note($sformatf("counters:%s", line));
    for (int i = 0; i < NUM_EVENTS; i++) begin
      longint low;
      longint high;
      low = model.count[i];
      high = model.count[i];
      if (i == EV_DEPTH_DROP) high += model.depth_drop_unsure;
      if (i == EV_COMPLETION) high += model.completion_unsure;
      if (i == EV_TIMEOUT) low -= model.timeout_unsure;
      if (exact[i] && (values[i] < 32'(low) || values[i] > 32'(high))) begin
        if (low == high) fail($sformatf("counter %s is %0d, expected %0d", event_name(i), values[i], low));
        else fail($sformatf("counter %s is %0d, expected %0d to %0d", event_name(i), values[i], low, high));
      end
    end

    // a fill that met a waiting entry moves one count between completions and timeouts
    if (exact[EV_COMPLETION] && exact[EV_TIMEOUT] &&
        values[EV_COMPLETION] + values[EV_TIMEOUT] != 32'(model.count[EV_COMPLETION] + model.count[EV_TIMEOUT])) begin
      fail($sformatf("completions and timeouts sum to %0d, expected %0d", values[EV_COMPLETION] + values[EV_TIMEOUT],
                     model.count[EV_COMPLETION] + model.count[EV_TIMEOUT]));
    end

    // sums that hold once traffic has stopped, in a run without TLB flush or BIST
    if (counter_sums_hold) begin
      if (values[EV_CANDIDATE] != values[EV_STAGING_DROP] + values[EV_RING_DROP] + values[EV_TLB_HIT] +
                                  values[EV_TLB_MISS]) begin
        fail("candidate count is not the sum of the drops and TLB lookups");
      end
      if (values[EV_TLB_HIT] != values[EV_FILTER_HIT] + values[EV_EVAL_ONLY] + values[EV_INFLIGHT_HIT] +
                                values[EV_PREFETCH]) begin
        fail("TLB hits are not the sum of filter hits, evaluate-only, in-flight hits and prefetches");
      end
      if (values[EV_PREFETCH] != values[EV_COMPLETION] + values[EV_TIMEOUT]) begin
        fail("prefetches are not the sum of completions and timeouts");
      end
    end
    if (values[EV_TLB_FAULT] > values[EV_TLB_REQUEST]) fail("more faults than TLB requests");

    // A lost filter lookup gives its bank to one insert, and every insert comes from an
    // allocation. Up to ten allocations can still wait between I2 and the port.
    if (values[EV_FILTER_LOST_LOOKUP] > values[EV_PREFETCH] + values[EV_REQUEST_DISCARD] + 10) begin
      fail($sformatf("%0d lost filter lookups for %0d prefetches", values[EV_FILTER_LOST_LOOKUP], values[EV_PREFETCH]));
    end
    if (values[EV_RPT_LOST_LOOKUP] > values[EV_DEMAND]) fail("more lost recent-table lookups than demand accesses");
    if (values[EV_RPT_HIT] > values[EV_DEMAND]) fail("more recent-table hits than demand accesses");
  endtask

  // required prefetches that never came
  task automatic check_missing();
    string first;
    int missing;
    missing = model.missing_requests(first);
    if (missing > 0) fail($sformatf("%0d predicted prefetches never requested, first %s", missing, first));
  endtask

  task automatic finish_test();
    if (model != null && model.errors != 0) fail(model.last_error);
    note($sformatf("fills %0d, prefetches %0d, TLB requests %0d, mismatches %0d", fills_seen, prefetches_seen,
                   tlb_requests_seen, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  `include "glomma_cdp_tests.svh"

  initial begin
    int seed;
    regs = new();
    pages = new();
    model = new(regs, pages);
    if ($value$plusargs("seed=%d", seed)) rng_state = 32'(seed) ^ 32'h9e37_79b9;
    if (rng_state == 0) rng_state = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("candidate_lifetime=%d", candidate_lifetime));
    model.verbose = verbose;
    note("start");
    run_selected_test();
    finish_test();
  end

endmodule
