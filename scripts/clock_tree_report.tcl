# Clock tree structure and insertion delay

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}
proc histogram {counts} {
    set bins {}
    foreach count $counts {
        dict incr bins $count
    }
    set text {}
    foreach bin [lsort -integer [dict keys $bins]] {
        lappend text "$bin:[dict get $bins $bin]"
    }
    return [join $text " "]
}
proc spread {values} {
    if {$values eq ""} {
        return "none"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [format "min %.1f mean %.1f max %.1f" [lindex $sorted 0] $mean [lindex $sorted end]]
}
proc routed_length {decoder wire} {
    $decoder begin $wire
    set length 0
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) \
                    + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return $length
}

# Check the inputs
foreach variable {DEF SPEF} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail "no readable $variable (set DEF to a routed layout and SPEF to its parasitics)"
    }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
    fail "CORNER is $corner, not slow, typical or fast"
}
set tag [dict get {slow SS typical TT fast FF} $corner]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "build/constraints/1200/func.sdc"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_kinds {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_KINDS)] && $::env(MACRO_KINDS) ne ""} {
    set macro_kinds $::env(MACRO_KINDS)
}
if {![file readable $sdc_file]} {
    fail "no readable constraints at $sdc_file"
}
foreach kind $macro_kinds {
    if {![file readable $kit_dir/$kind.lib]} {
        fail "no macro Liberty at $kit_dir/$kind.lib (make kit)"
    }
}

# Read the corner's views and the layout
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach kind $macro_kinds {
    read_liberty $kit_dir/$kind.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach kind $macro_kinds {
    read_lef $platform/lef/$kind.lef
}
read_def $::env(DEF)
puts "clock_tree: read $::env(DEF)"

# Refuse a layout without a tree: the clock port then drives the sinks itself
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set root_term [$block findBTerm clk]
if {$root_term eq "NULL" || [$root_term getNet] eq "NULL"} {
    fail "no net on the clk port"
}
set root_net [get_nets [[$root_term getNet] getName]]
set root_loads [llength [[$root_term getNet] getITerms]]
if {$root_loads > 16} {
    fail "no clock tree yet: clk drives $root_loads pins directly"
}

# Walk the tree level by level. A net's level is the number of tree cells
# between it and the port, and each net remembers its nearest clock gate.
set levels {}
set net_level [dict create [get_full_name $root_net] 0]
set net_gate [dict create [get_full_name $root_net] ""]
set current [list $root_net]
set level 0
set seen {}
set gate_flops {}
set gate_macros {}
set gate_enables {}
set register_pins {}
set macro_pins {}
set leaf_sinks {}
set other_logic {}
set decoder [odb::dbWireDecoder]
while {$current ne ""} {
    set next {}
    set wire_length 0
    set unrouted 0
    foreach net $current {
        set net_name [get_full_name $net]
        set gate [dict get $net_gate $net_name]
        set wire [[sta::sta_to_db_net $net] getWire]
        if {$wire eq "NULL"} {
            incr unrouted
        } else {
            incr wire_length [routed_length $decoder $wire]
        }
        set sinks 0
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
                lappend register_pins [list $pin $level]
                incr sinks
                if {$gate ne ""} {
                    dict incr gate_flops $gate
                }
                continue
            }
            if {[string match fakeram7_* $master]} {
                lappend macro_pins [list $pin $level]
                incr sinks
                if {$gate ne ""} {
                    dict incr gate_macros $gate
                }
                continue
            }
            if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            dict lappend levels [expr {$level + 1}] [list $inst $master $pin]
            set next_gate $gate
            if {[string match ICG* $master]} {
                set next_gate $name
                dict set gate_flops $name 0
                set enable "unconnected"
                foreach gate_pin [get_pins -of_objects $inst] {
                    if {[get_property $gate_pin lib_pin_name] eq "ENA"} {
                        set enable_net [get_nets -quiet -of_objects $gate_pin]
                        if {$enable_net ne ""} {
                            set enable [get_full_name $enable_net]
                        }
                    }
                }
                dict lappend gate_enables $enable $name
            } elseif {![regexp {^(BUF|INV)} $master]} {
                lappend other_logic $name
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set driven [get_nets -quiet -of_objects $output]
                if {$driven eq ""} continue
                dict set net_level [get_full_name $driven] [expr {$level + 1}]
                dict set net_gate [get_full_name $driven] $next_gate
                lappend next $driven
            }
        }
        if {$sinks > 0} {
            dict lappend leaf_sinks $level $sinks
        }
    }
    dict set wire_lengths $level [expr {double($wire_length) / $microns}]
    dict set net_counts $level [llength $current]
    dict set unrouted_counts $level $unrouted
    set current $next
    incr level
}
if {[dict size $levels] == 0} {
    fail "no clock tree: clk reaches no buffer or gate"
}
set total_length [tcl::mathop::+ {*}[dict values $wire_lengths]]
if {$total_length <= 0.0} {
    fail "the clock nets have no routed wires in $::env(DEF)"
}

