// Prefetch TLB miss queue

module cdp_tlb_miss
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic flush,
  input  logic flush_cmd,

  input  logic miss_valid,
  input  logic [VPAGE_BITS-1:0] miss_vpage,

  output logic tlb_req_valid,
  output logic [VPAGE_BITS-1:0] tlb_req_vpage,
  input  logic tlb_req_ready,

  input  logic tlb_resp_valid,
  input  logic [VPAGE_BITS-1:0] tlb_resp_vpage,
  input  logic [PPAGE_BITS-1:0] tlb_resp_ppage,
  input  logic tlb_resp_fault,
  output logic tlb_resp_ready,

  output logic response_valid,
  output logic refill_valid,
  output logic [VPAGE_BITS-1:0] refill_vpage,
  output logic [PPAGE_BITS-1:0] refill_ppage,

  output logic flush_busy,
  output logic ev_tlb_request,
  output logic ev_tlb_fault,
  output logic ev_tlb_resp_discard
);

  localparam int ENTRIES = 4;

  // queue entries
  logic [ENTRIES-1:0] used_q;
  logic [ENTRIES-1:0] requested_q;
  logic [ENTRIES-1:0] cancelled_q;
  logic [VPAGE_BITS-1:0] vpage_q [ENTRIES];

  // ports
  logic req_valid_q;
  logic [VPAGE_BITS-1:0] req_vpage_q;
  logic resp_ready_q;
  logic resp_valid_q;
  logic [VPAGE_BITS-1:0] resp_vpage_q;
  logic [PPAGE_BITS-1:0] resp_ppage_q;
  logic resp_fault_q;

  logic ev_request_q;
  logic ev_fault_q;
  logic ev_discard_q;

  logic cancel_all;
  logic [ENTRIES-1:0] miss_same;
  logic miss_duplicate;
  logic [ENTRIES-1:0] free_first;
  logic insert;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] pending_first;
  logic req_advance;
  logic req_take;
  logic [VPAGE_BITS-1:0] req_next_vpage;
  logic resp_accept;
  logic [ENTRIES-1:0] resp_match;
  logic resp_live;
  logic resp_discard;

  assign cancel_all = flush | flush_cmd;

  // look for the missed page among the queued ones
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      miss_same[i] = used_q[i] & (vpage_q[i] == miss_vpage);
    end
  end

  assign miss_duplicate = |miss_same;

  // pick the lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_first[i] = ~used_q[i] & ~taken;
      taken = taken | ~used_q[i];
    end
  end

  assign insert = miss_valid & ~miss_duplicate & ~cancel_all;

  // pick the lowest entry still waiting for its request
  assign pending = used_q & ~requested_q;

  always_comb begin
    logic taken;
    taken = 1'b0;
    req_next_vpage = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pending_first[i] = pending[i] & ~taken;
      taken = taken | pending[i];
      if (pending_first[i]) begin
        req_next_vpage = vpage_q[i];
      end
    end
  end

  // load the request port when it is empty or taken this cycle
  assign req_advance = ~req_valid_q | tlb_req_ready;
  assign req_take = req_advance & run & ~cancel_all & (|pending);

  // match the registered response against requested pages
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      resp_match[i] = used_q[i] & requested_q[i] & (vpage_q[i] == resp_vpage_q);
    end
  end

  assign resp_live = |(resp_match & ~cancelled_q);
  assign resp_discard = resp_valid_q & (~resp_live | cancel_all);
  assign refill_valid = resp_valid_q & resp_live & ~resp_fault_q & ~cancel_all;
  assign response_valid = resp_valid_q;
  assign refill_vpage = resp_vpage_q;
  assign refill_ppage = resp_ppage_q;

  // update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      requested_q <= '0;
      cancelled_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (resp_valid_q && resp_match[i]) begin
          used_q[i] <= 1'b0;
          requested_q[i] <= 1'b0;
          cancelled_q[i] <= 1'b0;
        end else if (cancel_all && used_q[i]) begin
          used_q[i] <= requested_q[i];
          cancelled_q[i] <= requested_q[i];
        end else if (insert && free_first[i]) begin
          used_q[i] <= 1'b1;
          requested_q[i] <= 1'b0;
          cancelled_q[i] <= 1'b0;
        end else if (req_take && pending_first[i]) begin
          requested_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert && free_first[i]) begin
        vpage_q[i] <= miss_vpage;
      end
    end
  end

  // request port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else if (req_advance) begin
      req_valid_q <= req_take;
    end
  end

  always_ff @(posedge clk) begin
    if (req_take) begin
      req_vpage_q <= req_next_vpage;
    end
  end

  assign tlb_req_valid = req_valid_q & rst_n;
  assign tlb_req_vpage = req_vpage_q;

  // response port register, one response every other cycle
  assign tlb_resp_ready = resp_ready_q & run & rst_n;
  assign resp_accept = tlb_resp_valid & tlb_resp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_ready_q <= 1'b0;
      resp_valid_q <= 1'b0;
    end else begin
      resp_ready_q <= run & ~resp_accept;
      resp_valid_q <= resp_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_accept) begin
      resp_vpage_q <= tlb_resp_vpage;
      resp_ppage_q <= tlb_resp_ppage;
      resp_fault_q <= tlb_resp_fault;
    end
  end

  assign flush_busy = |(used_q & cancelled_q);

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_request_q <= 1'b0;
      ev_fault_q <= 1'b0;
      ev_discard_q <= 1'b0;
    end else begin
      ev_request_q <= tlb_req_valid & tlb_req_ready;
      ev_fault_q <= resp_valid_q & resp_live & resp_fault_q & ~cancel_all;
      ev_discard_q <= resp_discard;
    end
  end

  assign ev_tlb_request = ev_request_q;
  assign ev_tlb_fault = ev_fault_q;
  assign ev_tlb_resp_discard = ev_discard_q;

endmodule
