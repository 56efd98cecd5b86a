// Prefetch TLB

module cdp_tlb
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic flush,
  input  logic flush_cmd,

  input  logic in_valid,
  input  cand_t in_cand,
  output logic in_ready,

  output logic out_valid,
  output logic [LINE_BITS-1:0] out_pline,
  output cand_t out_cand,
  input  logic out_ready,

  output logic tlb_req_valid,
  output logic [VPAGE_BITS-1:0] tlb_req_vpage,
  input  logic tlb_req_ready,

  input  logic tlb_resp_valid,
  input  logic [VPAGE_BITS-1:0] tlb_resp_vpage,
  input  logic [PPAGE_BITS-1:0] tlb_resp_ppage,
  input  logic tlb_resp_fault,
  output logic tlb_resp_ready,

  output logic flush_busy,

  input  bist_t bist,
  output logic [1:0] bist_fail,

  output logic ev_tlb_hit,
  output logic ev_tlb_miss,
  output logic ev_tlb_request,
  output logic ev_tlb_fault,
  output logic ev_tlb_resp_discard
);

  // 64 sets, or 256 in the 2,048-entry derivative; the set is the low
  // bits of the page and the tag the rest, kept in the low bits of a tag
  // field of 30 bits whose upper bits are zero at 256 sets
  localparam int SETS = TLB_SETS;
  localparam int SET_BITS = $clog2(SETS);
  localparam int WAYS = 8;
  localparam int WAY_BITS = 64;
  localparam int TAG_BITS = 30;
  localparam int PAGE_TAG_BITS = VPAGE_BITS - SET_BITS;
  localparam int ROW_BITS = 4 * WAY_BITS;

  // way layout in a macro row
  localparam int WAY_VALID = 63;
  localparam int TAG_HIGH = 62;
  localparam int TAG_LOW = 33;
  localparam int PPAGE_HIGH = 32;
  localparam int PPAGE_LOW = 5;

  // T1 and T2 stages
  logic t1_valid_q;
  cand_t t1_cand_q;
  logic t2_valid_q;
  logic t2_fresh_q;
  cand_t t2_cand_q;
  logic held_hit_q;
  logic [PPAGE_BITS-1:0] held_ppage_q;

  // output register
  logic out_valid_q;
  logic [LINE_BITS-1:0] out_pline_q;
  cand_t out_cand_q;

  // way state in flops
  logic [WAYS-1:0] way_valid_q [SETS];
  logic [WAYS-2:0] plru_q [SETS];

  // refill write cycle
  logic refill2_q;
  logic [VPAGE_BITS-1:0] refill2_vpage_q;
  logic [PPAGE_BITS-1:0] refill2_ppage_q;

  logic ev_hit_q;
  logic ev_miss_q;

  logic response_valid;
  logic refill_valid;
  logic [VPAGE_BITS-1:0] refill_vpage;
  logic [PPAGE_BITS-1:0] refill_ppage;

  logic macro_busy;
  logic t2_advance;
  logic t2_accept;
  logic lookup_read;
  logic t2_check;

  logic [SET_BITS-1:0] t1_set;
  logic [SET_BITS-1:0] t2_set;
  logic [SET_BITS-1:0] refill_set;
  logic [TAG_BITS-1:0] refill_tag;
  logic [SET_BITS-1:0] compare_set;
  logic [TAG_BITS-1:0] compare_tag;
  logic [WAYS-1:0] compare_valid;

  logic [ROW_BITS-1:0] rdata_low;
  logic [ROW_BITS-1:0] rdata_high;
  logic [WAY_BITS-1:0] way_data [WAYS];
  logic [WAYS-1:0] way_match;
  logic [2:0] match_way;
  logic hit_now;
  logic [PPAGE_BITS-1:0] ppage_now;
  logic t2_hit;
  logic [PPAGE_BITS-1:0] t2_ppage;

  logic [WAYS-1:0] refill_invalid;
  logic [WAYS-2:0] refill_plru;
  logic [WAYS-2:0] touch_plru;
  logic [WAYS-2:0] touched_plru;
  logic [WAYS-1:0] invalid_first;
  logic [2:0] invalid_way;
  logic [2:0] plru_way;
  logic [2:0] victim_way;
  logic refill_commit;
  logic [WAY_BITS-1:0] new_way;
  logic [ROW_BITS-1:0] wdata_low;
  logic [ROW_BITS-1:0] wdata_high;

  logic ce_low;
  logic ce_high;
  logic we_low;
  logic we_high;
  logic [SET_BITS-1:0] macro_addr;

  // pseudo-LRU victim of a set
  function automatic logic [2:0] plru_victim(input logic [WAYS-2:0] bits);
    logic [2:0] way;
    way[2] = bits[0];
    way[1] = way[2] ? bits[2] : bits[1];
    way[0] = bits[3 + {way[2], way[1]}];
    return way;
  endfunction

  // point the tree away from a used way
  function automatic logic [WAYS-2:0] plru_touch(input logic [WAYS-2:0] bits, input logic [2:0] way);
    logic [WAYS-2:0] next;
    next = bits;
    next[0] = ~way[2];
    if (way[2]) begin
      next[2] = ~way[1];
    end else begin
      next[1] = ~way[1];
    end
    next[3 + {way[2], way[1]}] = ~way[0];
    return next;
  endfunction

  // miss queue and TLB ports
  cdp_tlb_miss u_miss (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .flush(flush),
    .flush_cmd(flush_cmd),
    .miss_valid(t2_check & ~hit_now),
    .miss_vpage(t2_cand_q.vline[VLINE_BITS-1:6]),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_vpage(tlb_req_vpage),
    .tlb_req_ready(tlb_req_ready),
    .tlb_resp_valid(tlb_resp_valid),
    .tlb_resp_vpage(tlb_resp_vpage),
    .tlb_resp_ppage(tlb_resp_ppage),
    .tlb_resp_fault(tlb_resp_fault),
    .tlb_resp_ready(tlb_resp_ready),
    .response_valid(response_valid),
    .refill_valid(refill_valid),
    .refill_vpage(refill_vpage),
    .refill_ppage(refill_ppage),
    .flush_busy(flush_busy),
    .ev_tlb_request(ev_tlb_request),
    .ev_tlb_fault(ev_tlb_fault),
    .ev_tlb_resp_discard(ev_tlb_resp_discard)
  );

  // stage flow
  assign macro_busy = response_valid | refill2_q;
  assign t2_advance = ~out_valid_q | out_ready;
  assign t2_accept = ~t2_valid_q | t2_advance;
  assign lookup_read = t1_valid_q & t2_accept & ~macro_busy & ~flush;
  assign in_ready = ~t1_valid_q | lookup_read;

  assign t1_set = t1_cand_q.vline[6 +: SET_BITS];
  assign t2_set = t2_cand_q.vline[6 +: SET_BITS];

  // T1 register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      t1_valid_q <= 1'b0;
    end else if (in_ready) begin
      t1_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      t1_cand_q <= in_cand;
    end
  end

  // T2 register, emptied by a TLB flush unless a new lookup enters
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      t2_valid_q <= 1'b0;
      t2_fresh_q <= 1'b0;
    end else begin
      t2_fresh_q <= lookup_read;
      if (t2_accept) begin
        t2_valid_q <= lookup_read;
      end else if (flush_cmd) begin
        t2_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      t2_cand_q <= t1_cand_q;
    end
  end

  // split the rows into ways
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_data[w] = rdata_low[WAY_BITS*w +: WAY_BITS];
      way_data[w + 4] = rdata_high[WAY_BITS*w +: WAY_BITS];
    end
  end

  // compare the ways with the lookup, or with the refill page in its write cycle
  assign refill_set = refill2_vpage_q[SET_BITS-1:0];
  assign refill_tag = TAG_BITS'(refill2_vpage_q[VPAGE_BITS-1:SET_BITS]);
  assign compare_set = refill2_q ? refill_set : t2_set;
  assign compare_tag = refill2_q ? refill_tag : TAG_BITS'(t2_cand_q.vline[VLINE_BITS-1:6+SET_BITS]);

  always_comb begin
    match_way = '0;
    ppage_now = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_match[w] = compare_valid[w] & way_data[w][WAY_VALID] & (way_data[w][TAG_HIGH:TAG_LOW] == compare_tag);
      if (way_match[w]) begin
        match_way = match_way | 3'(w);
        ppage_now = ppage_now | way_data[w][PPAGE_HIGH:PPAGE_LOW];
      end
    end
  end

  assign hit_now = |way_match;

  // T2 checks once, in the cycle its read data arrives
  assign t2_check = t2_valid_q & t2_fresh_q & ~flush_cmd & ~flush;
  assign t2_hit = t2_fresh_q ? hit_now : held_hit_q;
  assign t2_ppage = t2_fresh_q ? ppage_now : held_ppage_q;

  // hold the result while the output register is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_hit_q <= 1'b0;
    end else if (t2_fresh_q) begin
      held_hit_q <= hit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_fresh_q) begin
      held_ppage_q <= ppage_now;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n || flush || flush_cmd) begin
      out_valid_q <= 1'b0;
    end else if (t2_advance) begin
      out_valid_q <= t2_valid_q & t2_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_advance && t2_valid_q) begin
      out_pline_q <= {t2_ppage, t2_cand_q.vline[5:0]};
      out_cand_q <= t2_cand_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_pline = out_pline_q;
  assign out_cand = out_cand_q;

  // refill write cycle follows the read of the response's set
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      refill2_q <= 1'b0;
    end else begin
      refill2_q <= refill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      refill2_vpage_q <= refill_vpage;
      refill2_ppage_q <= refill_ppage;
    end
  end

  // choose the way to replace: same page, then first invalid, then pseudo-LRU

  always_comb begin
    logic taken;
    taken = 1'b0;
    invalid_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      invalid_first[w] = refill_invalid[w] & ~taken;
      taken = taken | refill_invalid[w];
      if (invalid_first[w]) begin
        invalid_way = invalid_way | 3'(w);
      end
    end
  end

  assign plru_way = plru_victim(refill_plru);

  always_comb begin
    if (hit_now) begin
      victim_way = match_way;
    end else if (|refill_invalid) begin
      victim_way = invalid_way;
    end else begin
      victim_way = plru_way;
    end
  end

  assign refill_commit = refill2_q & ~flush_cmd & ~flush;
  assign new_way = {1'b1, refill_tag, refill2_ppage_q, 5'b0};

  // merge the new way into the row read in the previous cycle
  always_comb begin
    wdata_low = rdata_low;
    wdata_high = rdata_high;
    for (int w = 0; w < 4; w++) begin
      if (victim_way == 3'(w)) begin
        wdata_low[WAY_BITS*w +: WAY_BITS] = new_way;
      end
      if (victim_way == 3'(w + 4)) begin
        wdata_high[WAY_BITS*w +: WAY_BITS] = new_way;
      end
    end
  end

  // macro access: refill write, refill read, then lookup
  always_comb begin
    if (refill2_q) begin
      ce_low = refill_commit & ~victim_way[2];
      ce_high = refill_commit & victim_way[2];
      we_low = 1'b1;
      we_high = 1'b1;
      macro_addr = refill_set;
    end else if (response_valid) begin
      ce_low = 1'b1;
      ce_high = 1'b1;
      we_low = 1'b0;
      we_high = 1'b0;
      macro_addr = refill_vpage[SET_BITS-1:0];
    end else begin
      ce_low = lookup_read;
      ce_high = lookup_read;
      we_low = 1'b0;
      we_high = 1'b0;
      macro_addr = t1_set;
    end
  end

  cdp_sram #(
    .DEPTH(SETS),
    .WIDTH(ROW_BITS)
  ) u_ways_low (
    .clk(clk),
    .ce(ce_low),
    .we(we_low),
    .addr(macro_addr),
    .wdata(wdata_low),
    .rdata(rdata_low),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  cdp_sram #(
    .DEPTH(SETS),
    .WIDTH(ROW_BITS)
  ) u_ways_high (
    .clk(clk),
    .ce(ce_high),
    .we(we_high),
    .addr(macro_addr),
    .wdata(wdata_high),
    .rdata(rdata_high),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  // valid bits, cleared at once by a TLB flush. At 64 sets eight sets share
  // one load enable, and the bits of a group that a refill does not set load
  // their own value.
  logic state_flush;
  logic valid_clear;
  logic [SETS/8-1:0] valid_load;
  logic [WAYS-1:0] victim_bit;

  assign valid_clear = !rst_n || state_flush || flush_cmd;
  assign victim_bit = WAYS'(1) << victim_way;

  always_comb begin
    for (int g = 0; g < SETS / 8; g++) begin
      valid_load[g] = valid_clear || (refill_commit && (refill_set[SET_BITS-1:3] == (SET_BITS-3)'(g)));
    end
  end

  // pseudo-LRU, touched by a hit or a refill (never in one cycle)
  always_ff @(posedge clk) begin
    if (!rst_n || state_flush) begin
      for (int s = 0; s < SETS; s++) begin
        plru_q[s] <= '0;
      end
    end else if (refill_commit) begin
      plru_q[refill_set] <= plru_touch(refill_plru, victim_way);
    end else if (t2_check && hit_now) begin
      plru_q[t2_set] <= touched_plru;
    end
  end

  assign touched_plru = plru_touch(touch_plru, match_way);

  // set state of the lookup and of the refill
  if (SETS == 256) begin : g_set_copies
    // The 256-to-1 selects of the set state are registered beside the macro
    // reads: the lookup's set in T1 and the refill's set in the response
    // cycle, so that the compare and the refill's write cycle read flops. A
    // flush command clears the lookup's valid bits with the flops, and a hit's
    // pseudo-LRU touch is forwarded into a copy of its set taken at the same
    // edge. A refill never writes at a copy's edge: the macros are busy for
    // a lookup, and responses are taken at most every other cycle.
    logic [WAYS-1:0] lookup_valid_q;
    logic [WAYS-2:0] lookup_plru_q;
    logic [WAYS-1:0] refill_valid_q;
    logic [WAYS-2:0] refill_plru_q;
    logic [SET_BITS-1:0] response_set;
    logic touch_now;

    assign response_set = refill_vpage[SET_BITS-1:0];
    assign touch_now = t2_check & hit_now;

    always_ff @(posedge clk) begin
      if (valid_clear) begin
        lookup_valid_q <= '0;
      end else if (lookup_read) begin
        lookup_valid_q <= way_valid_q[t1_set];
      end
    end

    always_ff @(posedge clk) begin
      if (lookup_read) begin
        lookup_plru_q <= (touch_now && t2_set == t1_set) ? touched_plru : plru_q[t1_set];
      end
    end

    // A flush or flush command in the response cycle cancels the refill in
    // the miss queue, and one in the write cycle abandons it, so this copy
    // needs no clear.
    always_ff @(posedge clk) begin
      if (response_valid) begin
        refill_valid_q <= way_valid_q[response_set];
      end
    end

    always_ff @(posedge clk) begin
      if (response_valid) begin
        refill_plru_q <= (touch_now && t2_set == response_set) ? touched_plru : plru_q[response_set];
      end
    end

    assign compare_valid = refill2_q ? refill_valid_q : lookup_valid_q;
    assign refill_invalid = ~refill_valid_q;
    assign refill_plru = refill_plru_q;
    assign touch_plru = lookup_plru_q;
    // The memory test and the start-up clear hold the flush for many cycles,
    // in which no hit or refill can change the set state. Clearing it in the
    // first cycle alone keeps the 3,840 flops' clocks gated for the rest.
    logic flush_held_q;

    always_ff @(posedge clk) begin
      flush_held_q <= flush;
    end

    assign state_flush = flush & ~flush_held_q;

    // A refill loads its set's valid bits from the refill copy, so that each
    // set has an enable of its own and synthesis gates its eight flops. Bits
    // that load their own value give synthesis no enable to gate on.
    always_ff @(posedge clk) begin
      if (valid_clear) begin
        for (int s = 0; s < SETS; s++) begin
          way_valid_q[s] <= '0;
        end
      end else if (refill_commit) begin
        way_valid_q[refill_set] <= refill_valid_q | victim_bit;
      end
    end
  end else begin : g_set_flops
    always_ff @(posedge clk) begin
      for (int g = 0; g < SETS / 8; g++) begin
        if (valid_load[g]) begin
          for (int i = 0; i < 8; i++) begin
            way_valid_q[8*g+i] <= valid_clear ? '0
                : way_valid_q[8*g+i] | ((refill_set[2:0] == 3'(i)) ? victim_bit : '0);
          end
        end
      end
    end

    assign state_flush = flush;
    assign compare_valid = way_valid_q[compare_set];
    assign refill_invalid = ~way_valid_q[refill_set];
    assign refill_plru = plru_q[refill_set];
    assign touch_plru = plru_q[t2_set];
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_hit_q <= 1'b0;
      ev_miss_q <= 1'b0;
    end else begin
      ev_hit_q <= t2_check & hit_now;
      ev_miss_q <= t2_check & ~hit_now;
    end
  end

  assign ev_tlb_hit = ev_hit_q;
  assign ev_tlb_miss = ev_miss_q;

endmodule
