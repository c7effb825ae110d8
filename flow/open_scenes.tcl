# ==============================================================================
# open_scenes.tcl : routed level in both modes at both corners
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib [concat $env(FLOW_LIBS) $env(FLOW_FAST_LIBS)] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design and modes
# ------------------------------------------------------------------------------

set ::clock_tree_built 1

read_db $env(FLOW_IN)
read_sdc -mode func  $env(FLOW_SDC_FUNC)
read_sdc -mode shift $env(FLOW_SDC_SHIFT)

foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $env(FLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $env(FLOW_FAST_LIBS)
}

# ------------------------------------------------------------------------------
# Wires and cells
# ------------------------------------------------------------------------------

source $env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5

source flow/dont_use.tcl

source $env(FLOW_SETTINGS)
