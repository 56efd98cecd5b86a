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

# Keep the tree's buffers out of the notch's inner corner, where the tracker
# loop draws the most current. The blockage stands for the tree step alone,
# so the tree is balanced with its buffers where they end up, and later
# repair may still place logic there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {double([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / $dbu}]
set corner_x [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0 - $margin}]
set corner_y [expr {double([[$block getDieArea] yMax]) / $dbu / 2.0 - $margin}]
set reach 12.0
set ::corner_blockages [list \
    [create_blockage -region [list [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] \
        [expr {$corner_x + $reach}] $corner_y]] \
    [create_blockage -region [list [expr {$corner_x - $reach}] $corner_y $corner_x \
        [expr {$corner_y + $reach}]]]]
puts [format "cts_pre: tree buffers kept %.0f um clear of the inner corner at %.2f %.2f" $reach $corner_x $corner_y]
