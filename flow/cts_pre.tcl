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

# Give the inferred clock gates the drive of an ICGx4. ICGx1 to ICGx5 have
# the same 2.2 fF clock pin and 0.04 um2 apart in area, so the stronger
# gate costs the free-running tree nothing and drives its registers with
# fewer buffers behind it. The divider's gate and the spare gates stay.
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
    set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
        if {[string match u_clock_div* [$inst getName]] || [string match spare_* [$inst getName]]} continue
        $inst swapMaster $gate_master
        incr resized
    }
    puts "cts_pre: $resized clock gates resized to $::env(CLOCK_GATE_CELL)"
}