# Report the structure
puts "clock_tree: wire length sums the point-to-point segments of each clock net's routed wire, vias and patches left out"
set tree_cells 0
for {set level 0} {$level < [dict size $wire_lengths]} {incr level} {
    set buffers {}
    set gates 0
    if {[dict exists $levels $level]} {
        foreach cell [dict get $levels $level] {
            lassign $cell inst master
            if {[string match ICG* $master]} {
                incr gates
            } else {
                dict incr buffers $master
            }
            incr tree_cells
        }
    }
    set masters {}
    foreach master [lsort [dict keys $buffers]] {
        lappend masters "[dict get $buffers $master] $master"
    }
    set leaf_text "no leaf nets"
    if {[dict exists $leaf_sinks $level]} {
        set counts [dict get $leaf_sinks $level]
        set leaf_text "[llength $counts] leaf nets, sinks per net [spread $counts]"
    }
    puts [format "clock_tree: level %d: %d clock gates, buffers %s" $level $gates \
        [expr {$masters eq "" ? "none" : [join $masters ", "]}]]
    puts [format "clock_tree: level %d: %d nets driven, %.1f um routed (%d unrouted), %s" $level \
        [dict get $net_counts $level] [dict get $wire_lengths $level] [dict get $unrouted_counts $level] $leaf_text]
}
set all_sinks {}
dict for {level counts} $leaf_sinks {
    lappend all_sinks {*}$counts
}
puts [format "clock_tree: %d tree cells over %d levels, %.1f um of clock wire" $tree_cells \
    [expr {[dict size $wire_lengths] - 1}] $total_length]
puts "clock_tree: [llength $all_sinks] leaf nets, sinks per leaf net [spread $all_sinks]"
puts "clock_tree: [llength $register_pins] register and [llength $macro_pins] macro clock pins in the tree"
if {$other_logic ne ""} {
    puts "clock_tree: [llength $other_logic] logic cells other than buffers and gates carry the clock: [lrange $other_logic 0 4]"
}

# Report the clock gates
set divider ""
foreach gate [dict keys $gate_flops] {
    if {[string map {\\ {}} $gate] eq "u_clock_div.u_gate.u_cell"} {
        set divider $gate
    }
}
set gate_counts {}
dict for {gate flops} $gate_flops {
    if {$gate ne $divider} {
        lappend gate_counts $flops
    }
}
puts "clock_tree: [dict size $gate_flops] clock gates, [llength $gate_counts] besides the divider's"
puts "clock_tree: flops per gate, direct and behind buffers (flops:gates) [histogram $gate_counts]"
if {$divider ne ""} {
    set macro_count [expr {[dict exists $gate_macros $divider] ? [dict get $gate_macros $divider] : 0}]
    puts "clock_tree: divider gate $divider drives [dict get $gate_flops $divider] flops and $macro_count macros\
        without a further gate"
}
set sharing {}
dict for {enable gates} $gate_enables {
    lappend sharing [llength $gates]
}
puts "clock_tree: [dict size $gate_enables] enable nets, gates per enable (gates:enables) [histogram $sharing]"
set ungated 0
foreach entry $register_pins {
    lassign $entry pin level
    set net [get_nets -of_objects $pin]
    if {[dict get $net_gate [get_full_name $net]] eq ""} {
        incr ungated
    }
}
puts "clock_tree: $ungated ungated flops, reached from clk through buffers alone"

