// Startup sequencer and memory test

module cdp_bist
  import cdp_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic [15:0] timeout,
  input logic port_busy,
  input logic [NUM_MACROS-1:0] fail,
  output logic run,
  output logic flush,
  output bist_t bist,
  output logic busy,
  output logic done,
  output logic [NUM_MACROS-1:0] result
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_WAIT,
    STATE_RUN
  } state_t;

  // March C- elements: up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // cycles from the last test read to its result in the sticky register
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  state_t state_q;
  state_t state_next;
  logic [2:0] element_q;
  logic [2:0] element_next;
  logic write_phase_q;
  logic write_phase_next;
  logic [7:0] address_q;
  logic [7:0] address_next;
  logic [2:0] drain_q;
  logic [15:0] wait_q;
  logic testing_q;
  logic done_q;
  logic [NUM_MACROS-1:0] result_q;
  logic run_q;
  logic flush_q;
  bist_t bist_q;

  logic accept_start;
  logic element_reads;
  logic element_writes;
  logic element_down;
  logic next_element_down;
  logic [7:0] last_address;
  logic bus_active;
  logic bus_write;
  bist_t bus;

  assign accept_start = start & ((state_q == STATE_WAIT) | (state_q == STATE_RUN));

  // decode the March element
  assign element_reads = element_q != 3'd0;
  assign element_writes = element_q != LAST_ELEMENT;
  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_element_down = (element_q == 3'd2) | (element_q == 3'd3);
  assign last_address = element_down ? 8'h00 : 8'hFF;

  // step the sequence
  always_comb begin
    state_next = state_q;
    element_next = element_q;
    write_phase_next = write_phase_q;
    address_next = address_q;
    case (state_q)
      STATE_CLEAR: begin
        address_next = address_q + 8'd1;
        if (address_q == 8'hFF) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_MARCH: begin
        if (element_reads & element_writes & ~write_phase_q) begin
          write_phase_next = 1'b1;
        end else begin
          write_phase_next = 1'b0;
          if (address_q == last_address) begin
            element_next = element_q + 3'd1;
            address_next = next_element_down ? 8'hFF : 8'h00;
            if (element_q == LAST_ELEMENT) begin
              state_next = STATE_DRAIN;
            end
          end else if (element_down) begin
            address_next = address_q - 8'd1;
          end else begin
            address_next = address_q + 8'd1;
          end
        end
      end
      STATE_DRAIN: begin
        if (drain_q == DRAIN_CYCLES) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (wait_q >= timeout) begin
          state_next = STATE_RUN;
        end
      end
      default: begin
      end
    endcase
    if (accept_start) begin
      state_next = STATE_MARCH;
      element_next = 3'd0;
      write_phase_next = 1'b0;
      address_next = 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_CLEAR;
      element_q <= 3'd0;
      write_phase_q <= 1'b0;
      address_q <= 8'h00;
    end else begin
      state_q <= state_next;
      element_q <= element_next;
      write_phase_q <= write_phase_next;
      address_q <= address_next;
    end
  end

  // count drain and wait cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 3'd0;
    end else if (state_q == STATE_DRAIN) begin
      drain_q <= drain_q + 3'd1;
    end else if (drain_q != 3'd0) begin
      drain_q <= 3'd0;
    end
  end

  // Restart the wait while a prefetch is still offered at the port, so that
  // its fill arrives inside the wait and is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= 16'd1;
    end else if (state_q == STATE_WAIT && port_busy) begin
      wait_q <= 16'd1;
    end else if (state_q == STATE_WAIT) begin
      wait_q <= wait_q + 16'd1;
    end else if (wait_q != 16'd1) begin
      wait_q <= 16'd1;
    end
  end

  // build the test bus
  assign bus_active = (state_q == STATE_CLEAR) | (state_q == STATE_MARCH);
  assign bus_write = (state_q == STATE_CLEAR) | ((state_q == STATE_MARCH) & (~element_reads | write_phase_q));
  assign bus.active = bus_active;
  assign bus.ce = bus_active;
  assign bus.we = bus_write;
  assign bus.addr = address_q;
  assign bus.write_bit = (state_q == STATE_MARCH) & element_q[0];
  assign bus.check = (state_q == STATE_MARCH) & ~bus_write;
  assign bus.expect_bit = (element_q == 3'd2) | (element_q == 3'd4);

  // Register run and flush from the next state, so that the pipeline is
  // cleared a cycle before the test bus takes the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_q <= '0;
      run_q <= 1'b0;
      flush_q <= 1'b1;
    end else begin
      bist_q <= bus;
      run_q <= state_next == STATE_RUN;
      flush_q <= (state_next == STATE_CLEAR) | (state_next == STATE_MARCH) | (state_next == STATE_DRAIN);
    end
  end

  // collect failures of a test run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      testing_q <= 1'b0;
      done_q <= 1'b0;
      result_q <= '0;
    end else if (accept_start) begin
      testing_q <= 1'b1;
      done_q <= 1'b0;
      result_q <= '0;
    end else if (testing_q) begin
      result_q <= result_q | fail;
      if (state_next == STATE_WAIT) begin
        testing_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  assign run = run_q;
  assign flush = flush_q;
  assign bist = bist_q;
  assign busy = flush_q;
  assign done = done_q;
  assign result = result_q;

endmodule
