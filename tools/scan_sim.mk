# ==============================================================================
# scan_sim.mk : simulator call of the scan shift test
# ==============================================================================

# $(1) testbench top, $(2) file list, which a caller may leave empty and
# append itself. Gate netlists run from X without timing, and the run exits
# non-zero on $error.
scan_sim_run = $(SIM_COMMAND) $(SIM_NETLIST_FLAGS) --top $(1) -f $(2)
