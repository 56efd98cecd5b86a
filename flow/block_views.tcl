# Timing and abstract views of the routed block

# Read one corner alone, so that its view takes no other corner's delays
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach kind {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $::env(KIT_DIR)/$kind.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Read the constraints as after the tree, without the input drivers
set ::env(BLOCK_VIEW) 1
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Write the views
file mkdir $::env(VIEWS)
write_timing_model $::env(VIEWS)/glomma_cdp_$::env(CORNER).lib
puts "block_views: $::env(VIEWS)/glomma_cdp_$::env(CORNER).lib"
if {$::env(CORNER) eq "slow"} {
    set lef_file $::env(VIEWS)/glomma_cdp.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Cut the abstract's obstructions to the L, since they cover the
    # bounding box and would block the neighbour in the notch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [format %g [expr {double([$die xMax]) / $dbu}]]
    set height [format %g [expr {double([$die yMax]) / $dbu}]]
    set half_width [format %g [expr {$width / 2.0}]]
    set half_height [format %g [expr {$height / 2.0}]]
    set in [open $lef_file]
    set text [read $in]
    close $in
    set l_shape "RECT  0 0 $width $half_height ;\n     RECT  0 $half_height $half_width $height ;"
    set cuts [regsub -all "RECT +0 0 $width $height ;" $text $l_shape text]
    set out [open $lef_file w]
    puts -nonewline $out $text
    close $out
    puts "block_views: $lef_file, $cuts obstructions cut to the L"
}
