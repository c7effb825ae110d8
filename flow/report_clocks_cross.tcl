# ==============================================================================
# report_clocks_cross.tcl : clock insertion and skew across both levels
# ==============================================================================

# Runs inside the functional session of flat_timing.tcl, which loads the
# design and its wires.

set clock_report [file dirname $env(FLOW_OUT)]/clocks_$corner.rpt
set clock_faults 0
set clock_notes {}

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

# No slew limit on clock paths is set, so none is measured here. A limit
# added to either level's constraints fails this report until it is.
foreach file [list $env(FLOW_SDC) $env(PARTITION_SDC)] {
    set channel [open $file]
    set text [string map [list \\\n " "] [read $channel]]
    close $channel
    if {[regexp -line {^\s*set_max_transition\M.*-clock_path} $text]} {
        lappend clock_notes "fault: $file limits clock-path slew, which this report does not measure yet"
        incr clock_faults
    }
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Rising-edge register and macro clock pins of a clock. A cell that drives
# a clock (a clock gate) is a branch point of the tree and is left out. An
# SRAM shows only one of its two clock pins as a register clock, so every
# input of a register cell that the clock reaches is taken as a sink.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set branch 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set branch 1
            }
        }
        if {$branch} {
            continue
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $input] && $clock in [lmap found [get_property $input clocks] {get_name $found}]} {
                dict set sinks [get_full_name $input] [get_property $input arrival_max_rise]
            }
        }
    }
    return $sinks
}

# The partition copy that holds a pin, or the top
proc sink_scope {pin partitions} {
    foreach partition $partitions {
        if {[string first $partition/ $pin] == 0} {
            return $partition
        }
    }
    return top
}

# Count, mean, earliest, latest and spread of a set of arrivals
proc arrival_figures {arrivals} {
    set count [llength $arrivals]
    set mean  [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late  [tcl::mathfunc::max {*}$arrivals]
    list $count $mean $early $late [expr {$late - $early}]
}

# ------------------------------------------------------------------------------
# Core clock over both levels
# ------------------------------------------------------------------------------

# Insertion counts from the top's core_clk pin, skew over every core sink of
# both levels, each with the late arrival of the rising edge.
set core_sinks [clock_sinks core_clk]
if {![dict size $core_sinks]} {
    error "report_clocks_cross: core_clk reaches no sink"
}
set core_source [get_property [get_ports core_clk] arrival_max_rise]

set by_scope {}
dict for {pin arrival} $core_sinks {
    dict lappend by_scope [sink_scope $pin $partitions] $arrival
}
if {![dict exists $by_scope top]} {
    error "report_clocks_cross: core_clk reaches no sink of the top"
}
set partition_arrivals {}
foreach partition $partitions {
    if {![dict exists $by_scope $partition]} {
        error "report_clocks_cross: core_clk reaches no sink in $partition"
    }
    lappend partition_arrivals {*}[dict get $by_scope $partition]
}

lassign [arrival_figures [dict values $core_sinks]] count mean early late spread
set core_insertion [expr {$late - $core_source}]
set core_limits [list $env(FLAT_CORE_INSERTION_PS) $env(FLAT_CORE_SKEW_PS)]
set verdict ""
if {$core_insertion > [lindex $core_limits 0]} {
    append verdict " insertion over"
    incr clock_faults
}
if {$spread > [lindex $core_limits 1]} {
    append verdict " skew over"
    incr clock_faults
}
set core_table [format "%-8s %-9s %6s %10s %10s %10s %10s %10s" \
    corner clock sinks ins_ps skew_ps limit_ins limit_skew verdict]
append core_table \n [format "%-8s %-9s %6d %10.1f %10.1f %10.0f %10.0f %s" \
    $corner core_clk $count $core_insertion $spread {*}$core_limits [expr {$verdict eq "" ? " met" : $verdict}]]

# Balance of the core tree between the levels and the copies
set balance_table [format "%-10s %6s %10s %10s %10s %10s" scope sinks mean_ps early_ps late_ps spread_ps]
set scopes [list top [dict get $by_scope top] partitions $partition_arrivals]
foreach partition $partitions {
    lappend scopes $partition [dict get $by_scope $partition]
}
foreach {scope arrivals} $scopes {
    append balance_table \n [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" $scope {*}[arrival_figures $arrivals]]
}

# ------------------------------------------------------------------------------
# Lane clocks
# ------------------------------------------------------------------------------

# Each lane clock is counted from the top's rxclk pin, which is wired to the
# partition pin. The figure exceeds the one from the partition pin by the
# top's wire, and by any cell of the top on it, which is then noted.
set lane_limits [list $env(FLAT_LANE_INSERTION_PS) $env(FLAT_LANE_SKEW_PS)]
set lane_table [format "%-8s %-9s %-10s %6s %10s %10s %10s %10s %10s" \
    corner clock partition sinks ins_ps skew_ps limit_ins limit_skew verdict]
set lane_clocks [lsort -dictionary [lmap clock [get_clocks rxclk_*] {get_name $clock}]]
if {![llength $lane_clocks]} {
    error "report_clocks_cross: the constraints define no lane clock"
}
foreach clock $lane_clocks {
    set sinks [clock_sinks $clock]
    if {![dict size $sinks]} {
        error "report_clocks_cross: $clock reaches no sink"
    }
    set owners [lsort -unique [lmap pin [dict keys $sinks] {sink_scope $pin $partitions}]]
    lassign [arrival_figures [dict values $sinks]] count mean early late spread
    set lane_source [get_property [get_ports $clock] arrival_max_rise]
    set insertion [expr {$late - $lane_source}]

    set top_pins 0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] {
        if {[sink_scope [get_full_name $load] $partitions] eq "top"} {
            incr top_pins
        }
    }
    if {$top_pins} {
        lappend clock_notes "note: $clock reaches $top_pins cell pins of the top before the partition pin"
    }

    set verdict ""
    if {$insertion > [lindex $lane_limits 0]} {
        append verdict " insertion over"
        incr clock_faults
    }
    if {$spread > [lindex $lane_limits 1]} {
        append verdict " skew over"
        incr clock_faults
    }
    append lane_table \n [format "%-8s %-9s %-10s %6d %10.1f %10.1f %10.0f %10.0f %s" \
        $corner $clock [join $owners ,] $count $insertion $spread {*}$lane_limits [expr {$verdict eq "" ? " met" : $verdict}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts $core_table
puts $balance_table

set channel [open $clock_report w]
puts $channel "Clocks of $env(FLOW_TOP) across both levels, $corner corner"
puts $channel ""
puts $channel "top wires           $top_wires"
puts $channel "partition wires     $env(PARTITION_SPEF)"
puts $channel ""
puts $channel $core_table
puts $channel ""
puts $channel "Core clock arrivals by level and partition copy"
puts $channel ""
puts $channel $balance_table
puts $channel ""
puts $channel $lane_table
puts $channel ""
foreach note $clock_notes {
    puts $channel $note
}
if {$ideal_top} {
    puts $channel "WARNING development run, the top's wires are ideal"
}
if {$clock_faults} {
    puts $channel "verdict: $clock_faults clock limits missed"
} else {
    puts $channel "verdict: met"
}
close $channel
