#!/usr/bin/env tclsh
# Macro Liberty without power

# Copies each fakeram Liberty of the kit into build/kit with every power group
# and power attribute removed. Sign-off adds the specification's fixed power for
# each macro, so the kit's per-edge energy would be counted twice. Timing groups
# are copied unchanged.

set kinds {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256 fakeram7_256x256}
set source_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set target_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/kit"}]
file mkdir $target_dir

# Group and attribute names that carry power
set power_groups {internal_power leakage_power power_lut_template}
set power_attributes {cell_leakage_power}

proc group_name {line} {
    if {[regexp {^\s*([A-Za-z_]+)\s*\(.*\)\s*\{} $line -> name]} {
        return $name
    }
    return ""
}

foreach kind $kinds {
    set source [file join $source_dir $kind.lib]
    set target [file join $target_dir $kind.lib]
    set in [open $source r]
    set out [open $target w]
    set depth 0
    set skip_depth -1
    set dropped 0

    while {[gets $in line] >= 0} {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]

        # Skip the body of a power group up to its closing brace
        if {$skip_depth >= 0} {
            incr depth [expr {$opens - $closes}]
            if {$depth <= $skip_depth} {
                set skip_depth -1
            }
            continue
        }

        # Start skipping at a power group
        if {[lsearch -exact $power_groups [group_name $line]] >= 0} {
            set skip_depth $depth
            incr depth [expr {$opens - $closes}]
            incr dropped
            if {$depth <= $skip_depth} {
                set skip_depth -1
            }
            continue
        }

        # Drop power attributes
        if {[regexp {^\s*([A-Za-z_]+)\s*:} $line -> attribute]
            && [lsearch -exact $power_attributes $attribute] >= 0} {
            incr dropped
            continue
        }

        incr depth [expr {$opens - $closes}]
        puts $out $line
    }
    close $in
    close $out

    if {$depth != 0} {
        error "$kind: braces do not balance in $source"
    }
    puts "macro_liberty: $kind: $dropped power groups and attributes removed, written to $target"
}
