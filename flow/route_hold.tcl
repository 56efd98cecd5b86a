# Hold repair on the routed wires

# Sign-off read input-port hold paths of the rectangle up to 7 ps below the
# figures that the repair after global routing aimed at, because the
# routed wires of the scan inputs differ from their global routes. Time the
# routed wires as sign-off extracts them, and buffer the endpoints still
# below the margin.
set block [ord::get_db_block]
set margin $::env(ROUTED_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "route_hold: routed wires extracted, repair margin $margin ps"
report_worst_slack -min -digits 1

# Note the cells and their masters before repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Buffer the endpoints below the margin
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0 -skip_pin_swap

# Place the new and resized cells alone
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
        continue
    }
    dict set changed $name 1
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}

# Route again every net on a new or resized cell
set nets {}
if {[info exists changed]} {
    foreach name [dict keys $changed] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route_hold: [expr {[info exists changed] ? [dict size $changed] : 0}] cells added or resized, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args
check_placement -verbose
