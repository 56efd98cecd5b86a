// Macro wrapper as a black box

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
