// Model of fakeram7_256x32

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [31:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [31:0] rows [256];

  // read old contents, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
      if (we_in) begin
        rows[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
