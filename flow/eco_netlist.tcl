# ==============================================================================
# eco_netlist.tcl : functional ECO netlist edits on the routed top
# ==============================================================================

source flow/open_corners.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

source $env(FLOW_ECO_CONES)
set cones $eco_cones

# ------------------------------------------------------------------------------
# Lookups by name
# ------------------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco_netlist: no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco_netlist: no pin $pin on $name"
    }
    return $iterm
}

# A source is a new net, the net on a named pin of a kept cell, or a port.
proc source_net {source} {
    set block [ord::get_db_block]
    if {[dict exists $source net]} {
        return [$block findNet [dict get $source net]]
    }
    if {[dict exists $source port]} {
        return [[$block findBTerm [dict get $source port]] getNet]
    }
    set net [[find_iterm [dict get $source instance] [dict get $source pin]] getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "eco_netlist: pin [dict get $source pin] of [dict get $source instance] has no net"
    }
    return $net
}

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

set touched [dict create]

foreach cell [dict get $cones add] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL" || $master eq ""} {
        error "eco_netlist: no master [dict get $cell master]"
    }
    odb::dbInst_create $block $master [dict get $cell name]
    dict for {pin source} [dict get $cell pins] {
        if {[dict exists $source net] && [$block findNet [dict get $source net]] in {NULL ""}} {
            odb::dbNet_create $block [dict get $source net]
        }
    }
}

foreach cell [dict get $cones add] {
    dict for {pin source} [dict get $cell pins] {
        set net [source_net $source]
        [find_iterm [dict get $cell name] $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------

foreach item [dict get $cones reconnect] {
    set iterm [find_iterm [dict get $item instance] [dict get $item pin]]
    set old   [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net [dict get $item to]]
    dict set touched [$old getName] 1
    dict set touched [[$iterm getNet] getName] 1
    puts "eco_netlist: [dict get $item register] takes [[$iterm getNet] getName] at [dict get $item instance]/[dict get $item pin]"
}

# ------------------------------------------------------------------------------
# Cells of the replaced cone
# ------------------------------------------------------------------------------

# Each must drive nothing any more; a cell that still has a load stays an error.
foreach name [dict get $cones remove] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
            foreach other [$net getITerms] {
                if {$other ne $iterm && [[$other getInst] getName] ni [dict get $cones remove]} {
                    error "eco_netlist: $name still drives [[$other getInst] getName]"
                }
            }
        }
        dict set touched [$net getName] 1
    }
    odb::dbInst_destroy $inst
}

# Nets left without pins go with their wires
set nets_removed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr nets_removed
    }
}

# ------------------------------------------------------------------------------
# Starting places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the kept cells on its nets, which the
# placement step then legalizes.
set new_names [lmap cell [dict get $cones add] {dict get $cell name}]
for {set pass 0} {$pass < 3} {incr pass} {
    foreach name $new_names {
        set inst [find_inst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                    continue
                }
                set box [$other_inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                              [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
        }
    }
}

# ------------------------------------------------------------------------------
# Record and database
# ------------------------------------------------------------------------------

set handle [open $env(FLOW_OUT).nets w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

puts "eco_netlist: [llength $new_names] cells added, [llength [dict get $cones remove]] removed, [dict size $touched] nets touched, $nets_removed nets removed"

write_db $env(FLOW_OUT).odb
