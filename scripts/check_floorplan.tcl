# Floorplan and scan check

set failures 0
proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}
proc note {message} {
    puts "check_floorplan: $message"
}
proc finish {} {
    if {$::failures} {
        puts "check_floorplan: FAIL ($::failures failures)"
        exit 1
    }
    puts "check_floorplan: PASS"
    exit 0
}

# Check the inputs
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
set layout_file [expr {[info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : "flow/layout_main.mk"}]
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    fail "no readable DEF (set DEF to a placed or routed DEF)"
    finish
}
if {![file readable $config]} {
    fail "no flow settings at $config"
    finish
}
if {![file readable $layout_file]} {
    fail "no layout settings at $layout_file"
    finish
}
set def_file $::env(DEF)

# Read the kit's views and the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_kinds {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_KINDS)]} {
    set macro_kinds $::env(MACRO_KINDS)
}
foreach kind $macro_kinds {
    read_lef $lef_dir/$kind.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
note "read DEF $def_file"

# Read the flow settings, then the layout's
set settings {}
foreach file [list $config $layout_file] {
    set stream [open $file]
    set text [string map [list \\\n " "] [read $stream]]
    close $stream
    foreach line [split $text \n] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "$name is not set in $::config or $::layout_file"
        return ""
    }
    return [dict get $::settings $name]
}
set shape [setting OUTLINE_SHAPE]
set width [setting OUTLINE_WIDTH]
set height [setting OUTLINE_HEIGHT]
note "layout settings $layout_file ($shape outline, $width x $height um)"
if {$shape ni {L rect}} {
    fail "OUTLINE_SHAPE is '$shape', neither L nor rect"
    finish
}
if {![string is double -strict $width] || ![string is double -strict $height]} {
    fail "OUTLINE_WIDTH and OUTLINE_HEIGHT are '$width' and '$height', not sizes in um"
    finish
}

# Find the die from the DEF's outline
set stream [open $def_file]
set head [read $stream 200000]
close $stream
if {![regexp {DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);} $head -> outline]} {
    fail "no DIEAREA in $def_file"
    finish
}
set points [regexp -all -inline -- {-?\d+} $outline]
set xs {}
set ys {}
foreach {x y} $points {
    lappend xs $x
    lappend ys $y
}
set die_x0 [tcl::mathfunc::min {*}$xs]
set die_y0 [tcl::mathfunc::min {*}$ys]
set die_x1 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::max {*}$ys]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set found {}
foreach {x y} $points {
    lappend found "$x $y"
}

# Check the L: a box with its north-east quadrant cut out
if {$shape eq "L"} {
    set mid_x [expr {($die_x0 + $die_x1) / 2}]
    set mid_y [expr {($die_y0 + $die_y1) / 2}]
    set expected [lsort [list "$die_x0 $die_y0" "$die_x1 $die_y0" "$die_x1 $mid_y" "$mid_x $mid_y" "$mid_x $die_y1" "$die_x0 $die_y1"]]
    if {[llength $points] != 12 || [lsort $found] ne $expected} {
        fail "outline is not a box with its north-east quadrant cut out: $outline"
        finish
    }
    note [format "outline %.2f x %.2f um, notch from (%.2f, %.2f)" [expr {$die_width / $dbu}] \
        [expr {$die_height / $dbu}] [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}]]
}

