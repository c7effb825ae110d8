# ==============================================================================
# eco_finish.tcl : fill, supply connection and checks of the ECO's top
# ==============================================================================

source flow/open_corners.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

drt::check_drc -output_file $env(FLOW_OUT).drc.rpt
if {[file exists $env(FLOW_OUT).drc.rpt] && [file size $env(FLOW_OUT).drc.rpt] > 0} {
    error "eco_finish: the router's checker left markers in $env(FLOW_OUT).drc.rpt"
}
puts "eco_finish: no router check markers"

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

write_db      $env(FLOW_OUT).odb
write_def     $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
