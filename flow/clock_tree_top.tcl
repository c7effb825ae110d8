# ==============================================================================
# clock_tree_top.tcl : core trunk, register tree and partition branches
# ==============================================================================

source flow/open_corners.tcl
source flow/clock_balance.tcl
source flow/clock_mux.tcl
source $env(FLOW_HOOKS)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set core [$block getCoreArea]

# Placement's repair may have buffered the clock pins' wires. Those buffers
# are taken out, since the trunks below replace them.
proc port_buffers {port} {
    set names {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
                lappend names [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $names
}
foreach port {core_clk tck} {
    set names [port_buffers $port]
    puts "clock_tree_top: [llength $names] buffers on the $port pin's wire before the tree"
    if {[llength $names]} {
        remove_buffers {*}[lmap name $names { get_cells $name }]
    }
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every data port gets a buffer of its own, the lane data too, which would
# otherwise run from the pin straight into the partition. Clock pins and pins
# under case analysis are left out of it.
set unbuffered {}
foreach inst [$block getInsts] {
    dict set unbuffered $inst 1
}
buffer_ports
set port_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $unbuffered $inst]} {
        lappend port_buffers $inst
    }
}


# ------------------------------------------------------------------------------
# Partition pins and the clock mux
# ------------------------------------------------------------------------------

# The core clock pin feeds the top's clock mux and the four partition pins,
# over one trunk to the centre of the partition row. The mux stands at the
# trunk's end, where the register tree starts.
set core_bterm [$block findBTerm core_clk]
set core_net   [$core_bterm getNet]
set muxes {}
set partition_clock_pins {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend partition_clock_pins $iterm
    } else {
        lappend muxes $inst
    }
}
set muxes [lsort -unique $muxes]
if {[llength $muxes] != 1 || [llength $partition_clock_pins] != $floorplan_partitions} {
    error "clock_tree_top: core_clk drives [llength $muxes] cells and [llength $partition_clock_pins] partition pins"
}
set mux [lindex $muxes 0]

set mux [clock_mux_ao22 $mux $core_net [[$block findBTerm tck] getNet]]
puts "clock_tree_top: clock mux mapped to [[$mux getMaster] getName]"

set ends [lsort -real -index 0 [lmap iterm $partition_clock_pins { pin_centre $iterm }]]
set branch_y [expr {[lindex $ends 0 1] + $clock_branch_rise}]
set west_mid [expr {([lindex $ends 0 0] + [lindex $ends 1 0]) / 2.0}]
set east_mid [expr {([lindex $ends 2 0] + [lindex $ends 3 0]) / 2.0}]
set centre_x [expr {($west_mid + $east_mid) / 2.0}]

# The mux stands in the middle of the top's own cells between the SRAM row
# and the north edge, where the register tree's root lands. It is fed from
# the trunk's corner above it, so the top's registers do not wait for the
# trunk's way down to the partition row and back (41 ps at SS, layout T19).
set sram_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set root_y [expr {($sram_top + $sram_halo + [$core yMax] / double($dbu)) / 2.0}]

$mux setLocation [um $centre_x] [um [expr {$root_y + $clock_mux_rise}]]
$mux setPlacementStatus PLACED

# The mux's select comes from scan_mode across the top. Its net is constant
# in both modes, so the repairs pass it by, and a small driver left it over
# the slew limit at the mux: each select driver is sized up here.
foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || $net eq $core_net} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
            continue
        }
        set cell [$driver getInst]
        if {[regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_(R|L)$} [[$cell getMaster] getName] -> kind vt]} {
            $cell swapMaster [$db findMaster ${kind}x${clock_select_drive}_ASAP7_75t_$vt]
        }
    }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A stronger gate drives its registers without a buffer of its own.
foreach inst [$block getInsts] {
    if {[regexp {^ICGx1_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> vt]} {
        $inst swapMaster [$db findMaster ICGx${clock_gate_drive}_ASAP7_75t_$vt]
    }
}
detailed_placement

# The port buffers stay where they are now, under or beside their pins. Left
# movable, the detailed placement after the timing repair carried 149 of the
# lane data's buffers up to 22 um along the port band into the channels,
# whose wires then overflowed the band by 980 tracks at global route.
foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
}
puts "clock_tree_top: [llength $port_buffers] port buffers held in place"