# Time the tree without derates, as clock_skew.tcl does
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(SPEF)
puts "clock_tree: parasitics from $::env(SPEF), $corner corner, no derates"

# Time the whole block once, since pin arrivals read an existing timing graph
report_checks -path_delay max -format end > /dev/null
puts "clock_tree: [llength [all_registers -clock_pins]] register clock pins in the constraints' clocks"

# Take the insertion delay at the registers' clock pins
set arrivals {}
foreach entry $register_pins {
    lassign $entry pin level
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    dict lappend sink_arrivals $level $arrival
}
set macro_arrivals {}
foreach entry $macro_pins {
    lappend macro_arrivals [get_property [lindex $entry 0] arrival_max_rise]
}
puts "clock_tree: $corner insertion delay at [llength $arrivals] register clock pins (ps) [spread $arrivals]"

# Split the registers' insertion delay by their gate, and name the latest
set gated_arrivals {}
set ungated_arrivals {}
set latest {}
foreach entry $register_pins {
    set pin [lindex $entry 0]
    set arrival [get_property $pin arrival_max_rise]
    set gate [dict get $net_gate [get_full_name [get_nets -of_objects $pin]]]
    if {$gate eq ""} {
        lappend ungated_arrivals $arrival
    } else {
        lappend gated_arrivals $arrival
    }
    lappend latest [list $arrival [get_full_name $pin] $gate]
}
puts "clock_tree: $corner insertion delay at [llength $gated_arrivals] gated registers (ps) [spread $gated_arrivals]"
puts "clock_tree: $corner insertion delay at [llength $ungated_arrivals] ungated registers (ps) [spread $ungated_arrivals]"
foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 9] {
    lassign $entry arrival pin gate
    puts [format "clock_tree: late register %s at %.1f ps, gate %s" $pin $arrival [expr {$gate eq "" ? "none" : $gate}]]
}
puts "clock_tree: $corner insertion delay at [llength $macro_arrivals] macro clock pins (ps) [spread $macro_arrivals]"

# Show the delay of each level as the mean arrival at its cells' inputs
set previous ""
foreach level [lsort -integer [dict keys $levels]] {
    set values {}
    foreach cell [dict get $levels $level] {
        set arrival [get_property [lindex $cell 2] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend values $arrival
        }
    }
    if {$values eq ""} {
        fail "no clock arrival at the inputs of level $level"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set step [expr {$previous eq "" ? "" : [format ", %+.1f ps from level %d" [expr {$mean - $previous}] [expr {$level - 1}]]}]
    puts [format "clock_tree: $corner level %d input arrival mean %.1f ps over %d cells%s" $level $mean \
        [llength $values] $step]
    set previous $mean
}
foreach level [lsort -integer [dict keys $sink_arrivals]] {
    puts "clock_tree: $corner registers behind level $level nets, arrival (ps) [spread [dict get $sink_arrivals $level]]"
}

# List the trunk's cells, level by level, down to TRUNK_LEVELS
set trunk_levels [expr {[info exists ::env(TRUNK_LEVELS)] ? $::env(TRUNK_LEVELS) : 0}]
foreach level [lsort -integer [dict keys $levels]] {
    if {$level > $trunk_levels} break
    foreach cell [dict get $levels $level] {
        lassign $cell inst master pin
        set output [get_pins -of_objects $inst -filter "direction == output"]
        set driven [get_nets -quiet -of_objects $output]
        set loads 0
        set length 0.0
        if {$driven ne ""} {
            set loads [llength [get_pins -of_objects $driven -filter "direction == input"]]
            set wire [[sta::sta_to_db_net $driven] getWire]
            if {$wire ne "NULL"} {
                set length [expr {double([routed_length $decoder $wire]) / $microns}]
            }
        }
        puts [format "clock_tree: trunk level %d %s %s in %.1f ps out %.1f ps, %d loads, %.1f um" $level \
            [get_full_name $inst] $master [get_property $pin arrival_max_rise] \
            [get_property $output arrival_max_rise] $loads $length]
    }
}
puts "clock_tree: PASS"
