# Standalone constraints for the hand-off views

proc fail {message} {
    puts "standalone_sdc: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting MODE func]
set view_name [setting VIEW_NAME glomma_cdp]
set views [setting VIEWS build/views]
set sdc_file [setting SDC constraints/$mode.sdc]
set def_file [setting DEF build/flow/results/asap7/glomma_cdp/main/6_final.def]
set spef_file [setting SPEF $views/$view_name.spef]
set kit_dir [setting KIT_DIR build/kit]
set macro_kinds [setting MACRO_KINDS {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}]
foreach file [concat [list $sdc_file $def_file $spef_file] [lmap kind $macro_kinds { string cat $kit_dir/$kind.lib }]] {
    if {![file readable $file]} {
        fail "no readable $file"
    }
}
set_thread_count [setting THREADS 1]
source [file join [file dirname [info script]] clock_reference.tcl]

# Read the slow corner alone and the routed layout
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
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
puts "standalone_sdc: read $def_file with $spef_file"
puts "standalone_sdc: $mode from $sdc_file on $def_file at SS"

# Split the constraints into the text to keep and the port budget clocks
set input [open $sdc_file]
set lines [split [string trimright [read $input] \n] \n]
close $input
set budget_clocks {}
set evaluated {}
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set budget_clocks $variable $clock
    }
    lappend evaluated $line
}
if {![dict size $budget_clocks]} {
    fail "$sdc_file takes no budget from the mean clock arrival"
}

# Evaluate the constraints as sign-off does, with the drivers and without
# the flow's free scan enable, so that the arrivals are measured after the
# clocks, case analysis, loads and derates. The mean is taken where the
# file asks for it.
unset -nocomplain ::env(BLOCK_VIEW) ::env(SCAN_EN_FREE)
set references {}
proc at_mean_arrival {clock} {
    set_propagated_clock [all_clocks]
    if {[catch {mean_register $clock} found]} {
        fail $found
    }
    lassign $found name mean early late count
    puts [format "standalone_sdc: %s mean arrival %.3f ps over %d registers, nearest %s at %.3f to %.3f ps" \
        $clock $mean $count $name $early $late]

    # Name the pin as the written file will, and check that the name finds
    # exactly that pin
    set pattern [string map {\[ \\[ \] \\] * \\* ? \\?} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
        fail "the name $pattern does not find $name alone"
    }
    dict set ::references $clock [list $pattern $mean $early $late]
    return [list -clock $clock -reference_pin $pin]
}
if {[catch {uplevel #0 [join $evaluated \n]} message]} {
    fail "$sdc_file did not evaluate: $message"
}
set expansions {}
dict for {variable clock} $budget_clocks {
    if {![dict exists $references $clock]} {
        fail "no reference register measured for $clock"
    }
    set pattern [lindex [dict get $references $clock] 0]
    dict set expansions "\{*\}\$$variable" "-clock $clock -reference_pin \[get_pins \{$pattern\}\]"
}

# Write the file: a new title, the reference registers in place of the
# sourced procedures, and every budget against its clock and reference pin
set title [string trimleft [lindex $lines 0] "# "]
set output_lines [list "# $title, standalone" \
    "# Written by scripts/standalone_sdc.tcl from $sdc_file, with the clock" \
    "# arrival measured at SS on the routed layout" \
    "# $def_file" \
    "# with the parasitics of $spef_file."]
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend output_lines \
            "# Each budget counts from the clock pin of the register whose arrival" \
            "# lies nearest the mean over all registers of its clock. The arrivals" \
            "# below were measured at SS. At any corner, the reference pin carries" \
            "# that corner's own tree delay into the budget."
        dict for {clock found} $references {
            lassign $found pattern mean early late
            lappend output_lines [format "# %s: mean %.1f ps, reference %.1f ps early and %.1f ps late" \
                $clock $mean $early $late]
        }
        continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} continue
    lappend output_lines [string map $expansions $line]
}
foreach line $output_lines {
    if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} {
        fail "the written constraints still hold: $line"
    }
}

file mkdir $views
set view_file $views/${view_name}_$mode.sdc
set output [open $view_file w]
puts $output [join $output_lines \n]
close $output
puts "standalone_sdc: $view_file"
