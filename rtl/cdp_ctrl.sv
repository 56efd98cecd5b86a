// Control registers

module cdp_ctrl
  import cdp_pkg::*;
(
  input logic ctrl_clk,
  input logic rst_n,
  input logic core_rst_n,

  // AXI4-Lite slave
  input logic axi_awvalid,
  output logic axi_awready,
  input logic [11:0] axi_awaddr,
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // core status
  input logic running,
  input logic bist_busy,
  input logic bist_done,
  input logic [NUM_MACROS-1:0] bist_result,
  input logic phase_error,
  input logic flush_busy,
  input logic [NUM_EVENTS-1:0][31:0] counters,

  // configuration
  output logic enable,
  output logic [15:0] timeout,
  output logic [15:0] round_length,
  output logic [3:0] threshold,
  output logic [3:0] margin,
  output logic [7:0] filter_age,

  // command levels, one control cycle long
  output logic bist_start,
  output logic tlb_flush,
  output logic clear_phase_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic [11:2] awaddr_q;
  logic [15:0] wdata_q;
  logic [1:0] wstrb_q;
  logic arready_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  logic [11:2] araddr_q;

  logic enable_q;
  logic [15:0] timeout_q;
  logic [15:0] round_q;
  logic [3:0] threshold_q;
  logic [3:0] margin_q;
  logic [7:0] filter_age_q;
  logic [2:0] command_q;

  logic aw_accept;
  logic w_accept;
  logic write_go;
  logic ar_accept;
  logic read_go;
  logic write_register;
  logic write_counter;
  logic [15:0] round_merged;
  logic read_register;
  logic read_counter;
  logic [4:0] read_index;
  logic [31:0] read_data;
  logic [31:0] counter_data;
  logic [31:0] status;

  // gate the handshake flops with the reset
  assign axi_awready = awready_q & rst_n;
  assign axi_wready = wready_q & rst_n;
  assign axi_bvalid = bvalid_q & rst_n;
  assign axi_bresp = bresp_q;
  assign axi_arready = arready_q & rst_n;
  assign axi_rvalid = rvalid_q & rst_n;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept = axi_wvalid & axi_wready;
  assign ar_accept = axi_arvalid & axi_arready;

  // Address and data are taken in either order. The write is done once both
  // are held, and both channels open again at the response handshake. Address
  // bits 1:0 are not decoded.
  assign write_go = ~awready_q & ~wready_q & ~bvalid_q;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
    end else begin
      if (aw_accept) begin
        awready_q <= 1'b0;
      end else if (bvalid_q & axi_bready) begin
        awready_q <= 1'b1;
      end
      if (w_accept) begin
        wready_q <= 1'b0;
      end else if (bvalid_q & axi_bready) begin
        wready_q <= 1'b1;
      end
      if (write_go) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_accept) begin
      awaddr_q <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (w_accept) begin
      wdata_q <= axi_wdata[15:0];
      wstrb_q <= axi_wstrb[1:0];
    end
  end

  // decode the write address
  assign write_register = awaddr_q[11:6] == 6'd0 && awaddr_q[5:2] <= 4'd8;
  assign write_counter = awaddr_q[11:7] == REG_COUNTER_BASE[11:7] && 32'(awaddr_q[6:2]) < NUM_EVENTS;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      bresp_q <= RESP_OKAY;
    end else if (write_go) begin
      if (write_register | (write_counter & core_rst_n)) begin
        bresp_q <= RESP_OKAY;
      end else begin
        bresp_q <= RESP_SLVERR;
      end
    end
  end

  // merge the write into ROUND and hold its minimum
  assign round_merged[15:8] = wstrb_q[1] ? wdata_q[15:8] : round_q[15:8];
  assign round_merged[7:0] = wstrb_q[0] ? wdata_q[7:0] : round_q[7:0];

  // write the configuration
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      timeout_q <= TIMEOUT_DEFAULT;
      round_q <= ROUND_DEFAULT;
      threshold_q <= THRESHOLD_DEFAULT;
      margin_q <= MARGIN_DEFAULT;
      filter_age_q <= FILTER_AGE_DEFAULT;
    end else if (write_go) begin
      case ({awaddr_q, 2'b00})
        REG_CTRL: begin
          if (wstrb_q[0]) begin
            enable_q <= wdata_q[0];
          end
        end
        REG_TIMEOUT: begin
          if (wstrb_q[0]) begin
            timeout_q[7:0] <= wdata_q[7:0];
          end
          if (wstrb_q[1]) begin
            timeout_q[15:8] <= wdata_q[15:8];
          end
        end
        REG_ROUND: begin
          if (round_merged < ROUND_MIN) begin
            round_q <= ROUND_MIN;
          end else begin
            round_q <= round_merged;
          end
        end
        REG_LEARN: begin
          if (wstrb_q[0]) begin
            threshold_q <= wdata_q[3:0];
            margin_q <= wdata_q[7:4];
          end
        end
        REG_FILTER_AGE: begin
          if (wstrb_q[0]) begin
            filter_age_q <= wdata_q[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // issue commands as one-cycle levels
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      command_q <= 3'd0;
    end else if (write_go && {awaddr_q, 2'b00} == REG_COMMAND && wstrb_q[0]) begin
      command_q <= wdata_q[2:0];
    end else if (command_q != 3'd0) begin
      command_q <= 3'd0;
    end
  end

  assign enable = enable_q;
  assign timeout = (timeout_q == 16'd0) ? 16'd1 : timeout_q;
  assign round_length = round_q;
  assign threshold = threshold_q;
  assign margin = margin_q;
  assign filter_age = filter_age_q;
  assign bist_start = command_q[0];
  assign tlb_flush = command_q[1];
  assign clear_phase_error = command_q[2];

  // read channel, one read outstanding
  assign read_go = ~arready_q & ~rvalid_q;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else begin
      if (ar_accept) begin
        arready_q <= 1'b0;
      end else if (rvalid_q & axi_rready) begin
        arready_q <= 1'b1;
      end
      if (read_go) begin
        rvalid_q <= 1'b1;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ar_accept) begin
      araddr_q <= axi_araddr[11:2];
    end
  end

  // select the register or counter
  assign status = {25'd0, ~core_rst_n, flush_busy, phase_error, |bist_result, bist_done, bist_busy, running};
  assign read_register = araddr_q[11:6] == 6'd0 && araddr_q[5:2] <= 4'd8;
  assign read_counter = araddr_q[11:7] == REG_COUNTER_BASE[11:7] && 32'(araddr_q[6:2]) < NUM_EVENTS;
  assign read_index = araddr_q[6:2];

  always_comb begin
    counter_data = '0;
    for (int i = 0; i < NUM_EVENTS; i++) begin
      if (32'(read_index) == i) begin
        counter_data = counters[i];
      end
    end
  end

  always_comb begin
    read_data = '0;
    case ({araddr_q, 2'b00})
      REG_ID: read_data = ID_VALUE;
      REG_CTRL: read_data = {31'd0, enable_q};
      REG_STATUS: read_data = status;
      REG_TIMEOUT: read_data = {16'd0, timeout_q};
      REG_ROUND: read_data = {16'd0, round_q};
      REG_LEARN: read_data = {24'd0, margin_q, threshold_q};
      REG_FILTER_AGE: read_data = {24'd0, filter_age_q};
      REG_BIST_RESULT: read_data = {{(32 - NUM_MACROS){1'b0}}, bist_result};
      default: read_data = '0;
    endcase
    if (read_counter & core_rst_n) begin
      read_data = counter_data;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (read_go) begin
      rdata_q <= read_data;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      rresp_q <= RESP_OKAY;
    end else if (read_go) begin
      if (read_register | (read_counter & core_rst_n)) begin
        rresp_q <= RESP_OKAY;
      end else begin
        rresp_q <= RESP_SLVERR;
      end
    end
  end

endmodule
