# Layout picture from a DEF

# Read the kit's views and the layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach kind {fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/$kind.lef
}
read_def $::env(DEF)

# Leave the power grid out of the picture, so that cells show
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# Draw the whole die, at 0.2 um a pixel unless RESOLUTION says otherwise,
# without the supply mesh when NO_SUPPLY is set
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.2}]
set options {}
if {[info exists ::env(NO_SUPPLY)]} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution $resolution {*}$options $::env(PICTURE)
puts "layout_picture: $::env(PICTURE)"
