# Synthesis of glomma_cdp, or of the 2,048-entry TLB derivative
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCE..
# TOP names the top (glomma_cdp), SYNTH_DEFINES the RTL's defines and
# SYNTH_MACROS the macro kinds whose powerless views stand in KIT_DIR.

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "glomma_cdp"}]
set defines [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]
set macros [expr {[info exists ::env(SYNTH_MACROS)] ? $::env(SYNTH_MACROS)
                  : "fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256"}]
file mkdir $out_dir
set_thread_count 8

# Read the cell libraries at the slow corner, first Vt first
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set vt_tags {L R SL}
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
}

# Read the SRAM views last, since the first library sets the units
foreach kind $macros {
    read_liberty $kit_dir/$kind.lib
}

# Keep every flop a DFFHQNx* of the first Vt, so that the layout can swap it for
# its SDFH scan twin. DFFHQx4, the falling-edge, set-reset and latch cells have
# no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
              DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

# Read the design
# Keep registers by name, with the stored value's polarity, for the
# equivalence check and the RTL's own register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set define_args {}
foreach define $defines {
    lappend define_args -define $define
}
read_rtl -top $top {*}$define_args {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Gate clocks with the kit's ICG, one gate to each enable of 3 to 64 bits.
# An ICGx1 clock pin loads the tree four times as much as a flop's, so a
# gate costs about as much clock power as one always-clocked flop. Left to
# the gate's own drive, an enable got a gate for every six flops, and one
# enable had 87 gates. The layout flow builds the tree behind each gate and
# ties each gate's SE pin to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 3 -max_bits 64

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat
report_checks -path_count 5

write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
write_hints $out_dir/hints
