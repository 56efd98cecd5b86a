# Hand-off constraints against the project's own

set tolerance_ps 0.5

proc fail {message} {
    puts "sdc_compare: FAIL $message"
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
set def_file [setting DEF build/flow/results/asap7/glomma_cdp/main/6_final.def]
set spef_file [setting SPEF $views/$view_name.spef]
set kit_dir [setting KIT_DIR build/kit]
set work [setting SDC_WORK build/checks/sdc]
set own_dir [setting SDC_DIR constraints]
set modes [setting MODES {func shift}]
set corners [setting CORNERS {slow fast}]
set macro_kinds [setting MACRO_KINDS {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}]

# Run the sessions, four at a time with one thread each
if {![info exists ::env(SDC_ROLE)]} {
    set files [list $def_file $spef_file {*}[lmap kind $macro_kinds { string cat $kit_dir/$kind.lib }]]
    foreach mode $modes {
        lappend files $own_dir/$mode.sdc $views/${view_name}_$mode.sdc
    }
    foreach file $files {
        if {![file readable $file]} {
            fail "no readable $file (make views)"
        }
    }
    puts "sdc_compare: $def_file with $spef_file, constraints ${view_name}_*.sdc in $views"

    # Check that each written file stands alone
    foreach mode $modes {
        set view_sdc $views/${view_name}_$mode.sdc
        set input [open $view_sdc]
        set text [read $input]
        close $input
        if {![regexp {^# \S[^\n]*\n# Written by scripts/standalone_sdc\.tcl } $text]} {
            fail "$view_sdc does not begin with a title and the script that wrote it"
        }
        foreach line [split $text \n] {
            if {[regexp {^\s*#} $line]} continue
            if {[regexp {^\s*(source|proc)\s|at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} {
                fail "$view_sdc still sources or calls a procedure: $line"
            }
        }
        if {![regexp -- {-reference_pin} $text]} {
            fail "$view_sdc names no reference pin"
        }
    }

    file mkdir $work
    set sessions {}
    foreach corner $corners {
        foreach mode $modes {
            foreach role {own view} {
                set sdc [expr {$role eq "own" ? "$own_dir/$mode.sdc" : "$views/${view_name}_$mode.sdc"}]
                set log $work/${mode}_${corner}_$role.log
                lappend sessions [list $corner $mode $role \
                    "env SDC_ROLE=$role CORNER=$corner MODE=$mode SDC=$sdc openroad -exit -no_init [info script] > $log 2>&1"]
            }
        }
    }
    for {set first 0} {$first < [llength $sessions]} {incr first 4} {
        set batch [lrange $sessions $first [expr {$first + 3}]]
        foreach session $batch {
            lassign $session corner mode role
            puts "sdc_compare: $mode $corner timed with the $role constraints (log $work/${mode}_${corner}_$role.log)"
        }
        catch {exec sh -c "[join [lmap session $batch { string cat [lindex $session 3] " &" }] \n]\nwait"}
    }

    # Read a session's figures from its log
    proc read_figures {log} {
        if {![file readable $log]} {
            fail "no log at $log"
        }
        set input [open $log]
        set text [read $input]
        close $input
        set figures {}
        foreach line [split $text \n] {
            if {[regexp {^figure (.+) (\S+)$} $line -> key value]} {
                dict set figures $key $value
            } elseif {[regexp {^sdc_compare: FAIL} $line]} {
                puts $line
            }
        }
        if {![dict exists $figures done]} {
            fail "the session of $log did not finish"
        }
        return $figures
    }

    # Compare every figure. At a corner where the project's constraints count
    # from another register than the written file names, any path through a
    # port may move by as much as the two registers' arrivals differ.
    set misses 0
    set count 0
    foreach corner $corners {
        foreach mode $modes {
            set own [read_figures $work/${mode}_${corner}_own.log]
            set view [read_figures $work/${mode}_${corner}_view.log]
            set drift 0.0
            dict for {key value} $view {
                if {[string match "drift *" $key]} {
                    set drift [expr {max($drift, $value)}]
                    puts [format "sdc_compare: %s %s reference register of %s lies %.3f ps from the one nearest this corner's mean" \
                        $mode $corner [lindex $key 1] $value]
                }
            }
            set keys [lsearch -all -inline -not -glob [dict keys $own] drift*]
            set view_keys [lsearch -all -inline -not -glob [dict keys $view] drift*]
            if {[lsort $keys] ne [lsort $view_keys]} {
                fail "$mode $corner: the two sessions report different figures"
            }
            set port_count 0
            set largest 0.0
            foreach key $keys {
                if {$key eq "done"} continue
                set own_value [dict get $own $key]
                set view_value [dict get $view $key]
                set allowed [expr {$tolerance_ps + $drift}]
                if {[string match "* port *" $key]} {
                    incr port_count
                }
                incr count
                if {[string is double -strict $own_value] && [string is double -strict $view_value] \
                        && abs($own_value) < 1e29 && abs($view_value) < 1e29} {
                    set difference [expr {abs($view_value - $own_value)}]
                    set largest [expr {max($largest, $difference)}]
                    set agrees [expr {$difference <= $allowed}]
                } else {
                    set agrees [expr {$own_value eq $view_value}]
                }
                if {!$agrees} {
                    incr misses
                    puts "sdc_compare: $mode $corner $key own $own_value view $view_value MISS"
                }
            }
            foreach check {setup hold} {
                puts [format "sdc_compare: %-5s %-4s worst %-5s slack own %9.3f ps  view %9.3f ps" $mode $corner $check \
                    [dict get $own "$check worst"] [dict get $view "$check worst"]]
            }
            puts [format "sdc_compare: %-5s %-4s %d ports, largest difference %.3f ps" $mode $corner \
                [expr {$port_count / 2}] $largest]
        }
    }
    if {$misses > 0} {
        fail "$misses of $count figures differ"
    }
    puts "sdc_compare: PASS $count figures agree within $tolerance_ps ps and the reference registers' drift"
    exit 0
}

set corner $::env(CORNER)
set mode $::env(MODE)
set role $::env(SDC_ROLE)
source [file join [file dirname [info script]] clock_reference.tcl]

# Read the corner alone and the routed layout
set tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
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
read_def $def_file
read_spef $spef_file

# Time as sign-off does, after the tree
unset -nocomplain ::env(BLOCK_VIEW) ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slacks and the ten worst paths of each check
foreach {check delay} {setup max hold min} {
    puts [format "figure %s worst %.3f" $check [sta::worst_slack -$delay]]
    set slacks [lsort -real [lmap path [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack] {
        get_property $path slack
    }]]
    if {[llength $slacks] < 10} {
        fail "only [llength $slacks] $check paths"
    }
    for {set rank 1} {$rank <= 10} {incr rank} {
        puts [format "figure %s path %d %.3f" $check $rank [lindex $slacks $rank-1]]
    }
}

# Each port's own worst slack, which every budget moves
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_sources} continue
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && abs($slack) < 1e29} {
            set slack [format %.3f $slack]
        }
        puts "figure $check port $name $slack"
    }
}

# Measure how far the written file's reference registers lie from the
# registers nearest this corner's mean, which the project's own constraints
# count from
if {$role eq "view"} {
    set input [open $::env(SDC)]
    set text [read $input]
    close $input
    set references {}
    foreach {-> clock pattern} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pattern
    }
    dict for {clock pattern} $references {
        set pin [get_pins $pattern]
        if {[catch {mean_register $clock} found]} {
            fail $found
        }
        lassign $found nearest mean early late
        set drift [expr {max(abs([get_property $pin arrival_min_rise] - $early), \
            abs([get_property $pin arrival_max_rise] - $late))}]
        puts [format "figure drift %s %.3f" $clock $drift]

        # Hold the drift to the tolerance at SS, where the file was measured,
        # and elsewhere to the 5% derate on the mean, so that a file naming a
        # register far from the mean fails
        set bound [expr {$corner eq "slow" ? $tolerance_ps : max($tolerance_ps, 0.05 * $mean)}]
        if {$drift > $bound} {
            fail [format "%s reference register of %s lies %.3f ps from the one nearest the mean, above %.3f ps" \
                $corner $clock $drift $bound]
        }
    }
}
puts "figure done 1"
