# Parasitics of the routed block

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set spef_file [setting SPEF [setting VIEWS build/views]/[setting VIEW_NAME glomma_cdp].spef]

# Read the kit's views and the routed layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach kind [setting MACRO_KINDS {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}] {
    read_lef $platform/lef/$kind.lef
}
read_def $::env(DEF)
puts "extract_views: read $::env(DEF)"

# Take the vias' resistance from the platform, since the rules file has
# none. Its values count in the cells' units, which a library sets. The kit
# has one set of rules, so one extraction serves every corner.
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $spef_file]
write_spef $spef_file
puts "extract_views: $spef_file"
