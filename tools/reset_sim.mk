# ==============================================================================
# reset_sim.mk : simulator command of the reset simulation
# ==============================================================================

# Sources without a time unit of their own take the testbench's, which
# resolves the lane clock's 10 fs half-period step.
RESET_SIM_TIMESCALE = --timescale 1ns/1fs

# $(1) file list, $(2) testbench module, $(3) seed
reset_sim_command = $(SIM_COMMAND) $(RESET_SIM_TIMESCALE) -f $(1) --top $(2) --seed $(3)
