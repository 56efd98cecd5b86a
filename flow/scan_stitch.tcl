# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count 16

# Collect the scan flops, but for the spares, which stay off the chains
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend flops $inst
    }
}

# Place once without chains, so that the chains follow the flops' places
if {![[lindex $flops 0] isPlaced]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Order the flops along a serpentine over horizontal bands, two bands a
# chain. Flops are keyed by the cell that drives their clock, where there is
# one, so that flops of one clock gate or tree leaf follow each other and the
# shift paths between them see little skew. Before the tree, ungated flops
# are keyed by their own place.
set core [$block getCoreArea]
set band_count [expr {2 * $chain_count}]
set band_height [expr {double([$core yMax] - [$core yMin]) / $band_count}]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    lassign [list $x $y] key_x key_y
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] key_x key_y
        }
    }
    set band [expr {min($band_count - 1, int(($key_y - [$core yMin]) / $band_height))}]
    set sign [expr {$band % 2 ? -1 : 1}]
    lappend keyed [list $band [expr {$sign * $key_x}] [expr {$sign * $x}] $inst]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
}

# Net at a scan port. An output's driver goes: a tie cell or buffer is
# removed, another cell is taken off the net.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            } else {
                $iterm disconnect
            }
        }
    }
    return $net
}

# Net after a scan input's own buffer, made on the first stitch. Stitched
# again after the tree, a chain's first flop would otherwise sit on the
# port's net, without the port buffer that the first placement added.
proc scan_input_net {chain first_flop} {
    set block [ord::get_db_block]
    set buffer [$block findInst "scan_in_buffer_$chain"]
    if {$buffer eq "NULL" || $buffer eq ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
        [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
        $buffer setLocation {*}[$first_flop getLocation]
        $buffer setPlacementStatus PLACED
    }
    return [[$buffer findITerm Y] getNet]
}

# Stitch chains balanced to one flop. SDFH has QN only, so each chain
# inverts at every flop.
set total [llength $ordered]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set previous [scan_input_net $chain [lindex $ordered $first]]
    foreach inst [lrange $ordered $first [expr {$first + $length - 1}]] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL" || $previous eq ""} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    set out_net [port_net "scan_out\[$chain\]"]
    set last [lindex $ordered [expr {$first + $length - 1}]]
    set last_qn [$last findITerm QN]
    set qn_net [$last_qn getNet]
    if {[llength [$qn_net getITerms]] == 1 && [llength [$qn_net getBTerms]] == 0} {
        $last_qn disconnect
        $last_qn connect $out_net
        odb::dbNet_destroy $qn_net
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $qn_net
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "scan_stitch: chain $chain has $length flops"
    incr first $length
}

# Remove tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

# Remove buffers and inverters that the new chains left without a load,
# such as repair's copies on the old chains' first inputs
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        if {[regexp {^(spare_|clkbuf)} [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne ""} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
}
puts "scan_stitch: $removed buffers and inverters without a load removed"
