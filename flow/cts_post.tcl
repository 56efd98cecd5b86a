# Clock tree completion and repair

set block [ord::get_db_block]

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

# Lift the inner corner's blockage, which served the tree step alone
foreach blockage $::corner_blockages {
    odb::dbBlockage_destroy $blockage
}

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
# buffer of the register tree fed from the same net. Hung on the leaf's
# net itself, the macro's pin and wire delayed the macro by up to 90 ps and
# the leaf's registers by up to 75 ps.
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
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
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

# Even out the tree around the macros' new buffers, where the tool set
# gives a balancing step
if {[info exists ::env(TREE_BALANCE_TCL)]} {
    source $::env(TREE_BALANCE_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose
