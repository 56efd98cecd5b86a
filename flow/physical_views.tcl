# Netlists and abstract of the routed block

read_db $::env(DB)
puts "physical_views: read $::env(DB)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(VIEWS)
file mkdir $views

# Name the files by the level; the cell keeps the block's name
set view_name glomma_cdp
if {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne ""} {
    set view_name $::env(VIEW_NAME)
}

# Collect the physical cells: fill, decap and taps
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_masters [$master getName]
        }
    }
}

# Write the netlist with every cell and its supplies, then the logic alone
write_verilog -include_pwr_gnd $views/${view_name}_physical.v
write_verilog -remove_cells $physical_masters $views/$view_name.v
puts "physical_views: netlists written, [llength $physical_masters] physical cell kinds left out of $view_name.v"

# Write the abstract's pins
set lef_file $views/$view_name.lef
write_abstract_lef -bloat_occupied_layers $lef_file.pins

# Find the highest layer that carries a pin, M9 for the supply
set top_level 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}

# Trace the outline, an L or a rectangle, in database units and find its
# sense. A die read as a rectangle repeats its first point at the end,
# which would make an edge of no length.
set outline [[$block getDieAreaPolygon] getPoints]
if {[llength $outline] > 1 && [lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}
set corners [llength $outline]
set twice_area 0
for {set i 0} {$i < $corners} {incr i} {
    lassign [lindex $outline $i] x1 y1
    lassign [lindex $outline [expr {($i + 1) % $corners}]] x2 y2
    incr twice_area [expr {$x1 * $y2 - $x2 * $y1}]
}
set clockwise [expr {$twice_area < 0}]

# Give an edge's start, unit direction, inward normal and length
proc edge_frame {outline index clockwise} {
    lassign [lindex $outline $index] x1 y1
    lassign [lindex $outline [expr {($index + 1) % [llength $outline]}]] x2 y2
    set dx [expr {($x2 > $x1) - ($x2 < $x1)}]
    set dy [expr {($y2 > $y1) - ($y2 < $y1)}]
    if {$clockwise} {
        return [list $x1 $y1 $dx $dy $dy [expr {-$dx}] [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    }
    return [list $x1 $y1 $dx $dy [expr {-$dy}] $dx [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
}

# Find the pins that stand back from the outline by up to 1 um, as those
# on the L's notch edges do. The chip reaches each through a gap in the
# obstructions on its layer, as wide as the pin plus its distance from the
# outline on either side, because the layout keeps that distance clear of
# other metal. Pins flush with an edge, as on every edge of the rectangle,
# need no gap.
set reach $dbu
set gaps {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            for {set i 0} {$i < $corners} {incr i} {
                lassign [edge_frame $outline $i $clockwise] x y dx dy nx ny length
                set depths {}
                set spans {}
                foreach {corner_x corner_y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    lappend depths [expr {($corner_x - $x) * $nx + ($corner_y - $y) * $ny}]
                    lappend spans [expr {($corner_x - $x) * $dx + ($corner_y - $y) * $dy}]
                }
                set depth [tcl::mathfunc::min {*}$depths]
                set first [expr {[tcl::mathfunc::min {*}$spans] - $depth}]
                set last [expr {[tcl::mathfunc::max {*}$spans] + $depth}]
                if {$depth > 0 && $depth <= $reach && $first > 0 && $last < $length} {
                    dict lappend gaps $layer [list $i $first $last $depth [$bterm getName]]
                }
            }
        }
    }
}

# Trace the outline in microns, cut in where a layer has gaps. A plain
# rectangle is written as one.
proc outline_with_gaps {outline clockwise gaps dbu} {
    set points {}
    for {set i 0} {$i < [llength $outline]} {incr i} {
        lassign [edge_frame $outline $i $clockwise] x y dx dy nx ny length
        lappend points $x $y
        set end 0
        foreach gap [lsort -integer -index 1 [lsearch -all -inline -index 0 $gaps $i]] {
            lassign $gap edge first last depth name
            if {$first < $end} {
                error "physical_views: the gap to pin $name overlaps its neighbour's"
            }
            set end $last
            foreach {along inward} [list $first 0 $first $depth $last $depth $last 0] {
                lappend points [expr {$x + $along * $dx + $inward * $nx}] [expr {$y + $along * $dy + $inward * $ny}]
            }
        }
    }
    set microns [lmap coordinate $points {format %g [expr {double($coordinate) / $dbu}]}]
    if {[llength $points] == 8} {
        set xs [lsort -real [lmap {x y} $microns {set x}]]
        set ys [lsort -real [lmap {x y} $microns {set y}]]
        return "RECT [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]"
    }
    set lines {}
    for {set i 0} {$i < [llength $microns]} {incr i 8} {
        lappend lines [lrange $microns $i [expr {$i + 7}]]
    }
    return "POLYGON [join $lines "\n        "]"
}

# Replace the bounding-box obstructions by the outline. The OVERLAP layer
# gives a chip's placer the outline. Every routing layer up to the supply
# pins is blocked over the outline alone, so that the L's notch stays free
# for the neighbour. The bump layer above M9 stays open for the chip's bumps.
set obstructions "  OBS\n    LAYER OVERLAP ;\n      [outline_with_gaps $outline $clockwise {} $dbu] ;\n"
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    set layer_gaps [expr {[dict exists $gaps $name] ? [dict get $gaps $name] : {}}]
    append obstructions "    LAYER $name ;\n      [outline_with_gaps $outline $clockwise $layer_gaps $dbu] ;\n"
    if {[llength $layer_gaps]} {
        puts "physical_views: $name left open between [llength $layer_gaps] pins and the outline"
    }
}
append obstructions "  END\n"
set in [open $lef_file.pins]
set text [read $in]
close $in
if {![regsub {\n  OBS\n(?:.*?\n)?  END\n} $text "\n$obstructions" text]} {
    error "physical_views: no obstructions found in the abstract"
}
set out [open $lef_file w]
puts -nonewline $out $text
close $out
file delete $lef_file.pins
puts "physical_views: $lef_file, layers up to level $top_level blocked over the outline of $corners corners"
