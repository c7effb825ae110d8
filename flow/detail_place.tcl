# ==============================================================================
# detail_place.tcl : design repair and legal placement
# ==============================================================================

source flow/open_design.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup

global_connect

detailed_placement
check_placement -verbose

write_db      $env(FLOW_OUT).odb
write_def     $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
