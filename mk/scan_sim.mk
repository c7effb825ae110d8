# ==============================================================================
# scan_sim.mk : scan shift simulation of each level's chain
# ==============================================================================

include tools/scan_sim.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

SCAN_SIM_DIR     := $(BUILD)/scan_sim
SCAN_SIM_THREADS ?= 2
SCAN_SIM_TIMEOUT ?= 1800
SCAN_SIM_SEED    ?= 1
SCAN_SIM_TB      := tests/scan/scan_shift_tb.sv
SCAN_SIM_SCRIPT  := scripts/scan_chain.py

# The kit models its cells at RVT only, so the tracer writes the LVT cells
# as wrappers of their RVT twins.
SCAN_CELL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELL_MODELS := $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                      asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# Each level is simulated from its final netlist, or from its placed one with
# SCAN_SIM_FROM=placed, or from another netlist by LEVEL_SCAN_NETLIST. A
# hardened block always enters by its final netlist.
scan_sim_netlist = $(or $($(1)_SCAN_NETLIST),$(BUILD)/$(1)/$(or $(SCAN_SIM_FROM),final).v)

lanes_SCAN_BLOCKS :=
lanes_SCAN_MODELS :=
top_SCAN_BLOCKS   := $(BUILD)/lanes/final.v
top_SCAN_MODELS   := rtl/models/fakeregfile_32x46.v

top_SCAN_BLOCK_ARGS := --block $(BUILD)/lanes/final.v $(lanes_TOP)

# ------------------------------------------------------------------------------
# Shift test of one level
# ------------------------------------------------------------------------------

# The tracer takes the chain's length and inversion from the netlist and
# fails on a break, a loop or a cell that the chain may not pass. The
# testbench then shifts a pattern through the chain and compares it.
define scan_sim_rules
.PHONY: $(1)-scan-sim
$(1)-scan-sim: private THREADS = $(SCAN_SIM_THREADS)
$(1)-scan-sim: $(call scan_sim_netlist,$(1)) $(BUILD)/$(1)/scan_stitch.rpt $(SCAN_CELL_MODELS) $$($(1)_SCAN_MODELS) \
               $$($(1)_SCAN_BLOCKS) $(SCAN_SIM_TB) $(SCAN_SIM_SCRIPT) \
               mk/scan_sim.mk tools/scan_sim.mk
	@rm -rf $(SCAN_SIM_DIR)/$(1) && mkdir -p $(SCAN_SIM_DIR)/$(1)
	@python3 $(SCAN_SIM_SCRIPT) --netlist $(call scan_sim_netlist,$(1)) --top $$($(1)_TOP) \
	    $$($(1)_SCAN_BLOCK_ARGS) \
	    --models $(SCAN_CELL_MODELS) $$($(1)_SCAN_MODELS) \
	    --stitch-report $(BUILD)/$(1)/scan_stitch.rpt --out $(SCAN_SIM_DIR)/$(1)
	@printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_SIM_DIR)/$(1)/cell_variants.v $$($(1)_SCAN_MODELS) \
	    $$($(1)_SCAN_BLOCKS) $(call scan_sim_netlist,$(1)) \
	    $(SCAN_SIM_DIR)/$(1)/scan_dut.sv $(SCAN_SIM_TB) > $(SCAN_SIM_DIR)/$(1)/files.f
	@start=$$$$(date +%s); \
	timeout $(SCAN_SIM_TIMEOUT) $$(call scan_sim_run,scan_shift_tb,$(SCAN_SIM_DIR)/$(1)/files.f) \
	    $$$$(cat $(SCAN_SIM_DIR)/$(1)/chain.args) +seed=$(SCAN_SIM_SEED) > $(SCAN_SIM_DIR)/$(1)/sim.log 2>&1 \
	    || { status=$$$$?; tail -20 $(SCAN_SIM_DIR)/$(1)/sim.log; echo "[$(1)] scan shift simulation exited $$$$status"; exit 1; }; \
	grep "^SCAN SHIFT PASS" $(SCAN_SIM_DIR)/$(1)/sim.log \
	    || { tail -20 $(SCAN_SIM_DIR)/$(1)/sim.log; echo "[$(1)] no pass line in the simulation log"; exit 1; }; \
	echo "[$(1)] scan shift simulation: $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach level,$(LEVELS),$(eval $(call scan_sim_rules,$(level))))

.PHONY: scan-sim
scan-sim: lanes-scan-sim top-scan-sim

# ------------------------------------------------------------------------------
# Self-test on broken chains
# ------------------------------------------------------------------------------

# Broken copies of the partition's netlist must fail the tracer, and a cut
# chain, a flop off the chain and a flipped inversion must fail the shift test.
.PHONY: lanes-scan-sim-test
lanes-scan-sim-test: private THREADS = $(SCAN_SIM_THREADS)
lanes-scan-sim-test: lanes-scan-sim tests/cases/scan/run.sh tests/cases/scan/mutate.py
	@SCAN_SIM_COMMAND="timeout $(SCAN_SIM_TIMEOUT) $(call scan_sim_run,scan_shift_tb,)" \
	    sh tests/cases/scan/run.sh $(SCAN_SIM_DIR)/test $(call scan_sim_netlist,lanes) $(lanes_TOP) \
	    $(BUILD)/lanes/scan_stitch.rpt $(SCAN_SIM_DIR)/lanes $(SCAN_CELL_MODELS)
