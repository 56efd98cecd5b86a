# SLVT share of the standard cells

set limit 32.0
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
    puts "slvt_share: FAIL no readable DEF (set DEF)"
    exit 1
}

# Read the kit's views and the layout
set macro_kinds {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_KINDS)] && $::env(MACRO_KINDS) ne ""} {
    set macro_kinds $::env(MACRO_KINDS)
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach kind $macro_kinds {
    read_lef $lef_dir/$kind.lef
}
read_def $::env(DEF)
puts "slvt_share: read $::env(DEF)"

# Count cells by threshold voltage, leaving out fill, tap and decap cells
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        puts "slvt_share: FAIL cell [$inst getName] of $name has no threshold voltage in its name"
        exit 1
    }
    dict incr counts $vt
    incr total
}
if {$total == 0} {
    puts "slvt_share: FAIL no standard cells in $::env(DEF)"
    exit 1
}
dict for {vt count} $counts {
    puts [format "slvt_share: %-2s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "slvt_share: FAIL %.1f%% of %d cells are SLVT, above %.0f%%" $share $total $limit]
    exit 1
}
puts [format "slvt_share: PASS %.1f%% of %d cells are SLVT (at most %.0f%%)" $share $total $limit]
