# ==============================================================================
# flat_timing.tcl : slack of the top with its partitions expanded
# ==============================================================================

set mode   $env(FLOW_MODE)
set corner $env(FLOW_CORNER)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A development run may leave the top's wires ideal (FLAT_IDEAL_TOP=1 and no
# top SPEF). Every other run reads the extracted wires of both levels.
set top_spef  [expr {[info exists env(FLOW_SPEF)] ? $env(FLOW_SPEF) : ""}]
set ideal_top [expr {$top_spef eq "" && [info exists env(FLAT_IDEAL_TOP)] && $env(FLAT_IDEAL_TOP) eq "1"}]
if {$top_spef eq "" && !$ideal_top} {
    error "flat_timing: no parasitics of the top given"
}

set inputs [list $env(FLOW_IN) $env(PARTITION_IN) $env(PARTITION_SPEF) $env(FLOW_SDC) $env(PARTITION_SDC) {*}$env(FLOW_LIBS)]
if {$top_spef ne ""} {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        error "flat_timing: cannot read $file"
    }
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
}

read_verilog $env(FLOW_IN)
read_verilog $env(PARTITION_IN)
link_design -hier $env(FLOW_TOP)

set partitions [lmap cell [get_cells -filter "ref_name == $env(PARTITION_TOP)" *] {get_full_name $cell}]
if {![llength $partitions]} {
    error "flat_timing: $env(FLOW_TOP) holds no instance of $env(PARTITION_TOP)"
}
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
        error "flat_timing: $partition is not expanded"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

foreach partition $partitions {
    read_spef -path $partition $env(PARTITION_SPEF)
}

if {$top_spef ne ""} {
    read_spef $top_spef
    set top_wires $top_spef
} else {
    set top_wires "ideal"
    puts "WARNING flat_timing: development run, the top's wires are ideal and no figure here counts for sign-off"
}

# A SPEF that does not match its netlist only warns while it is read, so
# every net with a load must have its wires. Tie cells have no input and
# drive constants, so their nets are left out. A development run leaves out
# the top's nets and the partition nets that cross into the top.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial]} {
        if {$partial && !$ideal_top} {
            error "flat_timing: $partial nets are only partly annotated, so a SPEF does not match its netlist"
        }
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports $name]
            set scope top
        } else {
            set scope [lindex [split $name /] 0]
            if {$scope ni $partitions} {
                set scope top
            }
            if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]} {
                continue
            }
        }
        if {$scope eq "top" && $ideal_top} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]} {
            dict incr unannotated $scope
        }
    } elseif {![regexp {^\s*$|^Found [0-9]+ unannotated drivers\.$} $line]} {
        error "flat_timing: unparsed line in the annotation report: $line"
    }
}
if {[dict size $unannotated]} {
    error "flat_timing: loaded nets without parasitics by scope: $unannotated"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The trees are built, so the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

# The partition's own exceptions hold inside every copy. Its clocks and port
# budgets give way to the top's, so only the sections of its constraints that
# set exceptions and name no port are applied, from each copy's scope.
proc sdc_sections {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set sections {}
    set title ""
    set body ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        set next [lindex $lines $index+2]
        if {[regexp {^# -{20,}$} $line] && [regexp {^# -{20,}$} $next]} {
            if {$title ne ""} {
                lappend sections $title $body
            }
            set title [string trim [string range [lindex $lines $index+1] 1 end]]
            set body ""
            incr index 2
            continue
        }
        append body $line \n
    }
    if {$title ne ""} {
        lappend sections $title $body
    }
    return $sections
}

set applied {}
foreach {title body} [sdc_sections $env(PARTITION_SDC)] {
    if {![regexp {\mset_(false_path|max_delay|min_delay|multicycle_path)\M} $body]} {
        continue
    }
    if {[regexp {\m(get_ports|all_inputs|all_outputs)\M} $body]} {
        continue
    }
    foreach partition $partitions {
        with_output_to_variable discard {
            current_instance $partition
        }
        uplevel #0 $body
        with_output_to_variable discard {
            current_instance
        }
    }
    lappend applied $title
}
if {![llength $applied]} {
    error "flat_timing: no exception section found in $env(PARTITION_SDC)"
}

set_propagated_clock [all_clocks]

# Loads set by the constraints after a SPEF are timed wrongly until it is
# read again, so the top's wires are read once more.
if {$top_spef ne ""} {
    read_spef $top_spef
}

# ------------------------------------------------------------------------------
# Slack by endpoint
# ------------------------------------------------------------------------------

# Every endpoint's worst slack over its path groups, from the endpoint
# report. A line of any other form stops the run.
proc endpoint_slacks {delay} {
    with_output_to_variable text {
        report_checks -path_delay $delay -format end -group_path_count 100000000 \
            -endpoint_path_count 1 -no_line_splits -digits 3
    }
    set slacks {}
    set groups 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        } elseif {[regexp {^(max|min)_delay/(setup|hold) group \S.*$} $line]} {
            incr groups
        } elseif {[regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line]} {
            puts $line
        } elseif {![regexp {^\s*$|^-+$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$} $line]} {
            error "flat_timing: unparsed line in the $delay endpoint report: $line"
        }
    }
    if {!$groups || ![dict size $slacks]} {
        error "flat_timing: the $delay endpoint report is empty"
    }
    return $slacks
}

