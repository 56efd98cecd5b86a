# Timing of the changed layout

# Read both corners and the changed layout
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach kind {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256} {
        read_liberty -corner $corner $::env(KIT_DIR)/$kind.lib
    }
}
read_db $::env(DB)
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

# Paths through the change's own nets
foreach net [get_nets eco_*] {
    puts "eco_timing: through [get_full_name $net]"
    report_checks -corner slow -path_delay max -through $net -format end
    report_checks -corner fast -path_delay min -through $net -format end
}

# Worst paths of the whole block
report_checks -corner slow -path_delay max -group_path_count 3
report_checks -corner fast -path_delay min -group_path_count 3
