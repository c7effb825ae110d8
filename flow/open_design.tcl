# ==============================================================================
# open_design.tcl : libraries, design and constraints of a stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[string match *.v $env(FLOW_IN)]} {
    read_verilog $env(FLOW_IN)
    link_design $env(FLOW_TOP)
} else {
    read_db $env(FLOW_IN)
}

read_sdc $env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Wires and cells
# ------------------------------------------------------------------------------

source $env(FLOW_PLATFORM)/setRC.tcl

# The platform's clock wire estimate is a layer average; the tree runs on M5.
set_wire_rc -clock -layer M5

source flow/dont_use.tcl

source $env(FLOW_SETTINGS)
