# Timing view of the routed block

# Read one corner alone, so that its view takes no other corner's delays.
# The files are the platform's lists for the corner, by name, because a
# pattern also picks up a later RVT library at FF.
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
set macro_kinds {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_KINDS)] && $::env(MACRO_KINDS) ne ""} {
    set macro_kinds $::env(MACRO_KINDS)
}
foreach kind $macro_kinds {
    read_liberty $::env(KIT_DIR)/$kind.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
puts "block_views: read $::env(DB) with $::env(SPEF)"

# Read the constraints as after the tree. BLOCK_VIEW leaves out the input
# drivers, which the model would otherwise count into every arc.
set ::env(BLOCK_VIEW) 1
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Report the corner's worst slack, as the view sees the block
report_worst_slack -max
report_worst_slack -min

# Write the view, named by level and corner so that a chip can load all
# three. The cell inside keeps the block's name.
set view_name glomma_cdp
if {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne ""} {
    set view_name $::env(VIEW_NAME)
}
file mkdir $::env(VIEWS)
set view $::env(VIEWS)/${view_name}_$corner.lib
write_timing_model -library_name ${view_name}_$corner $view
puts "block_views: $view"
