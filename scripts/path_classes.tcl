# Endpoint classes of a placed or routed database, before fixing paths
#
# DB     the database
# SDC    the functional constraints of the grade
# SPEF   parasitics of a routed layout; without it they are estimated from
#        the placement
# KIT_DIR the macros' Liberty
# OUT    folder for the tables
#
# Writes, at SS for setup and at FF for hold:
#   classes.csv  failing setup endpoints grouped by unit and by start and
#                end register (or macro or port), with their count, worst
#                slack and total negative slack
#   histogram.csv endpoint setup slack in 10 ps bins
#   ports.csv    worst setup slack at SS and hold slack at FF of each port
#   worst.csv    the 50 worst setup endpoints at SS
#   hold_worst.csv the 50 worst hold endpoints at FF
#   named.txt    the paths that the release plans name: fill_valid to
#                the scanner's first stage, tlb_req_ready, pf_ready,
#                CTRL.ENABLE to the scanner, and the TLB's refill write
#                and T2 compare from the ways' read data
#   tlb_paths.csv the TLB's two named classes: endpoints, failing
#                endpoints, and the worst path's slack, ends, cell count
#                and the units it crosses

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
file mkdir $out
set macro_kinds {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_KINDS)]} {
    set macro_kinds $::env(MACRO_KINDS)
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach kind $macro_kinds {
        read_liberty -corner $corner $::env(KIT_DIR)/$kind.lib
    }
}
read_db $::env(DB)

# Read the parasitics ahead of the constraints, since the port budgets
# count from the mean clock arrival of the built tree
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set parasitics "extracted, clocks propagated"
} else {
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "path_classes: parasitics $parasitics"

# A pin's class: port, macro or register, and its unit and register name
proc pin_class {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regsub {\[[0-9]+\]$} $name {} base
        return [list port top $base]
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set inst_name [get_full_name $inst]
    set parts [split $inst_name .]
    if {[llength $parts] > 1} {
        set unit [join [lrange $parts 0 end-1] .]
    } else {
        set unit top
    }
    set leaf [lindex $parts end]
    regsub {\$.*$} $leaf {} leaf
    regsub -all {\\?\[[0-9]+\\?\]} $leaf {} leaf
    if {[string match fakeram7_* $cell]} {
        return [list macro $unit $leaf]
    }
    return [list register $unit $leaf]
}

# Setup at SS: every endpoint's worst path
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst ""
set tns 0.0
set failing 0
set classes {}
set bins {}
foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    set bin [expr {int(floor($slack / 10.0)) * 10}]
    dict incr bins $bin
    if {$slack >= 0} continue
    incr failing
    set tns [expr {$tns + $slack}]
    lassign [pin_class [get_property $path startpoint]] start_kind start_unit start_name
    lassign [pin_class [get_property $path endpoint]] end_kind end_unit end_name
    if {$start_kind eq "port"} {
        set kind "input port"
    } elseif {$end_kind eq "port"} {
        set kind "output port"
    } elseif {$start_kind eq "macro" || $end_kind eq "macro"} {
        set kind "macro"
    } else {
        set kind "register to register"
    }
    set key [list $kind $end_unit $start_unit.$start_name $end_unit.$end_name]
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 0.0 0.0]
    }
    lassign [dict get $classes $key] count class_worst class_tns
    if {$count == 0 || $slack < $class_worst} { set class_worst $slack }
    dict set classes $key [list [expr {$count + 1}] $class_worst [expr {$class_tns + $slack}]]
}
puts [format "path_classes: endpoints %d, failing %d, worst slack %.1f ps, total negative slack %.1f ps" \
    [llength $paths] $failing $worst $tns]

set file [open $out/classes.csv w]
puts $file "kind,unit,start,end,endpoints,worst_ps,tns_ps"
set rows {}
dict for {key value} $classes {
    lappend rows [concat $key $value]
}
foreach row [lsort -real -index 5 $rows] {
    lassign $row kind unit start end count class_worst class_tns
    puts $file [format "%s,%s,%s,%s,%d,%.1f,%.1f" $kind $unit $start $end $count $class_worst $class_tns]
}
close $file

# Failing endpoints by kind and by unit
set by_kind {}
set by_unit {}
foreach row $rows {
    lassign $row kind unit start end count
    dict incr by_kind $kind $count
    dict incr by_unit $unit $count
}
dict for {kind count} $by_kind {
    puts "path_classes: kind $kind: $count failing endpoints"
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    puts "path_classes: unit $unit: $count failing endpoints"
}

# The worst endpoints, met or not
set file [open $out/worst.csv w]
puts $file "slack_ps,start,end"
set ranked [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}]]
foreach row [lrange $ranked 0 49] {
    puts $file [format "%.1f,%s,%s" {*}$row]
}
close $file

# Hold at FF: the worst endpoints
set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 200000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set file [open $out/hold_worst.csv w]
puts $file "slack_ps,start,end"
set ranked [lsort -real -index 0 [lmap path $hold_paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}]]
foreach row [lrange $ranked 0 49] {
    puts $file [format "%.1f,%s,%s" {*}$row]
}
close $file
puts [format "path_classes: hold at FF, worst slack %.1f ps" [lindex $ranked 0 0]]

