// Model of fakeram7_256x256 with a test fault: the bench's own model of the
// 2,048-entry TLB's macro, 256 rows of 256 bits, beside the others

`include "tb/macros/fakeram7_fault.sv"

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [255:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [255:0] rows [256];

  // this instance's fault, looked up again after each choice
  fakeram7_fault::fault_t fault = '0;
  int unsigned fault_serial = 0;
  logic [7:0] row;
  logic [255:0] data;

  initial fakeram7_fault::read_plusargs();

  // read old contents, then write
  always @(posedge clk) begin
    if (fault_serial != fakeram7_fault::serial) begin
      fault_serial = fakeram7_fault::serial;
      fault = fakeram7_fault::pick($sformatf("%m"));
    end
    if (ce_in) begin
      row = (fault.kind == fakeram7_fault::ADDRESS && addr_in == fault.row) ? fault.other : addr_in;
      data = rows[row];
      if (fault.kind == fakeram7_fault::STUCK && row == fault.row) data[fault.bit_index] = fault.value;
      rd_out <= data;
      if (we_in) begin
        rows[row] <= wd_in;
        if (fault.kind == fakeram7_fault::COUPLING && row == fault.other && wd_in[fault.bit_index] &&
            !rows[row][fault.bit_index]) begin
          rows[fault.row][fault.bit_index] <= 1'b1;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
