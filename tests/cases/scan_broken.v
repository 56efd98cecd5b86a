// Scan netlist with chain 5 cut short

module glomma_cdp (clk, rst_n, ctrl_rst_n, ctrl_phase, fill_valid, fill_data, fill_paddr, fill_vpage, fill_sig, dmd_valid, dmd_line, pf_valid, pf_line, pf_ready, tlb_req_valid, tlb_req_vpage, tlb_req_ready, tlb_resp_valid, tlb_resp_vpage, tlb_resp_ppage, tlb_resp_fault, tlb_resp_ready, axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb, axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp, scan_en, scan_in, scan_out);
input clk, rst_n, ctrl_rst_n, ctrl_phase, fill_valid, dmd_valid, pf_ready, tlb_req_ready, tlb_resp_valid,
  tlb_resp_fault, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready, scan_en;
input [511:0] fill_data;
input [39:0] fill_paddr;
input [35:0] fill_vpage, tlb_resp_vpage;
input [7:0] fill_sig;
input [33:0] dmd_line;
input [27:0] tlb_resp_ppage;
input [11:0] axi_awaddr, axi_araddr;
input [31:0] axi_wdata;
input [3:0] axi_wstrb;
input [15:0] scan_in;
output pf_valid, tlb_req_valid, tlb_resp_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
output [33:0] pf_line;
output [35:0] tlb_req_vpage;
output [1:0] axi_bresp, axi_rresp;
output [31:0] axi_rdata;
output [15:0] scan_out;
wire [15:0] middle;

SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
SDFHx1_ASAP7_75t_R chain0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
SDFHx1_ASAP7_75t_R chain1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
SDFHx1_ASAP7_75t_R chain2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
SDFHx1_ASAP7_75t_R chain2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
SDFHx1_ASAP7_75t_R chain3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
SDFHx1_ASAP7_75t_R chain3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
SDFHx1_ASAP7_75t_R chain4_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
SDFHx1_ASAP7_75t_R chain4_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
SDFHx1_ASAP7_75t_R chain5_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
SDFHx1_ASAP7_75t_R chain5_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
SDFHx1_ASAP7_75t_R chain6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
SDFHx1_ASAP7_75t_R chain6_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
SDFHx1_ASAP7_75t_R chain7_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
SDFHx1_ASAP7_75t_R chain7_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[7]), .QN(scan_out[7]));
SDFHx1_ASAP7_75t_R chain8_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(middle[8]));
SDFHx1_ASAP7_75t_R chain8_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[8]), .QN(scan_out[8]));
SDFHx1_ASAP7_75t_R chain9_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(middle[9]));
SDFHx1_ASAP7_75t_R chain9_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[9]), .QN(scan_out[9]));
SDFHx1_ASAP7_75t_R chain10_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(middle[10]));
SDFHx1_ASAP7_75t_R chain10_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[10]), .QN(scan_out[10]));
SDFHx1_ASAP7_75t_R chain11_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(middle[11]));
SDFHx1_ASAP7_75t_R chain11_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[11]), .QN(scan_out[11]));
SDFHx1_ASAP7_75t_R chain12_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(middle[12]));
SDFHx1_ASAP7_75t_R chain12_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[12]), .QN(scan_out[12]));
SDFHx1_ASAP7_75t_R chain13_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(middle[13]));
SDFHx1_ASAP7_75t_R chain13_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[13]), .QN(scan_out[13]));
SDFHx1_ASAP7_75t_R chain14_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(middle[14]));
SDFHx1_ASAP7_75t_R chain14_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[14]), .QN(scan_out[14]));
SDFHx1_ASAP7_75t_R chain15_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(middle[15]));
SDFHx1_ASAP7_75t_R chain15_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[15]), .QN(scan_out[15]));

endmodule
