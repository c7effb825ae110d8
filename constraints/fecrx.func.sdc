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

# The test clock is parked low outside scan. The partition views carry a check
# on tck against core_clk, which would otherwise stand unconstrained.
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
# and partition pins is kept, and no hold check.
set_max_delay 450 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
