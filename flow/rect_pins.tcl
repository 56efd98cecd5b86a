# Pins by edge and interface: the rectangular outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set half_width [expr {$width / 2.0}]

source [file join [file dirname [info script]] pin_procs.tcl]

# West edge: fill observation, over the whole height but the corners. The
# edge is 139 um long, so the 597 pins stand 0.217 um apart on M4.
set corner_keepout 5.0
spread_pins [ports_of {fill_valid fill_sig* fill_vpage* fill_paddr* fill_data*}] \
    M4 west 0.0 $corner_keepout [expr {$height - $corner_keepout}]

# North edge, east half: the demand monitor from the middle, then the
# prefetch requests. The recent-prefetch table that the demand monitor
# looks up lies west of them along the same edge, and the issue filter and
# request queue east of them.
set dmd_from [expr {$half_width + 4.0}]
set dmd_to [expr {$dmd_from + 30.0}]
set pf_from [expr {$dmd_to + 4.0}]
set pf_to [expr {$pf_from + 30.0}]
spread_pins [ports_of {dmd_valid dmd_line*}] M5 north $height $dmd_from $dmd_to
spread_pins [ports_of {pf_valid pf_ready pf_line*}] M5 north $height $pf_from $pf_to

# South edge, at the middle: clock, control port and resets; the AXI4-Lite
# port in the east part, in front of control, BIST and counters
set clock_x [expr {$half_width + 0.012 - fmod($half_width, 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$::pin_depth / 2.0}]] \
    -pin_size [list 0.024 $::pin_depth]
spread_pins [ports_of {ctrl_phase rst_n ctrl_rst_n}] M5 south 0.0 \
    [expr {$half_width + 1.0}] [expr {$half_width + 4.0}]
spread_pins [ports_of {axi_aw* axi_w* axi_b* axi_ar* axi_r*}] M5 south 0.0 \
    [expr {$half_width + 0.625 * $half_width}] [expr {$width - $corner_keepout}]

# South edge, west of the middle: TLB request and response, then test.
# These are placed with the macros (flow/pins_south.tcl), in the stretches
# that the macros on the south edge leave free.
