# Clock skew at every corner

set limit_ps 80.0
proc fail {message} {
    puts "clock_skew: FAIL $message"
    exit 1
}
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    fail "no readable DEF (set DEF to a layout after the clock tree)"
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "build/constraints/1200/func.sdc"}]
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_kinds {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_KINDS)] && $::env(MACRO_KINDS) ne ""} {
    set macro_kinds $::env(MACRO_KINDS)
}
foreach kind $macro_kinds {
    if {![file readable $kit_dir/$kind.lib]} {
        fail "no macro Liberty at $kit_dir/$kind.lib (make kit)"
    }
}

# Measure each corner in a session of its own. With both corners loaded,
# the divided clock takes the slow corner's latency up to its divider at
# the fast corner too.
if {![info exists ::env(CORNER)]} {
    set worst 0.0
    foreach corner {slow fast} {
        set ::env(CORNER) $corner
        if {[catch {exec openroad -exit -no_init [info script] 2>@1} output]} {
            if {![regexp {clock_skew: (slow|fast) skew} $output]} {
                puts $output
                fail "the $corner corner did not run"
            }
        }
        set skew ""
        foreach line [split $output \n] {
            if {[string match "clock_skew:*" $line] && ![string match "clock_skew: PASS*" $line] \
                && ![string match "clock_skew: FAIL skew*" $line]} {
                puts $line
            }
            regexp {skew over all sinks of clk ([0-9.]+) ps} $line -> skew
        }
        if {$skew eq ""} {
            puts $output
            fail "no skew read at the $corner corner"
        }
        set worst [expr {max($worst, $skew)}]
    }
    if {$worst > $limit_ps} {
        fail [format "skew %.1f ps, above %.0f ps" $worst $limit_ps]
    }
    puts [format "clock_skew: PASS skew %.1f ps (at most %.0f ps)" $worst $limit_ps]
    exit 0
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    fail "CORNER is $corner, not slow or fast"
}

# Read the corner's views and the layout
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach kind $macro_kinds {
    read_liberty $kit_dir/$kind.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach kind $macro_kinds {
    read_lef $platform/lef/$kind.lef
}
read_def $::env(DEF)
puts "clock_skew: read $::env(DEF)"

# Refuse a layout without a tree: the clock port then drives the sinks itself
set block [ord::get_db_block]
set root_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_loads > 16} {
    fail "no clock tree yet: clk drives $root_loads pins directly"
}

# Time with the tree
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Measure the tree itself: the SDC's derates would widen every spread
unset_timing_derate
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "clock_skew: parasitics from $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "clock_skew: parasitics estimated from placement"
}

# Count the sinks: register clock pins and the macros' clock pins
set register_count [llength [all_registers -clock_pins]]
set macro_count [llength [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]]
puts "clock_skew: $register_count register and $macro_count macro clock pins"
if {$macro_count != 9} {
    fail "$macro_count macro clock pins found, not nine"
}

# Take the rising clock arrival at every sink, early and late. A pin's
# arrival counts from the clk port for ctrl_clk too, since that clock is
# generated from clk, so all sinks are compared on one scale. (The latency
# report adds the divider's own latency to a network latency that already
# holds it, which overstates ctrl_clk by some 190 ps.)
set sinks [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]]
set ranges {}
foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $ranges $name]} {
            lassign [dict get $ranges $name] low high
            dict set ranges $name [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
        } else {
            dict set ranges $name [list $early $late]
        }
    }
}
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
if {[lsort [dict keys $ranges]] ne [lsort $clocks]} {
    fail "found sinks of [dict keys $ranges], not of every clock in $clocks"
}
set earliest ""
set latest ""
dict for {clock range} $ranges {
    lassign $range early late
    puts [format "clock_skew: %s %-8s arrival %7.1f to %7.1f ps" $corner $clock $early $late]
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
}
set skew [expr {$latest - $earliest}]
puts [format "clock_skew: %s skew over all sinks of clk %.1f ps" $corner $skew]
if {$skew > $limit_ps} {
    fail [format "skew %.1f ps, above %.0f ps" $skew $limit_ps]
}
puts [format "clock_skew: PASS skew %.1f ps (at most %.0f ps)" $skew $limit_ps]
