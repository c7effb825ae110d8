# ==============================================================================
# detail_route.tcl : detailed route and antenna check
# ==============================================================================

source flow/open_corners.tcl

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_thread_count $route_threads_detail

detailed_route \
    -output_drc $env(FLOW_OUT).drc.rpt \
    -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer    [lindex [split $route_signal_layers -] 1] \
    -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The router cures what it finds; bridges take any rest, and a second pass
# routes them.
if {[check_antennas -report_file $env(FLOW_OUT).antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $env(FLOW_OUT).drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $env(FLOW_OUT).antenna.rpt]
puts "detail_route: antenna violations $antennas"

write_db $env(FLOW_OUT).odb
