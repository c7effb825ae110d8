# ==============================================================================
# scan_stitch.tcl : one scan chain by location, lockup latches between domains
# ==============================================================================

source flow/open_design.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        error "scan_stitch: [$inst getName] is on clocks {$clocks}, not one"
    }
    dict lappend domains [lindex $clocks 0] $inst
}

foreach clock [dict keys $domains] {
    if {$clock ni $scan_clock_order} {
        error "scan_stitch: clock $clock has scan flops but no place in scan_clock_order"
    }
}

# ------------------------------------------------------------------------------
# Order inside a domain
# ------------------------------------------------------------------------------

# Bands of rows, walked west to east and back, keep each link short.
proc serpentine {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted { lindex $entry 2 }]
}

set band_height [expr {int($scan_band_height * $dbu)}]

# A loop runs west through columns in the southern half of the flops and back
# east through the northern half, so it starts and ends at the east side
# however many columns there are. Within a column the walk turns up and down
# in turn.
proc east_loop {insts column_width} {
    set ys [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 1 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        if {$y < $middle} {
            lappend keyed [list 0 [expr {-$column}] [expr {$column % 2 ? $y : -$y}] $inst]
        } else {
            lappend keyed [list 1 $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
    }
    set sorted [lsort -integer -index 2 $keyed]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted { lindex $entry 3 }]
}

proc scan_order {insts} {
    if {[info exists ::scan_loop_column] && $::scan_loop_column > 0} {
        return [east_loop $insts [expr {int($::scan_loop_column * $::dbu)}]]
    }
    return [serpentine $insts $::band_height]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set lockup_master [$db findMaster $scan_lockup_cell]

set links 0
set lockups 0

proc add_lockup {block master data clock_net index} {
    set latch [odb::dbInst_create $block $master scan_lockup_$index]
    set latch_net [odb::dbNet_create $block scan_lockup_${index}_q]
    [$latch findITerm D]   connect $data
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q]   connect $latch_net
    return $latch
}

# A tie cell whose pins were all taken over by the chain goes with its net.
# Synthesis may put a buffer between the tie and the port; such a buffer
# goes too, or its net keeps the port's name and reads as a second driver.
proc drop_unread_tie {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [string match BUF* $master]} {
            set driver [$iterm getInst]
        } elseif {![string match TIE* $master]} {
            return
        }
    }
    if {$driver ne ""} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        drop_unread_tie $input
        return
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

set previous_net [[$block findBTerm scan_in] getNet]
set previous_clock ""
set previous_inst ""

# Hardened blocks come first, each block's chain from its scan_in to its
# scan_out. Their scan ports are on scan_port_clock, as is scan_in, so the
# blocks need no lockup latch between them.
set blocks 0
if {[info exists scan_blocks]} {
    foreach name $scan_blocks {
        set block_inst [$block findInst $name]
        if {$block_inst eq "NULL"} {
            error "scan_stitch: no block $name"
        }
        set block_in [$block_inst findITerm scan_in]
        set tied_net [$block_in getNet]
        $block_in disconnect
        $block_in connect $previous_net
        if {$tied_net ne "NULL"} {
            drop_unread_tie $tied_net
        }
        set block_out [$block_inst findITerm scan_out]
        set previous_net [$block_out getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block ${name}_scan_out]
            $block_out connect $previous_net
        }
        incr blocks
    }
}

# The scan ports are timed on scan_port_clock. Where the level's own flops
# start in another domain, a lockup latch on that clock takes the chain first.
set first_clock ""
foreach clock $scan_clock_order {
    if {[dict exists $domains $clock] && $first_clock eq ""} {
        set first_clock $clock
    }
}
if {$first_clock ne $scan_port_clock} {
    set port_domain_inst [lindex [dict get $domains $scan_port_clock] 0]
    set first_inst [lindex [scan_order [dict get $domains $first_clock]] 0]
    set latch [add_lockup $block $lockup_master $previous_net [[$port_domain_inst findITerm CLK] getNet] $lockups]
    $latch setLocation {*}[$first_inst getLocation]
    $latch setPlacementStatus PLACED
    set previous_net [[$latch findITerm Q] getNet]
    incr lockups
}

foreach clock $scan_clock_order {
    if {![dict exists $domains $clock]} {
        continue
    }
    foreach inst [scan_order [dict get $domains $clock]] {
        # A lockup latch on the previous domain's clock holds the bit for half
        # a cycle, so the new domain's tree may run late without a hold miss.
        if {$previous_clock ne "" && $previous_clock ne $clock} {
            set latch [add_lockup $block $lockup_master $previous_net [[$previous_inst findITerm CLK] getNet] $lockups]
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            set previous_net [[$latch findITerm Q] getNet]
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous_clock $clock
        set previous_inst $inst
        incr links
    }
}

# The RTL ties scan_out low; the chain's last output takes the port over.
set scan_out [$block findBTerm scan_out]
set tied_net [$scan_out getNet]
$scan_out disconnect
$scan_out connect $previous_net
drop_unread_tie $tied_net

global_connect

set report [open $env(FLOW_OUT).rpt w]
puts $report "scan flops: $links"
puts $report "lockup latches: $lockups"
puts $report "blocks: $blocks"
foreach clock $scan_clock_order {
    if {[dict exists $domains $clock]} {
        puts $report [format "  %-10s %6d" $clock [llength [dict get $domains $clock]]]
    }
}
close $report
puts "scan_stitch: $links flops, $lockups lockup latches"

write_db $env(FLOW_OUT).odb
