# ==============================================================================
# fecrx_lanes.func.sdc : lane partition, functional mode
# ==============================================================================

# Times in ps, capacitances in fF.

set lanes {0 1 2 3 4 5 6 7 8}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the clock muxes pass the lane and core clocks, scan is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Lane clocks, 1.000 GHz + 100 ppm from each lane's CDR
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

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Test clock
# ------------------------------------------------------------------------------

# tck reaches only the clock muxes, which pass the functional clocks here;
# it is parked low so that no path starts at it.
set_case_analysis 0 [get_ports tck]

# ------------------------------------------------------------------------------
# Lane data from the PHY
# ------------------------------------------------------------------------------

# Valid from 400 ps to 60 ps after the lane clock edge at the partition pin
foreach lane $lanes {
    set_input_delay -clock rxclk_$lane -max 400 [get_ports rx_data_${lane}*]
    set_input_delay -clock rxclk_$lane -min 60  [get_ports rx_data_${lane}*]
}

# ------------------------------------------------------------------------------
# Core-side ports toward the top
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every input is registered inside; the top's launch and wire take 350 ps
set core_inputs [get_ports {col_ready_* lane_symerr_* reg_valid reg_write reg_addr* reg_wdata* scan_in}]
set_input_delay {*}$outside -max 350 $core_inputs
set_input_delay {*}$outside -min 20  $core_inputs

# The dead marks cross into the lane clocks under the 450 ps bound below,
# which counts from the core tree's mean arrival once the tree is built. The
# top keeps 150 ps of it, so that the partition's tree and wire fit.
set dead_inputs [get_ports lane_dead_*]
set_input_delay {*}$outside -max 150 $dead_inputs
set_input_delay {*}$outside -min 20  $dead_inputs

# Every output leaves a flop; 300 ps are kept inside, 641 ps left for the top
set core_outputs [get_ports {col_data_* col_index_* col_valid_* lane_up_* lane_fault_* reg_rdata* reg_ack scan_out}]
set_output_delay {*}$outside -max 641 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# A zero input delay on the pin's own clock gives the bound below a start
foreach lane $lanes {
    set_input_delay -clock rxclk_$lane 0 [get_ports rx_rst_n_$lane]
}
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# Each reset asserts asynchronously and is released through a synchronizer in
# every domain, so only a bound on the wire to the synchronizers is kept.
set async_resets [get_ports {rx_rst_n_* core_rst_n}]
set_max_delay 450 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ------------------------------------------------------------------------------
# Elastic-buffer pointers
# ------------------------------------------------------------------------------

# Gray pointers change one bit per step, so each bit only has to reach its
# first synchronizer stage within the pointer bound of 450 ps.
set write_pointer      [get_cells g_lane*.u_rx.wr_gray*]
set write_pointer_sync [get_pins g_lane*.u_core.u_wr_gray_sync.sync_stage0*/D]
set_max_delay 450 -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync

# The read pointer crosses back into each lane clock the same way
set read_pointer      [get_cells g_lane*.u_core.rd_gray*]
set read_pointer_sync [get_pins g_lane*.u_rx.u_rd_gray_sync.sync_stage0*/D]
set_max_delay 450 -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# ------------------------------------------------------------------------------
# Elastic-buffer data
# ------------------------------------------------------------------------------

# An entry is read in the core domain only after the write pointer that shows
# it has passed three synchronizer stages, so the entry has been stable for
# two core cycles. The bound keeps the read mux short all the same.
set entries [get_cells g_lane*.u_rx.u_store.g_entry*.entry_q*]
set_max_delay 450 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Quasi-static levels
# ------------------------------------------------------------------------------

# Lock state and bit offset change rarely and pass a two-flop synchronizer
# into the core clock.
set lock_sync [get_pins g_lane*.u_core.u_lock_sync.sync_stage0*/D]
set_max_delay 450 -ignore_clock_latency -to $lock_sync
set_false_path -hold -to $lock_sync

# The dead mark from the top enters each lane clock the same way
set dead_sync [get_pins g_lane*.u_rx.u_dead_sync.sync_stage0*/D]
set_max_delay 450 -ignore_clock_latency -to $dead_sync
set_false_path -hold -to $dead_sync

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# The scan flops have no timing arcs that follow scan_en, so a lockup latch
# still reaches the next domain's SI here. That input is never captured while
# scan_en is 0; the crossing keeps the common bound. The latches exist once the
# chain is stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    # Lockup latch to the first SI of the next domain
    set_max_delay 450 -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
}
