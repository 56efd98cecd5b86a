# Bump map

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Bumps sit at the centres of the 50 um grid's squares, VDD where the
# square's row and column add up to an even number. The M8 and M9 straps
# come in pairs every 6.25 um, VSS 1.5 um before a bump's centre and VDD
# 1.625 um after.
set bump_pitch 50.0
set top_pitch 6.25
set vss_offset -1.5
set pair_gap 3.125

# Keep only bumps whose whole pad lies over the outline: the box, less the
# L's notch
proc inside_outline {x y width height pad} {
    if {$x < $pad || $y < $pad || $x > $width - $pad || $y > $height - $pad} {
        return 0
    }
    if {$::env(OUTLINE_SHAPE) eq "L" && $x > $width / 2.0 - $pad && $y > $height / 2.0 - $pad} {
        return 0
    }
    return 1
}

proc on_strap {net layer x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# Feed each bump's net at every crossing of its own M8 and M9 straps under
# the 16 um pad. One point a bump would leave the whole current to a single
# via stack and overstate the drop next to it.
# Columns and rows are taken while a bump's pad fits inside the outline.
set pad 8.0
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set i 0} {($i + 0.5) * $bump_pitch + $pad <= $width} {incr i} {
    for {set j 0} {($j + 0.5) * $bump_pitch + $pad <= $height} {incr j} {
        set x [expr {($i + 0.5) * $bump_pitch}]
        set y [expr {($j + 0.5) * $bump_pitch}]
        if {![inside_outline $x $y $width $height $pad]} continue
        if {($i + $j) % 2 == 0} {
            set net VDD
            set first [expr {$vss_offset + $pair_gap}]
        } else {
            set net VSS
            set first $vss_offset
        }
        dict incr bumps $net
        set offsets {}
        foreach step {-2 -1 0 1 2} {
            set offset [expr {$first + $step * $top_pitch}]
            if {abs($offset) < $pad} { lappend offsets $offset }
        }
        foreach dx $offsets {
            foreach dy $offsets {
                set strap_x [expr {$x + $dx}]
                set strap_y [expr {$y + $dy}]
                if {![on_strap $net M9 $strap_x $strap_y] || ![on_strap $net M8 $strap_x $strap_y]} {
                    error "pdn: no $net strap crossing on M8 and M9 under the bump at $x $y"
                }
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
            }
        }
    }
}

# Stop unless the map holds the layout's counts: BUMP_VDD_COUNT and
# BUMP_VSS_COUNT where the settings give them, since a checkerboard of odd
# size has one VDD bump more, or else BUMP_COUNT, half of each net
set vdd_bumps [dict get $bumps VDD]
set vss_bumps [dict get $bumps VSS]
if {[info exists ::env(BUMP_VDD_COUNT)] || [info exists ::env(BUMP_VSS_COUNT)]} {
    set vdd_wanted $::env(BUMP_VDD_COUNT)
    set vss_wanted $::env(BUMP_VSS_COUNT)
    if {$vdd_bumps != $vdd_wanted || $vss_bumps != $vss_wanted} {
        error "pdn: $vdd_bumps VDD and $vss_bumps VSS bumps fit the $width x $height um outline,\
            the layout's settings ask for $vdd_wanted VDD and $vss_wanted VSS"
    }
} else {
    set wanted $::env(BUMP_COUNT)
    if {$vdd_bumps + $vss_bumps != $wanted || $vdd_bumps != $vss_bumps} {
        error "pdn: $vdd_bumps VDD and $vss_bumps VSS bumps fit the $width x $height um outline,\
            the layout's settings ask for $wanted, half of each net"
    }
}
puts "pdn: $vdd_bumps VDD and $vss_bumps VSS bumps on the $bump_pitch um grid"

# Write the bump map for sign-off's power sources
set bump_file $::env(BUMP_MAP_FILE)
file mkdir [file dirname $bump_file]
set out [open $bump_file w]
puts $out [format "# Bump map of the %.2f x %.2f um outline" $width $height]
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points written to $bump_file"