# Planned scan enable tree, ahead of the slew repair below
source flow/fanout_tree.tcl
fanout_tree_build scan_en $fanout_tree_leaf_buffer $fanout_tree_branch_buffer \
    $fanout_tree_leaf $fanout_tree_branch scan_enable
detailed_placement

# The scan enable and mode ports are held by case analysis in both modes,
# so the timer gives their nets no slew and the design repair passes their
# trees by, though every scan flop and clock gate of the top hangs on them.
# Sign-off judges those slews, and found 119 scan enable pins up to 21% over
# the limit, so the trees are repaired here with the case analysis lifted and
# slew in hand for the routed wires. The mux's select nets are repaired with
# them, once the mux stands at the root: before it moved, one was left
# running 192 um from a BUFx4 to the mux, 0.52 ns of slew against 0.32 ns
# (run W16). The clock pins' nets are held out of it, since their trunks come
# later.
set clock_port_nets [get_nets -of_objects [get_ports {core_clk tck rxclk_*}]]
set_dont_touch $clock_port_nets
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_case_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_touch $clock_port_nets
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs and partitions on a macro tree of their
# own, clocked apart from the registers. The SRAMs go onto the register tree's
# leaves once it is built, and the partitions onto branches of their own.
set mux_output ""
foreach iterm [$mux getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set mux_output [$iterm getNet]
    }
}
set sram_clock_pins {}
foreach iterm [$mux_output getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
foreach iterm $partition_clock_pins {
    $iterm disconnect
}

set tck_net [[$block findBTerm tck] getNet]
set partition_tck_pins {}
foreach iterm [$tck_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_tck_pins $iterm
    }
}
if {[llength $partition_tck_pins] != $floorplan_partitions} {
    error "clock_tree_top: tck reaches [llength $partition_tck_pins] partition pins"
}
foreach iterm $partition_tck_pins {
    $iterm disconnect
}

# The lane clocks pass straight through to the partition pins and get no tree.
set lane_clock_pins {}
foreach bterm [$block getBTerms] {
    if {[string match rxclk_* [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
            lappend lane_clock_pins [list $iterm [$bterm getNet]]
            $iterm disconnect
        }
    }
}
puts "clock_tree_top: [llength $sram_clock_pins] SRAM clock pins and [llength $partition_clock_pins] partition pins off the tree"

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# The tree's upper levels are priced on the layers that they will take. The
# clock mux is not copied, since the trunk below is built to it alone.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
estimate_parasitics -placement

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr $clock_tree_ndr \
    -no_gate_clones

# The tree builder also buffers the pin's wire to the mux, which stands beside
# the pin: those buffers are taken out again.
set pin_buffers {}
set nets [list $core_net]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            lappend pin_buffers [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "clock_tree_top: [llength $pin_buffers] buffers between the pin and the mux"
if {[llength $pin_buffers]} {
    remove_buffers {*}[lmap name $pin_buffers { get_cells $name }]
}
set core_net [[$block findBTerm core_clk] getNet]

foreach entry $lane_clock_pins {
    lassign $entry iterm net
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from
# the net that drives the nearest leaf buffer, so that it sees the clock one
# buffer below that net, as the leaf's registers do. On the leaf's own net the
# SRAM's pins and wire came 40 ps after the registers, and hung on the net
# above without a buffer they slowed every branch below it.
# Only nets that no clock gate lies above may feed an SRAM: a leaf in a
# gated branch would stop the SRAM's clock with its registers' enable.
set ungated [dict create [$mux_output getName] 1]
set nets [list $mux_output]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            dict set ungated [$output getName] 1
            lappend nets $output
        }
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    if {![dict exists $ungated [[[$inst findITerm A] getNet] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getIoType] eq "INPUT"} {
            lappend leaves $inst
            break
        }
    }
}
if {![llength $leaves]} {
    error "clock_tree_top: the tree has no leaf buffers"
}
set sram_index 0
set sram_groups {}
foreach iterm $sram_clock_pins {
    dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
dict for {name pins} $sram_groups {
    lassign [pin_centre [lindex $pins 0]] x y
    set best ""
    set best_distance 1e9
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx / double($dbu) - $x) + abs($ly / double($dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_sram_buffer] clk_sram_[incr sram_index]]
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_sram_${sram_index}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }
}

