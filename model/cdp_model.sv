// Prefetcher reference model

package cdp_model_pkg;

  import cdp_pkg::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // prefetch TLB sets, from the package as the RTL takes them
  localparam int TLB_SET_BITS = $clog2(TLB_SETS);

  // core reset as seen by a control-port response
  localparam int RESET_OUT = 0;
  localparam int RESET_IN = 1;
  localparam int RESET_ENTRY = 2;

  // scanner word rules
  function automatic bit word_is_candidate(logic [63:0] word, logic [11:0] vhi);
    return (word[63:48] == 16'h0) && (word[47:36] == vhi) && (word[47:20] != 28'h0);
  endfunction

  function automatic logic [7:0] eligible_slots(logic [511:0] data, logic [11:0] vhi);
    logic [7:0] eligible;
    for (int slot = 0; slot < 8; slot++) begin
      eligible[slot] = word_is_candidate(data[64*slot +: 64], vhi);
    end
    return eligible;
  endfunction

  // first two eligible slots from a start slot
  function automatic logic [7:0] picked_slots(logic [7:0] eligible, int start);
    logic [7:0] picked;
    int count;
    picked = '0;
    count = 0;
    for (int step = 0; step < 8; step++) begin
      int slot;
      slot = (start + step) % 8;
      if (eligible[slot] && count < 2) begin
        picked[slot] = 1'b1;
        count++;
      end
    end
    return picked;
  endfunction

  function automatic int popcount8(logic [7:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += bits[i];
    return count;
  endfunction

  // chase-mask row from one score row at a round end
  function automatic logic [7:0] round_mask(logic [31:0] scores, logic [3:0] threshold, logic [3:0] margin);
    logic [3:0] best;
    logic [3:0] floor_score;
    logic [7:0] mask;
    best = 0;
    for (int slot = 0; slot < 8; slot++) begin
      if (scores[4*slot +: 4] > best) best = scores[4*slot +: 4];
    end
    floor_score = (best > margin) ? best - margin : 4'd0;
    mask = '0;
    if (best >= threshold) begin
      for (int slot = 0; slot < 8; slot++) begin
        mask[slot] = (scores[4*slot +: 4] >= floor_score) && (scores[4*slot +: 4] >= threshold);
      end
    end
    return mask;
  endfunction

  // bank and row of the issued-line filter and recent-prefetch table
  function automatic int table_index(logic [33:0] pline);
    logic bank;
    bank = pline[0] ^ pline[6] ^ pline[12] ^ pline[18];
    return {bank, pline[8:1]};
  endfunction

  // way that the tree pseudo-LRU of a TLB set names for replacement
  function automatic logic [2:0] plru_victim(logic [6:0] bits);
    logic [2:0] way;
    way[2] = bits[0];
    way[1] = way[2] ? bits[2] : bits[1];
    way[0] = bits[3 + {way[2], way[1]}];
    return way;
  endfunction

  // the tree after a use of the way
  function automatic logic [6:0] plru_touch(logic [6:0] bits, logic [2:0] way);
    logic [6:0] next;
    next = bits;
    next[0] = ~way[2];
    if (way[2]) next[2] = ~way[1];
    else next[1] = ~way[1];
    next[3 + {way[2], way[1]}] = ~way[0];
    return next;
  endfunction

  // register file
  class cdp_reg_model;
    logic [31:0] ctrl;
    logic [31:0] timeout;
    logic [31:0] round_length;
    logic [31:0] learn;
    logic [31:0] filter_age;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 32'h1;
      timeout = {16'h0, TIMEOUT_DEFAULT};
      round_length = {16'h0, ROUND_DEFAULT};
      learn = {24'h0, MARGIN_DEFAULT, THRESHOLD_DEFAULT};
      filter_age = {24'h0, FILTER_AGE_DEFAULT};
    endfunction

    static function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
      logic [31:0] value;
      value = old_value;
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
      end
      return value;
    endfunction

    function bit is_counter(logic [11:0] addr);
      return {addr[11:2], 2'b00} >= REG_COUNTER_BASE && {addr[11:2], 2'b00} < REG_COUNTER_BASE + 4 * NUM_EVENTS;
    endfunction

    function bit is_mapped(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        REG_ID, REG_CTRL, REG_STATUS, REG_COMMAND, REG_TIMEOUT, REG_ROUND, REG_LEARN, REG_FILTER_AGE,
        REG_BIST_RESULT: return 1;
        default: return is_counter(addr);
      endcase
    endfunction

    // apply a write and give its response
    function logic [1:0] write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, bit core_in_reset);
      if (!is_mapped(addr)) return 2'b10;
      if (is_counter(addr) && core_in_reset) return 2'b10;
      case ({addr[11:2], 2'b00})
        REG_CTRL: ctrl = merge(ctrl, data, strb) & 32'h1;
        REG_TIMEOUT: timeout = merge(timeout, data, strb) & 32'hffff;
        REG_ROUND: begin
          round_length = merge(round_length, data, strb) & 32'hffff;
          if (round_length < ROUND_MIN) round_length = ROUND_MIN;
        end
        REG_LEARN: learn = merge(learn, data, strb) & 32'hff;
        REG_FILTER_AGE: filter_age = merge(filter_age, data, strb) & 32'hff;
        default: ;
      endcase
      return 2'b00;
    endfunction

    // expected read data; known has a one for every bit that the model predicts
    function logic [1:0] read(logic [11:0] addr, int core_reset, output logic [31:0] data,
                              output logic [31:0] known);
      data = '0;
      known = '1;
      if (!is_mapped(addr)) return 2'b10;
      if (is_counter(addr)) begin
        known = '0;
        return (core_reset != RESET_OUT) ? 2'b10 : 2'b00;
      end
      case ({addr[11:2], 2'b00})
        REG_ID: data = ID_VALUE;
        REG_CTRL: data = ctrl;

        // at the first response edge of a reset, bits 5:0 still hold their old values
        REG_STATUS: begin
          if (core_reset == RESET_IN) data = 32'h42;
          if (core_reset == RESET_ENTRY) begin
            data = 32'h40;
            known = ~32'h3f;
          end
          if (core_reset == RESET_OUT) known = ~32'h3f;
        end
        REG_COMMAND: data = '0;
        REG_TIMEOUT: data = timeout;
        REG_ROUND: data = round_length;
        REG_LEARN: data = learn;
        REG_FILTER_AGE: data = filter_age;
        REG_BIST_RESULT: known = '0;
        default: ;
      endcase
      return 2'b00;
    endfunction

    function int effective_timeout();
      return (timeout[15:0] == 0) ? 1 : int'(timeout[15:0]);
    endfunction
  endclass

  // virtual to physical page map of the second-level TLB
  class cdp_page_table;
    logic [27:0] ppage_of [logic [35:0]];
    bit faulting [logic [35:0]];
    logic [35:0] vpage_of [logic [27:0]];
    longint retired_at [logic [27:0]];
    logic [27:0] scramble;

    function new(logic [27:0] scramble_value = 28'h5a3_c96b);
      scramble = scramble_value;
    endfunction

    // forget every mapping and fault
    function void reset();
      ppage_of.delete();
      faulting.delete();
      vpage_of.delete();
      retired_at.delete();
    endfunction

    // give a page its mapping on first use
    function logic [27:0] lookup(logic [35:0] vpage);
      if (!ppage_of.exists(vpage)) begin
        logic [27:0] ppage;
        ppage = vpage[27:0] ^ scramble;
        while (vpage_of.exists(ppage)) ppage = ppage + 28'h100_0001;
        ppage_of[vpage] = ppage;
        vpage_of[ppage] = vpage;
        retired_at[ppage] = NEVER;
      end
      return ppage_of[vpage];
    endfunction

    function void set_fault(logic [35:0] vpage, bit fault);
      faulting[vpage] = fault;
    endfunction

    function bit is_fault(logic [35:0] vpage);
      return faulting.exists(vpage) && faulting[vpage];
    endfunction

    // move a page to a new frame; the old frame stays legal until the given cycle
    function void remap(logic [35:0] vpage, longint cycle);
      logic [27:0] old_ppage;
      logic [27:0] ppage;
      old_ppage = lookup(vpage);
      retired_at[old_ppage] = cycle;
      ppage = old_ppage ^ 28'h800_0000;
      while (vpage_of.exists(ppage)) ppage = ppage + 28'h100_0001;
      ppage_of[vpage] = ppage;
      vpage_of[ppage] = vpage;
      retired_at[ppage] = NEVER;
    endfunction

    // physical page back to its virtual page; zero when unknown or retired
    function bit reverse(logic [27:0] ppage, longint cycle, output logic [35:0] vpage);
      vpage = '0;
      if (!vpage_of.exists(ppage)) return 0;
      vpage = vpage_of[ppage];
      return cycle <= retired_at[ppage];
    endfunction
  endclass

  // candidate picked by the scanner
  class cdp_candidate;
    logic [41:0] vline;
    logic [33:0] pline;
    logic [2:0] depth;
    logic [2:0] slot;
    logic [7:0] sig;
    logic [11:0] vhi;
    logic [7:0] hyps;
    int epoch;
    longint fill_cycle;
    bit eval_only;
    bit eval_unknown;
    bit required;
    bit expected_drop;
    bit used;
    bit credited;
    bit matched;
    longint serial;
  endclass

  // prefetch that has been sent and is waiting for its fill
  class cdp_entry;
    logic [33:0] pline;
    longint sent_cycle;
    bit sent;
    bit complete;
    bit expiring;
    cdp_candidate sources[$];
  endclass

  // recent-prefetch table entry
  typedef struct {
    bit valid;
    logic [33:0] pline;
    logic [2:0] slot;
    logic [7:0] sig;
    longint ready_cycle;
  } rpt_entry_t;

  // issued-line filter entry
  typedef struct {
    bit valid;
    logic [33:0] pline;
    longint inserted;
  } filter_entry_t;

  class cdp_ref_model;
    cdp_reg_model regs;
    cdp_page_table pages;

    // scanner state
    int epoch;
    logic [7:0] hyps [int];
    longint fill_number [int];
    logic [7:0] chase_mask [256];
    bit mask_known [256];

    // candidates and prefetches
    cdp_candidate by_vline [logic [41:0]][$];
    cdp_candidate all_candidates[$];
    longint next_serial;
    longint last_credited [logic [41:0]];
    cdp_entry inflight [logic [33:0]];
    longint last_request [logic [33:0]];
    filter_entry_t filter [512];

    // prefetch TLB as seen from the ports, way by way, with the pseudo-LRU tree of each set
    longint tlb_installed [logic [35:0]];
    logic [35:0] tlb_page [TLB_SETS][8];
    bit tlb_valid [TLB_SETS][8];
    logic [6:0] tlb_plru [TLB_SETS];
    longint tlb_outstanding [logic [35:0]];
    bit tlb_cancelled [logic [35:0]];
    longint page_wanted [logic [35:0]];

    // learning
    rpt_entry_t rpt [512];
    logic [3:0] scores [256][8];
    bit credited [256];
    int demand_in_round;
    longint pf_latency;

    // TIMEOUT change: the old value holds before timeout_from, the new one by timeout_settled
    int timeout_before;
    longint timeout_from = -1;
    longint timeout_settled = -1;

    // entries that reached the timeout together; one is freed an edge, which one is not known
    logic [33:0] expiring [$];
    longint expiring_join [$];
    bit expiring_window [$];
    longint expiring_end;

    // BIST start seen, RUNNING not yet back
    bit stopped;

    // a failed memory test stops the scanner until the next BIST start or core reset
    bit scan_stopped;

    // options of the run
    bit verbose;
    bit strict;

    // predicted event counts
    longint count [NUM_EVENTS];
    int depth_drop_unsure;
    int completion_unsure;
    int timeout_unsure;
    int errors;
    string last_error;

    function new(cdp_reg_model reg_model, cdp_page_table page_table);
      regs = reg_model;
      pages = page_table;
      strict = 0;
      epoch = 0;
      core_reset();
    endfunction

    function void error(string message);
      errors++;
      last_error = message;
    endfunction

    // core reset clears tables and counters
    function void core_reset();
      pipeline_flush();
      foreach (count[i]) count[i] = 0;
      depth_drop_unsure = 0;
      completion_unsure = 0;
      timeout_unsure = 0;
      pf_latency = 64;
      stopped = 0;
      scan_stopped = 0;
    endfunction

    // BIST start: as a flush, but outstanding TLB requests stay, cancelled, and pf_latency is kept
    function void bist_start();
      longint outstanding [logic [35:0]];
      outstanding = tlb_outstanding;
      pipeline_flush();
      tlb_outstanding = outstanding;
      foreach (tlb_outstanding[page]) tlb_cancelled[page] = 1;
      stopped = 1;
      scan_stopped = 0;
    endfunction

    // end of a memory test with its result
    function void memory_test_done(logic [NUM_MACROS-1:0] result);
      scan_stopped = result != 0;
    endfunction

    function void pipeline_running();
      stopped = 0;
    endfunction

    // pipeline flush after reset or memory test, counters kept
    function void pipeline_flush();
      epoch++;
      hyps[epoch] = 8'h01;
      fill_number[epoch] = 0;
      for (int row = 0; row < 256; row++) begin
        chase_mask[row] = 8'hff;
        mask_known[row] = 1;
        credited[row] = 0;
        for (int slot = 0; slot < 8; slot++) scores[row][slot] = 0;
      end
      foreach (all_candidates[i]) all_candidates[i].used = 1;
      all_candidates.delete();
      by_vline.delete();
      last_credited.delete();
      inflight.delete();
      last_request.delete();
      foreach (filter[i]) filter[i].valid = 0;
      foreach (rpt[i]) rpt[i].valid = 0;
      tlb_installed.delete();
      foreach (tlb_valid[set, way]) tlb_valid[set][way] = 0;
      foreach (tlb_plru[set]) tlb_plru[set] = '0;
      tlb_outstanding.delete();
      tlb_cancelled.delete();
      demand_in_round = 0;
      expiring.delete();
      expiring_join.delete();
      expiring_window.delete();
    endfunction

    // fills whose acceptance is unsure break the start-slot count
    function void reopen_start();
      epoch++;
      hyps[epoch] = 8'hff;
      fill_number[epoch] = 0;
    endfunction

    function int tlb_set(logic [35:0] vpage);
      return int'(vpage[TLB_SET_BITS-1:0]);
    endfunction

    // way that holds the page, or -1
    function int tlb_way(logic [35:0] vpage);
      int set;
      set = tlb_set(vpage);
      for (int way = 0; way < 8; way++) begin
        if (tlb_valid[set][way] && tlb_page[set][way] == vpage) return way;
      end
      return -1;
    endfunction

    function bit tlb_has(logic [35:0] vpage);
      return tlb_way(vpage) >= 0;
    endfunction

    // way that a refill of the page writes: its own, else the lowest invalid, else the pseudo-LRU's
    function int tlb_refill_way(logic [35:0] vpage);
      int set;
      set = tlb_set(vpage);
      if (tlb_has(vpage)) return tlb_way(vpage);
      for (int way = 0; way < 8; way++) begin
        if (!tlb_valid[set][way]) return way;
      end
      return plru_victim(tlb_plru[set]);
    endfunction

    // page that a refill of vpage would evict; 0 when it evicts none
    function bit tlb_victim(logic [35:0] vpage, output logic [35:0] victim);
      int set;
      int way;
      set = tlb_set(vpage);
      way = tlb_refill_way(vpage);
      victim = tlb_page[set][way];
      return tlb_valid[set][way] && victim != vpage;
    endfunction

    // a hit points the set's tree away from its way
    function void tlb_touch(logic [35:0] vpage);
      if (tlb_has(vpage)) tlb_plru[tlb_set(vpage)] = plru_touch(tlb_plru[tlb_set(vpage)], 3'(tlb_way(vpage)));
    endfunction

    function bit filter_holds(logic [33:0] pline, longint cycle, output bit unsure);
      filter_entry_t entry;
      longint age;
      int age_epochs;
      entry = filter[table_index(pline)];
      unsure = 0;
      if (!entry.valid || entry.pline[33:9] != pline[33:9]) return 0;
      age = cycle - entry.inserted;
      age_epochs = regs.filter_age[7:0];
      if (age >= (age_epochs + 1) * EPOCH_CYCLES + 16) return 0;
      if (age < age_epochs * EPOCH_CYCLES - 16) return 1;
      unsure = 1;
      return 0;
    endfunction

    // TIMEOUT write accepted; the new value is in effect from from_edge
    function void timeout_written(longint from_edge, int old_value);
      timeout_before = old_value;
      timeout_from = from_edge;
      timeout_settled = NEVER;
      update_expiring_end();
    endfunction

    // B beat of the TIMEOUT write transferred
    function void timeout_applied(longint transfer_edge);
      timeout_settled = transfer_edge;
      update_expiring_end();
    endfunction

    // edge at which a sent entry reaches TIMEOUT. Raising TIMEOUT is taken to apply at
    // timeout_from, so a raise over entries close to their timeout is not modelled.
    function longint reach_edge(longint sent_cycle);
      longint old_reach;
      longint new_reach;
      new_reach = sent_cycle + regs.effective_timeout();
      if (timeout_from < 0) return new_reach;
      old_reach = sent_cycle + timeout_before;
      if (old_reach < timeout_from) return old_reach;
      return (new_reach > timeout_from) ? new_reach : timeout_from;
    endfunction

    // a lowered TIMEOUT frees its first entry somewhere between bvalid and the B transfer
    function bit reach_unsure(longint reach);
      return timeout_from >= 0 && regs.effective_timeout() < timeout_before && reach >= timeout_from &&
             reach <= timeout_settled;
    endfunction

    // last edge at which a waiting entry can still be freed, one an edge
    function void update_expiring_end();
      expiring_end = -1;
      foreach (expiring_join[i]) begin
        longint start;
        start = expiring_window[i] ? timeout_settled : expiring_join[i];
        if (start == NEVER || expiring_end == NEVER) begin
          expiring_end = NEVER;
        end else begin
          expiring_end = ((expiring_end > start - 1) ? expiring_end : start - 1) + 1;
        end
      end
    endfunction

    function void resolve_expiring();
      foreach (expiring[i]) begin
        inflight.delete(expiring[i]);
        count[EV_TIMEOUT]++;
      end
      expiring.delete();
      expiring_join.delete();
      expiring_window.delete();
      expiring_end = -1;
    endfunction

    function void leave_expiring(logic [33:0] pline);
      foreach (expiring[i]) begin
        if (expiring[i] == pline) begin
          expiring.delete(i);
          break;
        end
      end
      inflight.delete(pline);
    endfunction

    // free sent entries that reached the timeout by the given edge
    function void expire(longint cycle);
      forever begin
        logic [33:0] next_line;
        longint next_reach;
        int same;
        next_reach = NEVER;
        same = 0;
        foreach (inflight[line]) begin
          longint reach;
          if (!inflight[line].sent || inflight[line].expiring) continue;
          reach = reach_edge(inflight[line].sent_cycle);
          if (reach < next_reach) begin
            next_reach = reach;
            next_line = line;
            same = 1;
          end else if (reach == next_reach) begin
            same++;
          end
        end
        if (expiring_join.size() > 0 && expiring_end < next_reach && expiring_end <= cycle) resolve_expiring();
        if (next_reach > cycle) break;

        // an entry alone at its edge is freed there; otherwise it waits with the others
        if (expiring_join.size() == 0 && same == 1 && !reach_unsure(next_reach)) begin
          inflight.delete(next_line);
          count[EV_TIMEOUT]++;
        end else begin
          inflight[next_line].expiring = 1;
          expiring.push_back(next_line);
          expiring_join.push_back(next_reach);
          expiring_window.push_back(reach_unsure(next_reach));
          update_expiring_end();
        end
      end
      if (expiring_join.size() > 0 && expiring_end <= cycle) resolve_expiring();
    endfunction

    // fill accepted by the scanner (or maybe accepted when sure is 0)
    function void fill(longint cycle, logic [33:0] pline, logic [35:0] vpage, logic [7:0] sig, logic [511:0] data,
                       bit sure);
      cdp_candidate attributes[$];
      bit prefetch_fill;
      bit maybe_prefetch;
      expire(cycle);
      if (scan_stopped) return;
      prefetch_fill = 0;
      maybe_prefetch = 0;

      // an entry waiting to be freed may have gone already: completion or demand fill
      if (inflight.exists(pline) && inflight[pline].expiring) begin
        maybe_prefetch = 1;
        attributes = inflight[pline].sources;
        leave_expiring(pline);
        count[EV_TIMEOUT]++;
        timeout_unsure++;
        completion_unsure++;
        depth_drop_unsure++;
      end else if (inflight.exists(pline) && !inflight[pline].sent && !inflight[pline].complete) begin
        prefetch_fill = 1;
        attributes = inflight[pline].sources;
        inflight[pline].complete = 1;
        if (sure) count[EV_COMPLETION]++;
        if (sure && attributes.size() > 0) log_completion(cycle, pline, attributes[0].slot, attributes[0].sig);
      end else if (inflight.exists(pline) && inflight[pline].sent) begin
        longint age;
        age = cycle - inflight[pline].sent_cycle;
        if (reach_edge(inflight[pline].sent_cycle) > cycle) begin
          prefetch_fill = 1;
          attributes = inflight[pline].sources;
          if (sure) begin
            count[EV_COMPLETION]++;
            pf_latency = age + 1;
            if (attributes.size() > 0) log_completion(cycle, pline, attributes[0].slot, attributes[0].sig);
          end
          inflight.delete(pline);
        end else begin
          error($sformatf("fill of %h at %0d cycles after its request is too close to the timeout", pline, age));
        end
      end
      if (!sure || maybe_prefetch) begin
        if (sure) count[EV_FILL]++;
        if (!prefetch_fill) make_candidates(cycle, pline, 3'd0, vpage[35:24], sig, data, 0);
        foreach (attributes[i]) begin
          make_candidates(cycle, pline, attributes[i].depth, attributes[i].vhi, attributes[i].sig, data, 0);
        end
        if (sure) fill_number[epoch]++;
        else reopen_start();
        return;
      end
      count[EV_FILL]++;
      if (verbose) begin
        $display("  fill number %0d epoch %0d start hypotheses %b prefetch %b sources %0d", fill_number[epoch], epoch,
                 hyps[epoch], prefetch_fill, attributes.size());
        foreach (attributes[i]) $display("    source depth %0d sig %h", attributes[i].depth, attributes[i].sig);
      end
      if (!prefetch_fill) begin
        make_candidates(cycle, pline, 3'd0, vpage[35:24], sig, data, 1);
      end else begin
        bit seen [logic [22:0]];
        foreach (attributes[i]) begin
          logic [22:0] key;
          key = {attributes[i].depth, attributes[i].vhi, attributes[i].sig};
          if (!seen.exists(key)) seen[key] = 1;
        end
        if (seen.size() > 1) depth_drop_unsure++;
        foreach (attributes[i]) begin
          logic [22:0] key;
          key = {attributes[i].depth, attributes[i].vhi, attributes[i].sig};
          if (seen[key]) begin
            seen[key] = 0;
            make_candidates(cycle, pline, attributes[i].depth, attributes[i].vhi, attributes[i].sig, data,
                            seen.size() == 1);
          end
        end
        if (attributes.size() == 0) depth_drop_unsure++;
      end
      fill_number[epoch]++;
    endfunction

    function void make_candidates(longint cycle, logic [33:0] pline, logic [2:0] depth, logic [11:0] vhi,
                                  logic [7:0] sig, logic [511:0] data, bit sure);
      logic [7:0] eligible;
      logic [7:0] slot_hyps [8];
      longint number;
      eligible = eligible_slots(data, vhi);
      if (depth >= MAX_DEPTH) begin
        if (sure && eligible != 0) count[EV_DEPTH_DROP]++;
        return;
      end
      if (sure) count[EV_CANDIDATE] += (popcount8(eligible) > 2) ? 2 : popcount8(eligible);
      number = fill_number[epoch];
      foreach (slot_hyps[slot]) slot_hyps[slot] = '0;
      for (int s0 = 0; s0 < 8; s0++) begin
        logic [7:0] picked;
        picked = picked_slots(eligible, int'((s0 + number) % 8));
        for (int slot = 0; slot < 8; slot++) begin
          if (picked[slot]) slot_hyps[slot][s0] = 1'b1;
        end
      end
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_hyps[slot] != 0) begin
          cdp_candidate candidate;
          logic [63:0] word;
          bit picked_here;
          word = data[64*slot +: 64];
          candidate = new();
          candidate.vline = word[47:6];
          candidate.depth = depth + 3'd1;
          candidate.slot = slot[2:0];
          candidate.sig = sig;
          candidate.vhi = vhi;
          candidate.hyps = slot_hyps[slot];
          candidate.epoch = epoch;
          candidate.fill_cycle = cycle;
          candidate.eval_only = !chase_mask[sig][slot];
          candidate.eval_unknown = !mask_known[sig];
          candidate.used = 0;
          candidate.credited = 0;
          candidate.matched = 0;
          candidate.serial = next_serial++;
          candidate.required = 0;
          candidate.expected_drop = 0;
          picked_here = (slot_hyps[slot] & hyps[epoch]) == hyps[epoch];
          if (sure && picked_here && candidate.eval_only && !candidate.eval_unknown) begin
            bit unsure;
            logic [33:0] eval_line;
            eval_line = {pages.lookup(word[47:12]), word[11:6]};
            if (tlb_has(word[47:12]) && !pages.is_fault(word[47:12]) && !filter_holds(eval_line, cycle, unsure)) begin
              log_eval(cycle + 8, eval_line, slot[2:0], sig);
            end
          end

          // TLB and tracker outcome, exact only while candidates meet no queue drops or refill races
          if (sure && picked_here) begin
            if (!tlb_has(word[47:12]) || pages.is_fault(word[47:12])) begin
              count[EV_TLB_MISS]++;
            end else begin
              bit unsure;
              count[EV_TLB_HIT]++;
              tlb_touch(word[47:12]);
              if (filter_holds({pages.lookup(word[47:12]), word[11:6]}, cycle, unsure) ||
                  !candidate.eval_only && candidate.expected_drop &&
                  !inflight.exists({pages.lookup(word[47:12]), word[11:6]})) begin
                count[EV_FILTER_HIT]++;
              end else if (candidate.eval_only) begin
                count[EV_EVAL_ONLY]++;
              end else if (inflight.exists(candidate.pline)) begin
                count[EV_INFLIGHT_HIT]++;
              end
            end
          end
          if (!candidate.eval_only || candidate.eval_unknown) begin
            bit unsure;
            bit held;
            candidate.pline = {pages.lookup(word[47:12]), word[11:6]};
            held = filter_holds(candidate.pline, cycle, unsure);
            candidate.expected_drop = held || unsure || inflight.exists(candidate.pline);
            if (by_vline.exists(candidate.vline)) begin
              foreach (by_vline[candidate.vline][i]) begin
                cdp_candidate other;
                other = by_vline[candidate.vline][i];
                if (!other.used && !other.expected_drop && !other.eval_only && cycle - other.fill_cycle < 400) begin
                  candidate.expected_drop = 1;
                end
              end
            end
            candidate.required = strict && sure && !candidate.eval_unknown && !candidate.expected_drop &&
                                 tlb_has(word[47:12]) && cycle - tlb_installed[word[47:12]] > 8 &&
                                 !pages.is_fault(word[47:12]);
          end
          if (!page_wanted.exists(word[47:12]) || page_wanted[word[47:12]] < cycle) page_wanted[word[47:12]] = cycle;
          by_vline[candidate.vline].push_back(candidate);
          all_candidates.push_back(candidate);
          if (verbose) begin
            $display("  candidate %h slot %0d depth %0d sig %h hyps %b eval %b sure %b", candidate.vline, slot,
                     candidate.depth, sig, candidate.hyps, candidate.eval_only, sure);
          end
        end
      end
    endfunction

    // prefetch handshake at the port
    function void request(longint cycle, logic [33:0] pline, bit offered_at_flush);
      logic [35:0] vpage;
      logic [41:0] vline;
      cdp_candidate found[$];
      logic [7:0] allowed;
      bit one_epoch;
      longint previous;
      bit known_frame;
      bit unsure;
      expire(cycle);
      count[EV_PREFETCH]++;

      // a new request for a waiting line shows that its entry was freed by timeout
      if (inflight.exists(pline) && inflight[pline].expiring) begin
        leave_expiring(pline);
        count[EV_TIMEOUT]++;
      end
      if (inflight.exists(pline) && !inflight[pline].sent) begin
        inflight[pline].sent = 1;
        inflight[pline].sent_cycle = cycle;
        if (inflight[pline].complete) inflight.delete(pline);
        last_request[pline] = cycle;
        return;
      end
      if (inflight.exists(pline)) begin
        error($sformatf("request %h repeated while its first request is in flight", pline));
        return;
      end
      if (scan_stopped && !offered_at_flush) begin
        error($sformatf("request %h while a failed memory test stops the scanner", pline));
        return;
      end
      // a beat held over a BIST start has lost its entry
      if (offered_at_flush && stopped) begin
        last_request[pline] = cycle;
        return;
      end
      if (offered_at_flush) begin
        cdp_entry entry;
        entry = new();
        entry.pline = pline;
        entry.sent = 1;
        entry.sent_cycle = cycle;
        inflight[pline] = entry;
        return;
      end
      known_frame = pages.reverse(pline[33:6], cycle, vpage);
      if (!known_frame && !offered_at_flush) begin
        error($sformatf("request %h has no live translation", pline));
        return;
      end
      vline = {vpage, pline[5:0]};
      // collect live candidates of the line in queue order
      if (by_vline.exists(vline)) begin
        foreach (by_vline[vline][i]) begin
          cdp_candidate candidate;
          candidate = by_vline[vline][i];
          if (candidate.used || candidate.eval_only && !candidate.eval_unknown) continue;
          if ((candidate.hyps & hyps[candidate.epoch]) == 0) continue;
          found.push_back(candidate);
        end
      end
      if (found.size() == 0) begin
        error($sformatf("request %h (virtual line %h) found no candidate", pline, vline));
        return;
      end
      if (filter_holds(pline, cycle, unsure)) begin
        if (strict) error($sformatf("request %h repeated inside the filter age", pline));
      end
      if (verbose) begin
        $display("  request %h matches a candidate from the fill at %0d, slot %0d, depth %0d, of %0d possible", pline,
                 found[0].fill_cycle, found[0].slot, found[0].depth, found.size());
      end

      // narrow the start slots only when every possible source shares one epoch
      allowed = '0;
      one_epoch = 1;
      foreach (found[i]) begin
        allowed |= found[i].hyps;
        if (found[i].epoch != found[0].epoch) one_epoch = 0;
      end
      if (one_epoch) hyps[found[0].epoch] &= allowed;

      // Credit the oldest candidate. Older candidates may have been dropped unseen, so every later
      // candidate stays a possible source of this request and of the next one.
      previous = last_credited.exists(vline) ? last_credited[vline] : -1;
      found[0].used = 1;
      found[0].credited = 1;
      last_credited[vline] = found[0].serial;
      begin
        cdp_entry entry;
        entry = new();
        entry.pline = pline;
        entry.sent = 1;
        entry.sent_cycle = cycle;
        foreach (found[i]) begin
          found[i].matched = 1;
          entry.sources.push_back(found[i]);
        end

        // a candidate killed by a flush may still have been past the flush point
        foreach (by_vline[vline][i]) begin
          cdp_candidate candidate;
          candidate = by_vline[vline][i];
          if (!candidate.used || candidate.credited || candidate.eval_only && !candidate.eval_unknown) continue;
          if (candidate.serial <= previous) continue;
          entry.sources.push_back(candidate);
        end
        inflight[pline] = entry;
      end
      filter[table_index(pline)] = '{valid: 1, pline: pline, inserted: cycle};
      last_request[pline] = cycle;
    endfunction

    // a request for this line could still come from a live candidate
    function bit has_candidate(logic [33:0] pline);
      logic [35:0] vpage;
      logic [41:0] vline;
      if (!pages.reverse(pline[33:6], NEVER - 1, vpage)) return 0;
      vline = {vpage, pline[5:0]};
      if (!by_vline.exists(vline)) return 0;
      foreach (by_vline[vline][i]) begin
        cdp_candidate candidate;
        candidate = by_vline[vline][i];
        if (candidate.used || candidate.eval_only && !candidate.eval_unknown) continue;
        if ((candidate.hyps & hyps[candidate.epoch]) != 0) return 1;
      end
      return 0;
    endfunction

    // second-level TLB traffic
    function void tlb_request(longint cycle, logic [35:0] vpage);
      count[EV_TLB_REQUEST]++;
      if (stopped) begin
        error($sformatf("TLB request for page %h loaded after the BIST start", vpage));
      end
      if (tlb_outstanding.exists(vpage)) begin
        error($sformatf("TLB request for page %h while a request for it is outstanding", vpage));
      end
      if (tlb_outstanding.size() >= 4) begin
        error($sformatf("TLB request for page %h with four requests outstanding", vpage));
      end
      if (!page_wanted.exists(vpage) || cycle - page_wanted[vpage] > 2000) begin
        error($sformatf("TLB request for page %h that no recent candidate wanted", vpage));
      end
      if (scan_stopped) begin
        error($sformatf("TLB request for page %h while a failed memory test stops the scanner", vpage));
      end
      tlb_outstanding[vpage] = cycle;
    endfunction

    function void tlb_response(longint cycle, logic [35:0] vpage, bit fault);
      if (!tlb_outstanding.exists(vpage) || tlb_cancelled.exists(vpage)) begin
        count[EV_TLB_RESP_DISCARD]++;
        if (tlb_outstanding.exists(vpage)) tlb_outstanding.delete(vpage);
        if (tlb_cancelled.exists(vpage)) tlb_cancelled.delete(vpage);
        return;
      end
      tlb_outstanding.delete(vpage);
      if (fault) begin
        count[EV_TLB_FAULT]++;
        return;
      end
      begin
        int set;
        int way;
        logic [35:0] victim;
        set = tlb_set(vpage);
        way = tlb_refill_way(vpage);
        if (tlb_victim(vpage, victim)) tlb_installed.delete(victim);
        tlb_page[set][way] = vpage;
        tlb_valid[set][way] = 1;
        tlb_plru[set] = plru_touch(tlb_plru[set], 3'(way));
      end
      tlb_installed[vpage] = cycle;
    endfunction

    // a flush command clears the valid bits and keeps the pseudo-LRU
    function void tlb_flush(longint cycle);
      tlb_installed.delete();
      foreach (tlb_valid[set, way]) tlb_valid[set][way] = 0;
      foreach (tlb_outstanding[page]) tlb_cancelled[page] = 1;
    endfunction

    // recent-prefetch table logs and demand credits
    function void log_completion(longint cycle, logic [33:0] pline, logic [2:0] slot, logic [7:0] sig);
      rpt[table_index(pline)] = '{valid: 1, pline: pline, slot: slot, sig: sig, ready_cycle: cycle + 3};
    endfunction

    function void log_eval(longint cycle, logic [33:0] pline, logic [2:0] slot, logic [7:0] sig);
      rpt[table_index(pline)] = '{valid: 1, pline: pline, slot: slot, sig: sig, ready_cycle: cycle + pf_latency};
    endfunction

    // demand access; returns 1 for a credit
    function bit demand(longint cycle, logic [33:0] line);
      rpt_entry_t entry;
      bit credit;
      count[EV_DEMAND]++;
      entry = rpt[table_index(line)];
      credit = entry.valid && entry.pline[28:9] == line[28:9] && cycle >= entry.ready_cycle;
      if (credit) begin
        count[EV_RPT_HIT]++;
        if (scores[entry.sig][entry.slot] != 4'hf) scores[entry.sig][entry.slot]++;
        credited[entry.sig] = 1;
      end
      demand_in_round++;
      return credit;
    endfunction

    // round end: recompute every chase-mask row and restart the scores
    function void end_round();
      for (int row = 0; row < 256; row++) begin
        logic [31:0] packed_row;
        for (int slot = 0; slot < 8; slot++) packed_row[4*slot +: 4] = scores[row][slot];
        chase_mask[row] = round_mask(packed_row, regs.learn[3:0], regs.learn[7:4]);
        mask_known[row] = 1;
        credited[row] = 0;
        for (int slot = 0; slot < 8; slot++) scores[row][slot] = 0;
      end
      count[EV_ROUND]++;
      demand_in_round = 0;
    endfunction

    // every candidate made so far can no longer give a request
    function void kill_candidates();
      foreach (all_candidates[i]) begin
        all_candidates[i].used = 1;
        all_candidates[i].required = 0;
      end
    endfunction

    // a candidate known to hold an in-flight entry while its request still waits
    function bit expect_allocated(logic [33:0] pline);
      logic [35:0] vpage;
      cdp_entry entry;
      if (!pages.reverse(pline[33:6], NEVER - 1, vpage)) return 0;
      if (!by_vline.exists({vpage, pline[5:0]})) return 0;
      entry = new();
      entry.pline = pline;
      entry.sent = 0;
      entry.complete = 0;
      foreach (by_vline[{vpage, pline[5:0]}][i]) begin
        cdp_candidate candidate;
        candidate = by_vline[{vpage, pline[5:0]}][i];
        if (!candidate.used) entry.sources.push_back(candidate);
      end
      if (entry.sources.size() == 0) return 0;
      entry.sources[0].used = 1;
      inflight[pline] = entry;
      return 1;
    endfunction

    function int entry_depth(logic [33:0] pline);
      if (!inflight.exists(pline) || inflight[pline].sources.size() == 0) return 0;
      return inflight[pline].sources[0].depth;
    endfunction

    // required candidates that never made a request
    function int missing_requests(ref string first);
      int missing;
      int start;
      missing = 0;
      foreach (all_candidates[i]) begin
        cdp_candidate candidate;
        candidate = all_candidates[i];
        if (!candidate.required || candidate.used || candidate.matched) continue;
        if (hyps[candidate.epoch] != (hyps[candidate.epoch] & candidate.hyps)) continue;
        if (missing == 0) begin
          first = $sformatf("virtual line %h (physical %h) slot %0d depth %0d from the fill at cycle %0d",
                            candidate.vline, candidate.pline, candidate.slot, candidate.depth,
                            candidate.fill_cycle);
        end
        missing++;
      end
      return missing;
    endfunction

    // drop candidates old enough that no request can still come from them
    function void retire_candidates(longint cycle, longint age);
      while (all_candidates.size() > 0 && cycle - all_candidates[0].fill_cycle > age) begin
        cdp_candidate candidate;
        candidate = all_candidates.pop_front();
        if (by_vline.exists(candidate.vline)) begin
          foreach (by_vline[candidate.vline][i]) begin
            if (by_vline[candidate.vline][i] == candidate) begin
              by_vline[candidate.vline].delete(i);
              break;
            end
          end
          if (by_vline[candidate.vline].size() == 0) by_vline.delete(candidate.vline);
        end
      end
    endfunction
  endclass

endpackage
