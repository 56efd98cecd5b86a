# Netlists and abstract of the routed block

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(VIEWS)
file mkdir $views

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
write_verilog -include_pwr_gnd $views/glomma_cdp_physical.v
write_verilog -remove_cells $physical_masters $views/glomma_cdp.v
puts "physical_views: netlists written, [llength $physical_masters] physical cell kinds left out of glomma_cdp.v"

# Write the abstract's pins
set lef_file $views/glomma_cdp.lef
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

# Trace the outline, the L, in database units, and find its sense
set outline [[$block getDieAreaPolygon] getPoints]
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
# on the notch edges do. The chip reaches each through a gap in the
# obstructions on its layer, as wide as the pin plus its distance from the
# outline on either side, because the layout keeps that distance clear of
# other metal.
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

# Trace the outline in microns, cut in where a layer has gaps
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
    set lines {}
    for {set i 0} {$i < [llength $points]} {incr i 8} {
        lappend lines [lmap coordinate [lrange $points $i [expr {$i + 7}]] {format %g [expr {double($coordinate) / $dbu}]}]
    }
    return [join $lines "\n        "]
}

# Replace the bounding-box obstructions by the L. The OVERLAP layer gives a
# chip's placer the outline. Every routing layer up to the supply pins is
# blocked over the L alone, so that the notch stays free for the neighbour.
# The bump layer above M9 stays open for the chip's bumps.
set obstructions "  OBS\n    LAYER OVERLAP ;\n      POLYGON [outline_with_gaps $outline $clockwise {} $dbu] ;\n"
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    set layer_gaps [expr {[dict exists $gaps $name] ? [dict get $gaps $name] : {}}]
    append obstructions "    LAYER $name ;\n      POLYGON [outline_with_gaps $outline $clockwise $layer_gaps $dbu] ;\n"
    if {[llength $layer_gaps]} {
        puts "physical_views: $name left open between [llength $layer_gaps] pins and the outline"
    }
}
append obstructions "  END\n"
set in [open $lef_file.pins]
set text [read $in]
close $in
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "physical_views: no obstructions found in the abstract"
}
set out [open $lef_file w]
puts -nonewline $out $text
close $out
file delete $lef_file.pins
puts "physical_views: $lef_file, layers up to level $top_level blocked over the L"
