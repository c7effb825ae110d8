# ==============================================================================
# flat.mk : flat timing and clocks across the top and its partitions
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and limits
# ------------------------------------------------------------------------------

FLAT_TOP_NETLIST       ?= $(BUILD)/top/final.v
FLAT_TOP_SPEF          ?= $(BUILD)/top/final.spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/lanes/final.v
FLAT_PARTITION_SPEF    ?= $(BUILD)/lanes/final.spef
FLAT_MACRO_LIBS        := $(LIB_DIR)/fakeregfile_32x46.lib

# Slack in both modes at both corners, and the clock targets of the
# specification over both levels, in ps
FLAT_SLACK_PS          ?= 0
FLAT_CORE_INSERTION_PS ?= 600
FLAT_CORE_SKEW_PS      ?= 100
FLAT_LANE_INSERTION_PS ?= 300
FLAT_LANE_SKEW_PS      ?= 80

FLAT_THREADS   ?= 2
FLAT_TIMEOUT_S ?= 1800

FLAT_MODES   := func shift
FLAT_CORNERS := SS FF

flat_sdc_func            := $(top_SDC)
flat_sdc_shift           := $(top_SDC_SHIFT)
flat_partition_sdc_func  := $(lanes_SDC)
flat_partition_sdc_shift := $(lanes_SDC_SHIFT)

flat_clock_limits := FLAT_CORE_INSERTION_PS=$(FLAT_CORE_INSERTION_PS) FLAT_CORE_SKEW_PS=$(FLAT_CORE_SKEW_PS) \
                     FLAT_LANE_INSERTION_PS=$(FLAT_LANE_INSERTION_PS) FLAT_LANE_SKEW_PS=$(FLAT_LANE_SKEW_PS)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One session a mode and corner, so that no corner's delays mix with another's.
# The functional sessions also write the clock report. A missed limit leaves
# a verdict in the report, and an unreadable input stops the session.
define flat_session
$(BUILD)/flat/$(1)_$(2).key: private THREADS = $(FLAT_THREADS)
$(BUILD)/flat/$(1)_$(2).key: flow/flat_timing.tcl flow/report_clocks_cross.tcl \
        $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
        $(flat_sdc_$(1)) $(flat_partition_sdc_$(1)) tools/tools.mk FORCE
	$$(call write_key,$$(LAYOUT_COMMAND) $(call corner_libs,$(2)) $(FLAT_MACRO_LIBS) \
	    FLAT_SLACK_PS=$(FLAT_SLACK_PS) $(if $(filter func,$(1)),$(flat_clock_limits)))

$(BUILD)/flat/$(1)_$(2).done: private THREADS = $(FLAT_THREADS)
$(BUILD)/flat/$(1)_$(2).done: $(BUILD)/flat/$(1)_$(2).key
	@echo "[flat] $(1) $(2)"
	@rm -f $(BUILD)/flat/$(1)_$(2).rpt $(if $(filter func,$(1)),$(BUILD)/flat/clocks_$(2).rpt)
	@test -n "$(FLAT_TOP_SPEF)" -a -n "$(FLAT_PARTITION_SPEF)" || { echo "flat: both levels' SPEF are needed"; exit 1; }
	@FLOW_TOP=$(top_TOP) FLOW_MODE=$(1) FLOW_CORNER=$(2) \
	    FLOW_LIBS="$(call corner_libs,$(2)) $(FLAT_MACRO_LIBS)" \
	    FLOW_IN=$(FLAT_TOP_NETLIST) FLOW_SPEF=$(FLAT_TOP_SPEF) FLOW_SDC=$(flat_sdc_$(1)) \
	    PARTITION_TOP=$(lanes_TOP) PARTITION_IN=$(FLAT_PARTITION_NETLIST) \
	    PARTITION_SPEF=$(FLAT_PARTITION_SPEF) PARTITION_SDC=$(flat_partition_sdc_$(1)) \
	    FLOW_OUT=$(BUILD)/flat/$(1)_$(2) FLAT_SLACK_PS=$(FLAT_SLACK_PS) $(flat_clock_limits) \
	    timeout $(FLAT_TIMEOUT_S) $$(LAYOUT_COMMAND) flow/flat_timing.tcl > $(BUILD)/flat/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/flat/$(1)_$(2).log; exit 1; }
	@touch $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# $(1) reports, $(2) the sed script that prints their tables. A report that
# is missing or ends without a verdict fails like a missed limit.
define flat_verdict
	@status=0; \
	for report in $(1); do \
	    if [ ! -s $$report ]; then echo "flat: no report $$report"; status=1; continue; fi; \
	    sed -n $(2) $$report; \
	    verdict=`tail -1 $$report`; \
	    if [ "$$verdict" != "verdict: met" ]; then echo "flat: $$report $${verdict:-has no verdict}"; status=1; fi; \
	done; \
	exit $$status
endef

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(BUILD)/flat/$(mode)_$(corner)))

flat_timing_tables = '/^mode /,/^$$/p'
flat_clock_tables  = '/^corner /,/^$$/p;/^scope /,/^$$/p;/^fault: /p;/^note: /p'

# Setup and hold slack of the top with its partitions expanded, in both
# modes at the slow and fast corners
.PHONY: flat-timing
flat-timing: $(addsuffix .done,$(FLAT_SESSIONS))
	$(call flat_verdict,$(addsuffix .rpt,$(FLAT_SESSIONS)),$(flat_timing_tables))

# Core clock insertion and skew over both levels, and each lane clock from
# its partition pin, at the slow and fast corners
.PHONY: clocks-cross
clocks-cross: $(foreach corner,$(FLAT_CORNERS),$(BUILD)/flat/func_$(corner).done)
	$(call flat_verdict,$(foreach corner,$(FLAT_CORNERS),$(BUILD)/flat/clocks_$(corner).rpt),$(flat_clock_tables))
