# Clock tree completion and repair

set block [ord::get_db_block]

# Bypass the trunk's pre-drivers where the layout's settings ask for it
if {[info exists ::env(TRUNK_BYPASS_LEVELS)] && $::env(TRUNK_BYPASS_LEVELS) > 0} {
    source [file join [file dirname [info script]] cts_trunk.tcl]
}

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

# Move a cell to the nearest place outside a set of boxes (in um), but
# not into the L's notch
proc move_out {inst boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set half_width [expr {double([$die xMax]) / $dbu / 2.0}]
    set half_height [expr {double([$die yMax]) / $dbu / 2.0}]
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set step 0.6
    set best ""
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        foreach candidate [list [list [expr {$left - $step}] $y] [list [expr {$right + $step}] $y] \
            [list $x [expr {$bottom - $step}]] [list $x [expr {$top + $step}]]] {
            lassign $candidate cx cy
            if {$::env(OUTLINE_SHAPE) eq "L" && $cx > $half_width && $cy > $half_height} continue
            set inside 0
            foreach other $boxes {
                lassign $other l b r t
                if {$cx >= $l && $cx <= $r && $cy >= $b && $cy <= $t} { set inside 1 }
            }
            if {$inside} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
    }
    if {$best eq ""} {
        return 0
    }
    $inst setLocation [expr {round([lindex $best 1] * $dbu)}] [expr {round([lindex $best 2] * $dbu)}]
    return 1
}

# Move the tree's buffers out of the layout's hot spot (HOT_SPOT, in its
# settings), where the tracker loop draws the most current: the L's inner
# corner or the rectangle's north edge, east half. The hot spot is a point
# of the die's edge; the boxes start at the core's edge in front of it, and
# reach HOT_SPOT_REACH into the core. A placement blockage during the tree
# step would also have evicted the loop's own logic when the tree was
# legalized, and the evicted cells crowded the router's tracks beside the
# corner.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {double([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / $dbu}]
set corner_x [expr {[lindex $::env(HOT_SPOT) 0] - $margin}]
set corner_y [expr {[lindex $::env(HOT_SPOT) 1] - $margin}]
set reach $::env(HOT_SPOT_REACH)
set corner_boxes [list \
    [list [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] [expr {$corner_x + $reach}] $corner_y]]
if {$::env(OUTLINE_SHAPE) eq "L"} {
    lappend corner_boxes [list [expr {$corner_x - $reach}] $corner_y $corner_x [expr {$corner_y + $reach}]]
}
set moved 0
if {![info exists ::env(INNER_CORNER_MEASURES)] || $::env(INNER_CORNER_MEASURES)} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        incr moved [move_out $inst $corner_boxes]
    }
}
puts [format "cts_post: %d tree buffers moved %.0f um clear of the hot spot at %.2f %.2f" \
    $moved $reach $corner_x $corner_y]

# Ungated clock buffer of the root's tree that drives registers, nearest to
# a point
proc nearest_leaf_buffer {x y root} {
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
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Give each SRAM clock pin a buffer of its own, a twin of the nearest leaf
# buffer of the register tree, fed one level above that leaf. Hung on the
# leaf's net itself, the macro's pin and wire delayed the macro by up to
# 90 ps and the leaf's registers by up to 75 ps. Fed from the leaf's own
# input, the twin and its wire to the macro's pin still came up to 24 ps
# after the latest register, which took the skew over all sinks to 93 ps.
set count 0
foreach entry $::macro_clock_pins {
    lassign $entry name root
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set leaf [nearest_leaf_buffer $x $y $root]
    if {$leaf eq ""} {
        $pin connect [$block findNet $root]
        puts "cts_post: $name clock straight from $root"
        continue
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    set feed [[$leaf findITerm A] getNet]
    set parent ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    if {$parent ne "" && [string match clkbuf* [$parent getName]]} {
        set feed [[$parent findITerm A] getNet]
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts_post: $name clock from [$buffer getName], twin of [$leaf getName]"
    incr count
}
global_connect
detailed_placement

# Stitch the chains again, now keyed by the tree's leaves
source [file join [file dirname [info script]] scan_stitch.tcl]

# Give the trunks, the clock nets from the port or a tree buffer that drive
# tree buffers alone, their non-default rule. A clock gate's net to the
# buffers behind it is short and stays on the default rule.
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set buffers 0
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
            continue
        }
        incr loads
        if {[string match clkbuf* [[$iterm getInst] getName]]} { incr buffers }
    }
    if {!$gated && $loads > 0 && $loads == $buffers} {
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

# Even out the tree around the macros' new buffers, where the tool set
# gives a balancing step
if {[info exists ::env(TREE_BALANCE_TCL)]} {
    source $::env(TREE_BALANCE_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose
