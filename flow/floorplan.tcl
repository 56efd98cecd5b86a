# Outline

# The layout's settings name the shape (OUTLINE_SHAPE) and fix W and H so
# that the routed layout lands at the target utilization. L: a bounding box
# W x H with its north-east quadrant cut out for the L2's miss-handling
# block; W and H are multiples of the row height, and their halves too, so
# that the notch lies on the row and site grid. rect: the box W x H, its
# corners on the row and site grid. The bumps keep their local places in
# every copy, so W and H need not be multiples of the bump pitch.
set bump_pitch 50.0
set target_utilization 0.53
set growth 1.10
set core_margin 1.08

# Bar the flow's dont-use cells before the floorplan's timing repair, which
# the flow runs without them barred: flops stay in the first Vt and keep
# their scan twin
set_dont_use $::env(DONT_USE_CELLS)

# Sum cell and macro area, counting each flop as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed [expr {($cell_area * $growth + $macro_area) / $target_utilization}]
set shape $::env(OUTLINE_SHAPE)
if {$shape ni {L rect}} {
    error "floorplan: outline shape '$shape' is neither L nor rect"
}
puts [format "floorplan: scan cells %.1f um2, macros %.1f um2, %s core needed %.1f um2" \
    $cell_area $macro_area $shape $needed]

# Take the fixed outline, or size a first trial on the bump grid
proc l_core_area {width height margin} {
    set full [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
    if {$::env(OUTLINE_SHAPE) eq "rect"} {
        return $full
    }
    return [expr {$full - $width * $height / 4.0}]
}
if {[info exists ::env(OUTLINE_WIDTH)] && [info exists ::env(OUTLINE_HEIGHT)]} {
    set width $::env(OUTLINE_WIDTH)
    set height $::env(OUTLINE_HEIGHT)
} else {
    set best ""
    for {set width 100.0} {$width <= 400.0} {set width [expr {$width + $bump_pitch}]} {
        for {set height 100.0} {$height <= 400.0} {set height [expr {$height + $bump_pitch}]} {
            if {$height / $width < 0.75 || $height / $width > 1.34} continue
            set miss [expr {abs([l_core_area $width $height $core_margin] - $needed)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $width $height]
            }
        }
    }
    lassign $best miss width height
}
set core [l_core_area $width $height $core_margin]
puts [format "floorplan: bounding box %.2f x %.2f um, %s core %.1f um2, planned utilization %.1f%%" \
    $width $height $shape $core [expr {100.0 * ($cell_area * $growth + $macro_area) / $core}]]

# Hand the polygons to the floorplan step
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set m $core_margin
if {$shape eq "rect"} {
    set ::env(DIE_AREA) [list 0 0 $width $height]
    set ::env(CORE_AREA) [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
} else {
    set ::env(DIE_AREA) [list 0 0 $width 0 $width $half_height $half_width $half_height \
        $half_width $height 0 $height]
    set ::env(CORE_AREA) [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$half_height - $m}] \
        [expr {$half_width - $m}] [expr {$half_height - $m}] [expr {$half_width - $m}] [expr {$height - $m}] \
        $m [expr {$height - $m}]]
}
puts "floorplan: die $::env(DIE_AREA)"
puts "floorplan: core $::env(CORE_AREA)"
