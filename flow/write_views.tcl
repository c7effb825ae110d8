# ==============================================================================
# write_views.tcl : abstract and timing view of a level at one corner
# ==============================================================================

source flow/open_design.tcl

estimate_parasitics -placement

set views  [file dirname $env(FLOW_OUT)]/views
set corner $env(FLOW_CORNER)
file mkdir $views

write_timing_model -library_name $env(FLOW_TOP)_$corner $views/$env(FLOW_TOP)_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$env(FLOW_TOP).lef
    write_verilog $views/$env(FLOW_TOP).v
}
