# ==============================================================================
# sram_straps.tcl : M5 and M7 strap pitch and offset from the SRAM row
# ==============================================================================

# The SRAMs stand over their lanes, at the partitions' lane pitch, with a
# wider gap over each channel between partitions. The straps repeat with the
# partition row: a whole number of pitches to each partition pitch, about
# the given number of pairs to each SRAM pitch, with the offset that brings
# the pairs nearest to the middle of the gaps between neighbouring SRAMs of
# one partition, where the lanes' writers sit. Returns pitch and offset in
# um, from the placed SRAMs of the given master and the placed partitions.
proc sram_strap_grid {master partition_master width spacing pairs} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set edges {}
    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$name eq $master} {
            lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        } elseif {$name eq $partition_master} {
            lappend partitions [expr {[$box xMin] / double($dbu)}]
        }
    }
    if {[llength $edges] < 2 || [llength $partitions] < 2} {
        error "sram_straps: [llength $edges] instances of $master and [llength $partitions] of $partition_master placed"
    }
    set edges [lsort -real -index 0 $edges]
    set partitions [lsort -real $partitions]
    set partition_pitch [expr {[lindex $partitions 1] - [lindex $partitions 0]}]

    # Gaps between neighbours: the SRAM pitch is their median distance, and
    # the gaps over the channels, wider than one and a half pitches, are left
    # out of the offset.
    set distances {}
    for {set index 1} {$index < [llength $edges]} {incr index} {
        lappend distances [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 0]}]
    }
    set sram_pitch [lindex [lsort -real $distances] [expr {[llength $distances] / 2}]]
    set steps [expr {round($partition_pitch / ($sram_pitch / double($pairs)))}]
    set pitch [expr {round($partition_pitch / $steps * 1000) / 1000.0}]

    # Circular mean of the gap centres' phases against the pitch
    set pi [expr {acos(-1)}]
    set sum_x 0.0
    set sum_y 0.0
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set distance [lindex $distances [expr {$index - 1}]]
        if {$distance > 1.5 * $sram_pitch} {
            continue
        }
        set centre [expr {([lindex $edges [expr {$index - 1}] 1] + [lindex $edges $index 0]) / 2.0}]
        set phase [expr {2 * $pi * ($centre - (2 * $width + $spacing) / 2.0) / $pitch}]
        set sum_x [expr {$sum_x + cos($phase)}]
        set sum_y [expr {$sum_y + sin($phase)}]
    }
    set offset [expr {atan2($sum_y, $sum_x) / (2 * $pi) * $pitch}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [list $pitch [expr {round($offset * 1000) / 1000.0}]]
}
