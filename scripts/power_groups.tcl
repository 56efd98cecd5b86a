# Power of the virus workload by group

set tolerance_pct 1.0
proc fail {message} {
    puts "power_groups: FAIL $message"
    exit 1
}

# Check the sign-off run's inputs
if {![info exists ::env(SIGNOFF_DIR)] || ![file isdirectory $::env(SIGNOFF_DIR)]} {
    fail "no sign-off run folder (set SIGNOFF_DIR to a folder such as build/signoff/glomma_cdp)"
}
set run $::env(SIGNOFF_DIR)
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
if {$macro_libs eq ""} {
    fail "no macro Liberty in $run/power"
}
foreach file [list layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc report.json] {
    if {![file readable $run/$file]} {
        fail "no readable $run/$file"
    }
}
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/glomma_cdp.limits.toml"}]
if {![file readable $limits_file]} {
    fail "no readable $limits_file for the macros' own power"
}

# Read the signed-off figures
set channel [open $run/report.json]
set report [read $channel]
close $channel
foreach figure {power_mw clock_power_mw} {
    if {![regexp "\"$figure\": (\[0-9.eE+-\]+)" $report -> signed($figure)]} {
        fail "no $figure in $run/report.json"
    }
}

# Read the macros' own power, in mW for each instance
set macro_mw {}
set channel [open $limits_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set macro_mw $master $milliwatts
    }
}
close $channel
puts "power_groups: macros' own power from $limits_file:[join [lmap {master milliwatts} $macro_mw {string cat " $master $milliwatts mW"}] ,]"

# Read the typical views, the layout and its parasitics
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/TT.spef
puts "power_groups: read $run/layout/final.odb with TT.spef"

# Take the ports' drivers and loads, then the workload's activity on every pin.
# The activity file fills an array in the ::so namespace, so create it first.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
puts "power_groups: activity from $run/activity/activity.tcl"

# Trace the clock network from the clk port
set clock_cells {}
set clock_nets {}
set register_clock_pins {}
set macro_clock_pins {}
set other_logic {}
set root_term [[ord::get_db_block] findBTerm clk]
if {$root_term eq "NULL" || [$root_term getNet] eq "NULL"} {
    fail "no net on the clk port"
}
set queue [get_nets [[$root_term getNet] getName]]
while {$queue ne ""} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
            dict lappend register_clock_pins [get_full_name $net] $pin
            continue
        }
        if {[string match fakeram7_* $master]} {
            dict lappend macro_clock_pins [get_full_name $net] $pin
            continue
        }
        if {[string match ICG* $master] && $port ne "CLK"} continue
        if {[dict exists $clock_cells $name]} continue
        if {![regexp {^(BUF|INV|ICG)} $master]} {
            lappend other_logic $name
        }
        dict set clock_cells $name $inst
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set driven [get_nets -quiet -of_objects $output]
            if {$driven ne ""} {
                dict set clock_nets [get_full_name $driven] [list $driven $name]
                lappend queue $driven
            }
        }
    }
}
if {[dict size $clock_cells] == 0} {
    fail "no clock tree behind the clk port"
}
set register_sinks 0
dict for {net pins} $register_clock_pins {
    incr register_sinks [llength $pins]
}
puts "power_groups: clock network of [dict size $clock_cells] cells and [dict size $clock_nets] nets,\
    $register_sinks register clock pins"
if {$other_logic ne ""} {
    puts "power_groups: [llength $other_logic] logic cells carry the clock, counted as clock network:\
        [lrange $other_logic 0 4]"
}

# List the clock network by kind
set kinds {}
dict for {name inst} $clock_cells {
    set master [get_property $inst ref_name]
    if {[string map {\\ {}} $name] eq "u_clock_div.u_gate.u_cell"} {
        set kind "divider gate"
    } elseif {[string match clkbuf_macro_* $name]} {
        set kind "macro clock buffers"
    } elseif {[string match ICG* $master]} {
        set kind "clock gates"
    } elseif {[regexp {^(BUF|INV)} $master]} {
        set kind "tree buffers"
    } else {
        set kind "other logic"
    }
    dict incr kinds $kind
}
dict for {kind count} $kinds {
    puts [format "power_groups: clock network %-20s %6d" $kind $count]
}

