# ==============================================================================
# fecrx.shift.sdc : top level, scan shift mode
# ==============================================================================

# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift: every clock mux selects tck and every scan flop loads from SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The lane and core clock pins reach only the clock muxes, which pass tck
# here. They are parked low, so that no mux sees data beside its clock.
set_case_analysis 0 [get_ports {rxclk_* core_clk}]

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

# The deskew SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# The chain and every other data port on the tester's clock, with the
# functional budgets
set data_inputs [get_ports {scan_in rx_data_* credit_* cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 0   $data_inputs

set data_outputs [get_ports {scan_out beat_* cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$outside -max 400 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Every reset is held released through a scan load, and the synchronizer
# outputs are forced released while scan_mode is 1, so no reset path is timed
# on the test clock.
set_case_analysis 1 [get_ports {rx_rst_n_* core_rst_n}]
