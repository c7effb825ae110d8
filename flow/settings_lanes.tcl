# ==============================================================================
# settings_lanes.tcl : lane partition settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set floorplan_utilization 0.58
set floorplan_aspect      1.5
set floorplan_margin      1.08
set floorplan_slices      9

# The outline was frozen at the RTL freeze, a core of 2,033 sites by 271
# rows (109.782 x 73.170 um), a goal of sign-off. A later netlist fills it
# rather than growing it: the mends of release 1.7 raised the computed core
# to 2,041 sites by 272 rows.
set floorplan_sites_frozen 2033
set floorplan_rows_frozen  271

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
# A lane's core-side pins stand in a column of this width at its slice's
# centre, under the parent's deskew SRAM of the lane (6.08 um wide).
set pin_column_width     6.0

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set route_signal_layers M2-M6
set route_clock_layers  M4-M6
set route_adjustment    0.25

# The partition's repair on global routes took 56 of its 459 port buffers
# out on release 1.3 and put buffers of its own there, so the views' pin
# arcs changed with each layout. The port buffers are held from global
# route on.
set route_hold_port_buffers 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density 0.65

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A synchronizer's first stage must see only its foreign signal, so it never
# gets a scan mux.
set scan_skip_patterns {*sync_stage0*}

# One chain from scan_in in the west through the lanes to the core domain,
# which also times scan_in and scan_out in functional mode.
set scan_clock_order {rxclk_0 rxclk_1 rxclk_2 rxclk_3 rxclk_4 rxclk_5 rxclk_6 rxclk_7 rxclk_8 core_clk}
set scan_port_clock  core_clk
set scan_band_height 2.16
set scan_lockup_cell DLLx1_ASAP7_75t_R
# Arrival step in ps of the reorder by leaf once the tree stands
set scan_order_step 5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# With BUFx4 among them, lane 2's tree ran nine levels deep and reached its
# last register 307 ps after the pin at SS (trial X5).
set clock_buffers          {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_max_skew         60
set clock_cluster_size     50
set clock_cluster_diameter 50
set clock_buffer_distance  60
set clock_gate_drive       3
set clock_lane_ports       {rxclk_0 rxclk_1 rxclk_2 rxclk_3 rxclk_4 rxclk_5 rxclk_6 rxclk_7 rxclk_8}
# The core clock's mux is remapped to an AO22 without a pin buffer, which
# takes about 45 ps from the core clock's insertion over both levels. The
# lane muxes stay, since the lane data's input budget counts from the pin.
set clock_fast_mux_ports   {core_clk}

# Planned scan enable tree: loads per leaf buffer and leaf buffers per branch
set fanout_tree_leaf_buffer   BUFx8_ASAP7_75t_R
set fanout_tree_branch_buffer BUFx12f_ASAP7_75t_R
set fanout_tree_leaf          48
set fanout_tree_branch        8

# Percent of the slew limit kept in hand when the scan enable and mode nets
# are repaired with their case analysis lifted, as at the top
set repair_case_slew_margin   50

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Hold before routing is repaired just under 0, so that ends which meet it
# narrowly get no padding, and the routed repair keeps the margin on
# extracted wires. Shift hold on the scan links read 6.7 ps and more before
# repair on release 1.2, and its 20 ps buffered 5,885 links that met.
set repair_setup_margin       5
set repair_hold_margin        -0.01
set repair_shift_hold_margin  -0.01

# ------------------------------------------------------------------------------
# Test clock balance
# ------------------------------------------------------------------------------

set clock_delay_buffer          BUFx4_ASAP7_75t_R
set clock_balance_tolerance     10
set clock_balance_max_chain     12
set clock_partition_tck_latency 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_threads_detail 8

# ------------------------------------------------------------------------------
# Routed hold repair
# ------------------------------------------------------------------------------

# Sign-off read the partition's hold 0.9 ps below the routed report on
# release 1.2 (run W19, +14.4 against +15.3 ps in shift at FF), so the
# routed repair keeps 3 ps.
set eco_hold_margin  3
set eco_setup_margin 0

# In the shift mode sign-off times each data input from a register of its
# own near the test clock's mean arrival. On layout Q9 it read the hold of
# scan_in into the first lockup latch 7.0 ps short at SS and 4.3 ps at TT
# (run W35), where the routed report met it, so the routed repair asks
# 12 ps more of that input, as the top asks of its own.
set eco_shift_inputs     {scan_in}
set eco_shift_input_hold 12

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
