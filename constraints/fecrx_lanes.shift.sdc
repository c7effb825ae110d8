# ==============================================================================
# fecrx_lanes.shift.sdc : lane partition, scan shift mode
# ==============================================================================

# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift: every clock mux selects tck and every scan flop loads from SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Test clock, 100 MHz; the lane and core clock pins are not clocks here
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 50 [get_clocks tck]
set_clock_uncertainty -hold  10 [get_clocks tck]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Functional clock pins
# ------------------------------------------------------------------------------

# The lane and core clock pins reach only the clock muxes, which pass tck
# here; they are parked low so that no path starts at them.
set_case_analysis 0 [get_ports {rxclk_* core_clk}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# The chain and every other data port on the tester's clock, with the
# functional budgets
set data_inputs [get_ports {scan_in rx_data_* col_ready_* lane_dead_* lane_symerr_* reg_valid reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 350 $data_inputs
set_input_delay {*}$outside -min 20  $data_inputs

set data_outputs [get_ports {scan_out col_data_* col_index_* col_valid_* lane_up_* lane_fault_* reg_rdata* reg_ack}]
set_output_delay {*}$outside -max 641 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Resets stay released through a scan load; only the bound to the
# synchronizers is kept, from a zero input delay on the test clock.
set async_resets [get_ports {rx_rst_n_* core_rst_n}]
set_input_delay -clock tck 0 $async_resets
set_max_delay 450 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ------------------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------------------

# A first stage has no scan mux and stays out of the chain, and the scan flop
# behind it loads from SI while scan_en is 1, so what it captures in shift is
# never used. Its hold is not checked here; its setup stays timed.
set_false_path -hold -to [get_pins *sync_stage0*/D]
