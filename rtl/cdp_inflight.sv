// In-flight prefetch table

module cdp_inflight
  import cdp_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic [15:0] timeout,

  input  logic [LINE_BITS-1:0] check_line,
  output logic check_hit,
  output logic full,
  output logic [INDEX_BITS-1:0] free_index,

  input  logic write_enable,
  input  logic allocate,
  input  logic [VHI_BITS-1:0] alloc_vhi,
  input  logic [SIG_BITS-1:0] alloc_sig,
  input  logic [DEPTH_BITS-1:0] alloc_depth,
  input  logic [SLOT_BITS-1:0] alloc_slot,

  input  logic sent_valid,
  input  logic [INDEX_BITS-1:0] sent_index,
  input  logic release_valid,
  input  logic [INDEX_BITS-1:0] release_index,

  input  logic match_valid,
  input  logic [LINE_BITS-1:0] match_line,
  output logic match_hit,
  output logic [VHI_BITS-1:0] match_vhi,
  output logic [SIG_BITS-1:0] match_sig,
  output logic [DEPTH_BITS-1:0] match_depth,

  output logic log_valid,
  output logic [LINE_BITS-1:0] log_line,
  output logic [SLOT_BITS-1:0] log_slot,
  output logic [SIG_BITS-1:0] log_sig,

  output logic [15:0] pf_latency,
  output logic ev_completion,
  output logic ev_timeout
);

  // entry state
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] sent_q;
  logic [ENTRIES-1:0] complete_q;
  logic [LINE_BITS-1:0] line_q [ENTRIES];
  logic [VHI_BITS-1:0] vhi_q [ENTRIES];
  logic [SIG_BITS-1:0] sig_q [ENTRIES];
  logic [DEPTH_BITS-1:0] depth_q [ENTRIES];
  logic [SLOT_BITS-1:0] slot_q [ENTRIES];
  logic [15:0] timer_q [ENTRIES];
  logic [15:0] limit_q;

  // registered completion result
  logic hit_q;
  logic [VHI_BITS-1:0] vhi_out_q;
  logic [SIG_BITS-1:0] sig_out_q;
  logic [DEPTH_BITS-1:0] depth_out_q;
  logic [SLOT_BITS-1:0] slot_out_q;
  logic [LINE_BITS-1:0] line_out_q;
  logic [15:0] latency_q;
  logic timeout_q;

  logic [ENTRIES-1:0] check_match;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] completing;
  logic [ENTRIES-1:0] handshake;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] expiring;
  logic [ENTRIES-1:0] expire_first;
  logic [ENTRIES-1:0] freeing;
  logic [ENTRIES-1:0] timer_done;
  logic completing_any;
  logic completing_sent;
  logic [VHI_BITS-1:0] completing_vhi;
  logic [SIG_BITS-1:0] completing_sig;
  logic [DEPTH_BITS-1:0] completing_depth;
  logic [SLOT_BITS-1:0] completing_slot;
  logic [15:0] completing_timer;

  // compare the candidate with every entry, complete or not
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      check_match[i] = valid_q[i] & (line_q[i] == check_line);
    end
  end

  assign check_hit = |check_match;
  assign full = &valid_q;

  // pick the lowest free entry from the registered valid vector
  always_comb begin
    logic taken;
    taken = 1'b0;
    free_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_first[i] = ~valid_q[i] & ~taken;
      taken = taken | ~valid_q[i];
      if (free_first[i]) begin
        free_index = free_index | INDEX_BITS'(i);
      end
    end
  end

  // compare the fill with entries not yet completed
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      completing[i] = match_valid & valid_q[i] & ~complete_q[i] & (line_q[i] == match_line);
      handshake[i] = sent_valid & (sent_index == INDEX_BITS'(i));
      released[i] = release_valid & (release_index == INDEX_BITS'(i));
      timer_done[i] = timer_q[i] >= limit_q;
      expiring[i] = sent_q[i] & timer_done[i] & ~completing[i];
    end
  end

  // expire one entry a cycle so that every timeout is counted
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      expire_first[i] = expiring[i] & ~taken;
      taken = taken | expiring[i];
    end
  end

  // free on completion of a sent entry, on the handshake of a completed one, on expiry and on discard
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      freeing[i] = (completing[i] & (sent_q[i] | handshake[i])) | (handshake[i] & complete_q[i]) | expire_first[i] | released[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q <= '0;
      sent_q <= '0;
      complete_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && free_first[i]) begin
          valid_q[i] <= 1'b1;
        end else if (freeing[i]) begin
          valid_q[i] <= 1'b0;
        end
        if (freeing[i]) begin
          sent_q[i] <= 1'b0;
        end else if (handshake[i]) begin
          sent_q[i] <= 1'b1;
        end
        if (freeing[i]) begin
          complete_q[i] <= 1'b0;
        end else if (completing[i]) begin
          complete_q[i] <= 1'b1;
        end
      end
    end
  end

  // write the candidate into the free entry every cycle; only allocate makes it valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_enable && free_first[i]) begin
        line_q[i] <= check_line;
        vhi_q[i] <= alloc_vhi;
        sig_q[i] <= alloc_sig;
        depth_q[i] <= alloc_depth;
        slot_q[i] <= alloc_slot;
      end
    end
  end

  // count cycles since the handshake, stopping at the limit
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (handshake[i]) begin
        timer_q[i] <= 16'd1;
      end else if (sent_q[i] && !timer_done[i]) begin
        timer_q[i] <= timer_q[i] + 16'd1;
      end
    end
  end

  // a timeout of 0 acts as 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_q <= TIMEOUT_DEFAULT;
    end else begin
      limit_q <= (timeout == 16'd0) ? 16'd1 : timeout;
    end
  end

  // select the completing entry's fields
  always_comb begin
    completing_vhi = '0;
    completing_sig = '0;
    completing_depth = '0;
    completing_slot = '0;
    completing_timer = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (completing[i]) begin
        completing_vhi = completing_vhi | vhi_q[i];
        completing_sig = completing_sig | sig_q[i];
        completing_depth = completing_depth | depth_q[i];
        completing_slot = completing_slot | slot_q[i];
        completing_timer = completing_timer | timer_q[i];
      end
    end
  end

  assign completing_any = |completing;
  assign completing_sent = |(completing & sent_q);

  // register the completion for the scanner and the slot filter
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hit_q <= 1'b0;
      timeout_q <= 1'b0;
    end else begin
      hit_q <= completing_any;
      timeout_q <= |expiring;
    end
  end

  always_ff @(posedge clk) begin
    if (completing_any) begin
      vhi_out_q <= completing_vhi;
      sig_out_q <= completing_sig;
      depth_out_q <= completing_depth;
      slot_out_q <= completing_slot;
      line_out_q <= match_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_q <= 16'd64;
    end else if (completing_sent) begin
      latency_q <= completing_timer;
    end
  end

  assign match_hit = hit_q;
  assign match_vhi = vhi_out_q;
  assign match_sig = sig_out_q;
  assign match_depth = depth_out_q;
  assign log_valid = hit_q;
  assign log_line = line_out_q;
  assign log_slot = slot_out_q;
  assign log_sig = sig_out_q;
  assign pf_latency = latency_q;
  assign ev_completion = hit_q;
  assign ev_timeout = timeout_q;

  // Judge the table only once a reset has cleared it. The flag starts at 0,
  // so that a random start cannot trip the check before the reset arrives,
  // and only the check reads it.
  logic reset_done_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done_q <= 1'b1;
    end
  end

  // no two valid entries hold one line
  always_ff @(posedge clk) begin
    if (rst_n && reset_done_q) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          assert (!(valid_q[i] && valid_q[j] && line_q[i] == line_q[j]));
        end
      end
    end
  end

endmodule
