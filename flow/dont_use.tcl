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
# routed levels of every release. The delay cells HB3xp67 and HB4xp67 serve
# hold repair alone: at FF they give 33 and 43 ps, 2.4 and 3.1 times the
# delay of BUFx2, for 2.0 and 2.2 times its delay per area (specification,
# section 9.1). Free to every step they became port buffers and slew repair
# buffers (trial X1), and with HB1xp67 and HB2xp67 free as well the repair
# took HB1xp67 for most ends, and the top needed 5,065 hold buffers against
# 3,706 with these two alone (trials X16, X18).
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

set delay_cells {
    HB3xp67_ASAP7*
    HB4xp67_ASAP7*
}

proc repair_hold {args} {
    unset_dont_use $::delay_cells
    repair_timing -hold {*}$args
    set_dont_use $::delay_cells
}
