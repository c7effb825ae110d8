# ==============================================================================
# report_gray_bus.tcl : Gray pointer buses in place on the flat top
# ==============================================================================

set corner $env(FLOW_CORNER)
set faults {}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set inputs [list $env(FLOW_IN) $env(FLOW_SPEF) $env(PARTITION_IN) $env(PARTITION_SPEF) \
    $env(FLOW_SDC) $env(PARTITION_SDC) {*}$env(FLOW_LIBS)]
if {[info exists env(GRAY_OTHER_FIGURES)]} {
    lappend inputs $env(GRAY_OTHER_FIGURES)
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        error "report_gray_bus: cannot read $file"
    }
}

# A pointer is log2(EB_DEPTH) + 1 bits wide
set depth $env(EB_DEPTH)
if {![string is integer -strict $depth] || $depth < 2 || ($depth & ($depth - 1))} {
    error "report_gray_bus: EB_DEPTH '$depth' is not a power of two"
}
set width 1
for {set entries $depth} {$entries > 1} {set entries [expr {$entries / 2}]} {
    incr width
}

# The other corner's figures, which the report shows beside its own
if {[info exists env(GRAY_OTHER_FIGURES)]} {
    set channel [open $env(GRAY_OTHER_FIGURES)]
    set information [read $channel]
    close $channel
    if {[catch {
        set other        [dict get $information corner]
        set other_width  [dict get $information width]
        set other_buses  [dict get $information buses]
        set other_faults [dict get $information faults]
        dict for {key bus} $other_buses {
            if {[llength $key] != 3 || [llength [dict get $bus bits]] != $other_width} {
                error "bus {$key} has [llength [dict get $bus bits]] bits"
            }
            foreach field {measured delay spread} {
                dict get $bus $field
            }
        }
    } message]} {
        error "report_gray_bus: unparsed figures in $env(GRAY_OTHER_FIGURES): $message"
    }
    if {$other eq $corner || $other_width != $width} {
        error "report_gray_bus: $env(GRAY_OTHER_FIGURES) holds $other at $other_width bits, not another corner at $width"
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

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $env(PARTITION_TOP)" *] {get_full_name $cell}]]
if {![llength $partitions]} {
    error "report_gray_bus: $env(FLOW_TOP) holds no instance of $env(PARTITION_TOP)"
}
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
        error "report_gray_bus: $partition is not expanded"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

foreach partition $partitions {
    read_spef -path $partition $env(PARTITION_SPEF)
}
read_spef $env(FLOW_SPEF)

# A SPEF that does not match its netlist only warns while it is read, so
# every net with a load must have its wires. Tie cells drive constants and
# are left out.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial]} {
        if {$partial} {
            error "report_gray_bus: $partial nets are only partly annotated, so a SPEF does not match its netlist"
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
        if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]} {
            dict incr unannotated $scope
        }
    } elseif {![regexp {^\s*$|^Found [0-9]+ unannotated drivers\.$} $line]} {
        error "report_gray_bus: unparsed line in the annotation report: $line"
    }
}
if {[dict size $unannotated]} {
    error "report_gray_bus: loaded nets without parasitics by scope: $unannotated"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

# The partition's exceptions hold in every copy, from the sections of its
# constraints that set exceptions and name no port, as flat timing applies
# them.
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
    error "report_gray_bus: no exception section found in $env(PARTITION_SDC)"
}

set_propagated_clock [all_clocks]

# Loads set by the constraints after a SPEF are timed wrongly until it is
# read again.
read_spef $env(FLOW_SPEF)

# ------------------------------------------------------------------------------
# Clock paths and arrivals
# ------------------------------------------------------------------------------

