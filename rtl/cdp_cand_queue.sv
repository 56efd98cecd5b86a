// Candidate queue

module cdp_cand_queue
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic [1:0] enq_valid,
  input  cand_t enq0,
  input  cand_t enq1,

  output logic deq_valid,
  output cand_t deq,
  input  logic deq_ready,

  input  bist_t bist,
  output logic [1:0] bist_fail,

  output logic [1:0] ev_staging_drop,
  output logic [1:0] ev_ring_drop
);

  localparam int RING_ENTRIES = 256;
  localparam int STAGE_ENTRIES = 4;
  localparam int OUT_ENTRIES = 2;
  localparam int MACRO_WIDTH = 64;

  // Queue state
  cand_t out_q [OUT_ENTRIES];
  logic [1:0] out_count_q;
  logic inflight_q;
  logic inflight_bank_q;
  logic [7:0] read_ptr_q;
  logic [7:0] write_ptr_q;
  logic [8:0] ring_count_q;
  cand_t stage_q [STAGE_ENTRIES];
  logic [1:0] stage_head_q;
  logic [2:0] stage_count_q;

  logic ring_empty;
  logic ring_full;

  assign ring_empty = ring_count_q == '0;
  assign ring_full = ring_count_q == 9'(RING_ENTRIES);

  // Staging entries at the head
  cand_t stage_first;
  cand_t stage_second;

  assign stage_first = stage_q[stage_head_q];
  assign stage_second = stage_q[stage_head_q + 2'd1];

  // Select the dequeue source, oldest first
  logic front_clear;
  logic from_out;
  logic from_stage;
  logic from_input;
  logic deq_fire;
  logic out_pop;
  logic stage_deq;
  logic bypass;

  assign front_clear = ring_empty && !inflight_q && (out_count_q == '0);
  assign from_out = out_count_q != '0;
  assign from_stage = front_clear && (stage_count_q != '0);
  assign from_input = front_clear && (stage_count_q == '0) && enq_valid[0];

  assign deq_valid = from_out || from_stage || from_input;
  assign deq_fire = deq_valid && deq_ready;
  assign out_pop = deq_fire && from_out;
  assign stage_deq = deq_fire && from_stage;
  assign bypass = deq_fire && from_input;

  always_comb begin
    if (from_out) begin
      deq = out_q[0];
    end else if (from_stage) begin
      deq = stage_first;
    end else begin
      deq = enq0;
    end
  end

  // Read ahead while the output buffer will have room
  logic [1:0] out_after;
  logic read_issue;
  logic read_bank;

  assign out_after = out_count_q - 2'(out_pop) + 2'(inflight_q);
  assign read_issue = !ring_empty && (out_after <= 2'd1);
  assign read_bank = read_ptr_q[0];

  // Move up to two staging entries, in order, to the dequeue, the output buffer or the ring
  logic [1:0] stage_pops;
  logic [1:0] out_moves;
  logic [1:0] ring_writes;
  logic [1:0] move_to_out;
  logic [1:0] move_to_ring;

  always_comb begin
    logic blocked;
    logic [1:0] out_room;
    out_room = 2'd2 - out_after;
    blocked = 1'b0;
    stage_pops = '0;
    out_moves = '0;
    ring_writes = '0;
    move_to_out = '0;
    move_to_ring = '0;
    for (int p = 0; p < 2; p++) begin
      if ((3'(p) < stage_count_q) && !blocked) begin
        if ((p == 0) && stage_deq) begin
          stage_pops = stage_pops + 2'd1;
        end else if (ring_empty && (ring_writes == '0) && (out_room != '0)) begin
          move_to_out[p] = 1'b1;
          out_room = out_room - 2'd1;
          out_moves = out_moves + 2'd1;
          stage_pops = stage_pops + 2'd1;
        end else if ((ring_count_q + 9'(ring_writes) < 9'(RING_ENTRIES))
                     && !(read_issue && ((write_ptr_q[0] ^ ring_writes[0]) == read_bank))) begin
          move_to_ring[p] = 1'b1;
          ring_writes = ring_writes + 2'd1;
          stage_pops = stage_pops + 2'd1;
        end else begin
          blocked = 1'b1;
        end
      end
    end
  end

  // Take new candidates into the staging buffer
  logic [2:0] stage_free;
  logic [1:0] accept;
  logic [1:0] drop;
  logic [1:0] accepted_count;

  assign stage_free = 3'(STAGE_ENTRIES) - stage_count_q + 3'(stage_pops);

  always_comb begin
    accepted_count = '0;
    accept = '0;
    drop = '0;
    for (int k = 0; k < 2; k++) begin
      if (enq_valid[k] && !((k == 0) && bypass)) begin
        if (3'(accepted_count) < stage_free) begin
          accept[k] = 1'b1;
          accepted_count = accepted_count + 2'd1;
        end else begin
          drop[k] = 1'b1;
        end
      end
    end
  end

  // Ring banks, even entries in bank 0
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [6:0] bank_addr [2];
  logic [MACRO_WIDTH-1:0] bank_wdata [2];
  logic [MACRO_WIDTH-1:0] bank_rdata [2];
  cand_t ring_write_cand [2];
  logic [7:0] ring_write_index [2];

  always_comb begin
    logic [0:0] slot;
    slot = '0;
    ring_write_cand[0] = stage_first;
    ring_write_cand[1] = stage_second;
    for (int p = 0; p < 2; p++) begin
      if (move_to_ring[p]) begin
        ring_write_cand[slot] = (p == 0) ? stage_first : stage_second;
        slot = slot + 1'b1;
      end
    end
    ring_write_index[0] = write_ptr_q;
    ring_write_index[1] = write_ptr_q + 8'd1;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic write_here;
      logic [0:0] which;
      which = 1'(k) ^ write_ptr_q[0];
      write_here = (ring_writes > 2'(which));
      bank_ce[k] = (read_issue && (read_bank == 1'(k))) || write_here;
      bank_we[k] = !(read_issue && (read_bank == 1'(k)));
      bank_addr[k] = bank_we[k] ? ring_write_index[which][7:1] : read_ptr_q[7:1];
      bank_wdata[k] = MACRO_WIDTH'(ring_write_cand[which]);
    end
  end

  cdp_sram #(.DEPTH(128), .WIDTH(MACRO_WIDTH)) u_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0]),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  cdp_sram #(.DEPTH(128), .WIDTH(MACRO_WIDTH)) u_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1]),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  cand_t read_cand;
  logic [2*(MACRO_WIDTH-CAND_BITS)-1:0] unused_pad;

  assign read_cand = inflight_bank_q ? bank_rdata[1][CAND_BITS-1:0] : bank_rdata[0][CAND_BITS-1:0];
  assign unused_pad = {bank_rdata[1][MACRO_WIDTH-1:CAND_BITS], bank_rdata[0][MACRO_WIDTH-1:CAND_BITS]};

  // Output buffer next state, read data ahead of staging moves
  cand_t out_next [OUT_ENTRIES];
  logic [1:0] out_count_next;
  logic out_load;

  always_comb begin
    logic [1:0] fill_index;
    out_next[0] = out_pop ? out_q[1] : out_q[0];
    out_next[1] = out_q[1];
    fill_index = out_count_q - 2'(out_pop);
    if (inflight_q) begin
      out_next[fill_index[0]] = read_cand;
      fill_index = fill_index + 2'd1;
    end
    for (int p = 0; p < 2; p++) begin
      if (move_to_out[p]) begin
        out_next[fill_index[0]] = (p == 0) ? stage_first : stage_second;
        fill_index = fill_index + 2'd1;
      end
    end
    out_count_next = fill_index;
  end

  assign out_load = out_pop || inflight_q || (out_moves != '0);

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_q[0] <= out_next[0];
      out_q[1] <= out_next[1];
    end
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_count_q <= '0;
      inflight_q <= 1'b0;
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      ring_count_q <= '0;
      stage_head_q <= '0;
      stage_count_q <= '0;
    end else begin
      out_count_q <= out_count_next;
      inflight_q <= read_issue;
      read_ptr_q <= read_ptr_q + 8'(read_issue);
      write_ptr_q <= write_ptr_q + 8'(ring_writes);
      ring_count_q <= ring_count_q + 9'(ring_writes) - 9'(read_issue);
      stage_head_q <= stage_head_q + stage_pops;
      stage_count_q <= stage_count_q - 3'(stage_pops) + 3'(accepted_count);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      inflight_bank_q <= read_bank;
    end
  end

  // Staging writes behind the entries still held
  logic [1:0] stage_write_index [2];

  assign stage_write_index[0] = stage_head_q + stage_count_q[1:0];
  assign stage_write_index[1] = stage_head_q + stage_count_q[1:0] + 2'(accept[0]);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (accept[k]) begin
        stage_q[stage_write_index[k]] <= (k == 0) ? enq0 : enq1;
      end
    end
  end

  // Drops, counted by cause
  logic [1:0] ev_staging_drop_q;
  logic [1:0] ev_ring_drop_q;
  logic [1:0] drop_count;

  assign drop_count = 2'(drop[0]) + 2'(drop[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ev_staging_drop_q <= '0;
      ev_ring_drop_q <= '0;
    end else begin
      ev_staging_drop_q <= ring_full ? 2'd0 : drop_count;
      ev_ring_drop_q <= ring_full ? drop_count : 2'd0;
    end
  end

  assign ev_staging_drop = ev_staging_drop_q;
  assign ev_ring_drop = ev_ring_drop_q;

endmodule
