# South edge pins between the macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set half_width [expr {$width / 2.0}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

source [file join [file dirname [info script]] pin_procs.tcl]

# Pins keep this clear of a macro on the south edge, in um
set clearance 3.0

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
