# ==============================================================================
# settings_top.tcl : top-level settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set floorplan_utilization   0.54
set floorplan_partition     fecrx_lanes

# The outline was frozen at the RTL freeze, 483.732 x 132.570 um, a goal of
# sign-off. A later netlist fills it rather than growing it: the mends of
# release 1.6 raised the computed height by one row, to 132.840 um.
set floorplan_height_frozen 132.570
set floorplan_partitions    4
set floorplan_channel       12.0
set floorplan_port_band     1.35
set floorplan_edge_margin   0.27

# Placement's timing repair and the taps grew the scan netlist's cell area by
# about a fifth on the first placed runs, mostly buffers on wires that cross
# the width of the top.
set floorplan_repair_growth 0.20

# The PLL keep-out is a fraction of the outline at the north-east corner.
set keepout_width_share     0.125
set keepout_height_share    0.25
set keepout_clearance       5.0
set keepout_row_gap         0.216

# ------------------------------------------------------------------------------
# Deskew SRAM row
# ------------------------------------------------------------------------------

set sram_master             fakeregfile_32x46
set sram_row_gap            2.16
set sram_halo               0.54
# The row's east end, with its halo, stays this far west of the keep-out's
# blockage, which counts as wide metal on every layer: 1.0 um is the widest
# spacing that the kit's rules ask beside it, on M8 and M9.
set sram_keepout_clearance  1.0
# Least distance between neighbouring SRAMs where the row moves west of its
# lanes: 4.7 um beside each 6.08 um macro for its halo, pins and one strap
# pair
set sram_pitch_min          10.8

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_vertical      M5
set pin_clock_gap           1.0

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_cell                TAPCELL_ASAP7_75t_R
set tap_distance            25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The derivation of the grid from the current budget is in the
# specification's power-grid section. M8 and M9 are dense, since the drop is
# mostly the spread from the bumps through them to the SRAM row.
set grid_m5_width           0.12
set grid_m5_spacing         0.072
# M5 and M7 take their pitch and offset from the SRAM row. The row has two
# pitches, 12.2 um over the lanes and 10.8 um where it moves west, so the
# pairs drift against one of them: with two M5 pairs to each SRAM pitch, the
# cells of a gap that no pair reached dropped 15.7 mV, 2.49% (run U7), and
# with three the worst drop is 13.0 mV (run U8).
set grid_m5_pitch           sram
set grid_m5_offset          sram
set grid_m5_pairs_per_sram  3
set grid_m6_width           0.288
set grid_m6_spacing         0.096
set grid_m6_pitch           10.8
set grid_m6_offset          0.3
set grid_m7_width           0.544
set grid_m7_spacing         0.544
set grid_m7_pitch           sram
set grid_m7_offset          sram
set grid_m7_pairs_per_sram  2
set grid_m8_width           0.48
set grid_m8_spacing         0.08
set grid_m8_pitch           1.12
set grid_m8_offset          1.0
set grid_m9_width           0.48
set grid_m9_spacing         0.08
set grid_m9_pitch           1.12
set grid_m9_offset          1.0

# Straps over each SRAM
set grid_sram_m5_width      0.216
set grid_sram_m5_spacing    0.264
set grid_sram_m5_pitch      0.96
set grid_sram_m5_offset     0.3
set grid_sram_m6_width      0.288
set grid_sram_m6_spacing    0.864
set grid_sram_m6_pitch      2.304
set grid_sram_m6_offset     0.3
set grid_sram_m7_width      0.544
set grid_sram_m7_spacing    0.456
set grid_sram_m7_pitch      2.0
set grid_sram_m7_offset     0.5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The command takes kohm per um of minimum width (0.04 um): 0.401 ohm per
# square, as sign-off counts them.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

# The platform's wire settings leave the cuts at a thousandth of their
# resistance in the database, which the extraction reads, so the routed
# repair saw hold paths a few ps quicker than sign-off. The kit's values per
# cut, in ohms. Estimates before routing do not read them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set route_signal_layers     M2-M7
set route_clock_layers      M5-M7
set route_adjustment        0.25

# The design repair on global routes buffers some 9,700 nets over the blocks
# for sharper edges, which no limit asks for, and the added cells overflow
# the channel above the partition row. Slew and load limits are repaired
# on the routed layout instead, on extracted wires.
set route_repair_design     0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density           0.62
# The placer's timing-driven runs leave the netlist alone: kept, their repair
# on the rough placement added 14,806 of release 1.2's 18,815 setup buffers.
# Buffering after legalization took 10,482 setup and slew buffers (trial X8).
set place_keep_resize       0