# Check the rectangle: two corners, or four in order around it
if {$shape eq "rect"} {
    set point_count [llength $found]
    set corners [lsort [list "$die_x0 $die_y0" "$die_x1 $die_y0" "$die_x1 $die_y1" "$die_x0 $die_y1"]]
    set plain [expr {$die_width > 0 && $die_height > 0 && ($point_count == 2 \
        || ($point_count == 4 && [lsort $found] eq $corners))}]
    if {$point_count == 4} {
        for {set index 0} {$index < 4} {incr index} {
            lassign [lindex $found $index] ax ay
            lassign [lindex $found [expr {($index + 1) % 4}]] bx by
            if {$ax != $bx && $ay != $by} {
                set plain 0
            }
        }
    }
    if {!$plain} {
        fail "outline is not a rectangle: $outline"
        finish
    }
    set ratio [expr {double($die_width) / $die_height}]
    note [format "outline %.2f x %.2f um, width over height %.3f, no notch" [expr {$die_width / $dbu}] \
        [expr {$die_height / $dbu}] $ratio]
    if {abs($ratio / 1.5 - 1.0) > 0.02} {
        fail [format "width over height is %.3f, not 1.5 within 2%%" $ratio]
    }

    # Corners on the site grid across and the row grid up
    set site_width [expr {round(0.054 * $dbu)}]
    set row_height [expr {round(0.27 * $dbu)}]
    foreach x [list $die_x0 $die_x1] {
        if {$x % $site_width} {
            fail [format "die edge at x %.3f um is off the 0.054 um site grid" [expr {$x / $dbu}]]
        }
    }
    foreach y [list $die_y0 $die_y1] {
        if {$y % $row_height} {
            fail [format "die edge at y %.3f um is off the 0.27 um row grid" [expr {$y / $dbu}]]
        }
    }
}

# Check the die's size against the settings
if {abs($die_width - $width * $dbu) > 1 || abs($die_height - $height * $dbu) > 1} {
    fail [format "die is %.3f x %.3f um, the settings give %s x %s um" [expr {$die_width / $dbu}] \
        [expr {$die_height / $dbu}] $width $height]
}

# Derive the core from the rows' box, for the L less the notch inside the die's margin
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die_notch ""
set core_notch ""
if {$shape eq "L"} {
    set margin_x [expr {[$core xMin] - $die_x0}]
    set margin_y [expr {[$core yMin] - $die_y0}]
    set core_notch [list [expr {$mid_x - $margin_x}] [expr {$mid_y - $margin_y}] [$core xMax] [$core yMax]]
    set core_area [expr {(double([$core dx]) * [$core dy] - double([lindex $core_notch 2] - [lindex $core_notch 0]) \
        * ([lindex $core_notch 3] - [lindex $core_notch 1])) / $dbu / $dbu}]
    set die_notch [list $mid_x $mid_y $die_x1 $die_y1]
    note [format "L-shaped core %.1f um2" $core_area]
} else {
    note [format "rectangular core %.1f um2" $core_area]
}

# Box helpers
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] \
            || [string match DECAP* [$master getName]]} {
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
}

# Utilization
# A placed layout still grows through the clock tree and timing repair, so
# it is held to a wide band, and a routed one to the 53% target within five
# points.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$routed} {
    set band {48.0 58.0}
} else {
    set band {40.0 60.0}
}
note [format "utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2; target 53%% when routed, band %.0f to %.0f%% for this %s layout)" \
    $utilization $cell_area $macro_area {*}$band [expr {$routed ? "routed" : "placed"}]]
if {$utilization < [lindex $band 0] || $utilization > [lindex $band 1]} {
    fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization {*}$band]
}