# ------------------------------------------------------------------------------
# Trunks and partition branches
# ------------------------------------------------------------------------------

# Each trunk is a placed chain from its pin, west along the north edge and
# down to the centre of the partition row, a buffer every step. Its corner
# feeds the mux and its end an H whose four ends are the partition pins, so
# every partition pin sees the same number of buffers and the same length
# of wire. The test clock takes the same shape from its own pin, one row
# apart. Every stage costs about 40 ps at SS whatever its load, so the H has
# no head or end buffers, and one stage spans a whole arm.
set trunk_nets {}
proc place_buffer {name x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::clock_trunk_buffer] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_clk]
    $output setSigType CLOCK
    lappend ::trunk_nets [$output getName]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

proc build_trunk {prefix source_net source_x source_y target_x target_y} {
    set points {}
    set steps [expr {max(1, int(ceil(abs($source_x - $target_x) / $::clock_trunk_step)))}]
    for {set step 0} {$step <= $steps} {incr step} {
        lappend points [list [expr {$source_x - ($source_x - $target_x) * $step / double($steps)}] $source_y]
    }
    set corner [llength $points]
    set steps [expr {int(ceil(($source_y - $target_y) / $::clock_trunk_step))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend points [list $target_x [expr {$source_y - ($source_y - $target_y) * $step / double($steps)}]]
    }
    set net $source_net
    set index 0
    foreach point $points {
        set net [place_buffer ${prefix}_trunk_[incr index] {*}$point $net]
        if {$index == $corner} {
            set corner_net $net
        }
    }
    return [list $corner_net $net]
}

# Each arm of the H is a chain from the trunk's end to the middle of its
# pair of partitions, whose last buffer drives both partition pins. The
# inputs of the arms' first buffers are returned.
proc build_h {prefix source_net pins y} {
    set ends [lsort -real -index 0 [lmap iterm $pins { concat [pin_centre $iterm] [list $iterm] }]]
    set west_mid [expr {([lindex $ends 0 0] + [lindex $ends 1 0]) / 2.0}]
    set east_mid [expr {([lindex $ends 2 0] + [lindex $ends 3 0]) / 2.0}]
    set centre   [expr {($west_mid + $east_mid) / 2.0}]
    set arm [expr {($east_mid - $west_mid) / 2.0}]
    set arm_steps [expr {max(1, int(ceil($arm / $::clock_trunk_step)))}]
    set index 0
    set inputs {}
    foreach side {west east} pair [list [lrange $ends 0 1] [lrange $ends 2 3]] direction {-1.0 1.0} {
        set net $source_net
        for {set step 1} {$step <= $arm_steps} {incr step} {
            set net [place_buffer ${prefix}_${side}_[incr index] [expr {$centre + $direction * $arm * $step / $arm_steps}] $y $net]
            if {$step == 1} {
                lappend inputs [[$::block findInst ${prefix}_${side}_$index] findITerm A]
            }
        }
        foreach end $pair {
            [lindex $end 2] connect $net
        }
    }
    return $inputs
}

proc mux_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $::mux} {
            lappend pins $iterm
        }
    }
    return $pins
}

# A wide wire that jogs around a strap can break the rectangle-only rule, so
# each trunk goes down in a column of the vertical layer that no supply
# strap crosses between its ends, the nearest to the centre.
proc free_column {layer_name x_target y_low y_high taken} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set clearance [expr {$::clock_trunk_width / 2.0 + $::clock_trunk_spacing + 0.05}]
    set blocked $taken
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                if {[$box yMax] / double($::dbu) < $y_low || [$box yMin] / double($::dbu) > $y_high} {
                    continue
                }
                lappend blocked [list [expr {[$box xMin] / double($::dbu) - $clearance}] \
                    [expr {[$box xMax] / double($::dbu) + $clearance}]]
            }
        }
    }
    set best ""
    foreach candidate [list $x_target {*}[concat {*}[lmap span $blocked { list [lindex $span 0] [lindex $span 1] }]]] {
        set free 1
        foreach span $blocked {
            if {$candidate > [lindex $span 0] + 1e-6 && $candidate < [lindex $span 1] - 1e-6} {
                set free 0
                break
            }
        }
        if {$free && ($best eq "" || abs($candidate - $x_target) < abs($best - $x_target))} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "clock_tree_top: no free $layer_name column near $x_target"
    }
    return [expr {round($best * 1000) / 1000.0}]
}

