// Shared types and constants

package cdp_pkg;

  // address widths
  localparam int LINE_BITS = 34;
  localparam int VLINE_BITS = 42;
  localparam int VPAGE_BITS = 36;
  localparam int PPAGE_BITS = 28;
  localparam int SIG_BITS = 8;
  localparam int DEPTH_BITS = 3;
  localparam int SLOT_BITS = 3;
  localparam int VHI_BITS = 12;

  // prefetch TLB sets: 64 in the 512-entry block, 256 in the 2,048-entry
  // derivative, whose design file and bench define CDP_TLB_SETS_256
`ifdef CDP_TLB_SETS_256
  localparam int TLB_SETS = 256;
`else
  localparam int TLB_SETS = 64;
`endif

  // recursion limit
  localparam int MAX_DEPTH = 4;

  // candidate as carried from the scanner to the tracker
  typedef struct packed {
    logic [VLINE_BITS-1:0] vline;
    logic [DEPTH_BITS-1:0] depth;
    logic [SLOT_BITS-1:0] slot;
    logic [SIG_BITS-1:0] sig;
    logic eval_only;
  } cand_t;

  localparam int CAND_BITS = $bits(cand_t);

  // memory test bus from the BIST controller to every macro wrapper
  typedef struct packed {
    logic active;
    logic ce;
    logic we;
    logic [7:0] addr;
    logic write_bit;
    logic check;
    logic expect_bit;
  } bist_t;

  // macro order in BIST_RESULT
  localparam int MACRO_RPT0 = 0;
  localparam int MACRO_RPT1 = 1;
  localparam int MACRO_SCORE = 2;
  localparam int MACRO_QUEUE0 = 3;
  localparam int MACRO_QUEUE1 = 4;
  localparam int MACRO_TLB0 = 5;
  localparam int MACRO_TLB1 = 6;
  localparam int MACRO_FILTER0 = 7;
  localparam int MACRO_FILTER1 = 8;
  localparam int NUM_MACROS = 9;

  // event counters, in register order
  localparam int EV_FILL = 0;
  localparam int EV_COMPLETION = 1;
  localparam int EV_CANDIDATE = 2;
  localparam int EV_DEPTH_DROP = 3;
  localparam int EV_STAGING_DROP = 4;
  localparam int EV_RING_DROP = 5;
  localparam int EV_TLB_HIT = 6;
  localparam int EV_TLB_MISS = 7;
  localparam int EV_TLB_REQUEST = 8;
  localparam int EV_TLB_FAULT = 9;
  localparam int EV_FILTER_HIT = 10;
  localparam int EV_FILTER_LOST_LOOKUP = 11;
  localparam int EV_FILTER_LOST_INSERT = 12;
  localparam int EV_INFLIGHT_HIT = 13;
  localparam int EV_INFLIGHT_FULL = 14;
  localparam int EV_PREFETCH = 15;
  localparam int EV_TIMEOUT = 16;
  localparam int EV_EVAL_ONLY = 17;
  localparam int EV_EVAL_DELAY_DROP = 18;
  localparam int EV_DEMAND = 19;
  localparam int EV_RPT_HIT = 20;
  localparam int EV_RPT_LOST_LOOKUP = 21;
  localparam int EV_RPT_LOST_LOG = 22;
  localparam int EV_CREDIT_DROP = 23;
  localparam int EV_ROUND = 24;
  localparam int EV_REQUEST_DISCARD = 25;
  localparam int EV_TLB_RESP_DISCARD = 26;
  localparam int NUM_EVENTS = 27;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_ROUND = 12'h014;
  localparam logic [11:0] REG_LEARN = 12'h018;
  localparam logic [11:0] REG_FILTER_AGE = 12'h01C;
  localparam logic [11:0] REG_BIST_RESULT = 12'h020;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4344_5001;
  localparam logic [15:0] TIMEOUT_DEFAULT = 16'h0800;
  localparam logic [15:0] ROUND_DEFAULT = 16'h0400;
  localparam logic [15:0] ROUND_MIN = 16'h0400;
  localparam logic [3:0] THRESHOLD_DEFAULT = 4'd2;
  localparam logic [3:0] MARGIN_DEFAULT = 4'd3;
  localparam logic [7:0] FILTER_AGE_DEFAULT = 8'd16;

  // issued-line filter epoch length in cycles
  localparam int EPOCH_CYCLES = 1024;

endpackage
