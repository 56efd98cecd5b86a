# Scan flop swap and clock gate test enables

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Replace a cell by another master under the same name, keeping its nets
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    return $new
}

# Swap every DFFHQN for its SDFH twin, but for the reset synchronizers,
# whose first stage takes an asynchronous input and stays off the chains
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[string match *reset_sync*stage?_q* $name]} {
        incr kept
        continue
    }
    set new [replace_master $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    [$new findITerm SE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops, $kept synchronizer flops kept"

# Tie the test enable of every clock gate to scan_en, so that the shift mode
# opens them all
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && $net ne "" && [$net getName] eq [$scan_en getName]} continue
    $enable disconnect
    $enable connect $scan_en
    incr retied
}
puts "scan_swap: $retied clock gates tied to scan_en"

# Remove tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$iterm isInputSignal]} continue
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan_swap: $removed unused tie cells removed"
