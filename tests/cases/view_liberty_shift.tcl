# Timing view with one pin's tables moved

# Usage: tclsh view_liberty_shift.tcl SOURCE TARGET PIN TABLES OFFSET
# TABLES is delay for the clock-to-output tables or setup for the setup
# constraints, and OFFSET is added to every number in them, in ps
lassign $argv source target pin_name tables offset
set pattern [dict get {delay {^\s*cell_(rise|fall)\(} setup {^\s*(rise|fall)_constraint\(}} $tables]
set in [open $source]
set lines [split [read $in] \n]
close $in

# Shift the numbers of the chosen tables in that pin's group only. Setup
# tables stand in the timing groups of type setup_rising.
set in_pin 0
set in_group 0
set in_table 0
set shifted 0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_pin [expr {$name eq $pin_name}]
    }
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        set in_group [expr {$tables eq "delay" || $type eq "setup_rising"}]
    }
    if {$in_pin && $in_group && [regexp $pattern $line]} {
        set in_table 1
    } elseif {$in_table && [regexp {^\s*\}} $line]} {
        set in_table 0
    } elseif {$in_table && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
        set numbers [lmap number [split $numbers ,] {format %.2f [expr {$number + $offset}]}]
        set line "$head\"[join $numbers ,]\"$tail"
        incr shifted
    }
    lappend result $line
}
if {$shifted == 0} {
    puts "view_liberty_shift: no $tables table of $pin_name in $source"
    exit 1
}
file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out [join $result \n]
close $out
puts "view_liberty_shift: $shifted $tables table rows of $pin_name moved by $offset ps in $target"
