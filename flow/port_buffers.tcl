# Port buffers kept

# Timing-driven placement can fold a port's buffer into the gate behind it,
# which leaves the port driving logic. Put a buffer back on every input
# port that lost its own, then keep each buffered port's net as it is, so
# that later repair sizes the buffers but never takes them out.
set block [ord::get_db_block]
set restored 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]

    # Skip the clock, and the scan ports, whose nets the chain stitching
    # after the tree moves
    if {$name eq "clk" || [string match scan_* $name]} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $cells] == 0} continue
        if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
            insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL \
                -buffer_name port_buffer -net_name port_net
            incr restored
        }
    } elseif {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
        continue
    }
    set_dont_touch [get_nets [$net getName]]
    incr kept
}
puts "port_buffers: $restored input buffers put back, $kept port nets kept"