# Clock gates whose registers span several lanes' columns, split by lane
# for global placement alone (flow/global_place.tcl)
set place_split_gates       {^g_group\\?\[[0-9]+\\?\]\.u_read\.g_stage}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A synchronizer's first stage must see only its foreign signal, so it never
# gets a scan mux.
set scan_skip_patterns      {*sync_stage0*}

# The chain runs from scan_in through the four partitions, west to east, and
# then through the top's own registers, which are all on the core clock. The
# last partition's scan_out and the scan_out pin both lie east, so the top's
# registers are walked as a loop from the east side and back, in columns of
# two SRAM pitches.
set scan_blocks             {u_lanes_0 u_lanes_1 u_lanes_2 u_lanes_3}
set scan_loop_column        23.4
set scan_clock_order        {core_clk}
set scan_port_clock         core_clk
set scan_band_height        2.16
set scan_lockup_cell        DLLx1_ASAP7_75t_R
# Arrival step in ps of the reorder by leaf once the tree stands
set scan_order_step         5
# The reorder's walk ends where its last leaf lies: on layout Q12 that was a
# lane column's register in the west, 406 ps short of the scan_out pin's
# functional budget at global route. The flop nearest the pin ends the run.
set scan_end_at_port        1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# BUFx8 stages on the tree's upper levels took 50 to 76 ps each, and their
# upper levels are routed at twice the width and spacing.
set clock_buffers          {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer      BUFx16f_ASAP7_75t_R
set clock_tree_ndr         half
# At 40 ps of skew the tree builder adds a level to balance the top's
# registers, which put their mean 55 ps later (593 against 538 ps at the tree,
# on estimated wires); 50, 60 and 80 ps gave the same shallower tree.
set clock_max_skew         50
set clock_cluster_size     64
set clock_cluster_diameter 80
set clock_buffer_distance  120
# The latest registers sit behind the clock gates, a gate and a buffer
# below the rest: a stronger gate drives more of them directly.
set clock_gate_drive       5
# The SRAM's own clock buffer drives its two clock pins. Behind a BUFx8 the
# SRAMs of lanes 19 to 25 saw the clock up to 83 ps after the top's register
# mean on release 1.3 (layout X25), and a BUFx12f brings them inside the
# registers' spread. A BUFx16f drew 27 uW at the top row of each channel,
# and beside a leaf buffer it set the worst VSS drop of the top at 2.504%
# (run W16).
set clock_sram_buffer      BUFx12f_ASAP7_75t_R
set clock_select_drive     4

# Partition branches: the trunk's buffers, their spacing, how far above the
# partition pins the branches run, and the test clock's row offset. Each
# arm of the H is one stage. Wires 0.16 um wide, a width of the layers'
# table, cut the resistance by 2.5 but raised the capacitance by half, and
# each stage took 54 ps as at twice the minimum width (run T20), while the
# arms' wide wires crowded the gap above the partitions: the trunks run at
# twice the width and spacing. BUFx24 in place of BUFx16f brought the
# partition pins 34 ps later on the estimate (run T18).
set clock_trunk_buffer     BUFx16f_ASAP7_75t_R
set clock_trunk_step       130
set clock_trunk_layers     M6-M7
set clock_trunk_ndr_layers {M6 M7}
set clock_trunk_width      0.064
set clock_trunk_spacing    0.064
set clock_branch_rise      0.81
set clock_tck_row_offset   0.54
set clock_mux_rise         0.54

# The partition's core registers see the clock 178 ps after its pin at SS
# on the routed partition (mean of its clock report, 174 to 181 ps). The
# placement's estimate takes the branches and the top's tree as too quick
# when routed, the branches by 41 ps more than the tree (run T20), so that
# is counted in here as well.
set clock_partition_latency 219

# Arrival window of the core registers at both levels
set clock_delay_buffer      BUFx4_ASAP7_75t_R
set clock_balance_tolerance 10

# The partitions' registers are aimed this far after the top's mean, give or
# take the tolerance. The top's registers arrive from 19 ps before their
# mean to 42 ps after it, and a partition's within 14 ps of its own, so any
# lead from 0 to 30 ps keeps the latest arrival and the skew over both
# levels at the top's own (run T20: 60 ps over the top, lead 66 ps put the
# skew at 97 ps).
set clock_window_lead       15
set clock_window_tolerance  15
set clock_window_max_chain  16
set clock_balance_max_chain 12
# The partition's registers see the test clock this long after its pin, at SS
# on the routed partition, with the late derate that the arrivals of the
# balance carry, and 8 ps more: flat timing found scan_in 0.2 ps short of
# hold at the first partition's lockup latch at FF, against a mean that the
# partitions' registers set. The partition's AO22 core mux brought its mean
# 10.7 ps earlier (367.9 against 378.6 ps on the routed partitions). The
# test clock's branches take the core clock's shape, so the 41 ps by which
# they come out later routed than estimated is counted in as well: without
# it the top's registers led by 75 ps and shift-mode output hold missed by
# 14 ps at FF (run T21).
set clock_partition_tck_latency 395

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold before routing is repaired just under 0, so that ends which meet it
# narrowly get no padding: at 0 the global route's repair padded 1,029 ends
# with 1,056 buffers (trial X4). The routed repair keeps the margin on
# extracted wires. Shift hold keeps 5 ps, since the beat outputs' shift
# hold is timed from the test clock's mean over both levels, which this
# repair does not see (flat timing +2.5 ps at SS on release 1.2 with 20 ps
# here).
set repair_setup_margin       5
set repair_hold_margin        -0.01
set repair_shift_hold_margin  5

# Shift output hold asked of the top's repair beyond its own constraints.
# Timed flat, the outputs' reference is a partition register, and the top's
# registers see the test clock before the partitions' at FF and after them
# at SS. The top alone read the outputs' hold 50.7 ps above flat timing at
# FF on trial X13 and 50.6 ps on release 1.4's layout Y4, so 62 ps covers
# the FF readings. At SS Y4 read 68.3 ps above flat, which 62 ps does not
# cover, but there flat timing keeps 115.5 ps of shift output hold or more,
# so the margin binds at FF only.
set repair_shift_outputs      {scan_out beat_* cfg_in_ready cfg_out_valid cfg_out_data*}
set repair_shift_output_hold  62

# Percent of the slew limit kept in hand when the scan enable and mode trees
# are built before routing. Their routed wires came out up to 1.7 times the
# slew that the placement's estimate gave: with 25% in hand, 44 pins still
# ended 28% over the limit.
set repair_case_slew_margin   50

# Planned scan enable tree: loads per leaf buffer and leaf buffers per branch
set fanout_tree_leaf_buffer   BUFx8_ASAP7_75t_R
set fanout_tree_branch_buffer BUFx12f_ASAP7_75t_R
set fanout_tree_leaf          48
set fanout_tree_branch        8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_threads_detail 8

# ------------------------------------------------------------------------------
# Routed hold repair
# ------------------------------------------------------------------------------

# Sign-off read the top's hold 1.3 ps below the routed report on release 1.2
# (run W20, +11.7 against +13.0 ps at FF) and 0.3 ps below it on trial Y2
# (+2.4 against +2.7 ps), so the routed repair keeps 4 ps. The repair pads
# only the ends that miss it.
set eco_hold_margin 4

# In the shift mode every data input is timed from the register nearest the
# test clock's mean arrival, and sign-off picks that register on its own
# extraction, so it read the inputs' hold up to 10.8 ps below the routed
# report (run W22 at cfg_in_valid, and 2.7 ps at credit_return on trial Y2,
# where the repair had asked nothing more of it). The routed repair asks the
# same of every data input, at both corners.
set eco_shift_inputs       {scan_in rx_data_* credit_* cfg_in_valid cfg_in_data* cfg_out_ready}
set eco_shift_input_hold   12

# Flat timing found shift hold 0.3 ps short at FF on two paths from a
# partition's flop into the lane map (trial X24), which the routed report
# met by +3.1 and +3.0 ps: 3.4 ps that the partition's view and the top's
# wires leave out. The design's early derate is 0.95; at 0.93 the
# partition's arcs of 221 ps come 4.6 ps quicker, and six ends of the
# 1,189 that the partitions feed fall under the routed margin.
set eco_shift_partitions         {u_lanes_*}
set eco_shift_partition_derate   0.93

# The router's extraction reads some nets quickly, and sign-off found a setup
# miss of 9 ps where the repair saw +7.7 ps, so the repair keeps a margin.
set eco_setup_margin 15

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
