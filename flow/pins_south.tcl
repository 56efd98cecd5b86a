# South edge pins between the macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set half_width [expr {$width / 2.0}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

source [file join [file dirname [info script]] pin_procs.tcl]

# Find the stretches of the south edge that no macro on that edge covers.
# A pin under a macro must run its wire sideways below it, and in the row
# between the macro and the edge such wires overflowed the global router's
# tracks at the macro's corner.
set clearance 3.0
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

# Place the TLB request and response west of the TLB ways, then the test
# pins. The channel between the ways holds the way compare, the router's
# tightest area, so no port wires run up into it.
set corner_keepout 5.0
set ways_west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_tlb*u_ways_low* [$inst getName]]} {
        set ways_west [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
}
if {$ways_west eq ""} {
    error "pins_south: no TLB ways macro found"
}
set tlb_stretches [free_stretches [expr {0.35 * $half_width}] [expr {$ways_west - $clearance}] $clearance]
spread_pins_over [ports_of {tlb_req_* tlb_resp_*}] M5 $tlb_stretches
set scan_stretches [free_stretches $corner_keepout [expr {0.35 * $half_width - 1.0}] $clearance]
spread_pins_over [ports_of {scan_en scan_in* scan_out*}] M5 $scan_stretches
