# Timing views against the flat block

# A view fails where it asks less of the chip than the flat block does: a
# lower setup or hold requirement at an input, a smaller latest or a larger
# earliest clock-to-output at an output. Allow 5 ps or 3% of the flat
# figure, whichever is larger, because the view is written by the layout
# tool and read by OpenSTA, whose delay calculation differs from the layout
# tool's by up to 5 ps on a single arc. The share stays below the 5%
# derates, so a view that leaves them out fails.
set tolerance_ps 5.0
set tolerance_share 0.03

# Name the control port, whose clock is divided in the block, and the
# resets, which the block bounds by a maximum delay
set control_ports {axi_*}
set reset_ports {rst_n ctrl_rst_n}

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

set view_name [setting VIEW_NAME glomma_cdp]
set views [setting VIEW_DIR build/views]
set work [setting VIEW_WORK build/checks/views]
set netlist [setting NETLIST $views/$view_name.v]
set spef [setting SPEF $views/$view_name.spef]
set sdc [setting SDC build/constraints/1200/func.sdc]
set kit_dir [setting KIT_DIR build/kit]
set macro_kinds [setting MACRO_KINDS {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}]
set top [setting TOP glomma_cdp]
set corners [setting CORNERS {slow typical fast}]

# Read the block's ports from the netlist, one name per bit
proc block_ports {netlist} {
    set in [open $netlist]
    set ports {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports [list $direction $name $name]
                continue
            }
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend ports [list $direction "$name\[$bit\]" $name]
            }
        } elseif {[llength $ports] && [regexp {^\s*(wire|endmodule)} $line]} {
            break
        }
    }
    close $in
    return $ports
}

