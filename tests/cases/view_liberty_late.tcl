# Timing view with a late output

# Add 60 ps to every clock-to-output delay of pf_valid, three times the
# check's tolerance at that port (3% of some 650 ps at the slow corner)
set offset 60.0
lassign $argv source target
set in [open $source]
set lines [split [read $in] \n]
close $in

# Shift the numbers of the delay tables in that pin's group only
set in_pin 0
set in_delay 0
set shifted 0
set result {}
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
        set in_pin [expr {$name eq "pf_valid"}]
    }
    if {$in_pin && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_delay 1
    } elseif {$in_delay && [regexp {^\s*\}} $line]} {
        set in_delay 0
    } elseif {$in_delay && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
        set numbers [lmap number [split $numbers ,] {format %.2f [expr {$number + $offset}]}]
        set line "$head\"[join $numbers ,]\"$tail"
        incr shifted
    }
    lappend result $line
}
if {$shifted == 0} {
    puts "view_liberty_late: no delay table of pf_valid in $source"
    exit 1
}
file mkdir [file dirname $target]
set out [open $target w]
puts -nonewline $out [join $result \n]
close $out
puts "view_liberty_late: $shifted table rows of pf_valid moved by $offset ps in $target"
