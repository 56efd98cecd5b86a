// Recent table wrappers

module reference_wrap
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic lookup_valid,
  input  logic [LINE_BITS-1:0] lookup_line,
  input  logic log_valid,
  input  logic [LINE_BITS-1:0] log_line,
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
  cdp_recent_table_reference u (.*);
endmodule

module table_wrap
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic lookup_valid,
  input  logic [LINE_BITS-1:0] lookup_line,
  input  logic log_valid,
  input  logic [LINE_BITS-1:0] log_line,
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
  logic lookup_bank;
  logic log_bank;

  assign lookup_bank = lookup_line[0] ^ lookup_line[6] ^ lookup_line[12] ^ lookup_line[18];
  assign log_bank = log_line[0] ^ log_line[6] ^ log_line[12] ^ log_line[18];

  cdp_recent_table u (.*);
endmodule

// Both tables' memories, as one black box
(* blackbox *)
module cdp_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  cdp_pkg::bist_t bist,
  output logic bist_fail
);
endmodule
