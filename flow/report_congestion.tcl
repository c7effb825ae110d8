# ==============================================================================
# report_congestion.tcl : global-route congestion of a routed level
# ==============================================================================

source flow/open_corners.tcl

# A fresh global route with the stage's layers and adjustments, over the
# cells as they stand; the database is not written back. The router takes a
# net that has wires as routed, so every signal and clock wire goes first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

global_route -allow_congestion -congestion_report_file $env(FLOW_OUT).congestion.rpt -verbose
