# ==============================================================================
# write_views.tcl : abstract and slow-corner timing view of a level
# ==============================================================================

source flow/open_design.tcl

estimate_parasitics -placement

set views [file dirname $env(FLOW_OUT)]/views
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/$env(FLOW_TOP).lef
write_timing_model -library_name $env(FLOW_TOP)_ss $views/$env(FLOW_TOP).lib
write_verilog $views/$env(FLOW_TOP).v
