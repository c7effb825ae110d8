# ==============================================================================
# report_gray_bus.tcl : delay and spread of the Gray pointer buses
# ==============================================================================

set ::clock_tree_built 1
source flow/open_design.tcl

extract_parasitics -for_timing -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules

set corner $env(FLOW_CORNER)
set faults {}

# ------------------------------------------------------------------------------
# Expected buses
# ------------------------------------------------------------------------------

# A pointer is log2(EB_DEPTH) + 1 bits wide
set depth $env(EB_DEPTH)
if {![string is integer -strict $depth] || $depth < 2 || ($depth & ($depth - 1))} {
    error "report_gray_bus: EB_DEPTH '$depth' is not a power of two"
}
set width 1
for {set entries $depth} {$entries > 1} {set entries [expr {$entries / 2}]} {
    incr width
}

set lanes [lmap port $clock_lane_ports {string range $port [string length rxclk_] end}]

# Launching flops, first synchronizer stages, launch and capture clocks
set directions {
    write {u_rx.wr_gray   u_core.u_wr_gray_sync.sync_stage0 rxclk_%s core_clk}
    read  {u_core.rd_gray u_rx.u_rd_gray_sync.sync_stage0   core_clk rxclk_%s}
}

# The top holds the partition by instance, and every instance is this layout.
set channel [open $env(GRAY_TOP_NETLIST)]
set found [regexp -all -inline -line "^\\s*$env(FLOW_TOP)\\s+(\\S+)\\s*\\(" [read $channel]]
close $channel
set instances [lsort -dictionary [lmap {line name} $found {set name}]]
if {![llength $instances]} {
    error "report_gray_bus: $env(GRAY_TOP_NETLIST) holds no instance of $env(FLOW_TOP)"
}

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

# Driver pins from the clock root down to a register clock pin. The walk
# stops below a cell with two clocked inputs (the clock mux), which is then
# the root.
proc clock_path {pin} {
    set path {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return [linsert $path 0 [get_ports -of_objects $net]]
        }
        set path [linsert $path 0 $driver]
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set clocked [lmap input $inputs {expr {[llength [get_property $input clocks]] ? $input : [continue]}}]
        if {[llength $clocked] != 1} {
            return $path
        }
        set pin [lindex $clocked 0]
    }
}

proc arrivals {object properties} {
    set values [lmap property $properties {get_property $object $property}]
    if {[lsearch -not -regexp $values {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
        error "untimed arrival at [get_full_name $object]: $values"
    }
    return $values
}

proc ps {value} {
    expr {[string is double -strict $value] ? [format %.1f $value] : "-"}
}

# ------------------------------------------------------------------------------
# Bits
# ------------------------------------------------------------------------------

# A bit's delay is the late arrival at the first stage's D pin less the late
# arrival at the launching flop's clock pin. Its arrivals count from the
# launch clock's source pin, late for the latest and early for the earliest.
set bits {}
set stages [get_cells -quiet *sync_stage0*]
dict for {direction names} $directions {
    lassign $names launch capture
    set pattern "^g_lane\\\[(\\d+)\\\]\\.[string map {. \\.} $capture]\\\[(\\d+)\\\]"
    foreach cell $stages {
        set name [get_full_name $cell]
        if {![regexp $pattern $name -> lane bit]} {
            continue
        }
        set d_pin [get_pins -quiet $name/D]
        set starts [get_fanin -to $d_pin -startpoints_only -flat]
        set expected "g_lane\[$lane\].$launch\[$bit\]"
        if {[llength $starts] != 1 || [string first $expected [get_full_name $starts]] != 0} {
            lappend faults "$name launched from {[lmap pin $starts {get_full_name $pin}]}, not $expected"
            continue
        }
        if {[catch {
            lassign [arrivals $d_pin {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}] \
                late_rise late_fall early_rise early_fall
            lassign [arrivals $starts arrival_max_rise] launch_clock
        } message]} {
            lappend faults "$name: $message"
            continue
        }
        set late  [expr {max($late_rise, $late_fall)}]
        set early [expr {min($early_rise, $early_fall)}]
        dict set bits [list $direction $lane $bit] \
            [list [expr {$late - $launch_clock}] $late $early [clock_path $starts]]
    }
}

# ------------------------------------------------------------------------------
# Buses of the partition
# ------------------------------------------------------------------------------

# The launch clock path that every bit of a bus shares is one wire, so its
# late and early arrivals differ only by derate and slew. That difference at
# the last shared pin is taken off the spread, as timing does for clock
# reconvergence. The smaller of the rise and fall differences is taken.
set buses {}
foreach lane $lanes {
    foreach direction [dict keys $directions] {
        set keys [lsearch -all -inline -glob [dict keys $bits] "$direction $lane *"]
        if {![llength $keys]} {
            dict set buses [list $direction $lane] {0 - - -}
            continue
        }
        set delays {}
        set lates  {}
        set earlys {}
        set shared [lindex [dict get $bits [lindex $keys 0]] 3]
        foreach key $keys {
            lassign [dict get $bits $key] delay late early path
            lappend delays $delay
            lappend lates  $late
            lappend earlys $early
            set common 0
            while {$common < [llength $shared] && [lindex $shared $common] eq [lindex $path $common]} {
                incr common
            }
            set shared [lrange $shared 0 [expr {$common - 1}]]
        }
        set credit 0.0
        if {[llength $shared]} {
            lassign [arrivals [lindex $shared end] {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall}] \
                late_rise early_rise late_fall early_fall
            set credit [expr {min($late_rise - $early_rise, $late_fall - $early_fall)}]
        }
        set delay  [tcl::mathfunc::max {*}$delays]
        set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlys] - $credit}]
        dict set buses [list $direction $lane] [list [llength $keys] $delay $spread $credit]
    }
}

