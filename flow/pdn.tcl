# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps sit on a 50 um grid at the centres of its squares, VDD and VSS in a
# checkerboard. M8 and M9 carry only power, so they get dense straps: a
# VSS and VDD pair every 6.25 um, eight to a bump pitch, with VSS 1.5 um
# before a bump's centre and VDD 1.625 um after. Every 16 um bump pad then
# lies over three straps of its own net in each direction and feeds the
# grid at their nine crossings. M8 and M9 have M7's sheet resistance
# (0.4 ohm a square), so the current needs many straps there. Strap
# offsets count to the strap's centre.
set bump_pitch 50.0
set top_pitch 6.25
set vss_offset -1.5
set pair_gap 3.125
set top_width 1.6
set top_spacing [expr {$pair_gap - $top_width}]
set top_x_offset [expr {fmod($bump_pitch / 2.0 + $vss_offset - $core_x, $top_pitch)}]
set top_y_offset [expr {fmod($bump_pitch / 2.0 + $vss_offset - $core_y, $top_pitch)}]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset $top_y_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset $top_x_offset

# Add M7 straps at the layout's hot spot (HOT_SPOT, in its settings), where
# the tracker loop and its clock buffers draw the most current: the L's
# inner corner, next to a notch without bumps, or the rectangle's north
# edge, east half. They fill the gaps of the regular pitch over
# HOT_SPOT_SPAN either side of the hot spot's x.
set hot_x [lindex $::env(HOT_SPOT) 0]
set corner_span $::env(HOT_SPOT_SPAN)
set corner_m7_first [expr {ceil(($hot_x - $corner_span - $core_x - 1.0) / 10.8) * 10.8 + 1.0 + 5.4}]
if {![info exists ::env(INNER_CORNER_MEASURES)] || $::env(INNER_CORNER_MEASURES)} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 \
        -offset $corner_m7_first -number_of_straps [expr {int(2 * $corner_span / 10.8)}]
}

# Add M5 straps in the gaps of the regular pitch where the virus run's
# drop peaked: in the channels along the north and south edges between two
# macros, or between a macro and the outline, where clock buffers sit far
# from their rail's bumps. A strong cell draws its
# current along the thin M1 and M2 rails to the nearest M5 via stack, so
# halving that distance is what lowers its drop. The straps run the whole
# height, so the channel west of the candidate queue also serves the fill
# bus's flops along the west edge. The TLB's 24 um channel gets none: the
# way compare there is the router's tightest area, and straps in it
# overflowed the global router.
set channel_width 20.0
set m5_pitch 5.4
set m5_half_offset [expr {0.300 + $m5_pitch / 2.0}]
proc add_m5_straps {from to pitch offset core_x} {
    set first [expr {ceil(($from - $core_x - $offset) / $pitch) * $pitch + $offset}]
    set count [expr {int(floor(($to - $core_x - 0.4 - $first) / $pitch)) + 1}]
    if {$count < 1} {
        return 0
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
        -offset $first -number_of_straps $count
    return $count
}
set core_right [expr {$width - $core_x}]
if {$::env(OUTLINE_SHAPE) eq "L"} {
    set north_end [list -1 [expr {$half_width - $core_x}] $core_right]
} else {
    set north_end [list -1 $core_right $width]
}
set spans [dict create \
    north [list [list -1 -1 $core_x] $north_end] \
    south [list [list -1 -1 $core_x] [list -1 $core_right $width]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set span [list [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    if {double([$box yMin]) / $dbu < $core_y + 1.0} {
        dict lappend spans south $span
    } elseif {double([$box yMax]) / $dbu > $height - $core_y - 1.0} {
        dict lappend spans north $span
    }
}
foreach edge {north south} {
    set sorted [lsort -real -index 1 [dict get $spans $edge]]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap_from [lindex $sorted [expr {$i - 1}] 2]
        set gap_to [lindex $sorted $i 1]
        if {$gap_to - $gap_from > $channel_width || $gap_to - $gap_from < 1.0} continue
        set count [add_m5_straps $gap_from $gap_to $m5_pitch $m5_half_offset $core_x]
        puts [format "pdn: %d M5 strap pairs added in the %s channel from %.2f to %.2f um" \
            $count $edge $gap_from $gap_to]
    }
}
# Vias between the layers. The kit's spacing rules want wider cut pitches
# than pdngen's default arrays from M6 up.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: the fakeram supply pins are M4 straps, joined by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} \
    -cells $::env(MACRO_KINDS)
add_pdn_connect -grid sram -layers {M4 M5}
