# Bump map

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Bumps sit at the centres of the 50 um grid's squares, VDD where the
# square's row and column add up to an even number. Their M8 and M9 straps
# come in pairs, VSS 4 um before the bump's centre and VDD 4 um after.
set bump_pitch 50.0
set pair_offset 4.0

# Take one source a bump on the M9 strap of its own net under it,
# only where the whole pad lies over the L
proc inside_l {x y width height pad} {
    if {$x < $pad || $y < $pad || $x > $width - $pad || $y > $height - $pad} {
        return 0
    }
    if {$x > $width / 2.0 - $pad && $y > $height / 2.0 - $pad} {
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

set pad 8.0
set sources {VDD {} VSS {}}
for {set i 0} {$i < int($width / $bump_pitch)} {incr i} {
    for {set j 0} {$j < int($height / $bump_pitch)} {incr j} {
        set x [expr {($i + 0.5) * $bump_pitch}]
        set y [expr {($j + 0.5) * $bump_pitch}]
        if {![inside_l $x $y $width $height $pad]} continue
        if {($i + $j) % 2 == 0} {
            set net VDD
            set strap_x [expr {$x + $pair_offset}]
        } else {
            set net VSS
            set strap_x [expr {$x - $pair_offset}]
        }
        if {![on_strap $net M9 $strap_x $y]} {
            error "pdn: no $net strap on M9 under the bump at $x $y"
        }
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $y]
    }
}

# Write the bump map for sign-off's power sources
set bump_file $::env(BUMP_MAP_FILE)
file mkdir [file dirname $bump_file]
set out [open $bump_file w]
puts $out [format "# Bump map of the %.0f x %.0f um outline" $width $height]
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bumps written to $bump_file"
