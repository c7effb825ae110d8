# ==============================================================================
# fecrx.func.sdc : top level, functional mode
# ==============================================================================

# Times in ps, capacitances in fF.

set lanes {}
for {set lane 0} {$lane < 36} {incr lane} {
    lappend lanes $lane
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the clock muxes pass the lane and core clocks, scan is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The test clock is parked low outside scan. The partition views also carry
# the arcs of shift mode on tck, which stand still with it.
set_case_analysis 0 [get_ports tck]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Lane clocks, 1.000 GHz + 100 ppm from each lane's CDR, passed through to
# the partitions
foreach lane $lanes {
    create_clock -name rxclk_$lane -period 999.9 [get_ports rxclk_$lane]
}
set_clock_uncertainty -setup 40 [get_clocks rxclk_*]
set_clock_uncertainty -hold  10 [get_clocks rxclk_*]

# Core clock, 1.0625 GHz from the chip PLL
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The deskew SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Lane data from the PHY
# ------------------------------------------------------------------------------

# Valid from 400 ps to 60 ps after the lane clock edge at the partition pin
foreach lane $lanes {
    set_input_delay -clock rxclk_$lane -max 400 [get_ports rx_data_$lane]
    set_input_delay -clock rxclk_$lane -min 60  [get_ports rx_data_$lane]
}

# ------------------------------------------------------------------------------
# NoC adapter ports on the core clock
# ------------------------------------------------------------------------------

# The adapter shares the core tree, so its budgets count from the mean clock
# arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Beat stream north to the adapter
set_output_delay {*}$outside -max 450 [get_ports beat_*]
set_output_delay {*}$outside -min 0   [get_ports beat_*]

# Credit return from across the chip
set_input_delay {*}$outside -max 500 [get_ports credit_*]
set_input_delay {*}$outside -min 0   [get_ports credit_*]

# Configuration streams in both directions
set cfg_inputs  [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay  {*}$outside -max 400 $cfg_inputs
set_input_delay  {*}$outside -min 0   $cfg_inputs
set_output_delay {*}$outside -max 400 $cfg_outputs
set_output_delay {*}$outside -min 0   $cfg_outputs

# Scan chain ends, idle in this mode, on the configuration budget
set_input_delay  {*}$outside -max 400 [get_ports scan_in]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_output_delay {*}$outside -max 400 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The zero input delay on each reset's own clock gives its bound a start.
foreach lane $lanes {
    set_input_delay -clock rxclk_$lane 0 [get_ports rx_rst_n_$lane]
}
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

set async_resets [get_ports {rx_rst_n_* core_rst_n}]

# Each reset asserts asynchronously and is released through a synchronizer in
# every domain of both levels, so only a bound on the wire to the synchronizers
# is kept, and no hold check. A path into a partition ends at its synchronizers
# behind the partition's own 450 ps share, so the top allows 450 ps more for
# the wire across its width.
set_max_delay 900 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# The partition views hide the partition's own share behind the clock
# latency at their pins, so the wire across the top is held to its 450 ps
# at the partition pins, which keeps the flat path within the 900 ps.
set partition_resets [get_pins {u_lanes_*/core_rst_n u_lanes_*/rx_rst_n_*}]
set_max_delay 450 -ignore_clock_latency -from $async_resets -to $partition_resets

# ------------------------------------------------------------------------------
# Lane dead marks into the partitions
# ------------------------------------------------------------------------------

# lane_dead_k enters a two-flop synchronizer on the lane's own clock inside the
# partition. The mark is a level that changes rarely, so only a bound from the
# lane map's register to the first stage is kept, and no hold check. The
# partition's timing model drops its own exception on that path and shows a
# plain setup arc on the lane clock, so the bound is set here through the pin.
# The arc on the core clock keeps its normal check.
set dead_pins [get_pins u_lanes_*/lane_dead_*]
set_max_delay 450 -ignore_clock_latency -through $dead_pins -to [get_clocks rxclk_*]

# The view's setup arc on the lane clock counts the partition's clock latency
# against the wire, so that bound holds loosely at the pins, and flat timing
# found the mark 510 ps from the lane map's register to a first stage. The
# view's arc on the core clock adds about 195 ps of the partition's own core
# path at SS. A bound of 560 ps on it still let flat timing find the mark
# 479 ps from the register to a first stage of the west partition (run U8),
# so the bound is 520 ps, which holds the wire across the top to about
# 325 ps, and the first stage, about 40 ps inside the pin, to 365 ps.
set_max_delay 520 -ignore_clock_latency -from [get_cells u_lane_map.dead*] -to $dead_pins

# The register bus's read data crosses the top from each partition's pins to
# the register block, one core cycle after the partition's register. The
# bound replaces that cycle's check, so it is kept below it: from the
# launching register's clock pin, the cycle allows the period less the setup
# uncertainty and any lead of the capturing register's clock, which the skew
# limit over both levels holds to 100 ps, so 941 - 30 - 100 ps. Timed flat
# on trial Y3, the earlier bound of 990 ps left the worst bit +231.7 ps and
# the cycle's own check +108.0 ps, so that bound was the looser one.
set_max_delay 811 -ignore_clock_latency -through [get_pins u_lanes_*/reg_rdata*] \
    -to [get_cells u_regs.response_data*]
set_false_path -hold -through $dead_pins -to [get_clocks rxclk_*]

# ------------------------------------------------------------------------------
# Scan links through the partitions
# ------------------------------------------------------------------------------

# A partition's scan input reaches only its lockup latch on the core clock and
# the SI pin of its first lane-clock flop. scan_en is held at 0 here, so
# neither captures it, but the timing model keeps those arcs because the scan
# flops' arcs do not follow scan_en. Setup to the core clock is waived; hold
# stays checked. Proof: the partition's placed netlist is proved equal to its
# RTL with scan_en held at 0 (make lanes-equiv, run in CI), and the RTL reads
# no scan_in, so in this mode scan_in reaches no register's next state.
set scan_links [get_pins u_lanes_*/scan_in]
set_false_path -setup -through $scan_links -to [get_clocks core_clk]

# The entry into each partition's first lane clock is a crossing and keeps a
# bound, one test clock period, since the link carries data only in shift.
set first_lanes [get_clocks {rxclk_0 rxclk_9 rxclk_18 rxclk_27}]
set_max_delay 10000 -ignore_clock_latency -through $scan_links -to $first_lanes
set_false_path -hold -through $scan_links -to $first_lanes
