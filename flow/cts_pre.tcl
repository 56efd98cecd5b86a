# Clock tree preparation

# Give the trunks double width and spacing on M5 to M7
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}

# Take the SRAM clock pins off the clock net, so that the tree builder puts
# no separate macro tree in. They are hung on the register tree after it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} continue
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
