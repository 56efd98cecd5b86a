# Macro placement procedures

# Top of the highest placement row that covers x
proc row_top {x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set top 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu} {
            set top [expr {max($top, [$box yMax])}]
        }
    }
    return [expr {double($top) / $dbu}]
}

# Find exactly one macro by its master and a pattern of its instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place and fix one macro. Every fakeram pin is on its west edge in M4, so R0
# faces the pins west and MY faces them east.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "macros: %-44s %-16s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        $orientation [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
