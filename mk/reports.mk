# ==============================================================================
# reports.mk : Gray-bus, SLVT share and utilization reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

REPORT_DIR     ?= $(BUILD)/reports
REPORT_THREADS ?= 2
REPORT_WALL_S  ?= 1200

# The reports read each level where the layout left it and never make it
# from here, so they cannot start a layout stage, and a missing file fails
# the report. The top is read as placed until its routed files exist.
REPORT_LANES_ODB   ?= $(BUILD)/lanes/final.odb
REPORT_LANES_DEF   ?= $(BUILD)/lanes/final.def
REPORT_LANES_NET   ?= $(BUILD)/lanes/final.v
REPORT_TOP_DEF     ?= $(or $(wildcard $(BUILD)/top/final.def),$(BUILD)/top/placed.def)
REPORT_TOP_NET     ?= $(or $(wildcard $(BUILD)/top/final.v),$(BUILD)/top/placed.v)

# Limits of the specification
GRAY_DELAY_PS  ?= 450
GRAY_SPREAD_PS ?= 100
GRAY_BUSES     ?= 72
SLVT_LIMIT_PCT ?= 35

# The pointer width follows the partition's default depth, which the top
# keeps by instantiating it without an override.
GRAY_EB_DEPTH ?= $(shell sed -n 's/^ *parameter *EB_DEPTH *= *\([0-9][0-9]*\).*/\1/p' rtl/lanes/fecrx_lanes.v)

# ------------------------------------------------------------------------------
# Gray pointer buses
# ------------------------------------------------------------------------------

# $(1) corner, $(2) output name, $(3) further settings
define gray_bus_run
	@$(lanes_ENV) FLOW_LIBS="$(call corner_libs,$(1)) $(lanes_MACRO_LIBS)" FLOW_CORNER=$(1) \
	    FLOW_IN=$(REPORT_LANES_ODB) FLOW_SDC=$(lanes_SDC) FLOW_OUT=$(REPORT_DIR)/$(2) \
	    EB_DEPTH=$(GRAY_EB_DEPTH) GRAY_TOP_NETLIST=$(REPORT_TOP_NET) GRAY_BUSES=$(GRAY_BUSES) \
	    GRAY_DELAY_PS=$(GRAY_DELAY_PS) GRAY_SPREAD_PS=$(GRAY_SPREAD_PS) $(3) \
	    timeout -k 30 $(REPORT_WALL_S) $(LAYOUT_COMMAND) flow/report_gray_bus.tcl > $(REPORT_DIR)/$(2).log 2>&1 \
	    || { if test -s $(REPORT_DIR)/$(2).rpt; then sed '/^Bits of the partition/,$$d' $(REPORT_DIR)/$(2).rpt; \
	         else tail -24 $(REPORT_DIR)/$(2).log; fi; echo "gray-bus: FAIL at $(1), see $(REPORT_DIR)/$(2).log"; exit 1; }
endef

# The fast corner runs first and leaves its figures for the slow corner's
# report, which alone is held to the limits.
.PHONY: gray-bus
gray-bus: THREADS = $(REPORT_THREADS)
gray-bus:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/gray_bus.rpt $(REPORT_DIR)/gray_bus.figures $(REPORT_DIR)/gray_bus_FF.figures
	$(call gray_bus_run,FF,gray_bus_FF,)
	$(call gray_bus_run,SS,gray_bus,GRAY_INFORMATION=$(REPORT_DIR)/gray_bus_FF.figures)
	@sed '/^Bits of the partition/,$$d' $(REPORT_DIR)/gray_bus.rpt
	@grep -q "^Gray buses: PASS" $(REPORT_DIR)/gray_bus.rpt

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

.PHONY: slvt
slvt:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/slvt_share.py --partition $(REPORT_LANES_NET) --top $(REPORT_TOP_NET) \
	    --settings $(top_SETTINGS) --limit $(SLVT_LIMIT_PCT) --out $(REPORT_DIR)/slvt.rpt

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

.PHONY: utilization
utilization:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/utilization.py \
	    --level $(lanes_PLAN) start $(BUILD)/lanes/placed.def $(lanes_SETTINGS) \
	    --level $(lanes_PLAN) final $(REPORT_LANES_DEF) $(lanes_SETTINGS) \
	    --level $(top_PLAN) start $(BUILD)/top/placed.def $(top_SETTINGS) \
	    --level $(top_PLAN) final $(REPORT_TOP_DEF) $(top_SETTINGS) \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(top_MACRO_LEFS)) --out $(REPORT_DIR)/utilization.rpt

# ------------------------------------------------------------------------------
# All three
# ------------------------------------------------------------------------------

# Every report runs before a miss fails the target.
.PHONY: reports
reports:
	@status=0; \
	for report in gray-bus slvt utilization; do \
	    $(MAKE) --no-print-directory $$report || { status=1; echo "reports: $$report FAILED"; }; \
	done; \
	exit $$status