# One figure from a summary command, which must print exactly one
proc summary_figure {command pattern} {
    with_output_to_variable text {
        {*}$command -digits 3
    }
    set text [string trim $text]
    if {![regexp "^$pattern (-?\[0-9.\]+)\$" $text -> figure]} {
        error "flat_timing: unparsed output of $command: $text"
    }
    return $figure
}

set limit $env(FLAT_SLACK_PS)
set checks {setup max hold min}
set faults 0
set worst_endpoints {}
set rows {}
foreach {check delay} $checks {
    set slacks [endpoint_slacks $delay]
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set total 0.0
    set violating 0
    dict for {pin slack} $slacks {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        if {$slack < $limit} {
            incr violating
        }
    }

    # The endpoint report must agree with the timer's own summary.
    set reported_worst [summary_figure [list report_worst_slack -$delay] "worst slack $delay"]
    set reported_total [summary_figure [list report_tns -$delay] "tns $delay"]
    if {abs($reported_worst - $worst) > 0.01 || abs($reported_total - $total) > 0.001 * [dict size $slacks] + 0.01} {
        error "flat_timing: $check endpoints give $worst / $total ps, the timer $reported_worst / $reported_total ps"
    }

    set verdict met
    if {$violating} {
        set verdict missed
        incr faults
    }
    lappend rows [format "%-6s %-6s %-6s %10.1f %12.1f %9d %9d %9.1f  %s" \
        $mode $corner $check $worst $total [dict size $slacks] $violating $limit $verdict]
    dict set worst_endpoints $delay [lrange [lsort -stride 2 -index 1 -real $slacks] 0 9]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set table [format "%-6s %-6s %-6s %10s %12s %9s %9s %9s  %s" \
    mode corner check wns_ps tns_ps endpoints violating limit_ps verdict]
foreach row $rows {
    append table \n $row
}
puts $table

set report $env(FLOW_OUT).rpt
set channel [open $report w]
puts $channel "Flat timing of $env(FLOW_TOP), $mode mode, $corner corner"
puts $channel ""
puts $channel "top netlist         $env(FLOW_IN)"
puts $channel "top wires           $top_wires"
puts $channel "partition netlist   $env(PARTITION_IN)"
puts $channel "partition wires     $env(PARTITION_SPEF)"
puts $channel "partition copies    $partitions"
puts $channel "partition sections  [join $applied {, }]"
puts $channel ""
puts $channel $table
puts $channel ""
close $channel

# Worst five paths of each check, one per endpoint
foreach {check delay} $checks {
    set channel [open $report a]
    puts $channel "Worst $check paths"
    close $channel
    foreach {pin slack} [dict get $worst_endpoints $delay] {
        report_checks -path_delay $delay -to $pin -slack_max [expr {$slack + 0.01}] \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
            -no_line_splits >> $report
    }
}

if {$ideal_top} {
    set channel [open $report a]
    puts $channel "WARNING development run, the top's wires are ideal"
    close $channel
}

# ------------------------------------------------------------------------------
# Cross-level clocks
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    source flow/report_clocks_cross.tcl
}

set channel [open $report a]
if {$faults} {
    puts $channel "verdict: $faults checks missed"
} else {
    puts $channel "verdict: met"
}
close $channel
