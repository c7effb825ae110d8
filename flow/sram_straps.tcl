# ==============================================================================
# sram_straps.tcl : M5 strap pitch and offset from the SRAM row
# ==============================================================================

# One or two pairs to each SRAM pitch, with one pair in the middle of each
# channel between two SRAMs, where the lanes' writers sit. Returns pitch and
# offset in um, from the placed SRAMs of the given master.
proc sram_strap_grid {master width spacing pairs} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    if {[llength $edges] < 2} {
        error "sram_straps: [llength $edges] instances of $master placed"
    }
    set edges [lsort -real -index 0 $edges]
    lassign [lindex $edges 0] first_west first_east
    set second_west [lindex $edges 1 0]
    set pitch [expr {round(($second_west - $first_west) / double($pairs) * 1000) / 1000.0}]
    set centre [expr {($first_east + $second_west) / 2.0}]
    set offset [expr {round(fmod($centre - (2 * $width + $spacing) / 2.0, $pitch) * 1000) / 1000.0}]
    return [list $pitch $offset]
}