set pin_box [[lindex [$core_bterm getBPins] 0] getBBox]
set core_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_y [expr {[$core yMax] / double($dbu) - 1.0}]
set core_mux_pins [mux_pins $core_net]
foreach iterm $core_mux_pins {
    $iterm disconnect
}
set core_column [free_column M7 $centre_x $branch_y $core_y {}]
set core_taken [list [list [expr {$core_column - $clock_trunk_width - $clock_trunk_spacing - 0.05}] \
    [expr {$core_column + $clock_trunk_width + $clock_trunk_spacing + 0.05}]]]
puts [format "clock_tree_top: core trunk down at x %.3f um" $core_column]
lassign [build_trunk clk_core $core_net $core_x $core_y $core_column $branch_y] core_trunk_corner core_trunk_end
foreach iterm $core_mux_pins {
    $iterm connect $core_trunk_corner
}
set partition_arm_inputs [build_h clk_partition $core_trunk_end $partition_clock_pins $branch_y]

set tck_bterm [$block findBTerm tck]
set tck_box [[lindex [$tck_bterm getBPins] 0] getBBox]
set tck_x [expr {([$tck_box xMin] + [$tck_box xMax]) / 2.0 / $dbu}]
set tck_mux_pins [mux_pins $tck_net]
foreach iterm $tck_mux_pins {
    $iterm disconnect
}
set tck_column [free_column M7 [expr {$core_column + $clock_tck_row_offset}] $branch_y $core_y $core_taken]
puts [format "clock_tree_top: test clock trunk down at x %.3f um" $tck_column]
lassign [build_trunk clk_test $tck_net $tck_x [expr {$core_y - $clock_tck_row_offset}] \
    $tck_column [expr {$branch_y + $clock_tck_row_offset}]] tck_trunk_corner tck_trunk_end
foreach iterm $tck_mux_pins {
    $iterm connect $tck_trunk_corner
}
build_h tck_partition $tck_trunk_end $partition_tck_pins [expr {$branch_y + $clock_tck_row_offset}]

# The trunks run on the upper layers at their own width and spacing; their
# pins' ways may leave that range.
create_ndr -name clock_trunk \
    -width [concat {*}[lmap layer $clock_trunk_ndr_layers { list $layer $clock_trunk_width }]] \
    -spacing [concat {*}[lmap layer $clock_trunk_ndr_layers { list $layer $clock_trunk_spacing }]]
foreach name [concat [list [$core_net getName] [$tck_net getName]] $trunk_nets] {
    assign_ndr -ndr clock_trunk -net $name
}
flow_net_layers $clock_trunk_layers [concat [list [$core_net getName] [$tck_net getName]] $trunk_nets]

detailed_placement

# ------------------------------------------------------------------------------
# One arrival window across both levels
# ------------------------------------------------------------------------------

# A partition pin is fed early by the partition's own pin-to-register delay,
# so that its registers and the top's see the core clock together. A delay
# chain goes behind the mux or at the head of the arms, whichever side is
# early.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
estimate_parasitics -placement

set top_sinks [clock_sinks $mux_output]
proc window {} {
    set top [mean_arrival $::top_sinks]
    set partition [expr {[mean_arrival $::partition_clock_pins] + $::clock_partition_latency}]
    return [list $top $partition]
}

lassign [window] top partition
puts [format "clock_tree_top: before the chain, top registers %.1f ps, partition registers %.1f ps" $top $partition]

