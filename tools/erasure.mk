# ==============================================================================
# erasure.mk : simulator call of the erasure sweep
# ==============================================================================

# The model package carries no time unit of its own
ERASURE_TIMESCALE = --timescale 1ns/1ps

# $(1) file list; the run's plusargs follow the call
erasure_sim = $(SIM_COMMAND) $(ERASURE_TIMESCALE) -f $(1) --top tb_erasure
