# Pins by edge and interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]

source [file join [file dirname [info script]] pin_procs.tcl]

# Place pins on a notch edge, which has the die on its far side. The router
# counts the notch as an obstruction, so these pins stand back from it by
# the spacing that M4 and M5 need beside wide metal.
set ::notch_gap 0.096
proc spread_pins_inward {names layer side edge from to} {
    global pin_depth notch_gap
    spread_pins $names $layer $side [expr {$edge - $pin_depth - $notch_gap}] $from $to
}

# West edge: fill observation, over the whole height but the corners
set corner_keepout 5.0
spread_pins [ports_of {fill_valid fill_sig* fill_vpage* fill_paddr* fill_data*}] \
    M4 west 0.0 $corner_keepout [expr {$height - $corner_keepout}]

# Notch, west-facing edge: demand monitor
spread_pins_inward [ports_of {dmd_valid dmd_line*}] M4 west $half_width \
    [expr {$half_height + $corner_keepout}] [expr {$height - $corner_keepout}]

# Notch, south-facing edge: prefetch requests, near the inner corner
spread_pins_inward [ports_of {pf_valid pf_ready pf_line*}] M5 south $half_height \
    [expr {$half_width + $corner_keepout}] [expr {$half_width + $corner_keepout + 30.0}]

# South edge, east of the middle: clock, control port and resets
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
