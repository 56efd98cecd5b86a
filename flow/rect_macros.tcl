# Macro placement: the rectangular outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set half_width [expr {$width / 2.0}]
set core [$block getCoreArea]
set margin [expr {double([$core xMin]) / $dbu}]

source [file join [file dirname [info script]] macro_procs.tcl]

# Prefetch TLB: on the south edge either side of the middle, with their pin
# edges facing a channel for the way compare. The TLB request and response
# pins sit just west of the ways, and the ready inputs had over 88 ps at SS
# after placement. The channel, capped as in the L, was the global router's
# tightest area at 99%.
set tlb_channel 24.0
set ways_low [find_macro fakeram7_64x256 *u_tlb*u_ways_low*]
set ways_high [find_macro fakeram7_64x256 *u_tlb*u_ways_high*]
set tlb_west [expr {$half_width - $tlb_channel / 2.0 - [macro_width $ways_low]}]
put_macro $ways_low $tlb_west $margin MY
put_macro $ways_high [expr {$half_width + $tlb_channel / 2.0}] $margin R0

# Cap the cell density in the channel
set channel_density 55
create_blockage -region [list [expr {$half_width - $tlb_channel / 2.0}] $margin \
    [expr {$half_width + $tlb_channel / 2.0}] [expr {$margin + [macro_height $ways_low]}]] \
    -max_density $channel_density
puts "macros: cell density in the TLB channel capped at $channel_density%"

# Candidate queue: south-west, between the scanner's band and the TLB,
# stacked, pins west toward the scanner. The scanner's first stage fills
# the band west of it, and its worst endpoints (fill_valid to word 0 and 1)
# lie beside the queue at 12 ps in the flow.
set queue_gap 20.0
set queue_low [find_macro fakeram7_128x64 *u_cand_queue*u_bank0*]
set queue_high [find_macro fakeram7_128x64 *u_cand_queue*u_bank1*]
set queue_x [expr {$tlb_west - $queue_gap - [macro_width $queue_low]}]
put_macro $queue_low $queue_x $margin R0
put_macro $queue_high $queue_x [expr {$margin + [macro_height $queue_low] + 6.0}] R0

# Recent-prefetch and score tables: along the north edge west of the
# demand pins, pins east toward the slot filter, which placement put
# between them and the demand pins
set table_channel 14.0
set table_y [expr {[row_top $margin] - [macro_height [find_macro fakeram7_256x32 *u_slot_filter*u_rpt0*]]}]
set table_x [expr {$half_width - $margin - 12.0}]
foreach pattern {*u_slot_filter*u_rpt0* *u_slot_filter*u_rpt1* *u_slot_filter*u_score*} {
    set inst [find_macro fakeram7_256x32 $pattern]
    set table_x [expr {$table_x - [macro_width $inst]}]
    put_macro $inst $table_x $table_y MY
    set table_x [expr {$table_x - $table_channel}]
}

# Issued-line filter: under the north edge's east end, east of the request
# pins, pins west toward the tracker, which placement gathered under the
# north edge's east half. pf_ready had 96 ps at SS after placement.
set filter_x [expr {$width - $margin - 2 * 8.93 - $table_channel}]
foreach pattern {*u_tracker*u_issue_filter*u_bank0* *u_tracker*u_issue_filter*u_bank1*} {
    set inst [find_macro fakeram7_256x34 $pattern]
    set filter_y [expr {[row_top $filter_x] - [macro_height $inst]}]
    put_macro $inst $filter_x $filter_y R0
    set filter_x [expr {$filter_x + [macro_width $inst] + $table_channel}]
}
