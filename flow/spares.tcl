# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cluster contents, in row order from the tie cell. The library has no 2:1
# mux, so AO22 stands in for one, with the cluster's inverter on the select.
set kinds {
    tie   TIELOx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    inv   INVx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    mux2  AO22x1_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
    icg   ICGx1_ASAP7_75t_R
}
set cluster_width 0
dict for {kind name} $kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "spares: no master $name for $kind"
    }
    dict set masters $kind $master
    incr cluster_width [$master getWidth]
}
set cluster_height [[dict get $masters tie] getHeight]

# Grid, from the layout's settings: chosen after its macros are placed
set pitch $::env(SPARE_PITCH)
set origin $::env(SPARE_ORIGIN)
set search [expr {$pitch / 4.0}]

# Keep-outs in um: the layout's hot spot, the TLB channel between the two
# way macros, and the boxes that the layout's settings name (SPARE_KEEPOUTS:
# a name and a box each, such as the L's gap between the candidate queue
# and the TLB)
set die [$block getDieArea]
set margin [expr {([[$block getCoreArea] xMin] - [$die xMin]) / $dbu}]
lassign $::env(HOT_SPOT) hot_x hot_y
set corner_clear $::env(SPARE_HOT_SPOT_CLEAR)
set keepouts [list [list "hot spot" \
    [expr {$hot_x - $corner_clear}] [expr {$hot_y - $corner_clear}] \
    [expr {$hot_x + $corner_clear}] [expr {$hot_y + $corner_clear}]]]

# Macro halos at the 2 um that the rows are cut to. The flow drops the
# halo settings after the floorplan stage.
set halo 2.0
set macro_boxes {}
set ways {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list "halo of [$inst getName]" \
        [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
        [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
    if {[string match *u_tlb*u_ways_* [$inst getName]]} {
        lappend ways [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
if {[llength $ways] != 2} {
    error "spares: [llength $ways] TLB way macros, not two"
}
lassign [lsort -real -index 0 $ways] west east
lappend keepouts [list "TLB channel" [lindex $west 1] 0.0 [lindex $east 0] [lindex $west 2]]
foreach {name left bottom right top} $::env(SPARE_KEEPOUTS) {
    lappend keepouts [list [string map {_ " "} $name] $left $bottom $right $top]
}

# Why a point or a cluster box is barred, or an empty string
proc barred {bars x0 y0 x1 y1} {
    foreach bar $bars {
        lassign $bar reason left bottom right top
        if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
            return $reason
        }
    }
    return ""
}
set bars [concat $macro_boxes $keepouts]
if {$::env(OUTLINE_SHAPE) eq "L"} {
    set corner_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set corner_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set bars [concat [list [list notch [expr {$corner_x - $margin}] [expr {$corner_y - $margin}] \
        [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]] $bars]
}

# Row stretches by their lower edge
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend stretches [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
}

# Pick, for each grid point, the nearest free stretch of row within a
# quarter pitch. Points in the notch, a macro's halo or a keep-out are left
# out, and any other point that finds no room stops the flow.
set die_x [expr {[$die xMax] / $dbu}]
set die_y [expr {[$die yMax] / $dbu}]
set width [expr {$cluster_width / $dbu}]
set clusters {}
set skipped {}
for {set grid_y [lindex $origin 1]} {$grid_y < $die_y} {set grid_y [expr {$grid_y + $pitch}]} {
    for {set grid_x [lindex $origin 0]} {$grid_x < $die_x} {set grid_x [expr {$grid_x + $pitch}]} {
        set reason [barred $bars $grid_x $grid_y $grid_x $grid_y]
        if {$reason ne ""} {
            lappend skipped [format "(%.0f, %.0f) %s" $grid_x $grid_y $reason]
            continue
        }
        set best ""
        dict for {row_y segments} $stretches {
            set y [expr {$row_y / $dbu}]
            if {abs($y - $grid_y) > $search} continue
            foreach segment $segments {
                lassign $segment row_x0 row_x1 orient
                set room [expr {($row_x1 - $row_x0 - $cluster_width) / $site_width}]
                if {$room < 0} continue
                set targets [list $grid_x]
                foreach box $keepouts {
                    lappend targets [expr {[lindex $box 1] - $width}] [lindex $box 3]
                }
                foreach target $targets {
                    set sites [expr {max(0, min($room, int(ceil(($target * $dbu - $row_x0) / $site_width))))}]
                    set x [expr {$row_x0 + $sites * $site_width}]
                    set distance [expr {abs($x / $dbu - $grid_x) + abs($y - $grid_y)}]
                    if {$distance > $search || ($best ne "" && $distance >= [lindex $best 0])} continue
                    set box [list [expr {$x / $dbu}] $y [expr {$x / $dbu + $width}] [expr {$y + $cluster_height / $dbu}]]
                    if {[barred $bars {*}$box] ne ""} continue
                    set best [list $distance $x $row_y $orient]
                }
            }
        }
        if {$best eq ""} {
            error [format "spares: no free row within %.0f um of grid point (%.0f, %.0f)" $search $grid_x $grid_y]
        }
        lappend clusters [list $grid_x $grid_y {*}[lrange $best 1 end]]
    }
}
set minimum $::env(SPARE_COUNT)
if {[llength $clusters] < $minimum} {
    error "spares: [llength $clusters] clusters placed, fewer than the layout's $minimum"
}

# Create each cluster with its inputs on its own tie cell
set index 0
set protected {}
set protected_nets {}
foreach cluster $clusters {
    lassign $cluster grid_x grid_y x y orient
    set low [odb::dbNet_create $block spare_low_$index]
    lappend protected_nets spare_low_$index
    dict for {kind master} $masters {
        set inst [odb::dbInst_create $block $master spare_${kind}_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
                $iterm connect $low
            }
        }
        if {$kind ne "flop"} {
            lappend protected spare_${kind}_$index
        }
    }
    incr index
}
global_connect

# Keep the optimizer off the spares. The flops are left out, because
# dont_touch on a flop stopped the clock tree step (ODB-0370).
foreach name $protected {
    set_dont_touch [get_cells $name]
}
foreach name $protected_nets {
    set_dont_touch [get_nets $name]
}

# Report the set
puts [format "spares: %d clusters %.2f um wide on a %.0f um grid from (%.0f, %.0f) um" \
    [llength $clusters] $width $pitch {*}$origin]
dict for {kind master} $masters {
    puts [format "spares: %-5s %-22s x %d" $kind [$master getName] [llength $clusters]]
}
set index 0
foreach cluster $clusters {
    lassign $cluster grid_x grid_y x y orient
    puts [format "spares: cluster %2d at (%.3f, %.3f) %s for grid point (%.0f, %.0f)" \
        $index [expr {$x / $dbu}] [expr {$y / $dbu}] $orient $grid_x $grid_y]
    incr index
}
foreach point $skipped {
    puts "spares: no cluster at $point"
}
