# ==============================================================================
# reset_sim.mk : four-state reset simulation of both levels
# ==============================================================================

include tools/reset_sim.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

RESET_SIM_DIR     ?= $(BUILD)/reset_sim
RESET_SIM_THREADS ?= 2
RESET_SIM_SEED    ?= 1
RESET_SIM_WALL_S  ?= 1800

# A run can take a changed copy of the partition's RTL, as the failing case
# under tests/cases/reset_sim does.
RESET_SIM_LANES_RTL ?= $(lanes_RTL)
RESET_SIM_TOP_RTL   ?= $(top_RTL) $(filter-out $(COMMON_RTL),$(RESET_SIM_LANES_RTL))

# The top's routed netlist once it exists, else its placed one. Either holds
# the partitions as macros, so the partition's routed netlist comes with it
# unless the top's netlist defines the partition itself.
RESET_SIM_LANES_NETLIST ?= $(BUILD)/lanes/final.v
RESET_SIM_TOP_NETLIST   ?= $(or $(wildcard $(BUILD)/top/final.v),$(BUILD)/top/placed.v)

reset_sim_label = $(if $(filter final.v,$(notdir $(1))),routed,$(basename $(notdir $(1))))
reset_sim_top_parts = $(if $(shell grep -qs '^module fecrx_lanes\b' $(RESET_SIM_TOP_NETLIST) && echo defined),,$(RESET_SIM_LANES_NETLIST))

# Cell models are read where the kit keeps them. The RTL needs only the
# sequential file, for the clock gate behind fecrx_clock_gate.
RESET_SIM_CELL_DIR   := $(PLATFORM_DIR)/verilog/stdcell
RESET_SIM_CELLS      := $(addprefix $(RESET_SIM_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                            OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
                        $(RESET_SIM_CELL_DIR)/empty.v
RESET_SIM_CLOCK_GATE := $(RESET_SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_SIM_LVT_CELLS  := $(RESET_SIM_DIR)/lvt_cells.v
RESET_SIM_SRAM       := rtl/models/fakeregfile_32x46.v
RESET_SIM_BENCH      := model/fecrx_model_pkg.sv tests/reset_sim/reset_sim_lane.sv

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

# $(1) run folder, $(2) testbench, $(3) level, $(4) label, $(5) sources,
# $(6) extra simulator flags. The log decides, so a run that stops early,
# crashes or times out fails as surely as one that finds an unknown.
define reset_sim_run
	@rm -rf $(RESET_SIM_DIR)/$(1) && mkdir -p $(RESET_SIM_DIR)/$(1)
	@printf '%s\n' $(RESET_SIM_BENCH) $(5) tests/reset_sim/$(2).sv > $(RESET_SIM_DIR)/$(1)/files.f
	@echo "[reset_sim] $(3) $(4)"
	@status=0; \
	timeout -k 30 $(RESET_SIM_WALL_S) $(call reset_sim_command,$(RESET_SIM_DIR)/$(1)/files.f,$(2),$(RESET_SIM_SEED)) \
	    $(6) +label=$(4) > $(RESET_SIM_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	sh tests/reset_sim/check_log.sh $(RESET_SIM_DIR)/$(1)/sim.log $$status $(3) $(4)
endef

define reset_sim_need
	@test -s $(1) || { echo "reset_sim: FAIL (no netlist at $(1))"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: reset-sim reset-sim-rtl reset-sim-rtl-lanes reset-sim-rtl-top lanes-reset-sim top-reset-sim reset-sim-test

reset-sim-rtl-lanes reset-sim-rtl-top lanes-reset-sim top-reset-sim reset-sim-test: THREADS = $(RESET_SIM_THREADS)

reset-sim-rtl-lanes:
	$(call reset_sim_run,rtl_lanes,reset_sim_lanes_tb,fecrx_lanes,rtl,$(RESET_SIM_LANES_RTL) $(RESET_SIM_CLOCK_GATE),)

reset-sim-rtl-top:
	$(call reset_sim_run,rtl_top,reset_sim_top_tb,fecrx,rtl,$(RESET_SIM_TOP_RTL) $(RESET_SIM_SRAM) $(RESET_SIM_CLOCK_GATE),)

# The netlists are read where the layout left them and are never made from
# here, so these targets cannot start a layout stage.
RESET_SIM_LANES_NETLIST_FILES = $(RESET_SIM_LANES_NETLIST) $(RESET_SIM_CELLS) $(RESET_SIM_LVT_CELLS)
RESET_SIM_TOP_NETLIST_FILES   = $(RESET_SIM_TOP_NETLIST) $(reset_sim_top_parts) $(RESET_SIM_SRAM) $(RESET_SIM_CELLS) $(RESET_SIM_LVT_CELLS)

lanes-reset-sim: $(RESET_SIM_LVT_CELLS)
	$(call reset_sim_need,$(RESET_SIM_LANES_NETLIST))
	$(call reset_sim_run,lanes_netlist,reset_sim_lanes_tb,fecrx_lanes,$(call reset_sim_label,$(RESET_SIM_LANES_NETLIST)),$(RESET_SIM_LANES_NETLIST_FILES),$(SIM_NETLIST_FLAGS))

top-reset-sim: $(RESET_SIM_LVT_CELLS)
	$(call reset_sim_need,$(RESET_SIM_TOP_NETLIST))
	$(foreach netlist,$(reset_sim_top_parts),$(call reset_sim_need,$(netlist)))
	$(call reset_sim_run,top_netlist,reset_sim_top_tb,fecrx,$(call reset_sim_label,$(RESET_SIM_TOP_NETLIST)),$(RESET_SIM_TOP_NETLIST_FILES),$(SIM_NETLIST_FLAGS))

# Every run goes, one at a time, before a failure fails the target
reset-sim-rtl:
	@status=0; for target in reset-sim-rtl-lanes reset-sim-rtl-top; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

reset-sim:
	@status=0; for target in reset-sim-rtl-lanes reset-sim-rtl-top lanes-reset-sim top-reset-sim; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# The kit models only RVT cells, and an LVT cell has the same function
$(RESET_SIM_LVT_CELLS): tests/reset_sim/lvt_cells.py $(RESET_SIM_CELLS)
	@mkdir -p $(@D)
	@python3 tests/reset_sim/lvt_cells.py $@ $(RESET_SIM_CELLS)

# The check must fail on a flop left out of reset and on logs that lack a
# clean verdict
reset-sim-test:
	@MAKE="$(MAKE)" RESET_SIM_CASE_DIR=$(RESET_SIM_DIR)/cases sh tests/cases/reset_sim/run.sh
