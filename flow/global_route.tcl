# ==============================================================================
# global_route.tcl : global route, overflow check and repair on routes
# ==============================================================================

source flow/open_corners.tcl

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# Without -allow_congestion the router stops on any overflow left.
global_route -congestion_report_file $env(FLOW_OUT).congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

# A level whose parent times it by its views keeps the buffer behind each
# data pin through every repair from here on, so that the view's arcs end at
# a buffer and not at whatever gate or register the repair would connect to
# the pin instead. The buffers may still have been sized by the repair after
# the tree. A hold buffer that the repair after the tree put at the pin is
# that pin's buffer: on layout Q4 one such pin lost its port buffer here and
# met a register. Its wire to the pin is held instead of the cell, so that
# the repair may still size it: held as a cell on layout Q6, one such buffer
# left the synchronizer of the lane's dead mark 8 ps short of its bound.
if {[info exists route_hold_port_buffers] && $route_hold_port_buffers} {
    set held 0
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set buffers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                $inst setDoNotTouch 1
                incr buffers
            } elseif {[string match HB* $master]} {
                $net setDoNotTouch 1
                incr buffers
            }
        }
        if {$buffers} {
            incr held
        } elseif {[llength [$net getITerms]]} {
            lappend bare [$bterm getName]
        }
    }
    puts "global_route: $held data pins keep their buffer through repair; [llength $bare] have none: [lsort $bare]"
}

if {![info exists route_repair_design] || $route_repair_design} {
    repair_design
}
repair_timing -setup -setup_margin $repair_setup_margin
repair_hold -hold_margin $repair_hold_margin

detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $env(FLOW_OUT).odb
