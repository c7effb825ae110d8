# ==============================================================================
# pdn_top.tcl : top power mesh on M8 and M9 with macro grids
# ==============================================================================

source flow/open_design.tcl

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The keep-out's blockage counts as wide metal, so a strap alongside it needs
# the widest spacing of 1.0 um on M8 and M9. Wider blockages on those layers
# hold the straps back while the grid is built, and go again after it.
set block [ord::get_db_block]
set margin [expr {round(1.2 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set margin_blockages {}
foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[lsearch {M8 M9} [$layer getName]] >= 0} {
        lappend margin_blockages [odb::dbObstruction_create $block $layer \
            [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [$box xMax] [$box yMax]]
    }
}

# ------------------------------------------------------------------------------
# Standard-cell grid and mesh
# ------------------------------------------------------------------------------

# Rails on M1 and M2 reach the mesh through straps on M5, M6 and M7. The mesh
# on M8 and M9 carries the supply pins. No wire enters the PLL keep-out, whose
# routing blockages the grid respects.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 and M7 straps follow the SRAM row: at a pitch of their own, a fifth
# of the channels between SRAMs had no M5 pair, and their cells no supply
# nearby, and half had no M7 pair to take them up to the mesh.
source flow/sram_straps.tcl
foreach layer {m5 m7} {
    if {[set grid_${layer}_pitch] eq "sram"} {
        lassign [sram_strap_grid $sram_master $floorplan_partition [set grid_${layer}_width] [set grid_${layer}_spacing] \
            [set grid_${layer}_pairs_per_sram]] grid_${layer}_pitch grid_${layer}_offset
        puts [format "pdn: %s straps at %.3f um, offset %.3f um" $layer [set grid_${layer}_pitch] [set grid_${layer}_offset]]
    }
}
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
    -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
    -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing \
    -pitch $grid_m7_pitch -offset $grid_m7_offset
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing $grid_m8_spacing \
    -pitch $grid_m8_pitch -offset $grid_m8_offset
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -spacing $grid_m9_spacing \
    -pitch $grid_m9_pitch -offset $grid_m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 and of the
# M8 to M9 wires, so both joins take an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The partitions' supply pins are straps on M6. The core grid's M7 straps
# cross them and drop vias here.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $floorplan_partition \
    -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Deskew SRAMs
# ------------------------------------------------------------------------------

# The SRAM's supply pins run east to west on M4. Each SRAM draws most of
# the top's current, so it gets straps of its own on M5 to M7 over its
# outline, with via arrays down to every pin pair, and meets the core
# grid's M8 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $grid_sram_m5_width -spacing $grid_sram_m5_spacing \
    -pitch $grid_sram_m5_pitch -offset $grid_sram_m5_offset
add_pdn_stripe -grid sram -layer M7 -width $grid_sram_m7_width -spacing $grid_sram_m7_spacing \
    -pitch $grid_sram_m7_pitch -offset $grid_sram_m7_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M7 M8}
if {$grid_sram_m6_pitch > 0} {
    add_pdn_stripe -grid sram -layer M6 -width $grid_sram_m6_width -spacing $grid_sram_m6_spacing \
        -pitch $grid_sram_m6_pitch -offset $grid_sram_m6_offset
    add_pdn_connect -grid sram -layers {M5 M6}
    add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
} else {
    add_pdn_connect -grid sram -layers {M5 M7} -cut_pitch 0.078
}

pdngen

foreach obstruction $margin_blockages {
    odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(FLOW_OUT).odb
