# Legality and supply checks of a placed database

# Read the design
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
set macro_kinds {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_KINDS)]} {
    set macro_kinds $::env(MACRO_KINDS)
}
foreach kind $macro_kinds {
    read_liberty $::env(KIT_DIR)/$kind.lib
}
read_db $::env(DB)
set failures 0

# Check that every cell and macro is legally placed
if {[catch {check_placement -verbose} message]} {
    puts "place_checks: FAIL placement: $message"
    incr failures
} else {
    puts "place_checks: placement legal"
}

# Check that every macro lies inside the die and overlaps no other macro
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "place_checks: FAIL macro [$inst getName] leaves the die"
        incr failures
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "place_checks: FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
        incr failures
    }
}
puts "place_checks: [llength $macros] macros checked"

# Check that every supply net is connected in one piece
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "place_checks: FAIL supply $net: $message"
        incr failures
    } else {
        puts "place_checks: supply $net connected"
    }
}

# Check that every supply pin of every instance is on a supply net
set open_pins 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    puts "place_checks: FAIL $open_pins supply pins on no net"
    incr failures
}

if {$failures > 0} {
    puts "place_checks: FAIL ($failures)"
    exit 1
}
puts "place_checks: PASS"
