# Abstract against the routed layout

proc fail {message} {
    puts "view_abstract_check: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file [setting DB build/flow/results/asap7/glomma_cdp/main/6_final.odb]
set lef_file [setting LEF [setting VIEW_DIR build/views]/[setting VIEW_NAME glomma_cdp].lef]
set top [setting TOP glomma_cdp]
foreach file [list $db_file $lef_file] {
    if {![file readable $file]} {
        fail "no readable $file (set DB to the routed database and LEF to the abstract)"
    }
}

# Read the routed layout, then the abstract as a cell beside it
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set libs_before [llength [[ord::get_db] getLibs]]
read_lef -library $lef_file
puts "view_abstract_check: read $db_file and $lef_file"
set master ""
foreach lib [lrange [[ord::get_db] getLibs] $libs_before end] {
    set master [$lib findMaster $top]
    if {$master ne "NULL" && $master ne ""} break
}
if {$master eq "NULL" || $master eq ""} {
    fail "the abstract has no cell $top"
}

# Compare the size with the die's bounding box
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "abstract is [$master getWidth] x [$master getHeight], die is [$die dx] x [$die dy] (database units)"
}

# Trace the outline, an L or a rectangle, in database units. A die read as
# a rectangle repeats its first point at the end.
set outline [[$block getDieAreaPolygon] getPoints]
if {[llength $outline] > 1 && [lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}

# Cut boxes and outline on a grid of all their edges, and return the grid
# cells that a box covers outside the outline and those that no box covers
# inside it
proc inside_outline {outline x y} {
    set inside 0
    set count [llength $outline]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $outline $i] x1 y1
        lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}
proc compare_with_outline {outline boxes} {
    set xs {}
    set ys {}
    foreach point $outline {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        lappend xs $x_min $x_max
        lappend ys $y_min $y_max
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set outside {}
    set open {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set covered 0
            foreach box $boxes {
                lassign $box x_min y_min x_max y_max
                if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
                    set covered 1
                    break
                }
            }
            set cell [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
            set inside [inside_outline $outline $x $y]
            if {$covered && !$inside} {
                lappend outside $cell
            } elseif {!$covered && $inside} {
                lappend open $cell
            }
        }
    }
    return [list $outside $open]
}

