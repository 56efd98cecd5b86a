// Test faults of the SRAM models

// One fault at a time, off unless chosen by a bench (choose, clear) or by
// plusargs (+fakeram_fault=WHERE, +fakeram_fault_kind=stuck|address|coupling,
// +fakeram_fault_row, _other, _bit and _value). It applies to every model
// whose path (%m) contains WHERE. A flat netlist names a macro
// \u_tlb.u_ways_low.g_macro.u_macro and %m prints it without the backslash,
// so a part such as u_tlb.u_ways_low. matches in the RTL and in netlists.
// March C- finds each kind when ROW and OTHER differ and lie below the depth.
//   stuck     bit BIT of row ROW reads VALUE
//   address   address ROW reads and writes row OTHER
//   coupling  a write that raises bit BIT of row OTHER sets it in row ROW

`ifndef FAKERAM7_FAULT_SV
`define FAKERAM7_FAULT_SV

package fakeram7_fault;

  typedef enum int {
    NONE,
    STUCK,
    ADDRESS,
    COUPLING
  } kind_t;

  typedef struct packed {
    kind_t kind;
    int row;
    int other;
    int bit_index;
    bit value;
  } fault_t;

  string where = "";
  fault_t chosen = '0;

  // counts the choices, so that each model looks again after one
  int unsigned serial = 0;
  bit plusargs_read = 0;

  function automatic void choose(string part, kind_t kind, int row, int other, int bit_index, bit value);
    where = part;
    chosen = '{kind: kind, row: row, other: other, bit_index: bit_index, value: value};
    serial++;
  endfunction

  function automatic void clear();
    choose("", NONE, 0, 0, 0, 1'b0);
  endfunction

  // the plusargs, once for all models
  function automatic void read_plusargs();
    string part;
    string kind_name;
    int row;
    int other;
    int bit_index;
    int value;
    if (plusargs_read) return;
    plusargs_read = 1;
    if (!$value$plusargs("fakeram_fault=%s", part)) return;
    kind_name = "stuck";
    row = 0;
    other = 1;
    bit_index = 0;
    value = 1;
    void'($value$plusargs("fakeram_fault_kind=%s", kind_name));
    void'($value$plusargs("fakeram_fault_row=%d", row));
    void'($value$plusargs("fakeram_fault_other=%d", other));
    void'($value$plusargs("fakeram_fault_bit=%d", bit_index));
    void'($value$plusargs("fakeram_fault_value=%d", value));
    case (kind_name)
      "stuck": choose(part, STUCK, row, other, bit_index, value != 0);
      "address": choose(part, ADDRESS, row, other, bit_index, value != 0);
      "coupling": choose(part, COUPLING, row, other, bit_index, value != 0);
      default: $fatal(1, "fakeram_fault_kind=%s is none of stuck, address and coupling", kind_name);
    endcase
    $display("fakeram7_fault: %s fault in %s, row %0d, other %0d, bit %0d, value %0d", kind_name, part, row, other,
             bit_index, value);
  endfunction

  // the fault of the model at this path: the chosen one if the path holds WHERE
  function automatic fault_t pick(string path);
    if (where.len() == 0) return '0;
    for (int i = 0; i + where.len() <= path.len(); i++) begin
      if (path.substr(i, i + where.len() - 1) == where) return chosen;
    end
    return '0;
  endfunction

endpackage

`endif