# Cross-check with the sign-off run's own classification
set bare_names {}
dict for {name inst} $clock_cells {
    dict set bare_names [string map {\\ {}} $name] 1
}
if {[file readable $run/power/clocks.log]} {
    set channel [open $run/power/clocks.log]
    set listed 0
    set missing 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^GROUP clock (\S+)$} $line -> name]} {
            incr listed
            if {![dict exists $bare_names $name]} {
                incr missing
            }
        }
    }
    close $channel
    puts "power_groups: sign-off lists $listed clock instances, $missing of them not in the traced network"
}

# Evaluate every instance once with the workload's activity
set scene [sta::cmd_scene]
set groups {
    clock_network register_clock_pins register_data_side combinational_logic
    hold_buffers repair_buffers spares macros physical_cells
}
foreach group $groups {
    set power($group) {0.0 0.0 0.0}
    set members($group) 0
}
set registers {}
set macro_setting 0.0
set start [clock seconds]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set bare [string map {\\ {}} $name]
    set master [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    if {[dict exists $clock_cells $name]} {
        set group clock_network
        dict set clock_power $name [list $internal $switching $leakage]
    } elseif {[string match spare_* $bare]} {
        set group spares
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
        set group register_data_side
        dict set registers $name [list $inst $internal]
    } elseif {[string match fakeram7_* $master]} {
        set group macros
        if {![dict exists $macro_mw $master]} {
            fail "$limits_file gives no power for macro $name of $master"
        }
        set macro_setting [expr {$macro_setting + [dict get $macro_mw $master] * 1e-3}]
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        set group physical_cells
    } elseif {[string match hold* $bare]} {
        set group hold_buffers
    } elseif {[regexp {^(rebuffer|split|input|output|wire|max_length|load_slew|max_cap|fanout|buffer)} $bare]} {
        set group repair_buffers
    } else {
        set group combinational_logic
    }
    dict set cell_power $name [list $group [expr {$internal + $switching + $leakage}] $leakage]
    lassign $power($group) sum_internal sum_switching sum_leakage
    set power($group) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}]]
    incr members($group)
}
puts "power_groups: first evaluation of all instances in [expr {[clock seconds] - $start}] s"

# Split each clock net's switching power by capacitance: the registers'
# clock pins take their share of the net's pin and wire capacitance.
set register_share 0.0
set macro_share 0.0
dict for {net_name entry} $clock_nets {
    lassign $entry net driver
    set switching [lindex [dict get $clock_power $driver] 1]
    set wire_cap [sta::Net_wire_capacitance $net $scene max]
    set pin_caps {}
    set total_cap 0.0
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set lib_pin [$pin liberty_port]
        set cap [expr {$lib_pin eq "NULL" ? 0.0 : [get_property $lib_pin capacitance] * 1e-12}]
        set total_cap [expr {$total_cap + $cap}]
        dict set pin_caps [get_full_name $pin] $cap
    }
    set total_cap [expr {$total_cap + $wire_cap}]
    if {$total_cap <= 0.0} continue
    foreach {sinks kind} [list $register_clock_pins register $macro_clock_pins macro] {
        if {![dict exists $sinks $net_name]} continue
        set cap 0.0
        foreach pin [dict get $sinks $net_name] {
            set cap [expr {$cap + [dict get $pin_caps [get_full_name $pin]]}]
        }
        set ${kind}_share [expr {[set ${kind}_share] + $switching * $cap / $total_cap}]
    }
}
lassign $power(clock_network) internal switching leakage
set power(clock_network) [list $internal [expr {$switching - $register_share}] $leakage]
set power(register_clock_pins) [list 0.0 $register_share 0.0]
set members(register_clock_pins) $register_sinks

