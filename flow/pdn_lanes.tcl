# ==============================================================================
# pdn_lanes.tcl : lane partition power grid, M1 to M6
# ==============================================================================

source flow/open_design.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# Two M5 strap pairs per lane slice, on the M5 track pitch, so every slice
# is fed alike. M6 straps every 20 rows carry the supply pins for the top.
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set core        [[ord::get_db_block] getCoreArea]
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set m5_track    0.048
set m5_pitch    [expr {floor($core_width / $floorplan_slices / 2 / $m5_track) * $m5_track}]
set row_height  0.27
set m6_pitch    [expr {20 * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

write_db $env(FLOW_OUT).odb
