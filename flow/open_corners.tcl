# ==============================================================================
# open_corners.tcl : design at the slow and fast corners after the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

define_corners slow fast

foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $env(FLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The constraints count port budgets from the tree's mean arrival once the
# tree stands, so every stage after it reads them with the flag set.
set ::clock_tree_built [expr {![string match *placed.odb $env(FLOW_IN)]}]

read_db  $env(FLOW_IN)
read_sdc $env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Wires and cells
# ------------------------------------------------------------------------------

source $env(FLOW_PLATFORM)/setRC.tcl

# The platform's clock wire estimate is a layer average; the tree runs on M5.
set_wire_rc -clock -layer M5

source flow/dont_use.tcl

source $env(FLOW_SETTINGS)
