# Pin placement procedures

# Pins on the west-facing edges use M4 across them, those on the
# south-facing edges M5. Each pin reaches 0.5 um into the die.
set ::pin_depth 0.5
set ::track_pitch {M4 0.048 M5 0.048}
set ::track_offset {M4 0.012 M5 0.012}

# Port names of a group in bus order, as the netlist spells them
proc ports_of {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                lappend found $name
            }
        }
        set found [lsort -dictionary $found]
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# Spread ports evenly over a stretch of an edge, on tracks of the layer.
# side: west (pin ends at x = edge), south (pin ends at y = edge) or north
# (pin ends at y = edge, reaching south into the die).
proc spread_pins {names layer side edge from to} {
    global pin_depth track_pitch track_offset
    set pitch [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    if {$step < 2 * $pitch} {
        error "pins: [llength $names] pins do not fit between $from and $to um"
    }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$side eq "west"} {
            set location [list [expr {$edge + $pin_depth / 2.0}] $along]
            set size [list $pin_depth 0.024]
        } elseif {$side eq "south"} {
            set location [list $along [expr {$edge + $pin_depth / 2.0}]]
            set size [list 0.024 $pin_depth]
        } else {
            set location [list $along [expr {$edge - $pin_depth / 2.0}]]
            set size [list 0.024 $pin_depth]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    puts "pins: [llength $names] on $layer at $edge um, from $from to $to um"
}

# Find the stretches of the south edge that no macro on that edge covers.
# A pin under a macro must run its wire sideways below it, and in the row
# between the macro and the edge such wires overflowed the global router's
# tracks at the macro's corner.
proc free_stretches {from to clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {double([$box yMin]) / $dbu > $core_y + 1.0} continue
        lappend covered [list [expr {double([$box xMin]) / $dbu - $clearance}] \
            [expr {double([$box xMax]) / $dbu + $clearance}]]
    }
    set stretches [list [list $from $to]]
    foreach span [lsort -real -index 0 $covered] {
        lassign $span left right
        set kept {}
        foreach stretch $stretches {
            lassign $stretch start end
            if {$right <= $start || $left >= $end} {
                lappend kept $stretch
                continue
            }
            if {$left > $start} { lappend kept [list $start $left] }
            if {$right < $end} { lappend kept [list $right $end] }
        }
        set stretches $kept
    }
    return $stretches
}

# Spread a group in bus order over several stretches, each taking a share
# of the pins in proportion to its length
proc spread_pins_over {names layer stretches} {
    set total 0.0
    foreach stretch $stretches {
        set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set first 0
    set taken 0.0
    foreach stretch $stretches {
        lassign $stretch start end
        set taken [expr {$taken + $end - $start}]
        set last [expr {int(round([llength $names] * $taken / $total))}]
        if {$last > $first} {
            spread_pins [lrange $names $first [expr {$last - 1}]] $layer south 0.0 $start $end
        }
        set first $last
    }
}
