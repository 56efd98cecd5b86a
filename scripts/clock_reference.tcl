# Register nearest the mean clock arrival

# Take the rising clock arrival, early and late, at the clock pin of every
# register of the clock. Macros are no sinks of the tree and are left out,
# as are the cells that drive a clock themselves (clock gates, the divider).
proc register_arrivals {clock} {
    set macros {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
        error "$clock has registers on its falling edge, which the mean leaves out"
    }

    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macros} continue
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $output clocks]]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} continue
        set clocks [lmap other [get_property $pin clocks] { get_name $other }]
        if {$clock ni $clocks} continue
        if {[llength $clocks] > 1} {
            error "[get_full_name $pin] is reached by $clocks, not by $clock alone"
        }

        # Leave out a register that the rising edge does not reach. In the
        # shift mode, the clock gates held open by scan_en pass only the
        # falling edge in the timer's view.
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival figure at [get_full_name $pin]"
        }
        if {$early > $late} continue
        dict set arrivals [get_full_name $pin] [list $early $late]
    }
    if {![dict size $arrivals]} {
        error "$clock reaches no register"
    }
    return $arrivals
}

# Return {pin mean early late count}: the register whose arrival, midway
# between early and late, lies nearest the mean over the count registers.
# Equal distances go to the first name in order.
proc mean_register {clock} {
    set arrivals [register_arrivals $clock]
    set sum 0.0
    dict for {pin range} $arrivals {
        lassign $range early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]

    set ranked {}
    dict for {pin range} $arrivals {
        lassign $range early late
        lappend ranked [list [expr {abs(($early + $late) / 2.0 - $mean)}] $pin]
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    return [list $nearest $mean {*}[dict get $arrivals $nearest] [dict size $arrivals]]
}
