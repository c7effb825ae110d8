# ==============================================================================
# hooks.tcl : router steps behind the flow's own procedures
# ==============================================================================

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# Repairs timing and limits on extracted wires in every loaded scene, routes
# the changes and undoes rounds that lose. The scan enable is held by case
# analysis, and its net is repaired for slew all the same. Every net is
# extracted in full: the quicker extraction of small nets read a shift input
# path's hold 5.2 ps better than the final report did. Hold is padded only
# at ends that miss the margin: by default the repair also kept hold in hand
# at ends that met it, and on release 1.4's first layout that put 2,106
# buffers on the lane columns' and writers' registers, one at 22.9 ps of
# hold slack, for 49 ends that missed (trial Y1).
proc flow_routed_repair {setup_margin hold_margin rules bottom_layer top_layer} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin \
        -hold_args    [list -hold_missed_only] \
        -extract_args [list -ext_model_file $rules -exact] \
        -design_args  [list -case_ports] \
        -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# ------------------------------------------------------------------------------
# Layers of single nets
# ------------------------------------------------------------------------------

proc flow_net_layers {layers names} {
    set_net_routing -layers $layers [get_nets $names]
}

# ------------------------------------------------------------------------------
# Setup repair of a few cells at a time
# ------------------------------------------------------------------------------

# Setup repair limited to the steps that change a few cells at a time, each
# one timed, so that a near miss on a handful of ends does not size and
# buffer the whole design again.
proc flow_local_setup_repair {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -few_cells
}
