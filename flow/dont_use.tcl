# ==============================================================================
# dont_use.tcl : cells that the layout's repairs may not choose
# ==============================================================================

# Flops, latches and clock gates enter only by the RTL and the scan steps.
# DFFHQx4 has no scan twin, and no register runs on the falling edge. Scan
# flops stay free, so that repair may size SDFHx1 up to SDFHx4 where it
# drives a long net.
set_dont_use {
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
    SDFL*_ASAP7*
    DHL*_ASAP7*
    DLL*_ASAP7*
    ICG*_ASAP7*
}

# The smallest logic gates stay out because synthesis maps without them, and
# only the cell set that synthesis gives has shown clean pin access on the
# routed levels of every release. The delay cells HB1xp67 to HB4xp67 serve
# hold repair alone: at FF they give 16 to 43 ps for 0.058 to 0.102 um2, up
# to 2.2 times the delay per area of BUFx2 (specification, section 9), but
# free to every step they became port buffers and half of the placement's
# slew repair.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

set delay_cells {
    HB1xp67_ASAP7*
    HB2xp67_ASAP7*
    HB3xp67_ASAP7*
    HB4xp67_ASAP7*
}

proc repair_hold {args} {
    unset_dont_use $::delay_cells
    repair_timing -hold {*}$args
    set_dont_use $::delay_cells
}
