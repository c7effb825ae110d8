# ==============================================================================
# floorplan_lanes.tcl : lane partition outline, rows, pins and taps
# ==============================================================================

source flow/open_design.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline from the synthesized cell area
# ------------------------------------------------------------------------------

# Flops that the scan swap will replace count at their scan twin's size, so
# the planned utilization holds once scan is in.
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set skip 0
        foreach pattern $scan_skip_patterns {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {!$skip} {
            set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
        }
    }
    set scan_area [expr {$scan_area + $area}]
}

# Core of the planned utilization, width over height at the planned aspect,
# in whole rows and sites.
set site_width  [expr {[$site getWidth]  / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set core_area   [expr {$scan_area / $floorplan_utilization}]
set core_height [expr {sqrt($core_area / $floorplan_aspect)}]
set rows        [expr {int(ceil($core_height / $row_height))}]
set sites       [expr {int(ceil($floorplan_aspect * $rows * $row_height / $site_width))}]
if {$rows > $floorplan_rows_frozen || $sites > $floorplan_sites_frozen} {
    puts "floorplan: core of $sites sites by $rows rows held at the frozen $floorplan_sites_frozen by $floorplan_rows_frozen"
    set rows  $floorplan_rows_frozen
    set sites $floorplan_sites_frozen
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width  + 2 * $floorplan_margin}]
set die_height  [expr {$core_height + 2 * $floorplan_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $floorplan_margin $floorplan_margin \
                     [expr {$floorplan_margin + $core_width}] [expr {$floorplan_margin + $core_height}]]

source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, with scan %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $scan_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * $scan_area / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each lane owns one slice of the width, lane 0 at the west. Its PHY pins sit
# on the south edge of the slice, and its core-side pins on the north edge
# within a column at the slice's centre, under the parent's deskew SRAM of
# that lane, which stands over the same column.
set slice_width [expr {$core_width / $floorplan_slices}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

for {set lane 0} {$lane < $floorplan_slices} {incr lane} {
    set west [expr {$floorplan_margin + $lane * $slice_width}]
    set east [expr {$west + $slice_width}]
    set region [format "%.3f-%.3f" $west $east]

    set_io_pin_constraint -region bottom:$region \
        -pin_names [port_names "rxclk_$lane rx_rst_n_$lane rx_data_${lane}*"]

    set centre [expr {($west + $east) / 2.0}]
    set column [format "%.3f-%.3f" [expr {$centre - $pin_column_width / 2.0}] [expr {$centre + $pin_column_width / 2.0}]]
    set_io_pin_constraint -region top:$column \
        -pin_names [port_names "col_*_$lane lane_*_$lane"]
}

# Shared core-side pins stay in the west half of the north edge, clear of the
# PLL keep-out above the east end of the partition row.
set west_half [format "%.3f-%.3f" $floorplan_margin [expr {$floorplan_margin + $core_width / 2}]]
set_io_pin_constraint -region top:$west_half \
    -pin_names [port_names {core_clk core_rst_n reg_* tck scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $env(FLOW_OUT).odb
