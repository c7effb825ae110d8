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

# Each bus is measured in place, with both levels' netlists and wires read as
# flat timing reads them, in one session a corner. The sessions keep to a
# few threads whatever THREADS the layout runs with.
gray_bus_env = FLOW_TOP=$(top_TOP) FLOW_CORNER=$(1) FLOW_LIBS="$(call corner_libs,$(1)) $(FLAT_MACRO_LIBS)" \
    FLOW_IN=$(FLAT_TOP_NETLIST) FLOW_SPEF=$(FLAT_TOP_SPEF) FLOW_SDC=$(top_SDC) \
    PARTITION_TOP=$(lanes_TOP) PARTITION_IN=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
    PARTITION_SDC=$(lanes_SDC) EB_DEPTH=$(GRAY_EB_DEPTH) GRAY_BUSES=$(GRAY_BUSES) \
    GRAY_DELAY_PS=$(GRAY_DELAY_PS) GRAY_SPREAD_PS=$(GRAY_SPREAD_PS)

gray_bus_session = timeout -k 30 $(REPORT_WALL_S) $(LAYOUT_COMMAND) flow/report_gray_bus.tcl

gray_bus_threads = case "$(REPORT_THREADS)" in 2|3|4) ;; *) echo "gray-bus: REPORT_THREADS must be 2 to 4"; exit 1;; esac

# $(1) corner, $(2) output name, $(3) further settings
define gray_bus_run
	@$(call gray_bus_env,$(1)) FLOW_OUT=$(REPORT_DIR)/$(2) $(3) $(gray_bus_session) > $(REPORT_DIR)/$(2).log 2>&1 \
	    || { if test -s $(REPORT_DIR)/$(2).rpt; then sed -n '/^Worst bit/,$$p' $(REPORT_DIR)/$(2).rpt; \
	         else tail -24 $(REPORT_DIR)/$(2).log; fi; echo "gray-bus: FAIL at $(1), see $(REPORT_DIR)/$(2).log"; exit 1; }
endef

# The fast corner runs first and leaves its figures for the slow corner's
# report, which alone is held to the limits.
.PHONY: gray-bus
gray-bus: override THREADS = $(REPORT_THREADS)
gray-bus:
	@$(gray_bus_threads)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/gray_bus.rpt $(REPORT_DIR)/gray_bus.figures $(REPORT_DIR)/gray_bus_FF.figures
	$(call gray_bus_run,FF,gray_bus_FF,)
	$(call gray_bus_run,SS,gray_bus,GRAY_OTHER_FIGURES=$(REPORT_DIR)/gray_bus_FF.figures)
	@sed -n '/^Worst bit/,$$p' $(REPORT_DIR)/gray_bus.rpt
	@grep -q "^Gray buses: PASS" $(REPORT_DIR)/gray_bus.rpt

# The report just written passes, and sessions on tampered inputs fail
.PHONY: gray-bus-test
gray-bus-test: override THREADS = $(REPORT_THREADS)
gray-bus-test: gray-bus
	@$(call gray_bus_env,SS) GRAY_SESSION="$(gray_bus_session)" \
	    sh tests/cases/gray_bus/run.sh $(REPORT_DIR)/gray_bus $(REPORT_DIR)/gray_bus_FF.figures $(REPORT_DIR)/gray_bus_test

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
