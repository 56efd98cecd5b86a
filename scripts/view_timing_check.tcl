# Timing views against the flat block

# Allow 5 ps or 3% of the flat figure, whichever is larger. The view is
# written by the layout tool and read by OpenSTA, whose delay calculation
# differs from the layout tool's by up to 5 ps on a single arc. The share
# stays below the 5% derates, so a view that counts them twice fails.
set tolerance_ps 5.0
set tolerance_share 0.03

# Compare one or two ports of each interface
set input_ports {fill_valid fill_data[511] dmd_valid pf_ready tlb_resp_valid tlb_req_ready axi_wvalid scan_in[0]}
set output_ports {pf_valid pf_line[0] tlb_req_valid tlb_resp_ready axi_rvalid scan_out[0]}

# Name the control port, whose clock is divided in the block
set control_ports {axi_*}

proc fail {message} {
    puts "view_timing_check: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set views [setting VIEW_DIR build/views]
set work [setting VIEW_WORK build/checks/views]
set netlist [setting NETLIST $views/glomma_cdp.v]
set spef [setting SPEF $views/glomma_cdp.spef]
set sdc [setting SDC build/constraints/1200/func.sdc]
set kit_dir [setting KIT_DIR build/kit]
set corners [setting CORNERS {slow typical fast}]

# Run the sessions: each corner's flat timing and its view apart
if {![info exists ::env(VIEW_ROLE)]} {
    foreach file [list $netlist $spef $sdc] {
        if {![file readable $file]} {
            fail "no readable $file (make views)"
        }
    }
    file mkdir $work
    foreach corner $corners {
        if {![file readable $views/glomma_cdp_$corner.lib]} {
            fail "no view of the $corner corner at $views/glomma_cdp_$corner.lib"
        }
    }

    # Time the flat block at every corner at once, one session each
    set sessions {}
    foreach corner $corners {
        puts "view_timing_check: $corner flat timing (log $work/flat_$corner.log)"
        lappend sessions "env VIEW_ROLE=flat CORNER=$corner sta -exit -no_init -no_splash [info script] > $work/flat_$corner.log 2>&1 &"
    }
    exec sh -c "[join $sessions \n]\nwait"

    # Read a session's figures from its log
    proc read_figures {log role corner} {
        set in [open $log]
        set text [read $in]
        close $in
        set figures {}
        foreach line [split $text \n] {
            if {[regexp {^figure (\S+) (\S+) (\S+)$} $line -> port kind value]} {
                dict set figures "$port $kind" $value
            } elseif {[regexp {^period (\S+)$} $line -> period]} {
                set ::env(VIEW_PERIOD) $period
            } elseif {[regexp {^view_timing_check: } $line]} {
                puts $line
            }
        }
        if {![dict size $figures]} {
            fail "the $corner $role session gave no figures (log $log)"
        }
        return $figures
    }

    set expected {}
    foreach port $input_ports {
        lappend expected "$port setup" "$port hold"
    }
    foreach port $output_ports {
        lappend expected "$port output_late" "$port output_early"
    }
    set misses 0
    foreach corner $corners {
        set flat_figures [read_figures $work/flat_$corner.log flat $corner]
        puts "view_timing_check: $corner view timing (log $work/view_$corner.log)"
        catch {exec env VIEW_ROLE=view CORNER=$corner sta -exit -no_init -no_splash [info script] \
            > $work/view_$corner.log 2>@1}
        set view_figures [read_figures $work/view_$corner.log view $corner]

        # Compare each figure of the flat block with the view's
        foreach key $expected {
            lassign $key port kind
            foreach role {flat view} {
                if {![dict exists [set ${role}_figures] $key]} {
                    fail "the $corner $role session has no $kind figure at $port"
                }
            }
            set flat [dict get $flat_figures $key]
            set view [dict get $view_figures $key]
            set difference [expr {$view - $flat}]
            set allowed [expr {max($tolerance_ps, $tolerance_share * abs($flat))}]
            set verdict pass
            if {abs($difference) > $allowed} {
                set verdict MISS
                incr misses
            }
            puts [format "view_timing_check: %-7s %-14s %-12s flat %7.1f ps  view %7.1f ps  difference %6.1f ps  %s" \
                $corner $port $kind $flat $view $difference $verdict]
        }
    }
    set count [expr {[llength $expected] * [llength $corners]}]
    if {$misses > 0} {
        fail "$misses of $count figures differ by more than ${tolerance_ps} ps or [expr {100 * $tolerance_share}]%"
    }
    puts "view_timing_check: PASS $count figures within ${tolerance_ps} ps or [expr {100 * $tolerance_share}]%"
    exit 0
}

set corner $::env(CORNER)
set role $::env(VIEW_ROLE)

# Name the figures, counted from the edges of clk at the block's pin. An
# input's setup figure is the time before the capturing edge by which it
# must arrive, and its hold figure the time after the launching edge
# before which it must not change. An output's figures are its latest and
# earliest arrival.
proc report_figures {input_ports output_ports capture_cycles} {
    foreach port $input_ports {
        foreach {kind delay} {setup max hold min} {
            set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
            if {$path eq ""} {
                puts "view_timing_check: no $kind path from $port"
                continue
            }
            set start [get_property [lindex [get_property $path points] 0] arrival]
            set slack [get_property $path slack]
            if {$kind eq "setup"} {
                set period [get_property [get_property $path endpoint_clock] period]
                set cycles [expr {[dict exists $capture_cycles $port] ? [dict get $capture_cycles $port] : 1}]
                puts [format "figure %s setup %.2f" $port [expr {$cycles * $period - $start - $slack}]]
            } else {
                puts [format "figure %s hold %.2f" $port [expr {$start - $slack}]]
            }
        }
    }
    foreach port $output_ports {
        foreach {kind delay} {output_late max output_early min} {
            set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
            if {$path eq ""} {
                puts "view_timing_check: no path to $port"
                continue
            }
            puts [format "figure %s %s %.2f" $port $kind \
                [get_property [lindex [get_property $path points] end] arrival]]
        }
    }
}

# Time the flat block
if {$role eq "flat"} {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach kind {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256} {
        read_liberty $kit_dir/$kind.lib
    }
    read_verilog $netlist
    link_design glomma_cdp
    read_spef $spef

    # Read the block's constraints without drivers, as the views were
    # written. The port delays then count from the clock's source, because
    # the chip launches them outside the block's tree.
    set ::env(BLOCK_VIEW) 1
    source $sdc
    set_propagated_clock [all_clocks]

    # Leave the uncertainty to the chip, as the view does
    set_clock_uncertainty 0 [all_clocks]

    # Take no credit for the clock path up to the divider. An input on the
    # control clock counts from the divider's output, so the timer would
    # credit the path that it shares with the capture, which the chip's own
    # launch does not share.
    set sta_crpr_enabled 0
    puts "period [get_property [get_clocks clk] period]"
    report_figures $input_ports $output_ports {}
    exit 0
}

# Time the view as a black box in a wrapper with the block's ports
set in [open $netlist]
set declarations {}
set names {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    } elseif {[llength $names] && [regexp {^\s*(wire|endmodule)} $line]} {
        break
    }
}
close $in
set wrapper $work/wrapper_$corner.v
set out [open $wrapper w]
puts $out "module glomma_cdp_wrapper ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  glomma_cdp u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $out "endmodule"
close $out
read_liberty $views/glomma_cdp_$corner.lib
read_verilog $wrapper
link_design glomma_cdp_wrapper

# Clock and load as in the block's constraints, with the kit's 5% derates
# on cells and nets that the chip applies to the view too
create_clock -name clk -period $::env(VIEW_PERIOD) [get_ports clk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Time every port against clk. The control port's clock is generated in
# the block at half the rate, so the chip gives its inputs two cycles.
foreach port $input_ports {
    set_input_delay 0 -clock clk [get_ports $port]
}
foreach port $output_ports {
    set_output_delay 0 -clock clk [get_ports $port]
}
set control_inputs [get_ports -filter "direction == input" $control_ports]
set_multicycle_path -setup 2 -from $control_inputs
set_multicycle_path -hold 1 -from $control_inputs
set capture_cycles {}
foreach port $input_ports {
    if {[string match $control_ports $port]} {
        dict set capture_cycles $port 2
    }
}
report_figures $input_ports $output_ports $capture_cycles
