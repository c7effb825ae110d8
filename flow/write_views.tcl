# ==============================================================================
# write_views.tcl : abstract and timing view of a level at one corner
# ==============================================================================

# A routed level is timed with its built tree on extracted wires, a placed
# one with ideal clocks on estimated wires.
set routed [string match *final.odb $env(FLOW_IN)]
set ::clock_tree_built $routed

source flow/open_design.tcl

# The test clock is created after the functional constraints have set their
# clocks propagated, so it is set so here too; an ideal test clock would leave
# the tree's latency out of every shift-mode arc of the view.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set views  [file dirname $env(FLOW_OUT)]/views
set corner $env(FLOW_CORNER)
file mkdir $views

write_timing_model -library_name $env(FLOW_TOP)_$corner $views/$env(FLOW_TOP)_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$env(FLOW_TOP).lef
    write_verilog $views/$env(FLOW_TOP).v
}
