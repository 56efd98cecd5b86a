// Slot filter

module cdp_slot_filter
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic flush,

  input  logic dmd_valid,
  input  logic [LINE_BITS-1:0] dmd_line,

  input  logic [SIG_BITS-1:0] mask_sig,
  output logic [7:0] mask_bits,

  input  logic log_valid,
  input  logic [LINE_BITS-1:0] log_line,
  input  logic [SLOT_BITS-1:0] log_slot,
  input  logic [SIG_BITS-1:0] log_sig,

  input  logic eval_valid,
  input  logic [LINE_BITS-1:0] eval_line,
  input  logic [SLOT_BITS-1:0] eval_slot,
  input  logic [SIG_BITS-1:0] eval_sig,

  input  logic [15:0] pf_latency,

  input  logic [15:0] round_length,
  input  logic [3:0] threshold,
  input  logic [3:0] margin,

  input  bist_t bist,
  output logic [2:0] bist_fail,

  output logic ev_demand,
  output logic ev_rpt_hit,
  output logic ev_rpt_lost_lookup,
  output logic ev_rpt_lost_log,
  output logic ev_credit_drop,
  output logic ev_round,
  output logic ev_eval_delay_drop
);

  // Spread lines aligned to 128 bytes or more over both table banks
  function automatic logic table_bank(logic [LINE_BITS-1:0] line);
    return line[0] ^ line[6] ^ line[12] ^ line[18];
  endfunction

  // Demand port registers
  logic dmd_valid_q;
  logic [LINE_BITS-1:0] dmd_line_q;
  logic dmd_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      dmd_valid_q <= 1'b0;
    end else begin
      dmd_valid_q <= dmd_valid && run;
    end
  end

  // Register each line's table bank beside it, so that the write buffer
  // of the recent-prefetch table gets it at the clock edge
  always_ff @(posedge clk) begin
    if (dmd_valid) begin
      dmd_line_q <= dmd_line;
      dmd_bank_q <= table_bank(dmd_line);
    end
  end

  assign ev_demand = dmd_valid_q;

  // Hold evaluate-only lines for the prefetch latency
  logic delayed_valid;
  logic [LINE_BITS-1:0] delayed_line;
  logic [SLOT_BITS-1:0] delayed_slot;
  logic [SIG_BITS-1:0] delayed_sig;

  cdp_eval_delay u_eval_delay (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .in_valid(eval_valid),
    .in_line(eval_line),
    .in_slot(eval_slot),
    .in_sig(eval_sig),
    .delay(pf_latency),
    .out_valid(delayed_valid),
    .out_line(delayed_line),
    .out_slot(delayed_slot),
    .out_sig(delayed_sig),
    .out_ready(!log_valid),
    .ev_drop(ev_eval_delay_drop)
  );

  // Register the log, completions ahead of delayed lines
  logic table_log_valid_q;
  logic [LINE_BITS-1:0] table_log_line_q;
  logic [SLOT_BITS-1:0] table_log_slot_q;
  logic [SIG_BITS-1:0] table_log_sig_q;
  logic table_log_bank_q;
  logic log_any;

  assign log_any = log_valid || delayed_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      table_log_valid_q <= 1'b0;
    end else begin
      table_log_valid_q <= log_any;
    end
  end

  always_ff @(posedge clk) begin
    if (log_any) begin
      table_log_line_q <= log_valid ? log_line : delayed_line;
      table_log_bank_q <= table_bank(log_valid ? log_line : delayed_line);
      table_log_slot_q <= log_valid ? log_slot : delayed_slot;
      table_log_sig_q <= log_valid ? log_sig : delayed_sig;
    end
  end

  // Recent-prefetch table
  logic credit_valid;
  logic [SIG_BITS-1:0] credit_sig;
  logic [SLOT_BITS-1:0] credit_slot;

  cdp_recent_table u_recent_table (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .lookup_valid(dmd_valid_q),
    .lookup_line(dmd_line_q),
    .lookup_bank(dmd_bank_q),
    .log_valid(table_log_valid_q),
    .log_line(table_log_line_q),
    .log_bank(table_log_bank_q),
    .log_slot(table_log_slot_q),
    .log_sig(table_log_sig_q),
    .credit_valid(credit_valid),
    .credit_sig(credit_sig),
    .credit_slot(credit_slot),
    .bist(bist),
    .bist_fail(bist_fail[1:0]),
    .ev_rpt_hit(ev_rpt_hit),
    .ev_rpt_lost_lookup(ev_rpt_lost_lookup),
    .ev_rpt_lost_log(ev_rpt_lost_log)
  );

  // Score table and chase mask
  cdp_score_table u_score_table (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .credit_valid(credit_valid),
    .credit_sig(credit_sig),
    .credit_slot(credit_slot),
    .demand(dmd_valid_q),
    .round_length(round_length),
    .threshold(threshold),
    .margin(margin),
    .mask_sig(mask_sig),
    .mask_bits(mask_bits),
    .bist(bist),
    .bist_fail(bist_fail[2]),
    .ev_credit_drop(ev_credit_drop),
    .ev_round(ev_round)
  );

endmodule