# ------------------------------------------------------------------------------
# Figures of this corner
# ------------------------------------------------------------------------------

# Another corner's session reads these back to show them beside its own.
set bit_figures [dict map {key figures} $bits {lrange $figures 0 2}]
set channel [open $env(FLOW_OUT).figures w]
puts $channel [dict create corner $corner bits $bit_figures buses $buses faults $faults]
close $channel

if {![info exists env(GRAY_INFORMATION)]} {
    if {[llength $faults]} {
        puts [join $faults \n]
        error "report_gray_bus: [llength $faults] bits not measured at $corner"
    }
    exit
}

set channel [open $env(GRAY_INFORMATION)]
set information [read $channel]
close $channel
set other       [dict get $information corner]
set other_bits  [dict get $information bits]
set other_buses [dict get $information buses]
foreach fault [dict get $information faults] {
    lappend faults "$other: $fault"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set delay_limit  $env(GRAY_DELAY_PS)
set spread_limit $env(GRAY_SPREAD_PS)

set lines {}
lappend lines "Gray pointer buses of $env(FLOW_TOP), [llength $instances] instances in the top"
lappend lines ""
lappend lines "Layout     $env(FLOW_IN), parasitics extracted from its routing"
lappend lines "Instances  [join $instances {, }] in $env(GRAY_TOP_NETLIST)"
lappend lines "           Every instance is this one routed layout, so each shows the same figures."
lappend lines "Bus        $width bits at EB_DEPTH $depth, launching flop to first synchronizer stage (sync_stage0)"
lappend lines "Delay      Late arrival at the D pin less late arrival at the launching flop's clock pin"
lappend lines "           (clock to Q and wires). A bus shows its worst bit."
lappend lines "Spread     Latest late arrival less earliest early arrival at the D pins, both counted from"
lappend lines "           the launch clock's source pin, so launch clock skew counts. The late and early"
lappend lines "           difference on the clock path that all bits share (credit, to the branch pin) is"
lappend lines "           taken off. The path from a partition pin to the top's clock source is common to"
lappend lines "           every bit of a bus, so the spread is the same at the top."
lappend lines "Limits     Delay $delay_limit ps and spread $spread_limit ps, judged at $corner. $other is shown for information."
lappend lines ""
lappend lines "Buses, in ps:"
lappend lines ""
lappend lines [format "%-34s %-18s %4s %8s %8s %8s %8s %8s  %s" \
    Bus Clocks Bits "Delay" "Spread" "Credit" "Delay" "Spread" Result]
lappend lines [format "%-34s %-18s %4s %8s %8s %8s %8s %8s" "" "" "" $corner $corner $corner $other $other]

set bus_count 0
foreach instance $instances {
    foreach lane $lanes {
        dict for {direction names} $directions {
            lassign $names launch capture launch_clock capture_clock
            lassign [dict get $buses [list $direction $lane]] count delay spread credit
            lassign [dict get $other_buses [list $direction $lane]] other_count other_delay other_spread
            set bus "$instance/g_lane\[$lane\].$launch"
            set misses {}
            if {$count < $width || $other_count < $width} {
                lappend misses "[expr {min($count, $other_count)}] of $width bits"
            }
            if {$count && $delay > $delay_limit} {
                lappend misses "delay over"
            }
            if {$count && $spread > $spread_limit} {
                lappend misses "spread over"
            }
            if {$count} {
                incr bus_count
            }
            foreach miss $misses {
                lappend faults "$bus: $miss"
            }
            lappend lines [format "%-34s %-18s %4d %8s %8s %8s %8s %8s  %s" \
                $bus "[format $launch_clock $lane] > [format $capture_clock $lane]" $count \
                [ps $delay] [ps $spread] [ps $credit] [ps $other_delay] [ps $other_spread] \
                [expr {[llength $misses] ? [join $misses {, }] : "met"}]]
        }
    }
}
if {$bus_count < $env(GRAY_BUSES)} {
    lappend faults "$bus_count buses measured, $env(GRAY_BUSES) expected"
}

lappend lines ""
if {[llength $faults]} {
    lappend lines {*}$faults
    lappend lines "Gray buses: FAIL, [llength $faults] faults over $bus_count buses"
} else {
    lappend lines "Gray buses: PASS, $bus_count buses within $delay_limit ps and $spread_limit ps at $corner"
}

# Bits of the partition, which every instance repeats
lappend lines ""
lappend lines "Bits of the partition, in ps (arrivals from the clock source):"
lappend lines ""
lappend lines [format "%-38s %8s %8s %8s %8s" Bit "Delay" "Late" "Early" "Delay"]
lappend lines [format "%-38s %8s %8s %8s %8s" "" $corner $corner $corner $other]
foreach lane $lanes {
    dict for {direction names} $directions {
        for {set bit 0} {$bit < $width} {incr bit} {
            set key [list $direction $lane $bit]
            if {![dict exists $bits $key]} {
                continue
            }
            lassign [dict get $bits $key] delay late early
            set other_delay -
            if {[dict exists $other_bits $key]} {
                set other_delay [lindex [dict get $other_bits $key] 0]
            }
            lappend lines [format "%-38s %8s %8s %8s %8s" \
                "g_lane\[$lane\].[lindex $names 0]\[$bit\]" [ps $delay] [ps $late] [ps $early] [ps $other_delay]]
        }
    }
}

set channel [open $env(FLOW_OUT).rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $faults]} {
    error "report_gray_bus: [llength $faults] Gray bus limits missed"
}
