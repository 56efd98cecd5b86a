// Recent-prefetch table

module cdp_recent_table
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic lookup_valid,
  input  logic [LINE_BITS-1:0] lookup_line,
  input  logic lookup_bank,

  input  logic log_valid,
  input  logic [LINE_BITS-1:0] log_line,
  input  logic log_bank,
  input  logic [SLOT_BITS-1:0] log_slot,
  input  logic [SIG_BITS-1:0] log_sig,

  output logic credit_valid,
  output logic [SIG_BITS-1:0] credit_sig,
  output logic [SLOT_BITS-1:0] credit_slot,

  input  bist_t bist,
  output logic [1:0] bist_fail,

  output logic ev_rpt_hit,
  output logic ev_rpt_lost_lookup,
  output logic ev_rpt_lost_log
);

  localparam int BUFFER_ENTRIES = 8;
  localparam int TAG_BITS = 20;
  localparam int ENTRY_BITS = 32;
  localparam logic [2:0] AGE_LIMIT = 3'd7;

  typedef struct packed {
    logic valid;
    logic [TAG_BITS-1:0] tag;
    logic [SLOT_BITS-1:0] slot;
    logic [SIG_BITS-1:0] sig;
  } entry_t;

  typedef struct packed {
    logic bank;
    logic [7:0] row;
    logic [TAG_BITS-1:0] tag;
    logic [SLOT_BITS-1:0] slot;
    logic [SIG_BITS-1:0] sig;
    logic [2:0] age;
  } pending_t;

  logic [11:0] unused_line_bits;

  assign unused_line_bits = {lookup_line[33:29], lookup_line[0], log_line[33:29], log_line[0]};

  // Write buffer, oldest entry first
  pending_t buffer_q [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0] buffer_valid_q;

  // Find the oldest buffered log of each bank
  logic [BUFFER_ENTRIES-1:0] first_hot [2];
  logic [BUFFER_ENTRIES-1:0] entry_aged;
  logic [1:0] bank_pending;
  logic [1:0] bank_aged;
  logic [2:0] bank_first [2];

  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      entry_aged[i] = buffer_q[i].age == AGE_LIMIT;
    end
    for (int k = 0; k < 2; k++) begin
      logic seen;
      seen = 1'b0;
      bank_first[k] = '0;
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        first_hot[k][i] = buffer_valid_q[i] && (buffer_q[i].bank == 1'(k)) && !seen;
        if (first_hot[k][i]) begin
          bank_first[k] = 3'(i);
        end
        seen = seen || (buffer_valid_q[i] && (buffer_q[i].bank == 1'(k)));
      end
      bank_pending[k] = |first_hot[k];
      bank_aged[k] = |(first_hot[k] & entry_aged);
    end
  end

  // Give the bank to the lookup unless its oldest log has aged out
  logic lookup_lost;
  logic [1:0] bank_read;
  logic [1:0] bank_write;

  assign lookup_lost = lookup_valid && bank_aged[lookup_bank];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_read[k] = lookup_valid && !lookup_lost && (lookup_bank == 1'(k));
      bank_write[k] = bank_pending[k] && !bank_read[k];
    end
  end

  // Banks
  logic [1:0] bank_ce;
  logic [7:0] bank_addr [2];
  logic [ENTRY_BITS-1:0] bank_wdata [2];
  logic [ENTRY_BITS-1:0] bank_rdata [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_ce[k] = bank_read[k] || bank_write[k];
      bank_addr[k] = bank_read[k] ? lookup_line[8:1] : buffer_q[bank_first[k]].row;
      bank_wdata[k] = {1'b1, buffer_q[bank_first[k]].tag, buffer_q[bank_first[k]].slot, buffer_q[bank_first[k]].sig};
    end
  end

  cdp_sram #(.DEPTH(256), .WIDTH(ENTRY_BITS)) u_rpt0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0]),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  cdp_sram #(.DEPTH(256), .WIDTH(ENTRY_BITS)) u_rpt1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1]),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  // Search the buffer for the looked-up line, youngest match wins
  logic buffer_hit;
  logic [SLOT_BITS-1:0] buffer_hit_slot;
  logic [SIG_BITS-1:0] buffer_hit_sig;

  always_comb begin
    buffer_hit = 1'b0;
    buffer_hit_slot = '0;
    buffer_hit_sig = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (buffer_valid_q[i]
          && (buffer_q[i].bank == lookup_bank)
          && (buffer_q[i].row == lookup_line[8:1])
          && (buffer_q[i].tag == lookup_line[28:9])) begin
        buffer_hit = 1'b1;
        buffer_hit_slot = buffer_q[i].slot;
        buffer_hit_sig = buffer_q[i].sig;
      end
    end
  end

  // Compare stage registers
  logic compare_valid_q;
  logic compare_bank_q;
  logic [TAG_BITS-1:0] compare_tag_q;
  logic compare_buffer_hit_q;
  logic [SLOT_BITS-1:0] compare_slot_q;
  logic [SIG_BITS-1:0] compare_sig_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= lookup_valid && !lookup_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      compare_bank_q <= lookup_bank;
      compare_tag_q <= lookup_line[28:9];
      compare_buffer_hit_q <= buffer_hit;
      compare_slot_q <= buffer_hit_slot;
      compare_sig_q <= buffer_hit_sig;
    end
  end

  // Compare the stored entry
  entry_t stored;
  logic table_hit;
  logic hit;

  assign stored = compare_bank_q ? bank_rdata[1] : bank_rdata[0];
  assign table_hit = stored.valid && (stored.tag == compare_tag_q);
  assign hit = compare_valid_q && (compare_buffer_hit_q || table_hit);

  // Credit registers
  logic credit_valid_q;
  logic [SIG_BITS-1:0] credit_sig_q;
  logic [SLOT_BITS-1:0] credit_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      credit_valid_q <= 1'b0;
    end else begin
      credit_valid_q <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      credit_sig_q <= compare_buffer_hit_q ? compare_sig_q : stored.sig;
      credit_slot_q <= compare_buffer_hit_q ? compare_slot_q : stored.slot;
    end
  end

  assign credit_valid = credit_valid_q;
  assign credit_sig = credit_sig_q;
  assign credit_slot = credit_slot_q;

  // Compact the buffer, age what stays, append the new log. The lookup
  // decides late which banks write, so the moves are worked out for each
  // of the four choices from the buffer alone, and the bank writes pick
  // one of them.
  logic [BUFFER_ENTRIES-1:0] move [4][BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES:0] append [4];
  pending_t aged [BUFFER_ENTRIES];
  pending_t buffer_next [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0] buffer_valid_next;
  logic log_lost;

  always_comb begin
    for (int choice = 0; choice < 4; choice++) begin
      logic [BUFFER_ENTRIES-1:0] keep;
      logic [3:0] kept;
      keep = buffer_valid_q & ~((choice % 2 == 1 ? first_hot[0] : '0) | (choice / 2 == 1 ? first_hot[1] : '0));
      for (int j = 0; j < BUFFER_ENTRIES; j++) begin
        move[choice][j] = '0;
      end
      kept = '0;
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        for (int j = 0; j <= i; j++) begin
          move[choice][j][i] = keep[i] && (kept == 4'(j));
        end
        kept = kept + 4'(keep[i]);
      end
      append[choice] = '0;
      append[choice][kept] = 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      aged[i] = buffer_q[i];
      if (!entry_aged[i]) begin
        aged[i].age = buffer_q[i].age + 3'd1;
      end
    end
  end

  always_comb begin
    logic [BUFFER_ENTRIES-1:0] source;
    logic [BUFFER_ENTRIES:0] slot_free;
    slot_free = append[bank_write];
    buffer_valid_next = '0;
    for (int j = 0; j < BUFFER_ENTRIES; j++) begin
      source = move[bank_write][j];
      buffer_next[j] = buffer_q[j];
      if (source != '0) begin
        buffer_next[j] = '0;
        for (int i = 0; i < BUFFER_ENTRIES; i++) begin
          if (source[i]) begin
            buffer_next[j] = buffer_next[j] | aged[i];
          end
        end
        buffer_valid_next[j] = 1'b1;
      end
      if (log_valid && slot_free[j]) begin
        buffer_next[j].bank = log_bank;
        buffer_next[j].row = log_line[8:1];
        buffer_next[j].tag = log_line[28:9];
        buffer_next[j].slot = log_slot;
        buffer_next[j].sig = log_sig;
        buffer_next[j].age = '0;
        buffer_valid_next[j] = 1'b1;
      end
    end
    log_lost = log_valid && slot_free[BUFFER_ENTRIES];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buffer_valid_q <= '0;
    end else begin
      buffer_valid_q <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((buffer_valid_q != '0) || log_valid) begin
      for (int i = 0; i < BUFFER_ENTRIES; i++) begin
        buffer_q[i] <= buffer_next[i];
      end
    end
  end

  // Events
  logic ev_rpt_lost_lookup_q;
  logic ev_rpt_lost_log_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ev_rpt_lost_lookup_q <= 1'b0;
      ev_rpt_lost_log_q <= 1'b0;
    end else begin
      ev_rpt_lost_lookup_q <= lookup_lost;
      ev_rpt_lost_log_q <= log_lost;
    end
  end

  assign ev_rpt_hit = credit_valid_q;
  assign ev_rpt_lost_lookup = ev_rpt_lost_lookup_q;
  assign ev_rpt_lost_log = ev_rpt_lost_log_q;

endmodule
