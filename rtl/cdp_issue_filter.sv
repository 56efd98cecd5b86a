// Issued-line filter

module cdp_issue_filter
  import cdp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic [7:0] filter_age,

  input  logic lookup_valid,
  input  logic [LINE_BITS-1:0] lookup_line,

  input  logic [LINE_BITS-1:0] check_line,
  output logic found,

  input  logic insert_write,
  input  logic insert_commit,

  input  bist_t bist,
  output logic [1:0] bist_fail,

  output logic ev_lost_lookup,
  output logic ev_lost_insert
);

  localparam int BUFFER = 8;
  localparam int TAG_BITS = 25;
  localparam int WIDTH = 1 + TAG_BITS + 8;
  localparam int EPOCH_COUNT_BITS = $clog2(EPOCH_CYCLES);

  // bank hash takes line bits 0, 6, 12 and 18
  localparam logic [LINE_BITS-1:0] BANK_HASH = 34'h0_0004_1041;

  // write buffer
  logic [BUFFER-1:0] buffer_valid_q;
  logic [LINE_BITS-1:0] buffer_line_q [BUFFER];
  logic [7:0] buffer_epoch_q [BUFFER];
  logic [3:0] buffer_age_q [BUFFER];

  // epoch
  logic [EPOCH_COUNT_BITS-1:0] epoch_count_q;
  logic [7:0] epoch_q;

  // lookup result
  logic fresh_q;
  logic lost_q;
  logic held_q;
  logic ev_lost_lookup_q;
  logic ev_lost_insert_q;

  logic [BUFFER-1:0] buffer_bank;
  logic [BUFFER-1:0] buffer_free_first;
  logic buffer_full;
  logic [1:0] bank_pending;
  logic [1:0] bank_forced;
  logic [1:0] bank_lookup;
  logic [1:0] bank_write;
  logic [BUFFER-1:0] write_pick [2];
  logic [LINE_BITS-1:0] write_line [2];
  logic [7:0] write_epoch [2];
  logic [BUFFER-1:0] written;
  logic lookup_bank;
  logic lost;

  logic [1:0] ce;
  logic [7:0] addr [2];
  logic [WIDTH-1:0] wdata [2];
  logic [WIDTH-1:0] rdata [2];
  logic [WIDTH-1:0] stored;
  logic check_bank;
  logic stored_hit;
  logic buffer_hit;
  logic found_now;

  function automatic logic bank_of(input logic [LINE_BITS-1:0] line);
    return ^(line & BANK_HASH);
  endfunction

  // an entry counts while epoch_now - epoch_stored (mod 256) is within the age
  function automatic logic young(input logic [7:0] now, input logic [7:0] then_epoch, input logic [7:0] age);
    logic [7:0] elapsed;
    elapsed = now - then_epoch;
    return elapsed <= age;
  endfunction

  // advance the epoch every EPOCH_CYCLES cycles
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      epoch_count_q <= '0;
      epoch_q <= '0;
    end else begin
      epoch_count_q <= epoch_count_q + 1'b1;
      if (&epoch_count_q) begin
        epoch_q <= epoch_q + 8'd1;
      end
    end
  end

  // sort the buffered inserts by bank
  always_comb begin
    for (int i = 0; i < BUFFER; i++) begin
      buffer_bank[i] = bank_of(buffer_line_q[i]);
    end
  end

  // per bank, a forced insert beats an ordinary one, lowest index first
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic taken_old;
      logic taken_any;
      logic [BUFFER-1:0] old_first;
      logic [BUFFER-1:0] any_first;
      taken_old = 1'b0;
      taken_any = 1'b0;
      for (int i = 0; i < BUFFER; i++) begin
        logic pending;
        pending = buffer_valid_q[i] & (buffer_bank[i] == b[0]);
        old_first[i] = pending & buffer_age_q[i][3] & ~taken_old;
        taken_old = taken_old | (pending & buffer_age_q[i][3]);
        any_first[i] = pending & ~taken_any;
        taken_any = taken_any | pending;
      end
      bank_pending[b] = taken_any;
      bank_forced[b] = taken_old;
      write_pick[b] = taken_old ? old_first : any_first;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_line[b] = '0;
      write_epoch[b] = '0;
      for (int i = 0; i < BUFFER; i++) begin
        if (write_pick[b][i]) begin
          write_line[b] = write_line[b] | buffer_line_q[i];
          write_epoch[b] = write_epoch[b] | buffer_epoch_q[i];
        end
      end
    end
  end

  // a lookup wins its bank unless an insert there has waited eight cycles
  assign lookup_bank = bank_of(lookup_line);
  assign bank_lookup[0] = lookup_valid & ~lookup_bank;
  assign bank_lookup[1] = lookup_valid & lookup_bank;
  assign lost = |(bank_lookup & bank_forced);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = bank_forced[b] | (bank_pending[b] & ~bank_lookup[b]);
      ce[b] = bank_write[b] | bank_lookup[b];
      addr[b] = bank_write[b] ? write_line[b][8:1] : lookup_line[8:1];
      wdata[b] = {1'b1, write_line[b][LINE_BITS-1:9], write_epoch[b]};
    end
  end

  cdp_sram #(
    .DEPTH(256),
    .WIDTH(WIDTH)
  ) u_bank0 (
    .clk(clk),
    .ce(ce[0]),
    .we(bank_write[0]),
    .addr(addr[0]),
    .wdata(wdata[0]),
    .rdata(rdata[0]),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  cdp_sram #(
    .DEPTH(256),
    .WIDTH(WIDTH)
  ) u_bank1 (
    .clk(clk),
    .ce(ce[1]),
    .we(bank_write[1]),
    .addr(addr[1]),
    .wdata(wdata[1]),
    .rdata(rdata[1]),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  // take the insert into the lowest free buffer entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < BUFFER; i++) begin
      buffer_free_first[i] = ~buffer_valid_q[i] & ~taken;
      taken = taken | ~buffer_valid_q[i];
    end
  end

  assign buffer_full = &buffer_valid_q;

  always_comb begin
    for (int i = 0; i < BUFFER; i++) begin
      written[i] = (write_pick[0][i] & bank_write[0]) | (write_pick[1][i] & bank_write[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buffer_valid_q <= '0;
      for (int i = 0; i < BUFFER; i++) begin
        buffer_age_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < BUFFER; i++) begin
        if (insert_commit && buffer_free_first[i]) begin
          buffer_valid_q[i] <= 1'b1;
        end else if (written[i]) begin
          buffer_valid_q[i] <= 1'b0;
        end
        if (insert_write && buffer_free_first[i]) begin
          buffer_age_q[i] <= '0;
        end else if (buffer_valid_q[i] && !buffer_age_q[i][3]) begin
          buffer_age_q[i] <= buffer_age_q[i] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER; i++) begin
      if (insert_write && buffer_free_first[i]) begin
        buffer_line_q[i] <= check_line;
        buffer_epoch_q[i] <= epoch_q;
      end
    end
  end

  // remember the lookup for the compare cycle
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fresh_q <= 1'b0;
      lost_q <= 1'b0;
    end else begin
      fresh_q <= lookup_valid;
      if (lookup_valid) begin
        lost_q <= lost;
      end
    end
  end

  // compare the stored entry and the write buffer
  assign check_bank = bank_of(check_line);
  assign stored = check_bank ? rdata[1] : rdata[0];
  assign stored_hit = stored[WIDTH-1] & (stored[WIDTH-2:8] == check_line[LINE_BITS-1:9]) & young(epoch_q, stored[7:0], filter_age);

  always_comb begin
    buffer_hit = 1'b0;
    for (int i = 0; i < BUFFER; i++) begin
      if (buffer_valid_q[i] && buffer_line_q[i] == check_line && young(epoch_q, buffer_epoch_q[i], filter_age)) begin
        buffer_hit = 1'b1;
      end
    end
  end

  // a stalled candidate keeps the result of its own read
  assign found_now = ~lost_q & (stored_hit | buffer_hit);
  assign found = fresh_q ? found_now : held_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_q <= 1'b0;
    end else if (fresh_q) begin
      held_q <= found_now;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lost_lookup_q <= 1'b0;
      ev_lost_insert_q <= 1'b0;
    end else begin
      ev_lost_lookup_q <= lookup_valid & lost;
      ev_lost_insert_q <= insert_commit & buffer_full;
    end
  end

  assign ev_lost_lookup = ev_lost_lookup_q;
  assign ev_lost_insert = ev_lost_insert_q;

endmodule