# Run the sessions: each corner's flat timing and its view apart
if {![info exists ::env(VIEW_ROLE)]} {
    set started [clock seconds]
    foreach file [list $netlist $spef $sdc] {
        if {![file readable $file]} {
            fail "no readable $file (make views)"
        }
    }
    file mkdir $work
    foreach corner $corners {
        if {![file readable $views/${view_name}_$corner.lib]} {
            fail "no view of the $corner corner at $views/${view_name}_$corner.lib"
        }
    }
    puts "view_timing_check: views ${view_name}_*.lib from $views, parasitics $spef"
    set ports [lsearch -all -inline -not -index 1 [block_ports $netlist] clk]
    if {![llength $ports]} {
        fail "no ports in $netlist"
    }
    puts "view_timing_check: [llength $ports] ports of $netlist, corners $corners"

    # Time the flat block at every corner at once, one session each
    set sessions {}
    foreach corner $corners {
        puts "view_timing_check: $corner flat timing (log $work/flat_$corner.log)"
        lappend sessions "env VIEW_ROLE=flat CORNER=$corner sta -exit -no_init -no_splash [info script] > $work/flat_$corner.log 2>&1 &"
    }
    exec sh -c "[join $sessions \n]\nwait"
    puts "view_timing_check: flat timing done in [expr {[clock seconds] - $started}] s"

    # Read a session's figures from its log. A port without a path gives
    # the word none.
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

    # Compare the figures. The shortfall is what the view asks less than
    # the flat block, so a negative one is a pessimistic view.
    set csv_file $work/view_timing_check.csv
    set csv [open $csv_file w]
    puts $csv "corner,port,direction,figure,flat_ps,view_ps,shortfall_ps,allowed_ps,verdict"
    set misses 0
    set compared 0
    foreach corner $corners {
        set flat_figures [read_figures $work/flat_$corner.log flat $corner]
        puts "view_timing_check: $corner view timing (log $work/view_$corner.log)"
        catch {exec env VIEW_ROLE=view CORNER=$corner sta -exit -no_init -no_splash [info script] \
            > $work/view_$corner.log 2>@1}
        set view_figures [read_figures $work/view_$corner.log view $corner]

        set counts {input 0 output 0}
        set corner_misses 0
        set worst {}
        set most {}
        set above 0
        foreach entry $ports {
            lassign $entry direction port
            set kinds [expr {$direction eq "input" ? {setup hold} : {output_late output_early}}]
            set counted 0
            foreach kind $kinds {
                set key "$port $kind"
                foreach role {flat view} {
                    if {![dict exists [set ${role}_figures] $key]} {
                        fail "the $corner $role session has no $kind figure at $port"
                    }
                }
                set flat [dict get $flat_figures $key]
                set view [dict get $view_figures $key]
                if {$flat eq "none" && $view eq "none"} {
                    continue
                }

                # A figure that the view lacks asks nothing of the chip
                if {$view eq "none"} {
                    puts "view_timing_check: $corner $port $kind flat $flat ps, none in the view MISS"
                    puts $csv "$corner,$port,$direction,$kind,$flat,,,,MISS"
                    incr corner_misses
                    continue
                }
                if {$flat eq "none"} {
                    puts $csv "$corner,$port,$direction,$kind,,$view,,,pass"
                    continue
                }
                set shortfall [expr {$kind eq "output_early" ? $view - $flat : $flat - $view}]
                set allowed [expr {max($tolerance_ps, $tolerance_share * abs($flat))}]
                set verdict pass
                if {$shortfall > $allowed} {
                    set verdict MISS
                    incr corner_misses
                    puts [format "view_timing_check: %s %s %s flat %.1f ps view %.1f ps asks %.1f ps less, %.1f allowed MISS" \
                        $corner $port $kind $flat $view $shortfall $allowed]
                } elseif {-$shortfall > $allowed} {
                    incr above
                }
                if {![llength $worst] || $shortfall > [lindex $worst 0]} {
                    set worst [list $shortfall $kind $port]
                }
                if {![llength $most] || $shortfall < [lindex $most 0]} {
                    set most [list $shortfall $kind $port]
                }
                puts $csv [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%s" \
                    $corner $port $direction $kind $flat $view $shortfall $allowed $verdict]
                incr compared
                set counted 1
            }
            dict incr counts $direction $counted
        }

        # Summarize the corner
        if {![llength $worst]} {
            fail "the $corner corner has no figure in both sessions"
        }
        puts [format "view_timing_check: %s %d inputs and %d outputs compared, largest shortfall %.1f ps (%s at %s), %d misses" \
            $corner [dict get $counts input] [dict get $counts output] {*}$worst $corner_misses]
        puts [format "view_timing_check: %s %d figures ask more than flat beyond the tolerance, most %.1f ps (%s at %s)" \
            $corner $above [expr {-[lindex $most 0]}] {*}[lrange $most 1 2]]
        incr misses $corner_misses
    }
    close $csv
    puts "view_timing_check: every figure in $csv_file, [expr {[clock seconds] - $started}] s in all"
    if {$misses > 0} {
        fail "$misses figures ask less than flat timing by more than ${tolerance_ps} ps or [expr {100 * $tolerance_share}]%"
    }
    puts "view_timing_check: PASS $compared figures ask no less than flat timing, within ${tolerance_ps} ps or [expr {100 * $tolerance_share}]%"
    exit 0
}

set corner $::env(CORNER)
set role $::env(VIEW_ROLE)

# Print every port's figures, counted from the edges of clk at the block's
# pin. An input's setup figure is the time before the capturing edge by
# which it must arrive, and its hold figure the time after the launching
# edge before which it must not change. An output's figures are its latest
# and earliest arrival. Each is read from the slack and arrival at the port
# itself, which is far quicker than one path search per port.
proc report_figures {ports control_ports} {
    set period [get_property [get_clocks clk] period]
    foreach entry $ports {
        lassign $entry direction name
        set port [get_ports $name]
        set pin [sta::get_port_pin_error port $port]
        set vertex [lindex [$pin vertices] 0]
        if {$direction eq "input"} {
            set cycles [expr {[string match $control_ports $name] ? 2 : 1}]

            # A port that reaches no enabled endpoint, unconnected or held
            # constant, is an endpoint itself, with a slack of no meaning
            set ends [get_fanout -from $port -endpoints_only -trace_arcs enabled]
            foreach {kind side} {setup max hold min} {
                set slack [get_property $port slack_$side]
                set path [sta::vertex_worst_slack_path $vertex $side]
                if {![llength $ends] || $path eq "NULL" || ![string is double -strict $slack] || abs($slack) > 1e6} {
                    puts "figure $name $kind none"
                    continue
                }
                set start [sta::time_sta_ui [$path arrival]]
                if {$kind eq "setup"} {
                    puts [format "figure %s setup %.2f" $name [expr {$cycles * $period - $start - $slack}]]
                } else {
                    puts [format "figure %s hold %.2f" $name [expr {$start - $slack}]]
                }
            }
        } else {
            foreach {kind side} {output_late max output_early min} {
                set path [sta::vertex_worst_arrival_path $vertex $side]
                set arrival [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                    puts "figure $name $kind none"
                    continue
                }
                puts [format "figure %s %s %.2f" $name $kind $arrival]
            }
        }
    }
}

set ports [lsearch -all -inline -not -index 1 [block_ports $netlist] clk]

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
    foreach kind $macro_kinds {
        read_liberty $kit_dir/$kind.lib
    }
    read_verilog $netlist
    link_design $top
    read_spef $spef
    puts "view_timing_check: $corner flat block read"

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

    # Time the resets' setup as ordinary inputs of clk. Their maximum delay
    # ignores the clock's latency, which no setup arc of a view can carry,
    # so the view holds the figure of an ordinary input instead.
    set resets [get_ports $reset_ports]
    unset_path_exceptions -setup -from $resets
    set_input_delay 0 -max -clock clk $resets

    puts "period [get_property [get_clocks clk] period]"
    report_figures $ports $control_ports
    puts "view_timing_check: $corner flat figures written"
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
puts $out "module ${top}_wrapper ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $top u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $out "endmodule"
close $out
read_liberty $views/${view_name}_$corner.lib
read_verilog $wrapper
link_design ${top}_wrapper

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
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set control_inputs [get_ports -filter "direction == input" $control_ports]
set_multicycle_path -setup 2 -from $control_inputs
set_multicycle_path -hold 1 -from $control_inputs
report_figures $ports $control_ports
puts "view_timing_check: $corner view figures written"
