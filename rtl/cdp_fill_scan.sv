// Fill scanner

module cdp_fill_scan
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic flush,
  input  logic enable,

  input  logic fill_valid,
  input  logic [511:0] fill_data,
  input  logic [39:0] fill_paddr,
  input  logic [35:0] fill_vpage,
  input  logic [7:0] fill_sig,

  output logic match_valid,
  output logic [33:0] match_line,
  input  logic match_hit,
  input  logic [11:0] match_vhi,
  input  logic [7:0] match_sig,
  input  logic [2:0] match_depth,

  output logic [7:0] mask_sig,
  input  logic [7:0] mask_bits,

  output logic [1:0] cand_valid,
  output cand_t cand0,
  output cand_t cand1,

  output logic ev_fill,
  output logic ev_depth_drop,
  output logic [1:0] ev_candidate
);

  localparam int WORDS = 8;

  // Word bits 63:6 are kept, so index k holds address bit k+6.
  localparam int KEPT_BITS = 58;

  // F1 port registers
  logic fill_take;
  logic f1_valid_q;
  logic [KEPT_BITS-1:0] f1_word_q [WORDS];
  logic [LINE_BITS-1:0] f1_line_q;
  logic [VHI_BITS-1:0] f1_vhi_q;
  logic [SIG_BITS-1:0] f1_sig_q;

  assign fill_take = fill_valid && run && enable;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      f1_valid_q <= 1'b0;
    end else begin
      f1_valid_q <= fill_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      for (int w = 0; w < WORDS; w++) begin
        f1_word_q[w] <= fill_data[64*w+6 +: KEPT_BITS];
      end
      f1_line_q <= fill_paddr[39:6];
      f1_vhi_q <= fill_vpage[35:24];
      f1_sig_q <= fill_sig;
    end
  end

  // Keep unread port bits visible to lint
  logic unused_fill_bits;
  logic [47:0] unused_data_bits;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      unused_data_bits[6*w +: 6] = fill_data[64*w +: 6];
    end
  end

  assign unused_fill_bits = ^{unused_data_bits, fill_paddr[5:0], fill_vpage[23:0]};

  // F2 line to the tracker
  assign match_valid = f1_valid_q;
  assign match_line = f1_line_q;

  // F2 word checks
  logic [WORDS-1:0] f2_pointer;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      f2_pointer[w] = (f1_word_q[w][57:42] == '0) && (f1_word_q[w][41:14] != '0);
    end
  end

  // F3 registers
  logic f3_valid_q;
  logic [WORDS-1:0] f3_pointer_q;
  logic [VLINE_BITS-1:0] f3_vline_q [WORDS];
  logic [VHI_BITS-1:0] f3_vhi_q;
  logic [SIG_BITS-1:0] f3_sig_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      f3_valid_q <= 1'b0;
    end else begin
      f3_valid_q <= f1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid_q) begin
      f3_pointer_q <= f2_pointer;
      for (int w = 0; w < WORDS; w++) begin
        f3_vline_q[w] <= f1_word_q[w][VLINE_BITS-1:0];
      end
      f3_vhi_q <= f1_vhi_q;
      f3_sig_q <= f1_sig_q;
    end
  end

  // F3 line context, from the in-flight entry for a prefetch fill
  logic [VHI_BITS-1:0] line_vhi;
  logic [DEPTH_BITS-1:0] line_depth;
  logic depth_limit;

  assign line_vhi = match_hit ? match_vhi : f3_vhi_q;
  assign mask_sig = match_hit ? match_sig : f3_sig_q;
  assign line_depth = match_hit ? match_depth + 3'd1 : 3'd1;
  assign depth_limit = match_hit && (match_depth >= 3'(MAX_DEPTH));

  // F3 compare of bits 47:36
  logic [WORDS-1:0] eligible;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      eligible[w] = f3_valid_q && f3_pointer_q[w] && (f3_vline_q[w][41:30] == line_vhi);
    end
  end

  // Rotate the start slot once per fill
  logic [SLOT_BITS-1:0] start_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      start_q <= '0;
    end else if (f3_valid_q) begin
      start_q <= start_q + 3'd1;
    end
  end

  // Pick the first two eligible words from the start slot on
  function automatic logic single_bit(input logic [WORDS-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      twice = twice || (seen && bits[i]);
      seen = seen || bits[i];
    end
    return seen && !twice;
  endfunction

  logic [SLOT_BITS-1:0] position [WORDS];
  logic [WORDS-1:0] ahead [WORDS];
  logic [WORDS-1:0] first_pick;
  logic [WORDS-1:0] second_pick;

  always_comb begin
    for (int s = 0; s < WORDS; s++) begin
      position[s] = 3'(s) - start_q;
    end
    for (int s = 0; s < WORDS; s++) begin
      for (int t = 0; t < WORDS; t++) begin
        ahead[s][t] = eligible[t] && (position[t] < position[s]);
      end
    end
    for (int s = 0; s < WORDS; s++) begin
      first_pick[s] = eligible[s] && !depth_limit && (ahead[s] == '0);
      second_pick[s] = eligible[s] && !depth_limit && single_bit(ahead[s]);
    end
  end

  // Select the picked words
  cand_t first_cand;
  cand_t second_cand;
  logic [VLINE_BITS-1:0] first_vline;
  logic [VLINE_BITS-1:0] second_vline;
  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] second_slot;

  always_comb begin
    first_vline = '0;
    second_vline = '0;
    first_slot = '0;
    second_slot = '0;
    for (int s = 0; s < WORDS; s++) begin
      first_vline = first_vline | ({VLINE_BITS{first_pick[s]}} & f3_vline_q[s]);
      second_vline = second_vline | ({VLINE_BITS{second_pick[s]}} & f3_vline_q[s]);
      first_slot = first_slot | ({SLOT_BITS{first_pick[s]}} & 3'(s));
      second_slot = second_slot | ({SLOT_BITS{second_pick[s]}} & 3'(s));
    end
  end

  // A slot whose chase-mask bit is clear is only evaluated
  always_comb begin
    first_cand.vline = first_vline;
    first_cand.depth = line_depth;
    first_cand.slot = first_slot;
    first_cand.sig = mask_sig;
    first_cand.eval_only = (first_pick & mask_bits) == '0;
    second_cand.vline = second_vline;
    second_cand.depth = line_depth;
    second_cand.slot = second_slot;
    second_cand.sig = mask_sig;
    second_cand.eval_only = (second_pick & mask_bits) == '0;
  end

  // Candidate registers
  logic [1:0] cand_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cand_valid_q <= '0;
    end else begin
      cand_valid_q <= {second_pick != '0, first_pick != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (first_pick != '0) begin
      cand0 <= first_cand;
    end
  end

  always_ff @(posedge clk) begin
    if (second_pick != '0) begin
      cand1 <= second_cand;
    end
  end

  assign cand_valid = cand_valid_q;

  // Events
  logic ev_fill_q;
  logic ev_depth_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ev_fill_q <= 1'b0;
      ev_depth_drop_q <= 1'b0;
    end else begin
      ev_fill_q <= f3_valid_q;
      ev_depth_drop_q <= depth_limit && (eligible != '0);
    end
  end

  assign ev_fill = ev_fill_q;
  assign ev_depth_drop = ev_depth_drop_q;
  assign ev_candidate = {1'b0, cand_valid_q[0]} + {1'b0, cand_valid_q[1]};

endmodule
