# ==============================================================================
# eco_hold.tcl : hold repair of a routed level on extracted wires
# ==============================================================================

source flow/open_scenes.tcl
source $env(FLOW_HOOKS)

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The repairs before routing saw estimated wires and the tree's estimated
# arrivals, and each saw one mode. Here both modes at both corners are timed
# together on extracted wires, so a hold repair in shift can't take the
# setup slack of the functional mode.
remove_fillers
extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set cells_before [llength [[ord::get_db_block] getInsts]]

# Sign-off reads the hold of some shift inputs below the routed report, from
# a reference register of its own and its own extraction, so the repair asks
# more of them in the shift mode.
if {[info exists eco_shift_inputs]} {
    set_mode shift
    set_input_delay {*}[at_mean_arrival tck] -min [expr {-$eco_shift_input_hold}] [get_ports $eco_shift_inputs]
    set_mode func
}

# Flat timing reads the shift hold of paths that leave a partition below the
# routed report, so the repair takes the partitions' arcs as quicker than
# the design's early derate does, in the shift mode.
if {[info exists eco_shift_partition_derate]} {
    set_mode shift
    set_timing_derate -early -cell_delay $eco_shift_partition_derate [get_cells $eco_shift_partitions]
    set_mode func
}

set_thread_count $route_threads_detail
unset_dont_use $delay_cells
flow_routed_repair $eco_setup_margin $eco_hold_margin $env(FLOW_PLATFORM)/rcx_patterns.rules \
    [lindex [split $route_signal_layers -] 0] [lindex [split $route_signal_layers -] 1]
set_dont_use $delay_cells

puts "eco_hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $env(FLOW_OUT).drc.rpt
if {[file exists $env(FLOW_OUT).drc.rpt] && [file size $env(FLOW_OUT).drc.rpt] > 0} {
    error "eco_hold: the router's checker left markers in $env(FLOW_OUT).drc.rpt"
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

write_db      $env(FLOW_OUT).odb
write_def     $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
