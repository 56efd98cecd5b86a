# Placed database with an illegal macro and an open supply pin

read_db $::env(DB)
set block [ord::get_db_block]

# Move the first macro half off the die
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set die [$block getDieArea]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - 1000}] [lindex [$inst getLocation] 1]
        $inst setPlacementStatus FIRM
        break
    }
}

# Take one cell's supply pin off its net
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "POWER"} {
            $term disconnect
            break
        }
    }
    break
}
write_db $::env(BAD_DB)