set file [open $out/histogram.csv w]
puts $file "slack_from_ps,endpoints"
foreach bin [lsort -integer [dict keys $bins]] {
    puts $file "$bin,[dict get $bins $bin]"
}
close $file

# Each port's worst setup slack at SS and hold slack at FF
proc port_slack {port delay corner} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -corner $corner]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -corner $corner]
    }
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
set file [open $out/ports.csv w]
puts $file "port,direction,setup_ss_ps,hold_ff_ps"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk rst_n ctrl_rst_n}} continue
    set setup [port_slack $port max slow]
    set hold [port_slack $port min fast]
    puts $file [format "%s,%s,%s,%s" $name [get_property $port direction] \
        [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] \
        [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
}
close $file

# The named paths
set named $out/named.txt
close [open $named w]
foreach port {fill_valid tlb_req_ready pf_ready} {
    foreach {delay corner what} {max slow "setup at SS" min fast "hold at FF"} {
        set file [open $named a]
        puts $file "== $port, $what"
        close $file
        report_checks -from [get_ports $port] -path_delay $delay -corner $corner \
            -fields {fanout cap slew} -digits 1 >> $named
    }
}
set enable [get_cells u_ctrl.enable_q*]
set scanner [get_cells u_fill_scan.*]
if {[llength $enable] == 0 || [llength $scanner] == 0} {
    puts "path_classes: FAIL no CTRL.ENABLE register or no scanner cell found"
    exit 1
}
foreach {delay corner what} {max slow "setup at SS" min fast "hold at FF"} {
    set file [open $named a]
    puts $file "== CTRL.ENABLE to the scanner, $what"
    close $file
    report_checks -from $enable -to $scanner -path_delay $delay -corner $corner \
        -fields {fanout cap slew} -digits 1 >> $named
}
# The TLB's named paths from a way macro's read data at SS. The refill's
# write cycle runs through the victim choice to both macros' write data
# and enables, to the valid and pseudo-LRU flops and to the clock gates of
# their groups. The T2 lookup compare runs through the way match to the
# lookup's result registers and, at 256 sets, to the copies of the set's
# pseudo-LRU into which a hit's touch is forwarded.
set read_data [get_pins -quiet u_tlb.u_ways_*/rd_out*]
if {[llength $read_data] == 0} {
    puts "path_classes: FAIL no TLB way macro read data pins found"
    exit 1
}
set state_flops [get_cells -quiet {u_tlb.way_valid_q* u_tlb.plru_q*}]
set state_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach iterm [$gated getITerms] {
        if {[string match {u_tlb.way_valid_q*} [[$iterm getInst] getName]]
            || [string match {u_tlb.plru_q*} [[$iterm getInst] getName]]} {
            lappend state_gates [get_pins [$inst getName]/ENA]
            break
        }
    }
}
set refill_ends [concat [get_pins -quiet {u_tlb.u_ways_*/wd_in* u_tlb.u_ways_*/ce_in u_tlb.u_ways_*/we_in}] \
    $state_flops $state_gates]
set compare_ends [get_cells -quiet {u_tlb.out_valid_q* u_tlb.out_pline_q* u_tlb.held_hit_q* u_tlb.held_ppage_q*
    u_tlb.ev_hit_q* u_tlb.ev_miss_q* u_tlb.g_set_copies.lookup_plru_q* u_tlb.g_set_copies.refill_plru_q*}]
puts "path_classes: TLB refill ends at [llength $refill_ends] pins and flops\
    ([llength $state_gates] clock gates), T2 compare at [llength $compare_ends] flops"

# Units that a path's cells belong to, in path order, and its cell count
proc path_cells {path} {
    set cells {}
    set units {}
    foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} continue
        set name [get_full_name $inst]
        if {[lsearch -exact $cells $name] < 0} {
            lappend cells $name
        }
        if {[string first . $name] > 0} {
            set unit [lindex [split $name .] 0]
            if {[lindex $units end] ne $unit} {
                lappend units $unit
            }
        }
    }
    return [list [expr {max(0, [llength $cells] - 2)}] [join $units " > "]]
}

set file [open $out/tlb_paths.csv w]
puts $file "class,endpoints,failing,worst_ps,start,end,cells,units"
foreach {class ends} [list "TLB refill write" $refill_ends "TLB T2 compare" $compare_ends] {
    set paths [find_timing_paths -from $read_data -to $ends -path_delay max -corner slow \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        puts "path_classes: FAIL no $class path found"
        exit 1
    }
    set failing 0
    set path [lindex $paths 0]
    foreach candidate $paths {
        set slack [get_property $candidate slack]
        if {$slack < 0} { incr failing }
        if {$slack < [get_property $path slack]} { set path $candidate }
    }
    lassign [path_cells $path] count units
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $file [format "%s,%d,%d,%.1f,%s,%s,%d,%s" $class [llength $paths] $failing $slack $start $end $count $units]
    puts [format "path_classes: %s: %d endpoints, %d failing, worst %.1f ps, %s to %s, %d cells, %s" \
        $class [llength $paths] $failing $slack $start $end $count $units]
    set stream [open $named a]
    puts $stream "== $class, setup at SS"
    close $stream
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
        -corner slow -fields {fanout cap slew} -digits 1 >> $named
}
close $file

puts "path_classes: tables in $out"
