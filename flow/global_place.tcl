# ==============================================================================
# global_place.tcl : global placement
# ==============================================================================

source flow/open_design.tcl

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

global_placement -density $place_density -timing_driven

write_db $env(FLOW_OUT).odb
