# ==============================================================================
# synth.tcl : synthesis of one level to ASAP7 cells
# ==============================================================================

set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set threads   $env(THREADS)

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner only; the first file sets the units, macros come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, so the scan swap could not reach it, and no
# register runs on the falling edge. Scan flops, latches and clock gates
# enter only by instance or by the scan steps.
set_dont_use {
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
    SDF*_ASAP7*
    DHL*_ASAP7*
    DLL*_ASAP7*
    ICG*_ASAP7*
}

# The smallest gates (xp and x1p drives) stay out, so that the netlist keeps
# the cell set whose pin access every routed release has shown; mapping to
# them has not been tried. The delay cells among them serve hold repair in
# the layout alone.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity so that the RTL check and the
# equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

read_rtl -top $top -language 1364-2005 $env(SYNTH_RTL)

link_design $top

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

write_netlist -noattr $out_dir/synth.v

report_results
report_design_area
report_cell_usage
report_checks -path_count 5 -format end
report_wns
report_tns
