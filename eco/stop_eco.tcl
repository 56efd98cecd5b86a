# Stop on a failed memory test, in metal only

# Read the routed 1.1 block
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc fail {message} {
    puts "stop_eco: FAIL, $message"
    exit 1
}

proc inst_center {inst} {
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

# Find the registers by their RTL names
proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set enable_register [find_register {u_ctrl.enable_q*}]
if {[llength $enable_register] != 1} {
    fail "[llength $enable_register] registers match u_ctrl.enable_q"
}
set result_registers [find_register {u_bist.result_q*}]
if {[llength $result_registers] != 9} {
    fail "[llength $result_registers] result registers, not nine"
}

# The enable register gives only QN. Its one load is the inverter that makes
# the enable, which splits into the read-back and the scanner's branch.
set enable_bar [output_net $enable_register]
set enable_loads [loads $enable_bar]
if {[llength $enable_loads] != 1} {
    fail "the enable register's QN has [llength $enable_loads] loads"
}
set enable_inverter [[lindex $enable_loads 0] getInst]
if {![string match INV* [[$enable_inverter getMaster] getName]]} {
    fail "the enable register drives [[$enable_inverter getMaster] getName], not an inverter"
}
set enable_net [output_net $enable_inverter]

# Registers that an instance reaches forward through logic, to some depth
proc reaches {inst pattern depth} {
    if {$depth == 0} {
        return 0
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [loads $net] {
        set load [$iterm getInst]
        if {[string match $pattern [$load getName]]} {
            return 1
        }
        if {[[$load getMaster] isSequential]} {
            continue
        }
        if {[reaches $load $pattern [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# The scanner's branch is the load pin whose fan-out reaches the first
# stage's valid register. Every other branch is the read-back.
set scanner_pins {}
foreach iterm [loads $enable_net] {
    if {[reaches [$iterm getInst] {u_fill_scan.f1_valid_q*} 8]} {
        lappend scanner_pins $iterm
    }
}
if {[llength $scanner_pins] != 1} {
    fail "[llength $scanner_pins] branches of the enable reach the scanner"
}
set scanner_pin [lindex $scanner_pins 0]
set scanner_gate [$scanner_pin getInst]
puts "stop_eco: scanner branch [$scanner_gate getName]/[[$scanner_pin getMTerm] getName] ([[$scanner_gate getMaster] getName]) on net [$enable_net getName]"

# The result registers give QN, so the net that means "no failure" is the
# AND of all nine QN. Find the gate whose fan-in holds all nine and only AND
# gates between.
proc and_cone {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match {u_bist.result_q*} [$driver getName]]} {
        return [list [$driver getName]]
    }
    if {![string match AND* $master]} {
        return {}
    }
    set cone {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set part [and_cone [$iterm getNet]]
            if {$part eq {}} {
                return {}
            }
            set cone [concat $cone $part]
        }
    }
    return $cone
}

set pass_net NULL
foreach register $result_registers {
    foreach iterm [loads [output_net $register]] {
        set gate [$iterm getInst]
        set candidates [list $gate]
        set net [output_net $gate]
        if {$net ne "NULL"} {
            foreach next [loads $net] {
                lappend candidates [$next getInst]
            }
        }
        foreach candidate $candidates {
            set net [output_net $candidate]
            if {$net eq "NULL"} continue
            if {[llength [lsort -unique [and_cone $net]]] == 9} {
                set pass_net $net
            }
        }
    }
}
if {$pass_net eq "NULL"} {
    fail "no net is the AND of the nine result registers' QN"
}
puts "stop_eco: no-failure net [$pass_net getName]"

# Spare cluster nearest to the enable register, with its NAND2 and NOR2
# still tied. The NAND2 serves as the inverter, so that the cluster keeps its
# inverter and AO22 for a mux.
set enable_at [inst_center $enable_register]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_tie_([0-9]+)$} [$inst getName] -> cluster]} continue
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - [lindex $enable_at 0]) + abs($y - [lindex $enable_at 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $cluster $distance]
    }
}
set cluster [lindex $best 0]
set tie [$block findInst spare_tie_$cluster]
set tie_net [output_net $tie]
set inverter [$block findInst spare_nand2_$cluster]
set nor [$block findInst spare_nor2_$cluster]
foreach spare [list $inverter $nor] {
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
            fail "[$spare getName]/[[$iterm getMTerm] getName] is not tied; the spare is in use"
        }
    }
}
puts "stop_eco: cluster $cluster at [format {%.1f %.1f} {*}[inst_center $tie]] um, [format %.1f [lindex $best 1]] um from the enable register"

global_route -start_incremental

# Free the spares' inputs from their tie. They keep their dont_touch
# once wired.
$tie_net setDoNotTouch 0
foreach spare [list $inverter $nor] {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
}

# Failure = NAND(no-failure, no-failure)
set failure_net [odb::dbNet_create $block eco_bist_failure]
[$inverter findITerm A] connect $pass_net
[$inverter findITerm B] connect $pass_net
[$inverter findITerm Y] connect $failure_net

# Scanner enable = NOR(NOT enable, failure)
set scan_enable_net [odb::dbNet_create $block eco_scan_enable]
[$nor findITerm A] connect $enable_bar
[$nor findITerm B] connect $failure_net
[$nor findITerm Y] connect $scan_enable_net

# Move the scanner's branch onto the gated enable
$scanner_pin disconnect
$scanner_pin connect $scan_enable_net
foreach spare [list $inverter $nor] {
    $spare setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Split the old wires where pins left them. The enable's wire to the
# scanner, on M3 to M5, stays in place and now carries the gated enable, and
# the tie's stubs to the freed pins go.
source [file join [file dirname [info script]] wires.tcl]
lassign [split_wire $enable_net $scanner_pin $scan_enable_net] kept moved removed
puts "stop_eco: wire of [$enable_net getName]: $kept paths kept, $moved moved to [$scan_enable_net getName], $removed removed"
lassign [split_wire $tie_net "" ""] kept moved removed
puts "stop_eco: wire of [$tie_net getName]: $kept paths kept, $removed removed"

# Route the new connections on the lower metals alone
set eco_layers M2-M3
set eco_nets {}
foreach net [list $pass_net $enable_bar $failure_net $scan_enable_net] {
    lappend eco_nets [$net getName]
}
if {[info exists ::env(NET_LAYERS_TCL)]} {
    source $::env(NET_LAYERS_TCL)
}
global_route -end_incremental

detailed_route -bridge_antennas -no_timing

# Report what changed
foreach net [list $enable_net $enable_bar $pass_net $tie_net $failure_net $scan_enable_net] {
    puts "stop_eco: net [$net getName], [llength [$net getITerms]] pins"
}
check_antennas
write_db $::env(ECO_DB)
puts "stop_eco: wrote $::env(ECO_DB)"
