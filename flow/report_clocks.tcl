# ==============================================================================
# report_clocks.tcl : clock insertion and skew of a routed level
# ==============================================================================

set ::clock_tree_built 1
source flow/open_design.tcl

extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules

set corner $env(FLOW_CORNER)

# ------------------------------------------------------------------------------
# Budgets by clock
# ------------------------------------------------------------------------------

set budgets {}
foreach port $clock_lane_ports {
    dict set budgets $port [list $env(LANE_INSERTION_PS) $env(LANE_SKEW_PS)]
}
dict set budgets core_clk [list $env(CORE_INSERTION_PS) $env(CORE_SKEW_PS)]

# ------------------------------------------------------------------------------
# Latency at every register clock pin
# ------------------------------------------------------------------------------

# Latency is the late arrival of the rising edge from the clock pin, with the
# constraints' derate, so skew compares the registers on one side only.
# Clock gates are branch points of the tree and are left out.
set faults 0
set table [format "%-8s %-9s %6s %10s %10s %10s %10s %10s" corner clock sinks min_ps max_ps skew_ps limit_ins limit_skew]
dict for {clock limits} $budgets {
    lassign $limits insertion_limit skew_limit
    set latencies {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        lappend latencies [get_property $pin arrival_max_rise]
    }
    if {![llength $latencies]} {
        puts "report_clocks: $clock reaches no register"
        incr faults
        continue
    }
    set early [tcl::mathfunc::min {*}$latencies]
    set late  [tcl::mathfunc::max {*}$latencies]
    set skew  [expr {$late - $early}]
    set verdict ""
    if {$late > $insertion_limit} {
        append verdict " insertion over"
        incr faults
    }
    if {$skew > $skew_limit} {
        append verdict " skew over"
        incr faults
    }
    append table \n [format "%-8s %-9s %6d %10.1f %10.1f %10.1f %10.0f %10.0f%s" \
        $corner $clock [llength $latencies] $early $late $skew $insertion_limit $skew_limit $verdict]
}

puts $table
set channel [open $env(FLOW_OUT).rpt w]
puts $channel $table
close $channel

if {$faults} {
    error "report_clocks: $faults clock budgets missed at $corner"
}
