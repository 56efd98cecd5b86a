# Functional mode: exceptions of the release 1.2 change

# Failed memory test to the scanner
# The scanner's enable is gated by the OR of the test's result register,
# and that path is given two cycles. The result changes only at a test's
# start, during the test and at a core reset, and RUNNING is low in the
# cycle after each such change, so no first-stage register of the scanner
# loads in the cycle that would see the new value. An assertion beside the
# gate checks this in every testbench run.
set result_registers [get_cells u_bist.result_q*]
set scan_stage [get_cells u_fill_scan.f1_*]
set_multicycle_path 2 -setup -from $result_registers -to $scan_stage
set_multicycle_path 1 -hold -from $result_registers -to $scan_stage
