# ==============================================================================
# finish.tcl : fill, checks and final views of a routed level
# ==============================================================================

source flow/open_corners.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The router's checker writes a report only where it finds a marker.
drt::check_drc -output_file $env(FLOW_OUT).drc.rpt
if {[file exists $env(FLOW_OUT).drc.rpt] && [file size $env(FLOW_OUT).drc.rpt] > 0} {
    error "finish: the router's checker left markers in $env(FLOW_OUT).drc.rpt"
}
puts "finish: no router check markers"

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_db      $env(FLOW_OUT).odb
write_def     $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
read_sdc $env(FLOW_SDC)

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
    puts "finish: $corner corner"
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_clock_skew -digits 1
report_design_area
