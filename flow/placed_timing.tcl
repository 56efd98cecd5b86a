# Timing of a placed database

# Read both corners and the placed design
set platform $::env(FLOW_HOME)/platforms/asap7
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
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report slack by clock and the worst paths
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {fanout cap slew}

# Count failing endpoints by the unit of their register
set counts {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin .] 0]
    if {[string match *\$* $unit] || $unit eq $pin} { set unit top }
    dict incr counts $unit
}
dict for {unit count} $counts {
    puts "failing endpoints in $unit: $count"
}