# The partitions' registers are aimed a little after the top's (lead), since
# the top's tree spreads wider. A chain goes behind the mux when the top is
# early by more than the lead and the tolerance, or at the head of the arms
# when it is late, one buffer more at a time until the gap crosses the lead;
# the count nearest the lead stays.
set loads {}
set gap [expr {$partition - $top}]
if {$gap > $clock_window_lead + $clock_window_tolerance} {
    foreach iterm [$mux_output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
} elseif {$gap < $clock_window_lead - $clock_window_tolerance} {
    set loads $partition_arm_inputs
}

set count 0
set best_count 0
set best_error [expr {abs($gap - $clock_window_lead)}]
set chain {}
if {[llength $loads]} {
    set sign [expr {$gap > $clock_window_lead ? 1 : -1}]
    while {$count < $clock_window_max_chain} {
        if {[llength $chain]} {
            remove_chain $chain
        }
        incr count
        set chain [insert_chain $loads $count $clock_delay_buffer core_delay]
        estimate_parasitics -placement
        lassign [window] top partition
        set gap [expr {$partition - $top}]
        if {abs($gap - $clock_window_lead) < $best_error} {
            set best_error [expr {abs($gap - $clock_window_lead)}]
            set best_count $count
        }
        if {($gap - $clock_window_lead) * $sign <= 0} {
            break
        }
    }
    if {$best_count != $count} {
        remove_chain $chain
        set count $best_count
        if {$count > 0} {
            set chain [insert_chain $loads $count $clock_delay_buffer core_delay]
        }
        estimate_parasitics -placement
        lassign [window] top partition
    }
}
# An SRAM whose nearest leaf hangs high in the tree sees the clock early, and
# gets delay buffers ahead of its own clock buffer up to the registers' mean.
set register_mean [mean_arrival [lmap iterm $top_sinks {
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} continue
    set iterm
}]]
set sram_chains 0
for {set index 1} {$index <= $sram_index} {incr index} {
    set buffer [$block findInst clk_sram_$index]
    set pins [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        set iterm
    }]
    set links 0
    set sram_chain {}
    while {$register_mean - [mean_arrival $pins] > $clock_balance_tolerance && $links < $clock_balance_max_chain} {
        if {[llength $sram_chain]} {
            remove_chain $sram_chain
        }
        incr links
        set sram_chain [insert_chain [list [$buffer findITerm A]] $links $clock_delay_buffer sram_delay]
        estimate_parasitics -placement
    }
    if {$links} {
        incr sram_chains
    }
}
puts [format "clock_tree_top: %d SRAMs delayed to the registers' mean of %.1f ps" $sram_chains $register_mean]

lassign [arrival_span $top_sinks] top_early top_late
puts [format "clock_tree_top: %d delay buffers, top registers %.1f ps (%.1f to %.1f), partition registers %.1f ps" \
    $count $top $top_early $top_late $partition]

# The SRAMs' arrivals against the registers' spread, on the estimate that the
# routed clock report is compared with
set register_sinks [lmap iterm $top_sinks {
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} continue
    set iterm
}]
set sram_sinks [lmap iterm $top_sinks {
    if {[[[$iterm getInst] getMaster] getName] ne $sram_master} continue
    set iterm
}]
lassign [arrival_span $register_sinks] register_early register_late
lassign [arrival_span $sram_sinks] sram_early sram_late
puts [format "clock_tree_top: registers %.1f to %.1f ps, SRAM clock pins %.1f to %.1f ps" \
    $register_early $register_late $sram_early $sram_late]

detailed_placement

# ------------------------------------------------------------------------------
# Scan order by leaf
# ------------------------------------------------------------------------------

source flow/scan_order.tcl
scan_reorder $scan_order_step

# The new scan links get their slew repaired, as the other nets had before
# the tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_case_slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# After the tree a few ends miss by some ps. A full repair then sized 28,000
# cells and added 8,100 buffers for 5 ends 16.5 ps short, and those buffers
# crowded the SRAM row (run U3), so this repair changes only a few cells at
# a time.
flow_local_setup_repair $repair_setup_margin
# Where hold at an SRAM pin can only be met with setup slack, the hold repair
# would otherwise hand the whole design to a full setup repair, which added
# 4,785 buffers for five ends (trial X15); the few-cell repair wins it back.
repair_hold -hold_margin $repair_hold_margin -allow_setup_violations
flow_local_setup_repair $repair_setup_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $env(FLOW_OUT).odb
