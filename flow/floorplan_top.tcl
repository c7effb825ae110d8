# ==============================================================================
# floorplan_top.tcl : top outline, partitions, SRAM row, keep-out and pins
# ==============================================================================

source flow/open_design.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}

set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Partitions, SRAMs and the synthesized cell area
# ------------------------------------------------------------------------------

set partitions {}
set srams      {}
set cell_area  0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name eq $floorplan_partition} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend partitions [list $index $inst]
    } elseif {$name eq $sram_master} {
        # Lane number from the hierarchy name, such as g_lane[12].u_deskew_ram.u_ram
        if {![regexp {lane[^0-9]{0,3}([0-9]+)} [$inst getName] -> lane]} {
            error "floorplan: no lane number in SRAM instance [$inst getName]"
        }
        lappend srams [list $lane $inst]
    } elseif {![$master isBlock]} {
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        set placed_area [expr {$placed_area + $area}]
        if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
            set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
            set skip 0
            foreach pattern $scan_skip_patterns {
                if {[string match $pattern [$inst getName]]} {
                    set skip 1
                }
            }
            if {!$skip} {
                set placed_area [expr {$placed_area - $area + [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
            }
        }
    }
}

# Flops that the scan swap will replace count at their scan twin's size, and
# the whole grows by what placement's repair and the taps add, so that the
# planned utilization holds for the placed layout.
set placed_area [expr {$placed_area * (1.0 + $floorplan_repair_growth)}]
set partitions [lsort -integer -index 0 $partitions]
set srams      [lsort -integer -index 0 $srams]

if {[llength $partitions] != $floorplan_partitions} {
    error "floorplan: [llength $partitions] instances of $floorplan_partition, expected $floorplan_partitions"
}
if {[llength $srams] != 9 * $floorplan_partitions} {
    error "floorplan: [llength $srams] instances of $sram_master, expected [expr {9 * $floorplan_partitions}]"
}

set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width  [expr {[$partition_master getWidth]  / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

set sram_master_db [[lindex $srams 0 1] getMaster]
set sram_width     [expr {[$sram_master_db getWidth]  / double($dbu)}]
set sram_height    [expr {[$sram_master_db getHeight] / double($dbu)}]
set sram_area      [expr {[llength $srams] * $sram_width * $sram_height}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Width: the partition row and its channels, each channel in whole sites and
# no wider than the setting.
set channel   [snap_down $floorplan_channel $site_width]
set die_width [expr {$floorplan_partitions * $partition_width + ($floorplan_partitions - 1) * $channel}]

# Height: the top's cells and SRAMs fill the target share of the core above
# the partition row, less the keep-out (width share times height share of the
# outline). Solved for the height, then raised if the keep-out would come
# closer to the partition row than its clearance.
set row_top     [expr {$floorplan_port_band + $partition_height}]
set target_area [expr {($placed_area + $sram_area) / $floorplan_utilization}]
set die_height  [expr {($target_area / $die_width + $row_top) / (1.0 - $keepout_width_share * $keepout_height_share)}]
set die_height_clear [expr {($row_top + $keepout_clearance) / (1.0 - $keepout_height_share)}]
set die_height_sram  [expr {$row_top + $sram_row_gap + $sram_height + $sram_halo + $floorplan_edge_margin}]
foreach floor [list $die_height_clear $die_height_sram] {
    if {$die_height < $floor} {
        set die_height $floor
    }
}
if {$die_height > $floorplan_height_frozen} {
    puts [format "floorplan: height %.3f um held at the frozen %.3f um" $die_height $floorplan_height_frozen]
    set die_height $floorplan_height_frozen
}

# Whole rows between the edge margins
set core_rows  [expr {int(ceil(($die_height - 2 * $floorplan_edge_margin) / $row_height - 1e-6))}]
set die_height [expr {$core_rows * $row_height + 2 * $floorplan_edge_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $floorplan_edge_margin $die_width [expr {$die_height - $floorplan_edge_margin}]]

source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------

set keepout_west  [snap_down [expr {$die_width * (1.0 - $keepout_width_share)}] $site_width]
set keepout_south [snap_down [expr {$die_height * (1.0 - $keepout_height_share)}] $row_height]
set keepout [list $keepout_west $keepout_south $die_width $die_height]

create_blockage -region $keepout

# Routing blockage on every metal, so that no signal, clock or strap enters
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [um $keepout_west] [um $keepout_south] [um $die_width] [um $die_height]
    }
}

# Rows under the keep-out end short of its west edge, and so does the row
# below it, whose rail lies on the keep-out's south edge. The gap keeps the
# rails' line ends clear of the keep-out's blockage by the M2 end-of-line
# rule.
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set row_y  [lindex $origin 1]
    if {$row_y + [$site getHeight] < [um $keepout_south]} {
        continue
    }
    set row_x  [lindex $origin 0]
    set sites  [expr {([um [expr {$keepout_west - $keepout_row_gap}]] - $row_x) / [$site getWidth]}]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Lane 0 at the west, the row on the port band above the south edge. The
# macro placer moves each block by less than a track so that its pins lie on
# the routing tracks, which the detailed router needs to reach them.
foreach entry $partitions {
    lassign $entry index inst
    set x [expr {$index * ($partition_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $floorplan_port_band] -orientation R0
    $inst setPlacementStatus FIRM
}

set clearance [expr {$keepout_south - $row_top}]
if {$clearance < $keepout_clearance - 1e-6} {
    error [format "floorplan: keep-out clears the partition row by %.2f um" $clearance]
}

# ------------------------------------------------------------------------------
# Deskew SRAM row
# ------------------------------------------------------------------------------

# Each SRAM stands over its own lane's column pins on the partition row, in
# lane order, so that a lane's column wires rise straight into its SRAM and
# its column logic stands above it. The row stops short of the PLL keep-out:
# under it, the SRAMs of lanes 31 to 35 lay 40 to 80 um from the nearest
# ground bump, since the one that would stand over the keep-out is left out,
# and the flow's drop estimate put them at 38.2 mV against 15.75 mV (run
# U6). From the east end of the row, each SRAM therefore moves west as far
# as the keep-out, or its east neighbour at the least pitch, asks, and the
# lanes from the first one that need not move stand over their pins. The
# SRAM's pins (west edge in R0) face east in the mirrored row (MY), towards
# the partition pins of the lanes whose SRAM moved west; one orientation for
# the row keeps every gap to one SRAM's pins.
set sram_y [snap_up [expr {$row_top + $sram_row_gap}] $row_height]

proc lane_pin_span {lane} {
    set partition [expr {$lane / 9}]
    set slot      [expr {$lane % 9}]
    set inst [$::block findInst u_lanes_$partition]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[regexp "^(col|lane)_\\w+_${slot}(\\\[|$)" [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    if {![llength $xs]} {
        error "floorplan: no column pins of lane $lane on u_lanes_$partition"
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set sram_count  [llength $srams]
set sram_orient MY
set sram_east_limit [expr {$keepout_west - $sram_keepout_clearance - $sram_halo - $sram_width}]
set sram_west {}
set sram_shift {}
set next_west 1e9
set next_gap 0.0
foreach entry [lreverse $srams] {
    lassign $entry lane inst
    lassign [lane_pin_span $lane] pin_west pin_east
    set natural [snap_down [expr {($pin_west + $pin_east) / 2.0 - $sram_width / 2.0}] $site_width]
    set x [snap_down [expr {min($natural, $sram_east_limit, $next_west - $next_gap)}] $site_width]
    dict set sram_west $lane $x
    dict set sram_shift $lane [expr {$x - $natural}]
    # An SRAM that stands over its lane only needs its neighbour clear of
    # both halos; one that moved keeps the least pitch to the next.
    set next_west $x
    set next_gap [expr {$x < $natural - 1e-6 ? $sram_pitch_min : $sram_width + 2 * $sram_halo}]
}

set sram_slots {}
set sram_moved 0
set sram_most_moved 0.0
foreach entry $srams {
    lassign $entry lane inst
    set x [dict get $sram_west $lane]
    if {$x - $sram_halo < -1e-6} {
        error [format "floorplan: SRAM of lane %d at %.3f um leaves the die" $lane $x]
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $sram_orient
    $inst setPlacementStatus FIRM
    lappend sram_slots $lane [expr {$x + $sram_width / 2.0}]
    if {[dict get $sram_shift $lane] < -1e-6} {
        incr sram_moved
        set sram_most_moved [expr {min($sram_most_moved, [dict get $sram_shift $lane])}]
    }
}

# The east end of the row keeps its halo and straps this far west of the
# keep-out's blockage.
set sram_clearance [expr {$keepout_west - ([dict get $sram_west 35] + $sram_width + $sram_halo)}]
if {$sram_clearance < $sram_keepout_clearance - 1e-6} {
    error [format "floorplan: SRAM row clears the keep-out by %.3f um" $sram_clearance]
}

# Width of one lane's share of the north edge: the least pitch of the row
set lane_pitch $sram_pitch_min

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ------------------------------------------------------------------------------
# Port band under the partitions
# ------------------------------------------------------------------------------

# The tap step drops every row of the port band under the partitions, and the
# lane data's port buffers then spill into the channels and above the row.
# Each band row is laid again across the whole width, in the orientation of
# the channel rows that it replaces, so that its rails reach the grid in the
# channels, with a tap at each end and every tap step. The row just under the
# partitions stays out, since its upper rail would lie in their obstruction.
set tap_master [[ord::get_db] findMaster $tap_cell]
set band_rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y + 2 * [$site getHeight] <= [um $floorplan_port_band]} {
        dict set band_rows $row_y [$row getOrient]
    }
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[$inst getMaster] eq $tap_master && [dict exists $band_rows $y]} {
        odb::dbInst_destroy $inst
    }
}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {[dict exists $band_rows $row_y]} {
        odb::dbRow_destroy $row
    }
}
set band_taps 0
set core  [$block getCoreArea]
set first [$core xMin]
set sites [expr {([$core xMax] - $first) / [$site getWidth]}]
set step  [expr {int([um $tap_distance] / [$site getWidth]) * [$site getWidth]}]
set last  [expr {$first + $sites * [$site getWidth] - [$tap_master getWidth]}]
dict for {row_y orient} $band_rows {
    odb::dbRow_create $block ROW_BAND_$row_y $site $first $row_y $orient HORIZONTAL $sites [$site getWidth]
    set positions {}
    for {set x $first} {$x < $last} {incr x $step} {
        lappend positions $x
    }
    lappend positions $last
    foreach x $positions {
        set tap [odb::dbInst_create $block $tap_master TAP_BAND_[incr band_taps]]
        $tap setOrient $orient
        $tap setLocation $x $row_y
        $tap setPlacementStatus FIRM
    }
}
puts "floorplan: [dict size $band_rows] port band rows across the die, $band_taps taps"

# The band's rails reach the grid only in the channels, over up to 56 um of
# M1 and M2, so a cluster of logic under a partition dropped 19.5 mV there in
# the grid's estimate. A soft blockage keeps global placement out of the
# band, and the port buffers and their repairs are still legalised into it.
create_blockage -region [list 0 0 $die_width $floorplan_port_band] -soft

# The channels between the partitions lie outside the area that the top's
# utilization counts. Left open, they took registers of the lanes beside
# them 55 um below the partition row's top, whose clock branches then came
# 66 ps after the top's mean. Soft blockages keep global placement out of
# them; buffers and repairs are still legalised into their rows.
set partition_boxes [lsort -real -index 0 [lmap entry $partitions {
    set box [[lindex $entry 1] getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
    set west [lindex $partition_boxes [expr {$index - 1}] 1]
    set east [lindex $partition_boxes $index 0]
    create_blockage -region [list $west $floorplan_port_band $east $row_top] -soft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# North and south pins share the vertical pin layer with the M5 straps of the
# grid. Each pin takes the free track nearest to its aim, clear of the strap
# pairs, so that no strap ends on a pin.
set pin_layer [$tech findLayer $pin_layer_vertical]
set track_x   [[$block findTrackGrid $pin_layer] getGridX]
set pin_width [expr {[$pin_layer getWidth] / double($dbu)}]
if {$grid_m5_pitch eq "sram"} {
    source flow/sram_straps.tcl
    lassign [sram_strap_grid $sram_master $floorplan_partition $grid_m5_width $grid_m5_spacing $grid_m5_pairs_per_sram] grid_m5_pitch grid_m5_offset
}
set strap_span [expr {2 * $grid_m5_width + $grid_m5_spacing + 2 * $pin_width}]
array set taken {}

proc free_track {x edge} {
    set pitch  [expr {([lindex $::track_x 1] - [lindex $::track_x 0]) / double($::dbu)}]
    set first  [expr {[lindex $::track_x 0] / double($::dbu)}]
    set index  [expr {int(round(($x - $first) / $pitch))}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
            if {$candidate < 1 || $candidate >= [llength $::track_x] - 1} {
                continue
            }
            if {[info exists ::taken($edge,$candidate)]} {
                continue
            }
            set cx [expr {$first + $candidate * $pitch}]
            set phase [expr {fmod($cx - $::grid_m5_offset + $::pin_width, $::grid_m5_pitch)}]
            if {$phase >= 0 && $phase < $::strap_span} {
                continue
            }
            if {$edge eq "north" && $cx > $::keepout_west - 2 * $pitch} {
                continue
            }
            set ::taken($edge,$candidate) 1
            return $cx
        }
    }
    error "floorplan: no free $edge track near $x"
}

proc pin_centre_um {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc put_pin {name x edge} {
    set cx [free_track $x $edge]
    set y  [expr {$edge eq "north" ? $::die_height : 0.0}]
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $cx $y] -force_to_die_boundary
}

# Beat bits of lane n leave above lane n's SRAM, spread over the lane's
# share of the edge.
foreach {lane sram_centre} $sram_slots {
    if {$lane >= 32} {
        continue
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        set name "beat_data\[[expr {16 * $lane + $bit}]\]"
        put_pin $name [expr {$sram_centre + ($bit + 0.5 - 8) * $lane_pitch / 16.0}] north
    }
}

# The core clock enters just west of the keep-out.
put_pin core_clk [expr {$keepout_west - $pin_clock_gap}] north

# scan_in stands above the scan input of the first partition in the chain.
set first_block [$block findInst [lindex $scan_blocks 0]]
set box [[$first_block findITerm scan_in] getBBox]
put_pin scan_in [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] north

# The configuration port stands over the middle of the partitions' register
# bus pins, so that the register block between them lies as near the
# farthest partition as the nearest. Over the parity lanes' slots at the east
# end, the block followed the port there, and the west partition's answer
# crossed 300 um of the top in its cycle.
set register_pins {}
foreach entry $partitions {
    set iterm [[lindex $entry 1] findITerm reg_ack]
    lappend register_pins [lindex [pin_centre_um $iterm] 0]
}
set register_centre [expr {([tcl::mathfunc::min {*}$register_pins] + [tcl::mathfunc::max {*}$register_pins]) / 2.0}]
set config [lsort -dictionary [concat [lmap port [get_ports cfg_in_*] { get_full_name $port }] \
    [lmap port [get_ports cfg_out_*] { get_full_name $port }]]]
set config_step [expr {$lane_pitch / 16.0}]
set config_west [expr {$register_centre - [llength $config] * $config_step / 2.0}]
set position 0
foreach name $config {
    put_pin $name [expr {$config_west + ($position + 0.5) * $config_step}] north
    incr position
}

# The rest of the north pins go in order over the parity lanes' SRAMs, which
# drive no beat bits.
set north {}
foreach pattern {beat_valid beat_side* credit_* core_rst_n tck scan_*} {
    foreach port [lsort -dictionary [get_ports $pattern]] {
        if {[get_full_name $port] ne "scan_in"} {
            lappend north [get_full_name $port]
        }
    }
}
set north [lsort -unique -dictionary $north]
set north_west [expr {[dict get $sram_slots 32] - $lane_pitch / 2.0}]
set north_east [expr {$keepout_west - 2 * $pin_clock_gap}]
set north_step [expr {($north_east - $north_west) / [llength $north]}]
set position 0
foreach group {beat_valid beat_side credit_ core_rst_n tck scan_} {
    foreach name $north {
        if {[string match "${group}*" $name]} {
            put_pin $name [expr {$north_west + ($position + 0.5) * $north_step}] north
            incr position
        }
    }
}

# Lane pins on the south edge stand under the partition pin that they feed,
# found through the net, in PHY lane order.
set south 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rxclk|rx_rst_n|rx_data)_} $name]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $floorplan_partition} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "floorplan: $name drives no partition pin"
    }
    set box [$target getBBox]
    put_pin $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] south
    incr south
}

# Every port has a place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set basis [expr {$die_width * ($die_height - $row_top) - ($die_width - $keepout_west) * ($die_height - $keepout_south)}]
puts [format "floorplan: die %.3f x %.3f um, channel %.3f um, partitions %.3f x %.3f um" \
    $die_width $die_height $channel $partition_width $partition_height]
puts [format "floorplan: cells %.1f um2, placed estimate %.1f um2, SRAMs %.1f um2, basis %.1f um2, utilization %.1f%% placed" \
    $cell_area $placed_area $sram_area $basis [expr {100.0 * ($placed_area + $sram_area) / $basis}]]
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f, clearance %.2f um" \
    {*}$keepout $clearance]
puts [format "floorplan: %d SRAMs, %d over their lanes' column pins and %d moved west by up to %.3f um, row at y %.3f um, %s, %.3f um west of the keep-out, %d south pins" \
    $sram_count [expr {$sram_count - $sram_moved}] $sram_moved [expr {-$sram_most_moved}] $sram_y $sram_orient $sram_clearance $south]

write_db $env(FLOW_OUT).odb
