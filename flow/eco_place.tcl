# ==============================================================================
# eco_place.tcl : legal places for the ECO's cells, every other cell locked
# ==============================================================================

source flow/open_corners.tcl

set block [ord::get_db_block]

source $env(FLOW_ECO_CONES)
set cones $eco_cones

set new_names [lmap cell [dict get $cones add] {dict get $cell name}]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# The fillers leave no free site, so they go, and come back in the finishing
# step, where only those of the rows that took a new cell differ.
remove_fillers

# Every start cell is locked, so that only the new cells take sites.
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_names} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}

detailed_placement
check_placement -verbose

foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

foreach name $new_names {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts [format "eco_place: %-12s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

write_db $env(FLOW_OUT).odb
