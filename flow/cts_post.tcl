# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Whether a net hangs on the root net through buffers alone, so that no
# clock gate lies between them
proc under_root {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Net of an ungated clock buffer of the root's tree that drives registers,
# nearest to a point
proc nearest_leaf_net {x y root} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "" || $output eq "NULL"} continue
        set drives_register 0
        foreach load [$output getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set drives_register 1
                break
            }
        }
        if {!$drives_register || ![under_root $output $root]} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $output
            set best_distance $distance
        }
    }
    return $best
}

# Hang each SRAM clock pin on the leaf of the register tree nearest to it,
# so that the macros are clocked with their registers
foreach entry $::macro_clock_pins {
    lassign $entry name root
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set leaf [nearest_leaf_net $x $y $root]
    if {$leaf eq ""} {
        set leaf [$block findNet $root]
    }
    $pin connect $leaf
    puts "cts_post: $name clock from $root on [$leaf getName]"
}

# Move clock buffers out of a square around the notch's inner corner, where
# the tracker loop draws the most current: those under the notch go south,
# the others west or south, whichever is nearer
set die [$block getDieArea]
set corner_x [expr {[$die xMax] / 2}]
set corner_y [expr {[$die yMax] / 2}]
set reach [expr {round(12.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $corner_x) >= $reach || abs($y - $corner_y) >= $reach} continue
    if {$x >= $corner_x || ($y < $corner_y && $corner_y - $y < $corner_x - $x)} {
        set y [expr {$corner_y - $reach}]
    } else {
        set x [expr {$corner_x - $reach}]
    }
    $inst setLocation $x $y
    incr moved
}
puts "cts_post: $moved clock buffers moved out of the inner corner"
detailed_placement

# Stitch the chains again, now keyed by the tree's leaves
source [file join [file dirname [info script]] scan_stitch.tcl]

# Give the trunks, the clock nets that drive tree buffers alone, their
# non-default rule
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[string match clkbuf* [[$iterm getInst] getName]]} { incr buffers }
    }
    if {$loads > 0 && $loads == $buffers} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "cts_post: $trunks clock trunk nets on the double rule"

# Read the constraints again, now that port budgets can count from the
# tree's mean arrival
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
