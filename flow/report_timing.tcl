# ==============================================================================
# report_timing.tcl : slow-corner timing of a placed level
# ==============================================================================

source flow/open_design.tcl

estimate_parasitics -placement

set report $env(FLOW_OUT).rpt

# ------------------------------------------------------------------------------
# Slack by clock, then crossings and asynchronous inputs
# ------------------------------------------------------------------------------

proc endpoint_slacks {group delay} {
    with_output_to_variable text {
        report_checks -path_group $group -path_delay $delay -format end \
            -group_path_count 100000 -endpoint_path_count 1
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s([-0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

with_output_to_variable group_table {
    report_checks -path_delay min_max -format slack_only
}
set groups {}
foreach line [lrange [split $group_table \n] 2 end] {
    if {[regexp {^(.*\S)\s+[-0-9.]+\s*$} $line -> group] && $group ni $groups} {
        lappend groups $group
    }
}

set summary [format "%-12s %10s %12s %10s %12s %9s" group setup_wns setup_tns hold_wns hold_tns endpoints]
foreach group $groups {
    set figures {}
    foreach delay {max min} {
        set slacks [endpoint_slacks $group $delay]
        set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
        set total 0.0
        foreach slack $slacks {
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        lappend figures $worst [format %.1f $total]
        set count [llength $slacks]
    }
    append summary \n [format "%-12s %10s %12s %10s %12s %9d" [string map {" " _} $group] {*}$figures $count]
}
puts $summary

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set channel [open $report w]
puts $channel $summary
close $channel

report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
