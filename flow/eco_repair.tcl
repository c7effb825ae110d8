# ==============================================================================
# eco_repair.tcl : repair of the paths that the ECO touched
# ==============================================================================

source flow/open_scenes.tcl
source $env(FLOW_HOOKS)

set block [ord::get_db_block]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

source $env(FLOW_ECO_CONES)
set cones $eco_cones

# ------------------------------------------------------------------------------
# Touched cells
# ------------------------------------------------------------------------------

# The new cells, the changed registers and every cell on a touched net. The
# repair may change only these; all other cells are held.
set handle [open $env(FLOW_ECO_DIR)/netlist.nets]
set touched_nets [split [string trim [read $handle]] \n]
close $handle

set touched [dict create]
foreach cell [dict get $cones add] {
    dict set touched [dict get $cell name] 1
}
foreach name [dict get $cones changed_registers] {
    dict set touched $name 1
}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set touched [[$iterm getInst] getName] 1
    }
}

# ------------------------------------------------------------------------------
# Timing through the touched cells
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules

set through [get_pins -of_objects [get_cells [lmap name [dict keys $touched] {
    if {[[$block findInst $name] isBlock]} continue
    string map {\\ \\\\} $name
}]]]

proc through_slack {through kind} {
    set worst 1e9
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set paths [find_timing_paths -path_delay $kind -through $through -scenes $scene -sort_by_slack]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set setup_before [through_slack $through max]
set hold_before  [through_slack $through min]
puts [format "eco_repair: touched cells %d, worst setup %.1f ps, worst hold %.1f ps" \
    [dict size $touched] $setup_before $hold_before]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set names_before [lmap inst [$block getInsts] {$inst getName}]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set limits_broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $limits_broken} {
    foreach inst [$block getInsts] {
        if {![dict exists $touched [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getName] ni $touched_nets && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }

    # Start cells may be sized but not moved
    set new_names [lmap cell [dict get $cones add] {dict get $cell name}]
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    remove_fillers
    set_thread_count $route_threads_detail
    unset_dont_use $delay_cells
    flow_routed_repair $eco_setup_margin $eco_hold_margin $env(FLOW_PLATFORM)/rcx_patterns.rules \
        [lindex [split $route_signal_layers -] 0] [lindex [split $route_signal_layers -] 1]
    set_dont_use $delay_cells
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
} else {
    puts "eco_repair: the touched paths meet the margins, nothing to repair"
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    set place [format "%.3f %.3f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    if {![dict exists $masters_before $name]} {
        puts "eco_repair: added $name [[$inst getMaster] getName] at $place"
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        puts "eco_repair: resized $name [dict get $masters_before $name] -> [[$inst getMaster] getName] at $place"
    }
}
puts "eco_repair: $added cells added"

extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
puts [format "eco_repair: after, worst setup %.1f ps, worst hold %.1f ps" \
    [through_slack $through max] [through_slack $through min]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $env(FLOW_OUT).odb
