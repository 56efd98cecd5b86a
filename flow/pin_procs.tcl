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
# side: west (pin ends at x = edge) or south (pin ends at y = edge).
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
        } else {
            set location [list $along [expr {$edge + $pin_depth / 2.0}]]
            set size [list 0.024 $pin_depth]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    puts "pins: [llength $names] on $layer at $edge um, from $from to $to um"
}