# Macro halos and the notch
set halo_x [expr {[setting MACRO_ROWS_HALO_X] eq "" ? 0 : [setting MACRO_ROWS_HALO_X]}]
set halo_y [expr {[setting MACRO_ROWS_HALO_Y] eq "" ? 0 : [setting MACRO_ROWS_HALO_Y]}]
if {$halo_x < 2 || $halo_y < 2} {
    fail "macro halo in the settings is $halo_x x $halo_y um, below 2 um"
}
set halo [expr {round(2.0 * $dbu)}]
set in_halo 0
set in_notch 0
foreach inst $cells {
    set box [box_of $inst]
    if {$die_notch ne "" && [overlaps $box $die_notch]} {
        incr in_notch
        if {$in_notch <= 5} { fail "cell [$inst getName] lies in the notch" }
    }
    foreach macro $macros {
        lassign [box_of $macro] x0 y0 x1 y1
        if {[overlaps $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
            incr in_halo
            if {$in_halo <= 5} { fail "cell [$inst getName] lies within 2 um of [$macro getName]" }
        }
    }
}
foreach macro $macros {
    if {$die_notch ne "" && [overlaps [box_of $macro] $die_notch]} {
        incr in_notch
        fail "macro [$macro getName] lies in the notch"
    }
}
if {$shape eq "L"} {
    note "[llength $cells] cells and [llength $macros] macros: $in_halo in a 2 um halo, $in_notch in the notch"
} else {
    note "[llength $cells] cells and [llength $macros] macros: $in_halo in a 2 um halo, no notch to check"
}

# Macro orientation
# Fakeram pins sit on the left edge of the LEF view, so R0 puts them west and
# MY east. The side with the pins must face at least 10 um of free core.
set room [expr {round(10.0 * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    lassign [box_of $macro] x0 y0 x1 y1
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
        incr pin_count
    }
    set side [expr {$pin_count && $pin_x / $pin_count < ($x0 + $x1) / 2.0 ? "west" : "east"}]
    if {$orient ni {R0 MY}} {
        fail "macro $name is $orient, not R0 or MY"
        continue
    }
    if {($orient eq "R0") != ($side eq "west")} {
        fail "macro $name is $orient with its pins $side, against the fakeram view"
    }
    # Measure free core in front of the pin edge, up to the core's edge or the next macro
    set reach [expr {$side eq "west" ? $x0 - [$core xMin] : [$core xMax] - $x1}]
    if {$shape eq "L" && $side eq "east" && $y1 > [lindex $core_notch 1]} {
        set reach [expr {[lindex $core_notch 0] - $x1}]
    }
    foreach other $macros {
        if {$other eq $macro} continue
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$oy0 >= $y1 || $oy1 <= $y0} continue
        if {$side eq "west" && $ox1 <= $x0} { set reach [expr {min($reach, $x0 - $ox1)}] }
        if {$side eq "east" && $ox0 >= $x1} { set reach [expr {min($reach, $ox0 - $x1)}] }
    }
    note [format "macro %s: %s, pins %s, %.1f um of core in front of them" $name $orient $side [expr {$reach / $dbu}]]
    if {$reach < $room} {
        fail [format "macro %s has only %.1f um in front of its pins" $name [expr {$reach / $dbu}]]
    }
}
if {[llength $macros] != 9} {
    fail "[llength $macros] macros, not nine"
}

# TLB channel, where the settings give its width: both ways on the core's
# south edge, their pin edges facing each other across the channel
if {[dict exists $settings TLB_CHANNEL]} {
    set channel [dict get $settings TLB_CHANNEL]
    set edge_tolerance [expr {round(0.5 * $dbu)}]
    set ways {}
    foreach macro $macros {
        if {[string match *u_tlb*u_ways_* [$macro getName]]} {
            lappend ways [list [lindex [box_of $macro] 0] $macro]
        }
    }
    if {[llength $ways] != 2} {
        fail "[llength $ways] TLB way macros, not two"
    } else {
        lassign [lsort -integer -index 0 $ways] west east
        set west [lindex $west 1]
        set east [lindex $east 1]
        foreach macro [list $west $east] {
            if {[lindex [box_of $macro] 1] - [$core yMin] > $edge_tolerance} {
                fail [format "TLB way %s is %.2f um above the core's south edge" [$macro getName] \
                    [expr {([lindex [box_of $macro] 1] - [$core yMin]) / $dbu}]]
            }
        }
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            fail "TLB ways are [$west getOrient] and [$east getOrient] from west to east, not MY and R0 facing the channel"
        }
        set gap [expr {([lindex [box_of $east] 0] - [lindex [box_of $west] 2]) / $dbu}]
        note [format "TLB channel %.2f um between the ways, the settings ask for %s um" $gap $channel]
        if {abs($gap - $channel) > 0.1} {
            fail [format "TLB channel is %.2f um, the settings ask for %s um" $gap $channel]
        }
    }
}

