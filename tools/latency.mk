# ==============================================================================
# latency.mk : simulator call of the latency report
# ==============================================================================

# $(1) file list, $(2) top modules. The clock gate's kit cell runs without
# its timing, as in the gate-level simulations.
latency_sim = $(SIM_COMMAND) $(SIM_NETLIST_FLAGS) -f $(1) $(addprefix --top ,$(2))
