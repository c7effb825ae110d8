# ==============================================================================
# sim.mk : command of the simulator
# ==============================================================================

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Four-state event simulation; compiles and runs in one call and exits 1 on
# $error or a failed assertion.
SIM_TOOL    = poppy
SIM_COMMAND = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS)

# Gate netlists run from X with the kit's cell models and no timing.
SIM_NETLIST_FLAGS = -nospecify
