# Functional mode
# Times in ps, capacitances in fF. The core clock clk comes first, from the
# speed grade's clock file; this file holds no period of its own.
set core_period [get_property [get_clocks clk] period]

# Control clock
# The clock gate in the divider passes every second core edge, so ctrl_clk
# rises with the fabric's own clock at half the core rate.
set divider_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_clock_div*]
create_generated_clock -name ctrl_clk -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 30 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctrl_clk}]

# Test enable
# Hold scan_en low, since the functional mode never shifts. The layout flow
# sets SCAN_EN_FREE instead, so that the scan data paths get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static in both sign-off modes, so its own paths to the scan
    # flops and clock gates are left out of the flow's repair.
    set_false_path -from [get_ports scan_en]
}

# Drivers and loads
# Block views leave the driver out, since a timing model would count it
# into every arc from an input.
if {![info exists ::env(BLOCK_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# West edge: fill observation
set_input_delay {*}$core_outside -max 425 [get_ports fill_*]
set_input_delay {*}$core_outside -min 0 [get_ports fill_*]

# Notch edges: demand monitor and prefetch requests
set_input_delay {*}$core_outside -max 330 [get_ports dmd_*]
set_input_delay {*}$core_outside -min 0 [get_ports dmd_*]
set_input_delay {*}$core_outside -max 330 [get_ports pf_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pf_ready]
set_output_delay {*}$core_outside -max 330 [get_ports {pf_valid pf_line*}]
set_output_delay {*}$core_outside -min 0 [get_ports {pf_valid pf_line*}]

# South edge: TLB request and response
set tlb_inputs [get_ports -filter "direction == input" tlb_*]
set tlb_outputs [get_ports -filter "direction == output" tlb_*]
set_input_delay {*}$core_outside -max 515 $tlb_inputs
set_input_delay {*}$core_outside -min 0 $tlb_inputs
set_output_delay {*}$core_outside -max 515 $tlb_outputs
set_output_delay {*}$core_outside -min 0 $tlb_outputs

# South edge: control port on the divided clock
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$ctrl_outside -max 755 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 755 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs

# South edge: clock phase
set_input_delay {*}$core_outside -max 515 [get_ports ctrl_phase]
set_input_delay {*}$core_outside -min 0 [get_ports ctrl_phase]

# South edge: test ports
set_input_delay {*}$core_outside -max 515 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 515 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# rst_n and ctrl_rst_n are asynchronous and reach only the first stage of
# their two-flop synchronizers. Bound their wires to one core period, so that
# the first stage keeps nearly a whole cycle to settle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ctrl_rst_n}]
if {![info exists ::env(SCAN_EN_FREE)]} {
    # An asynchronous input has no hold relation to the clock.
    set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
} else {
    # The shift mode times the resets as ordinary inputs, so the flow
    # repairs their hold from the port's earliest arrival.
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$ctrl_outside -min 0 [get_ports ctrl_rst_n]
}
