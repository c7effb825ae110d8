# ==============================================================================
# scan_order.tcl : scan chain reordered by clock leaf arrival
# ==============================================================================

# The chain is first stitched by location, before the tree exists, so that a
# link between two leaves can run from an early leaf into a later one and
# miss hold in shift by the skew and by the derates on the leaves' own
# branches. Once the tree stands, each run of flops on one clock is
# reordered: leaves from the latest arrival to the earliest, in steps of
# scan_order_step ps, the leaves of one step by nearest neighbour, and each
# leaf's flops by nearest neighbour. A link then goes from a leaf into one
# that is clocked earlier, or at most one step later. The runs' first flops,
# the lockup latches and the ports stay where the stitch put them.

# ------------------------------------------------------------------------------
# Chain
# ------------------------------------------------------------------------------

# Buffers and inverters that placement's repairs put between a chain member
# and the output that feeds it, in pairs where they invert. Port buffers end
# the walk.
proc scan_is_repair_buffer {inst} {
    return [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
                  && ![regexp {^(input|output)\d+$} [$inst getName]]}]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_source {net} {
    set inversions 0
    set start $net
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "" || ![scan_is_repair_buffer [$driver getInst]]} {
            break
        }
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "scan_order: net [$start getName] inverts [$net getName]"
    }
    return $net
}

# Members in chain order, each as {kind input-pin output-net}: the scan_in
# port, scan flops, lockup latches, partitions and the scan_out port. An
# output port buffer stands for scan_out.
proc scan_chain_members {block} {
    set members {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            lappend members [list flop [$inst findITerm SI] [[$inst findITerm QN] getNet]]
        } elseif {[string match scan_lockup_* [$inst getName]]} {
            lappend members [list lockup [$inst findITerm D] [[$inst findITerm Q] getNet]]
        } elseif {[$master isBlock] && [$inst findITerm scan_in] ne "NULL"} {
            lappend members [list block [$inst findITerm scan_in] [[$inst findITerm scan_out] getNet]]
        }
    }
    set scan_out [$block findBTerm scan_out]
    set scan_out_pin $scan_out
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^output\d+$} [[$iterm getInst] getName]]} {
            set scan_out_pin [[$iterm getInst] findITerm A]
        }
    }
    lappend members [list port $scan_out_pin ""]

    set next [dict create]
    foreach member $members {
        set source [scan_source [[lindex $member 1] getNet]]
        if {[dict exists $next $source]} {
            error "scan_order: two chain members follow net [$source getName]"
        }
        dict set next $source $member
    }

    set start [[$block findBTerm scan_in] getNet]
    foreach iterm [$start getITerms] {
        if {[$iterm isInputSignal] && [regexp {^input\d+$} [[$iterm getInst] getName]]} {
            set start [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set chain [list [list port "" $start]]
    set net $start
    while {[dict exists $next $net]} {
        set member [dict get $next $net]
        dict unset next $net
        lappend chain $member
        set net [lindex $member 2]
        if {$net eq ""} {
            break
        }
    }
    if {[llength $chain] != [llength $members] + 1} {
        error "scan_order: the chain from scan_in reaches [expr {[llength $chain] - 1}] of [llength $members] members"
    }
    return $chain
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

proc scan_location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy nearest neighbour from a start point; items are {point payload}.
proc scan_nearest_walk {items start} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance [scan_distance $here [lindex $items 0 0]]
        for {set index 1} {$index < [llength $items]} {incr index} {
            set distance [scan_distance $here [lindex $items $index 0]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 1]
        set here [lindex $item 0]
    }
    return [list $order $here]
}

proc scan_leaf_order {flops start step} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set keyed {}
    dict for {leaf insts} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [scan_location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $insts]
        set arrival [mean_arrival [lmap inst $insts { $inst findITerm CLK }]]
        set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lappend keyed [list [expr {int(floor($arrival / $step))}] $centre $insts]
    }

    set order {}
    set here $start
    foreach band [lsort -integer -decreasing -unique [lmap entry $keyed { lindex $entry 0 }]] {
        set items [lmap entry $keyed {
            if {[lindex $entry 0] != $band} continue
            list [lindex $entry 1] [lindex $entry 2]
        }]
        lassign [scan_nearest_walk $items $here] groups here
        foreach insts $groups {
            lassign [scan_nearest_walk [lmap inst $insts { list [scan_location $inst] $inst }] $here] walked here
            lappend order {*}$walked
        }
    }
    return [list $order [dict size $leaves]]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

proc scan_clock {inst} {
    set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        error "scan_order: [$inst getName] is on clocks {$clocks}, not one"
    }
    return [lindex $clocks 0]
}

proc scan_connect {pin net} {
    lappend ::scan_touched [$pin getNet]
    $pin disconnect
    $pin connect $net
}

# Nets that the rewiring left without loads go with their repair buffers,
# back along the buffers' inputs.
proc scan_drop_unloaded {nets} {
    set dropped 0
    set gone [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $gone $net] || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [scan_driver $net]
        if {$loads || $driver eq "" || ![scan_is_repair_buffer [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        lappend nets [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set gone $net 1
        incr dropped
    }
    return $dropped
}

proc scan_reorder {step} {
    set block [ord::get_db_block]
    set chain [scan_chain_members $block]
    set ::scan_touched {}

    set runs {}
    set run {}
    set run_clock ""
    for {set index 1} {$index < [llength $chain]} {incr index} {
        set member [lindex $chain $index]
        set clock ""
        if {[lindex $member 0] eq "flop"} {
            set clock [scan_clock [[lindex $member 1] getInst]]
        }
        if {[llength $run] && $clock ne $run_clock} {
            lappend runs [list [expr {$index - [llength $run]}] $run]
            set run {}
        }
        if {$clock ne ""} {
            lappend run $member
        }
        set run_clock $clock
    }

    foreach entry $runs {
        lassign $entry first run
        set before [lindex $chain [expr {$first - 1}]]
        set after  [lindex $chain [expr {$first + [llength $run]}]]
        set flops [lmap member $run { [lindex $member 1] getInst }]
        set start [scan_location [lindex $flops 0]]

        # The walk ends wherever its last leaf lies. Where the run feeds the
        # scan_out pin, which the functional mode times as a port, the flop
        # nearest the pin is taken out of the walk and ends the run.
        set last ""
        if {[info exists ::scan_end_at_port] && $::scan_end_at_port && [lindex $after 0] eq "port"} {
            set pin_box [[lindex [[$block findBTerm scan_out] getBPins] 0] getBBox]
            set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
            set best 0
            for {set index 1} {$index < [llength $flops]} {incr index} {
                if {[scan_distance $pin [scan_location [lindex $flops $index]]]
                    < [scan_distance $pin [scan_location [lindex $flops $best]]]} {
                    set best $index
                }
            }
            set last  [lindex $flops $best]
            set flops [lreplace $flops $best $best]
        }
        lassign [scan_leaf_order $flops $start $step] order leaves
        if {$last ne ""} {
            lappend order $last
            puts "scan_order: [$last getName] ends the run at the scan_out pin"
        }

        set net [lindex $before 2]
        foreach inst $order {
            scan_connect [$inst findITerm SI] $net
            set net [[$inst findITerm QN] getNet]
        }
        scan_connect [lindex $after 1] $net
        puts [format "scan_order: %-10s %6d flops on %4d leaves" [scan_clock [lindex $flops 0]] [llength $flops] $leaves]
    }
    puts "scan_order: [scan_drop_unloaded [lsort -unique $::scan_touched]] repair buffers without loads removed"
}
