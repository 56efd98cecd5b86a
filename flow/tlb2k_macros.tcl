# Macro placement: the 2,048-entry TLB's rectangle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set half_width [expr {$width / 2.0}]
set core [$block getCoreArea]
set margin [expr {double([$core xMin]) / $dbu}]

source [file join [file dirname [info script]] macro_procs.tcl]

# Place the TLB's ways on the south edge either side of the middle, pin
# edges facing a channel for the way compare, the victim choice and the
# 256-to-1 selects of the valid and pseudo-LRU bits. The channel is wider
# than the rectangle's 24 um, because 3,840 state flops and their selects
# feed it instead of 960. The macros are 84 um high, more than half the
# block, so the wires between the candidate queue and the tracker pass
# west of the ways or through the channel.
set tlb_channel $::env(TLB_CHANNEL)
set ways_low [find_macro fakeram7_256x256 *u_tlb*u_ways_low*]
set ways_high [find_macro fakeram7_256x256 *u_tlb*u_ways_high*]
set tlb_west [expr {$half_width - $tlb_channel / 2.0 - [macro_width $ways_low]}]
put_macro $ways_low $tlb_west $margin MY
put_macro $ways_high [expr {$half_width + $tlb_channel / 2.0}] $margin R0

# Cap the cell density in the channel, as in the rectangle
set channel_density 55
create_blockage -region [list [expr {$half_width - $tlb_channel / 2.0}] $margin \
    [expr {$half_width + $tlb_channel / 2.0}] [expr {$margin + [macro_height $ways_low]}]] \
    -max_density $channel_density
puts "macros: cell density in the $tlb_channel um TLB channel capped at $channel_density%"

# Stack the candidate queue south-west, between the scanner's band on the
# west edge and the TLB, pins west toward the scanner
set queue_gap 20.0
set queue_low [find_macro fakeram7_128x64 *u_cand_queue*u_bank0*]
set queue_high [find_macro fakeram7_128x64 *u_cand_queue*u_bank1*]
set queue_x [expr {$tlb_west - $queue_gap - [macro_width $queue_low]}]
put_macro $queue_low $queue_x $margin R0
put_macro $queue_high $queue_x [expr {$margin + [macro_height $queue_low] + 6.0}] R0

# Put the recent-prefetch and score tables along the north edge west of
# the demand pins, pins east toward the slot filter
set table_channel 14.0
set table_y [expr {[row_top $margin] - [macro_height [find_macro fakeram7_256x32 *u_slot_filter*u_rpt0*]]}]
set table_x [expr {$half_width - $margin - 12.0}]
foreach pattern {*u_slot_filter*u_rpt0* *u_slot_filter*u_rpt1* *u_slot_filter*u_score*} {
    set inst [find_macro fakeram7_256x32 $pattern]
    set table_x [expr {$table_x - [macro_width $inst]}]
    put_macro $inst $table_x $table_y MY
    set table_x [expr {$table_x - $table_channel}]
}

# Put the issued-line filter under the north edge's east end, east of the
# request pins, pins west toward the tracker and the request queue
set filter_x [expr {$width - $margin - 2 * 8.93 - $table_channel}]
foreach pattern {*u_tracker*u_issue_filter*u_bank0* *u_tracker*u_issue_filter*u_bank1*} {
    set inst [find_macro fakeram7_256x34 $pattern]
    set filter_y [expr {[row_top $filter_x] - [macro_height $inst]}]
    put_macro $inst $filter_x $filter_y R0
    set filter_x [expr {$filter_x + [macro_width $inst] + $table_channel}]
}