# Pin sides
set sides [setting PIN_SIDES]
set known [expr {$shape eq "L" ? {west south north_east notch_west notch_south} : {west south north_east}}]
if {[llength $sides] % 2} {
    fail "PIN_SIDES does not pair every pattern with a side: $sides"
}
foreach {pattern side} $sides {
    if {$side ni $known} {
        fail "PIN_SIDES puts $pattern on $side, which the $shape outline does not have"
    }
}
set tolerance [expr {round(0.5 * $dbu)}]
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    if {$want eq ""} {
        fail "port $name has no side assigned"
        continue
    }
    set box [$bterm getBBox]
    if {![llength [$bterm getBPins]] || [$box dx] <= 0} {
        fail "port $name is not placed"
        continue
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch $want {
        west { set ok [expr {$x0 - $die_x0 <= $tolerance}] }
        south { set ok [expr {$y0 - $die_y0 <= $tolerance}] }
        north_east { set ok [expr {$die_y1 - $y1 <= $tolerance && $x0 - $die_x0 >= $die_width / 2.0}] }
        notch_west { set ok [expr {abs($x1 - $mid_x) <= $tolerance && $y0 >= $mid_y}] }
        notch_south { set ok [expr {abs($y1 - $mid_y) <= $tolerance && $x0 >= $mid_x}] }
        default { set ok 0 }
    }
    if {!$ok} {
        fail [format "port %s at (%.2f, %.2f) is not on the %s edge" $name [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $want]
    }
    if {$shape eq "rect" && $die_x1 - $x1 <= $tolerance} {
        fail [format "port %s at (%.2f, %.2f) is on the east edge" $name [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
    }
    dict incr counts $want
}
note "ports by edge: $counts"

# Scan chains
# Follow each chain from its scan_in port over SI pins, through any buffers
# and inverters that placement repair put on the way, to its scan_out port.
proc repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            lappend sinks [list flop $inst 0]
        } elseif {[repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set inverts [regexp {^(INV|CKINV)} [$master getName]]
                    foreach sink [scan_sinks [$output getNet]] {
                        lappend sinks [lreplace $sink 2 2 [expr {[lindex $sink 2] ^ $inverts}]]
                    }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName] 0]
        }
    }
    return $sinks
}
set chain_count 16
set lengths {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set end ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set end "[llength $sinks] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $sinks 0] kind item inverts
        incr inversions $inverts
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[dict exists $on_chain [$item getName]]} {
            set end "a loop at [$item getName]"
            break
        }
        dict set on_chain [$item getName] $chain
        incr length
        incr inversions
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "no net at [$item getName]/QN"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $end after $length flops"
    }
    lappend lengths $length
    note "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "non-inverting"}], ends at $end"
}

# Every scan flop on a chain, balanced, and the reset synchronizers and
# spare flops off them
set scan_flops 0
foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *reset_sync*stage?_q* $name]} {
        if {[dict exists $on_chain $name] || [string match SDFH* $master]} {
            fail "synchronizer flop $name is a scan flop or on a chain"
        }
        continue
    }
    if {[string match spare_* $name]} {
        if {[dict exists $on_chain $name]} {
            fail "spare cell $name is on a chain"
        }
        continue
    }
    if {[regexp {^(DFF|SDF|ASYNC)} $master] && ![string match SDFH* $master]} {
        fail "flop $name is $master, not a scan flop"
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $on_chain $name]} {
            fail "scan flop $name is on no chain"
        }
    }
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    note "[dict size $on_chain] of $scan_flops scan flops on [llength $lengths] chains, lengths differ by $spread"
    if {$spread > 1} {
        fail "chain lengths differ by $spread flops"
    }
}
if {[llength $lengths] != $chain_count} {
    fail "[llength $lengths] chains traced, not $chain_count"
}

# Routing layers
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer ne "M7"} {
    fail "MAX_ROUTING_LAYER is '$top_layer', not M7"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_nets 0
set wired_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    $decoder begin $wire
    set high 0
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            set high 1
        }
    }
    if {$high} {
        incr high_nets
        if {$high_nets <= 5} { fail "signal net [$net getName] has wires above M7" }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "special wire of signal net [$net getName] on [$layer getName]"
            }
        }
    }
}
if {$wired_nets} {
    note "$wired_nets routed signal nets, $high_nets with wires above M7"
} else {
    note "no signal wires yet: routing layers checked in the settings only"
}

finish