# Driver pins from the clock root down to a register clock pin. The walk
# stops below a cell with two clocked inputs (the clock mux), which is then
# the root.
proc clock_path {pin} {
    set path {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return $path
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

proc clock_names {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# ------------------------------------------------------------------------------
# Bits
# ------------------------------------------------------------------------------

# Launching flop, first synchronizer stage, and the launch and capture clocks
# as patterns
set directions {
    write {u_rx.wr_gray   u_core.u_wr_gray_sync.sync_stage0 {rxclk_[0-9]*} core_clk}
    read  {u_core.rd_gray u_rx.u_rd_gray_sync.sync_stage0   core_clk {rxclk_[0-9]*}}
}

# A bit's delay is the late arrival at the first stage's D pin less the late
# arrival at the launching flop's clock pin. Its arrivals count from the
# launch clock's source pin, late for the latest and early for the earliest.
set bits {}
set lanes {}
foreach partition $partitions {
    set partition_lanes [lsort -integer [lmap pin [get_pins -quiet $partition/rxclk_*] {
        regsub {^.*/rxclk_} [get_full_name $pin] {}
    }]]
    if {![llength $partition_lanes]} {
        error "report_gray_bus: $partition has no lane clock pin"
    }
    dict set lanes $partition $partition_lanes

    set stages {}
    foreach cell [get_cells -quiet $partition/*sync_stage0*] {
        set name [get_full_name $cell]
        set local [string range $name [string length $partition/] end]
        dict for {direction names} $directions {
            set capture [string map {. \\.} [lindex $names 1]]
            if {[regexp "^g_lane\\\[(\\d+)\\\]\\.$capture\\\[(\\d+)\\\]" $local -> lane bit]} {
                dict lappend stages [list $lane $direction $bit] $name
            }
        }
    }

    dict for {key names} $stages {
        lassign $key lane direction bit
        if {$lane ni $partition_lanes || $bit >= $width} {
            lappend faults "$partition/g_lane\[$lane\] $direction bit $bit: [lindex $names 0] lies outside the expected buses"
        }
    }

    foreach lane $partition_lanes {
        dict for {direction names} $directions {
            lassign $names launch capture launch_pattern capture_pattern
            for {set bit 0} {$bit < $width} {incr bit} {
                set where "$partition/g_lane\[$lane\] $direction bit $bit"
                set key [list $lane $direction $bit]
                if {![dict exists $stages $key]} {
                    lappend faults "$where: no first synchronizer stage g_lane\[$lane\].$capture\[$bit\]"
                    continue
                }
                if {[llength [dict get $stages $key]] != 1} {
                    lappend faults "$where: [llength [dict get $stages $key]] first stages"
                    continue
                }
                set stage [lindex [dict get $stages $key] 0]
                set d_pin [get_pins -quiet $stage/D]
                set starts [get_fanin -to $d_pin -startpoints_only -flat]
                set expected "$partition/g_lane\[$lane\].$launch\[$bit\]"
                if {[llength $starts] != 1 || [string first $expected [get_full_name $starts]] != 0} {
                    lappend faults "$where: launched from {[lmap pin $starts {get_full_name $pin}]}, not $expected"
                    continue
                }
                set launch_clock  [clock_names $starts]
                set capture_clock [clock_names [get_pins $stage/CLK]]
                if {[llength $launch_clock] != 1 || ![string match $launch_pattern $launch_clock]
                    || [llength $capture_clock] != 1 || ![string match $capture_pattern $capture_clock]} {
                    lappend faults "$where: clocked by {$launch_clock} to {$capture_clock}"
                    continue
                }
                if {[catch {
                    lassign [arrivals $d_pin {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}] \
                        late_rise late_fall early_rise early_fall
                    lassign [arrivals $starts arrival_max_rise] launch_edge
                } message]} {
                    lappend faults "$where: $message"
                    continue
                }
                set late  [expr {max($late_rise, $late_fall)}]
                set early [expr {min($early_rise, $early_fall)}]
                dict set bits [list $partition $lane $direction $bit] [dict create \
                    delay [expr {$late - $launch_edge}] late $late early $early \
                    clocks [list $launch_clock $capture_clock] path [clock_path $starts]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------------------

# The launch clock path that every bit of a bus shares is one wire, so its
# late and early arrivals differ only by derate and slew. That difference at
# the last shared pin is taken off the spread, as timing does for clock
# reconvergence. The smaller of the rise and fall differences is taken.
set buses {}
foreach partition $partitions {
    foreach lane [dict get $lanes $partition] {
        foreach direction [dict keys $directions] {
            set delays {}
            set lates  {}
            set earlys {}
            set clocks {}
            set shared {}
            for {set bit 0} {$bit < $width} {incr bit} {
                set key [list $partition $lane $direction $bit]
                if {![dict exists $bits $key]} {
                    lappend delays -
                    continue
                }
                set figures [dict get $bits $key]
                lappend delays [dict get $figures delay]
                lappend lates  [dict get $figures late]
                lappend earlys [dict get $figures early]
                lappend clocks [dict get $figures clocks]
                set path [dict get $figures path]
                if {[llength $lates] == 1} {
                    set shared $path
                }
                set common 0
                while {$common < [llength $shared] && [lindex $shared $common] eq [lindex $path $common]} {
                    incr common
                }
                set shared [lrange $shared 0 [expr {$common - 1}]]
            }
            set bus [dict create bits $delays measured [llength $lates] clocks [lindex $clocks 0] \
                delay - spread - credit -]
            if {[llength [lsort -unique $clocks]] > 1} {
                lappend faults "$partition/g_lane\[$lane\] $direction: bits on different clocks, [lsort -unique $clocks]"
            }
            if {[llength $lates]} {
                set credit 0.0
                if {[llength $shared]} {
                    lassign [arrivals [lindex $shared end] \
                        {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall}] \
                        late_rise early_rise late_fall early_fall
                    set credit [expr {min($late_rise - $early_rise, $late_fall - $early_fall)}]
                }
                dict set bus delay  [tcl::mathfunc::max {*}[lsearch -all -inline -not $delays -]]
                dict set bus spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlys] - $credit}]
                dict set bus credit $credit
            }
            dict set buses [list $partition $lane $direction] $bus
        }
    }
}

# ------------------------------------------------------------------------------
# Figures of this corner
# ------------------------------------------------------------------------------

# The other corner's session reads these back to show them beside its own.
set channel [open $env(FLOW_OUT).figures w]
puts $channel [dict create corner $corner width $width buses $buses faults $faults]
close $channel

if {![info exists env(GRAY_OTHER_FIGURES)]} {
    puts "report_gray_bus: [dict size $buses] buses and [llength $faults] faults at $corner"
    exit
}

foreach fault $other_faults {
    lappend faults "$other: $fault"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set delay_limit  $env(GRAY_DELAY_PS)
set spread_limit $env(GRAY_SPREAD_PS)

proc ps {value} {
    expr {[string is double -strict $value] ? [format %.1f $value] : "-"}
}

# Worst figure of a corner, kept with the bus that shows it
proc keep_worst {corner figure value name} {
    global worst
    if {[string is double -strict $value] && (![dict exists $worst $corner $figure]
        || $value > [lindex [dict get $worst $corner $figure] 0])} {
        dict set worst $corner $figure [list $value $name]
    }
}

set bit_header ""
set bit_format ""
for {set bit 0} {$bit < $width} {incr bit} {
    append bit_header [format " %6s" $bit]
    append bit_format " %6s"
}
set row_format "%-20s %-7s %4s %-20s $bit_format %8s %8s %8s %8s %8s  %s"
set rule [string repeat - [string length [format $row_format {*}[lrepeat [expr {$width + 10}] ""]]]]

set lines {}
lappend lines "Gray pointer buses of $env(FLOW_TOP) with [llength $partitions] copies of $env(PARTITION_TOP) in place"
lappend lines ""
lappend lines "Top        $env(FLOW_IN), wires $env(FLOW_SPEF)"
lappend lines "Partition  $env(PARTITION_IN), wires $env(PARTITION_SPEF) read into [join $partitions {, }]"
lappend lines "Bus        $width bits at EB_DEPTH $depth, launching flop to first synchronizer stage (sync_stage0)"
lappend lines "Delay      Late arrival at the D pin less late arrival at the launching flop's clock pin"
lappend lines "Spread     Latest late arrival less earliest early arrival at the D pins, both counted from the"
lappend lines "           top's clock pin, less the late and early difference on the clock path that all bits"
lappend lines "           share (credit)"
lappend lines "Limits     Delay $delay_limit ps and spread $spread_limit ps, judged at $corner, with $other beside"
lappend lines ""
lappend lines "Buses, in ps:"
lappend lines ""
lappend lines [format "%-20s %-7s %4s %-20s %-[string length $bit_header]s %8s %8s %8s %8s %8s" \
    "" "" "" "" " $corner delay by bit" $corner $corner $corner $other $other]
lappend lines [format "%-20s %-7s %4s %-20s %s %8s %8s %8s %8s %8s  %s" \
    Bus Pointer Lane Clocks $bit_header Delay Spread Credit Delay Spread Result]
lappend lines $rule

set worst {}
set bus_count 0
foreach partition $partitions {
    foreach lane [dict get $lanes $partition] {
        foreach direction [dict keys $directions] {
            set key [list $partition $lane $direction]
            set bus [dict get $buses $key]
            set other_bus [dict create measured 0 bits {} delay - spread -]
            if {[dict exists $other_buses $key]} {
                set other_bus [dict get $other_buses $key]
            }
            set bus_name "$partition/g_lane\[$lane\]"
            set name "$bus_name $direction"

            set misses {}
            foreach {measured at} [list [dict get $bus measured] $corner [dict get $other_bus measured] $other] {
                if {$measured < $width} {
                    lappend misses "$measured of $width bits at $at"
                }
            }
            if {[dict get $bus measured] && [dict get $bus delay] > $delay_limit} {
                lappend misses "delay over"
            }
            if {[dict get $bus measured] && [dict get $bus spread] > $spread_limit} {
                lappend misses "spread over"
            }
            if {![llength [lsearch -all -glob $misses "* bits at *"]]} {
                incr bus_count
            }
            foreach miss $misses {
                lappend faults "$name: $miss"
            }

            foreach {at figures} [list $corner $bus $other $other_bus] {
                if {[dict get $figures measured]} {
                    set worst_bit [lsearch -exact [dict get $figures bits] [dict get $figures delay]]
                    keep_worst $at delay [dict get $figures delay] "$name bit $worst_bit"
                    keep_worst $at spread [dict get $figures spread] $name
                }
            }

            set clocks [dict get $bus clocks]
            set link_lane -
            regexp {rxclk_(\d+)} $clocks -> link_lane
            lappend lines [format $row_format \
                $bus_name $direction $link_lane [join $clocks " > "] {*}[lmap delay [dict get $bus bits] {ps $delay}] \
                [ps [dict get $bus delay]] [ps [dict get $bus spread]] [ps [dict get $bus credit]] \
                [ps [dict get $other_bus delay]] [ps [dict get $other_bus spread]] \
                [expr {[llength $misses] ? [join $misses {, }] : "met"}]]
        }
    }
}
dict for {key bus} $other_buses {
    if {![dict exists $buses $key]} {
        lappend faults "$other: [join $key] has no bus at $corner"
    }
}
if {$bus_count < $env(GRAY_BUSES)} {
    lappend faults "$bus_count buses measured in full, $env(GRAY_BUSES) expected"
}
lappend lines $rule

# Summary
lappend lines ""
foreach at [list $corner $other] {
    foreach {figure label} {delay "Worst bit" spread "Worst spread"} {
        set found {- "none measured"}
        if {[dict exists $worst $at $figure]} {
            set found [dict get $worst $at $figure]
        }
        lappend lines [format "%-13s at %-3s %8s ps  %s" $label $at [ps [lindex $found 0]] [lindex $found 1]]
    }
}
lappend lines ""
if {[llength $faults]} {
    lappend lines {*}$faults
    lappend lines "Gray buses: FAIL, [llength $faults] faults over $bus_count buses"
} else {
    lappend lines "Gray buses: PASS, $bus_count buses within $delay_limit ps and $spread_limit ps at $corner"
}

set channel [open $env(FLOW_OUT).rpt w]
puts $channel [join $lines \n]
close $channel

if {[llength $faults]} {
    error "report_gray_bus: [llength $faults] faults"
}