# Give the distance from a cell to the nearest edge of the outline
proc distance_to_outline {outline cell} {
    lassign $cell x_min y_min x_max y_max
    set nearest ""
    set count [llength $outline]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $outline $i] x1 y1
        lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
        set dx [expr {max(min($x1, $x2) - $x_max, $x_min - max($x1, $x2), 0)}]
        set dy [expr {max(min($y1, $y2) - $y_max, $y_min - max($y1, $y2), 0)}]
        set distance [expr {max($dx, $dy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Collect the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Collect the layout's metal by layer and net: wires, straps and pins
set metal {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            dict lappend metal [[$shape getTechLayer] getName] \
                [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend metal [[$box getTechLayer] getName] \
                [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend metal [[$box getTechLayer] getName] \
                [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Collect the signal pins by layer
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] \
                [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Check that every routing layer up to the top pin layer is blocked over
# the outline and nowhere else. An opening may only lie within 1 um of the
# outline, where the chip reaches a pin that stands back from it, and may
# hold metal of that pin's net alone. The kit's technology has no OVERLAP
# layer, so the outline's own polygon is dropped when read.
set reach [$block getDbUnitsPerMicron]
set top_level 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
set blocked 0
set openings 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    if {![dict exists $obstructions $name]} {
        fail "no obstruction on $name"
    }
    lassign [compare_with_outline $outline [dict get $obstructions $name]] outside open
    if {[llength $outside]} {
        fail "obstruction on $name outside the outline at [lrange [lindex $outside 0] 0 1] (database units)"
    }
    set shapes [expr {[dict exists $metal $name] ? [dict get $metal $name] : {}}]
    foreach cell $open {
        lassign $cell x_min y_min x_max y_max
        if {[distance_to_outline $outline $cell] > $reach} {
            fail "$name is open at $x_min $y_min, away from the outline (database units)"
        }
        set pin_nets {}
        set nets {}
        foreach shape $shapes {
            lassign $shape net shape_x_min shape_y_min shape_x_max shape_y_max
            if {$shape_x_min < $x_max && $shape_x_max > $x_min && $shape_y_min < $y_max && $shape_y_max > $y_min} {
                lappend nets $net
            }
        }
        foreach pin [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}] {
            lassign $pin net pin_x_min pin_y_min pin_x_max pin_y_max
            if {$pin_x_min <= $x_max + $reach && $pin_x_max >= $x_min - $reach \
                && $pin_y_min <= $y_max + $reach && $pin_y_max >= $y_min - $reach} {
                lappend pin_nets $net
            }
        }
        if {![llength $pin_nets]} {
            fail "$name is open at $x_min $y_min with no pin beside it (database units)"
        }
        foreach net [lsort -unique $nets] {
            if {$net ni $pin_nets} {
                fail "$name is open at $x_min $y_min over the metal of $net (database units)"
            }
        }
    }
    incr openings [llength $open]
    incr blocked
}
if {[$tech findLayer OVERLAP] ne "NULL" && [dict exists $obstructions OVERLAP]} {
    lassign [compare_with_outline $outline [dict get $obstructions OVERLAP]] outside open
    if {[llength $outside] || [llength $open]} {
        fail "the OVERLAP outline differs from the die's"
    }
    puts "view_abstract_check: OVERLAP outline matches the die's"
} else {
    puts "view_abstract_check: note: the technology has no OVERLAP layer, outline taken from the obstructions"
}
puts "view_abstract_check: obstructions on $blocked layers cover the outline of [llength $outline] corners and nothing beyond it, $openings openings beside pins"

# Gather the pin shapes of the layout and of the abstract
set layout_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set layout_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
}

# Compare names, directions, layers and rectangles
set faults {}
dict for {name pin} $layout_pins {
    if {![dict exists $abstract_pins $name]} {
        lappend faults "pin $name is missing from the abstract"
    } elseif {[dict get $abstract_pins $name] ne $pin} {
        lassign $pin direction shapes
        lassign [dict get $abstract_pins $name] abstract_direction abstract_shapes
        lappend faults "pin $name is $direction [lrange $shapes 0 1] in the layout, $abstract_direction [lrange $abstract_shapes 0 1] in the abstract"
    }
}
dict for {name pin} $abstract_pins {
    if {![dict exists $layout_pins $name]} {
        lappend faults "pin $name of the abstract is not in the layout"
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "view_abstract_check: $fault"
    }
    fail "[llength $faults] of [dict size $layout_pins] pins differ, first: [lindex $faults 0]"
}

# Check that the chip can reach every signal pin on its layer: the strip
# between a pin and the nearest edge of the outline must be free of
# obstructions
set shut_in {}
set standing_back 0
dict for {name pins} $pin_boxes {
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    foreach pin $pins {
        lassign $pin net x_min y_min x_max y_max
        set distance [distance_to_outline $outline [lrange $pin 1 4]]
        if {$distance == 0} continue
        incr standing_back
        set count [llength $outline]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $outline $i] x1 y1
            lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
            if {$x1 == $x2 && abs($x1 - $x_max) == $distance && $y_min >= min($y1, $y2) && $y_max <= max($y1, $y2)} {
                set strip [list $x_max $y_min $x1 $y_max]
            } elseif {$x1 == $x2 && abs($x1 - $x_min) == $distance && $y_min >= min($y1, $y2) && $y_max <= max($y1, $y2)} {
                set strip [list $x1 $y_min $x_min $y_max]
            } elseif {$y1 == $y2 && abs($y1 - $y_max) == $distance && $x_min >= min($x1, $x2) && $x_max <= max($x1, $x2)} {
                set strip [list $x_min $y_max $x_max $y1]
            } elseif {$y1 == $y2 && abs($y1 - $y_min) == $distance && $x_min >= min($x1, $x2) && $x_max <= max($x1, $x2)} {
                set strip [list $x_min $y1 $x_max $y_min]
            } else {
                continue
            }
            lassign $strip strip_x_min strip_y_min strip_x_max strip_y_max
            foreach box $boxes {
                lassign $box box_x_min box_y_min box_x_max box_y_max
                if {$box_x_min < $strip_x_max && $box_x_max > $strip_x_min \
                    && $box_y_min < $strip_y_max && $box_y_max > $strip_y_min} {
                    lappend shut_in "$net on $name"
                    break
                }
            }
        }
    }
}
if {[llength $shut_in]} {
    fail "obstructions shut in [llength $shut_in] pins that stand back from the outline, first [lindex $shut_in 0]"
}

# Count the pins by layer
set layers {}
dict for {name pin} $layout_pins {
    foreach shape [lindex $pin 1] {
        dict incr layers [lindex $shape 0]
    }
}
set counts {}
dict for {layer count} $layers {
    lappend counts "$count on $layer"
}
puts "view_abstract_check: PASS [dict size $layout_pins] pins match the layout in name, direction, layer and rectangle ([join $counts {, }]), and the $standing_back that stand back from the outline can be reached"
