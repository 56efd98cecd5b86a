# Trunk pre-drivers

# Bypass the tree's pre-drivers at the top of the tree: a buffer within
# TRUNK_BYPASS_LEVELS cells of the clk port that drives a single tree buffer
# placed within TRUNK_BYPASS_REACH um of it. Such a cell only shields the
# root net from a large trunk driver's input, and it delays every register
# behind it by 20 to 35 ps at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bypass_levels $::env(TRUNK_BYPASS_LEVELS)
set bypass_reach $::env(TRUNK_BYPASS_REACH)

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Walk the top levels of the tree from the clk port
set root_net [[$block findBTerm clk] getNet]
set current [list $root_net]
set candidates {}
for {set level 1} {$level <= $bypass_levels} {incr level} {
    set next {}
    foreach net $current {
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [output_iterm $inst]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend next [$output getNet]
            if {$level > 1} {
                lappend candidates $inst
            }
        }
    }
    set current $next
}

# Bypass each candidate whose one load is a nearby tree buffer
set bypassed 0
foreach inst $candidates {
    set output [output_iterm $inst]
    set out_net [$output getNet]
    set loads [net_loads $out_net]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {![string match BUF* [[$load_inst getMaster] getName]]} continue
    lassign [$inst getLocation] x0 y0
    lassign [$load_inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance > $bypass_reach} continue
    set name [$inst getName]
    set in_net [[$inst findITerm A] getNet]
    $load disconnect
    $load connect $in_net
    [$inst findITerm A] disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr bypassed
    puts [format "cts_trunk: bypassed %s, %.1f um from %s" $name $distance [$load_inst getName]]
}
puts "cts_trunk: $bypassed pre-drivers bypassed in the top $bypass_levels levels"
