# ==============================================================================
# repair_shift.tcl : hold repair of the scan shift mode
# ==============================================================================

source flow/open_corners.tcl

source flow/clock_balance.tcl

# In shift every register runs on tck through the same trees, and the
# crossings that the functional mode excepts are timed. Their hold is
# repaired here, on its own constraints, after the functional repair.
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Test clock balance
# ------------------------------------------------------------------------------

# The test clock reaches each clock mux over a wire of its own length, so the
# registers behind a mux near the test clock pin see tck far earlier than the
# mean that the shift port budgets count from, and their outputs miss hold.
# Each mux whose registers see tck early gets a delay chain on its test clock
# input, up to the latest group within the tolerance. A partition pin counts
# with the partition's own test clock latency.
set block   [ord::get_db_block]
set tck_net [[$block findBTerm tck] getNet]

set groups {}
foreach iterm [clock_sinks $tck_net] {
    dict lappend groups [[$iterm getInst] getName] $iterm
}

proc group_arrival {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm tck]
        return [expr {[pin_arrival $pin] + $::clock_partition_tck_latency}]
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set output [$iterm getNet]
        }
    }
    return [mean_arrival [clock_sinks $output]]
}

set arrivals {}
dict for {name pins} $groups {
    dict set arrivals $name [group_arrival $name]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

dict for {name pins} $groups {
    set before [dict get $arrivals $name]
    set count  0
    set chain  {}
    set after  $before
    while {$latest - $after > $clock_balance_tolerance && $count < $clock_balance_max_chain} {
        if {[llength $chain]} {
            remove_chain $chain
        }
        incr count
        set chain [insert_chain $pins $count $clock_delay_buffer tck_delay]
        estimate_parasitics -placement
        set after [group_arrival $name]
    }
    puts [format "repair_shift: %-28s tck %7.1f -> %7.1f ps against %7.1f ps, %d delay buffers" \
        $name $before $after $latest $count]
}

detailed_placement
estimate_parasitics -placement

# The shift outputs' hold counts from the register nearest the test clock's
# mean arrival. At the top alone that is a top register on the outputs' own
# branches; timed flat over both levels it is a partition register, later
# and with less of the path in common. The repair asks that much more of
# the outputs here, and the routed repair times them as the constraints say.
if {[info exists repair_shift_output_hold]} {
    set outputs [get_ports $repair_shift_outputs]
    set_output_delay {*}[at_mean_arrival tck] -min [expr {-$repair_shift_output_hold}] $outputs
}

report_worst_slack -min -digits 1
repair_hold -hold_margin $repair_shift_hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $env(FLOW_OUT).odb
