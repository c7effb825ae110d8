# ==============================================================================
# eco_route.tcl : incremental route of the nets that the ECO touched
# ==============================================================================

source flow/open_corners.tcl

set block [ord::get_db_block]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

# The wires of every net whose pins changed go, and only those nets are
# routed again. Other nets keep their wires.
set handle [open $env(FLOW_ECO_DIR)/netlist.nets]
set touched [split [string trim [read $handle]] \n]
close $handle

global_route -start_incremental

set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_route: [llength $touched] nets touched, $destroyed wires removed"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

set_thread_count $route_threads_detail

detailed_route \
    -output_drc $env(FLOW_OUT).drc.rpt \
    -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer    [lindex [split $route_signal_layers -] 1] \
    -verbose 1

set antennas [check_antennas -report_file $env(FLOW_OUT).antenna.rpt]
puts "eco_route: antenna violations $antennas"
if {$antennas > 0} {
    error "eco_route: $antennas antenna violations"
}

write_db $env(FLOW_OUT).odb
