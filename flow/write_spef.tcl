# ==============================================================================
# write_spef.tcl : extracted parasitics of a routed level
# ==============================================================================

source flow/open_corners.tcl

extract_parasitics -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $env(FLOW_OUT).spef
file rename -force $env(FLOW_OUT).spef [file dirname $env(FLOW_OUT)]/final.spef
