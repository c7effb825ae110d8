# ==============================================================================
# report_routed.tcl : slack of a routed level on extracted wires
# ==============================================================================

source flow/open_corners.tcl

extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules

report_tns -digits 1
report_wns -digits 1
foreach corner {slow fast} {
    puts "report_routed: $corner corner"
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -digits 1 -fields {slew cap} -group_path_count 3 \
        > $env(FLOW_OUT).$corner.hold.rpt
    report_checks -path_delay max -corner $corner -digits 1 -fields {slew cap} -group_path_count 3 \
        > $env(FLOW_OUT).$corner.setup.rpt
}