# Evaluate the registers again with the data side at rest. D, SI and SE
# keep their duty with no toggles, and Q or QN stays at its reset level,
# so what is left of their internal power is due to the clock alone.
# Read every duty before the first change, because each change makes the
# next activity query propagate the whole design again.
set rest {}
dict for {name entry} $registers {
    set inst [lindex $entry 0]
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {$port in {D SI SE}} {
            lappend rest $pin [lindex [get_property $pin activity] 1]
        } elseif {$port in {Q QN}} {
            dict set q_density $name [lindex [get_property $pin activity] 0]
            lappend rest $pin [expr {$port eq "QN" ? 1.0 : 0.0}]
        }
    }
}
set held 0
foreach {pin duty} $rest {
    sta::set_power_pin_activity $pin 0 $duty
    incr held
}
set clock_only 0.0
set data_internal 0.0
set changed 0
dict for {name entry} $registers {
    lassign $entry inst internal
    set at_rest [lindex [sta::instance_power $inst $scene] 0]
    dict set clock_only_of $name $at_rest
    if {$at_rest != $internal} {
        incr changed
    }
    set clock_only [expr {$clock_only + $at_rest}]
    set data_internal [expr {$data_internal + $internal - $at_rest}]
}
if {$changed == 0} {
    fail "holding $held data pins changed no register's internal power"
}
puts "power_groups: second evaluation with $held register data pins at rest, [dict size $registers] registers"
lassign $power(register_data_side) internal switching leakage
set power(register_data_side) [list $data_internal $switching $leakage]
lassign $power(register_clock_pins) internal switching leakage
set power(register_clock_pins) [list $clock_only $switching $leakage]

# Print the table in mW
puts [format "power_groups: %-22s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set sums {0.0 0.0 0.0}
foreach group $groups {
    lassign $power($group) internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    puts [format "power_groups: %-22s %7d %10.4f %10.4f %10.4f %10.4f" [string map {_ " "} $group] $members($group) \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    lassign $sums sum_internal sum_switching sum_leakage
    set sums [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}]]
}
lassign $sums internal switching leakage
set cell_total [expr {$internal + $switching + $leakage}]
puts [format "power_groups: %-22s %7s %10.4f %10.4f %10.4f %10.4f" "all cells" "" \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$cell_total * 1e3}]]
puts [format "power_groups: %-22s %7s %10s %10s %10s %10.4f" "macros own power" "" "" "" "" [expr {$macro_setting * 1e3}]]
set total_mw [expr {($cell_total + $macro_setting) * 1e3}]
puts [format "power_groups: macro clock pins' share of the clock nets %.4f mW, left in the clock network" \
    [expr {$macro_share * 1e3}]]

# Compare with the signed-off figures
set clock_mw [expr {([lindex $power(clock_network) 0] + [lindex $power(clock_network) 1] \
    + [lindex $power(clock_network) 2] + $register_share) * 1e3}]
set clock_error [expr {100.0 * abs($clock_mw - $signed(clock_power_mw)) / $signed(clock_power_mw)}]
puts [format "power_groups: clock network with the register clock pins' wire share %.4f mW, signed off %.4f mW (%.2f%%)" \
    $clock_mw $signed(clock_power_mw) $clock_error]
set error [expr {100.0 * abs($total_mw - $signed(power_mw)) / $signed(power_mw)}]
puts [format "power_groups: total %.4f mW, signed off %.4f mW (%.2f%%)" $total_mw $signed(power_mw) $error]
if {$error > $tolerance_pct} {
    fail [format "total %.4f mW differs from the signed-off %.4f mW by %.2f%%" $total_mw $signed(power_mw) $error]
}
if {$clock_error > $tolerance_pct} {
    fail [format "clock power %.4f mW differs from the signed-off %.4f mW by %.2f%%" $clock_mw \
        $signed(clock_power_mw) $clock_error]
}
puts [format "power_groups: PASS total within %.0f%% of the signed-off power" $tolerance_pct]

# Split further by unit, clock gate, register bank and fill data bit
source [file join [file dirname [info script]] power_detail.tcl]
