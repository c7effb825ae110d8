# ==============================================================================
# Makefile : build of the lane partition and the top
# ==============================================================================

include tools/tools.mk
include tools/equiv.mk
include tools/report.mk
include tools/sim.mk

.DEFAULT_GOAL := handoff

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# RVT first, so flops and clock buffers are RVT; LVT where a path needs it.
# SLVT is left out and holds the 35% limit by construction.
VTS := R L

cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib

CELL_LIBS := $(foreach vt,$(VTS),$(call cell_libs,$(subst S,SL,$(vt))))
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# A level names its top module, sources, constraints by mode, settings,
# floorplan and grid scripts, macros and sign-off configuration.
LEVELS := lanes

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))

lanes_TOP        := fecrx_lanes
lanes_RTL        := $(COMMON_RTL) $(sort $(wildcard rtl/lanes/*.v))
lanes_SDC        := constraints/fecrx_lanes.func.sdc
lanes_SDC_SHIFT  := constraints/fecrx_lanes.shift.sdc
lanes_SETTINGS   := flow/settings_lanes.tcl
lanes_FLOORPLAN  := flow/floorplan_lanes.tcl
lanes_PDN        := flow/pdn_lanes.tcl
lanes_MACRO_LEFS :=
lanes_MACRO_LIBS :=
lanes_MACRO_LIBS_FAST :=
lanes_CTS        := flow/clock_tree.tcl
lanes_MACRO_GDS  :=
lanes_BLOCK_GDS  :=
lanes_ABSTRACTS  :=
lanes_SIGNOFF    := signoff/fecrx_lanes.toml
lanes_CLOCKS     := $(foreach lane,0 1 2 3 4 5 6 7 8,rxclk_$(lane)) core_clk tck
lanes_PLAN       := partition

# The top takes the partition as a macro by its placed views.
LEVELS += top

top_TOP          := fecrx
top_RTL          := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.v))
top_SDC          := constraints/fecrx.func.sdc
top_SDC_SHIFT    := constraints/fecrx.shift.sdc
top_SETTINGS     := flow/settings_top.tcl
top_FLOORPLAN    := flow/floorplan_top.tcl
top_PDN          := flow/pdn_top.tcl
top_MACRO_LEFS   := $(LEF_DIR)/fakeregfile_32x46.lef $(BUILD)/lanes/views/fecrx_lanes.lef
top_MACRO_LIBS   := $(LIB_DIR)/fakeregfile_32x46.lib $(BUILD)/lanes/views/fecrx_lanes_SS.lib
top_MACRO_LIBS_FAST := $(LIB_DIR)/fakeregfile_32x46.lib $(BUILD)/lanes/views/fecrx_lanes_FF.lib
top_CTS          := flow/clock_tree_top.tcl
top_MACRO_GDS    := $(BUILD)/lanes/final.gds
top_BLOCK_GDS    := fecrx_lanes=$(BUILD)/lanes/final.gds
# The kit's register file has an abstract and no drawn layout.
top_ABSTRACTS    := fakeregfile_32x46
# Sign-off reads the partition's view of every corner
top_EARLY_VIEWS  := $(foreach corner,SS TT FF,$(BUILD)/lanes/views/fecrx_lanes_$(corner).lib)
top_SIGNOFF      := signoff/fecrx.toml
top_CLOCKS       := $(foreach lane,$(shell seq 0 35),rxclk_$(lane)) core_clk tck
top_PLAN         := top

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A stage's key holds the hashes of its inputs and its command. The key is
# rewritten only when that text changes, so stages rerun on content, never
# on file dates.
.PHONY: FORCE
FORCE:

define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_SCRIPTS := flow/open_design.tcl flow/dont_use.tcl flow/sram_straps.tcl tools/tools.mk

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) script, $(4) input, $(5) constraints. A stage
# leaves a database, reports or views named after it, and a stamp.
define layout_stage
$(BUILD)/$(1)/$(2).key: $(3) $(4) $(5) $(LAYOUT_SCRIPTS) $$($(1)_SETTINGS) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) FORCE
	$$(call write_key,$$(LAYOUT_COMMAND) $(CELL_LIBS) $(CELL_LEFS))

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).key
	@echo "[$(1)] $(2)"
	@$$($(1)_ENV) FLOW_IN=$(4) FLOW_SDC=$(5) FLOW_OUT=$(BUILD)/$(1)/$(2) \
	    $$(LAYOUT_COMMAND) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }
	@$$(LAYOUT_LOG_CHECK) $(BUILD)/$(1)/$(2).log
	@touch $$@

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).done ;
endef

# Timing views, one session a corner, so that no corner's view takes the
# clock-to-output delays of another. The slow session also writes the
# abstract and the netlist.
VIEW_CORNERS := SS TT FF

corner_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS))

# The views come from the routed database once it exists, and so does every
# goal that routes, so that the parent builds on routed views even from an
# empty build folder; the goals that only place (CI's) take the placed
# database when no routed one exists. VIEWS_FROM=placed keeps them on
# placement.
PLACE_GOALS := ci function reset-sim-rtl reset-sim-test erasure-sweep erasure-sweep-test cell-classes-test \
               %-check %-plan %-plan-test %-equiv %-early %-place %-timing
routing_goal := $(filter-out $(PLACE_GOALS),$(or $(MAKECMDGOALS),handoff))
views_from = $(or $(VIEWS_FROM),$(if $(wildcard $(BUILD)/$(1)/final.odb),final,$(if $(routing_goal),final,placed)))

define view_stage
$(BUILD)/$(1)/views_$(2).key: flow/write_views.tcl $(BUILD)/$(1)/$(call views_from,$(1)).odb $(BUILD)/$(1)/views.sdc $(LAYOUT_SCRIPTS) $$($(1)_SETTINGS) FORCE
	$$(call write_key,$$(LAYOUT_COMMAND) $(call corner_libs,$(2)) $(CELL_LEFS))

$(BUILD)/$(1)/views_$(2).done: $(BUILD)/$(1)/views_$(2).key
	@echo "[$(1)] views $(2) from $(call views_from,$(1))"
	@$$($(1)_ENV) FLOW_LIBS="$(call corner_libs,$(2)) $$($(1)_MACRO_LIBS)" FLOW_CORNER=$(2) \
	    FLOW_IN=$(BUILD)/$(1)/$(call views_from,$(1)).odb FLOW_SDC=$(BUILD)/$(1)/views.sdc FLOW_OUT=$(BUILD)/$(1)/views_$(2) \
	    $$(LAYOUT_COMMAND) flow/write_views.tcl > $(BUILD)/$(1)/views_$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/views_$(2).log; exit 1; }
	@$$(LAYOUT_LOG_CHECK) $(BUILD)/$(1)/views_$(2).log
	@touch $$@

$(BUILD)/$(1)/views/$$($(1)_TOP)_$(2).lib: $(BUILD)/$(1)/views_$(2).done ;
endef

define level_rules
$(1)_ENV  = FLOW_TOP=$$($(1)_TOP) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_HOOKS=$(LAYOUT_HOOKS) \
            FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)" \
            FLOW_LIBS="$(CELL_LIBS) $$($(1)_MACRO_LIBS)" \
            FLOW_SETTINGS=$$($(1)_SETTINGS)

# Synthesis
$(BUILD)/$(1)/synth.key: $$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(call write_key,$$($(1)_TOP) $(CELL_LIBS) $$(SYNTH_COMMAND))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	@echo "[$(1)] synthesis"
	@rm -rf $(BUILD)/$(1)/stages
	@SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$(BUILD)/$(1) THREADS=$(THREADS) \
	    SYNTH_LIBS="$(CELL_LIBS) $$($(1)_MACRO_LIBS)" SYNTH_RTL="$$($(1)_RTL)" \
	    SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	    $$(SYNTH_COMMAND) > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/synth.log; exit 1; }

# Floorplan, grid, scan swap, global placement, stitch, detailed placement
$(call layout_stage,$(1),floorplan,$$($(1)_FLOORPLAN),$(BUILD)/$(1)/synth.v,$$($(1)_SDC))
$(call layout_stage,$(1),pdn,$$($(1)_PDN),$(BUILD)/$(1)/floorplan.odb,$$($(1)_SDC))
$(call layout_stage,$(1),scan_swap,flow/scan_swap.tcl,$(BUILD)/$(1)/pdn.odb,$$($(1)_SDC))
$(call layout_stage,$(1),global_place,flow/global_place.tcl,$(BUILD)/$(1)/scan_swap.odb,$$($(1)_SDC))
$(call layout_stage,$(1),scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(1)/global_place.odb,$$($(1)_SDC))
$(call layout_stage,$(1),placed,flow/detail_place.tcl,$(BUILD)/$(1)/scan_stitch.odb,$$($(1)_SDC))
$(call layout_stage,$(1),check,flow/check_design.tcl,$(BUILD)/$(1)/placed.odb,$$($(1)_SDC))
$(call layout_stage,$(1),timing_func,flow/report_timing.tcl,$(BUILD)/$(1)/placed.odb,$$($(1)_SDC))
$(call layout_stage,$(1),timing_shift,flow/report_timing.tcl,$(BUILD)/$(1)/placed.odb,$$($(1)_SDC_SHIFT))

# Views are written without the port drivers, which a timing model would
# otherwise count into every arc. The functional constraints also lose their
# case analysis and gain the test clock, so that one view holds the arcs of
# both modes and the parent's own case analysis picks those of each mode.
$(BUILD)/$(1)/views.sdc: $$($(1)_SDC) $$($(1)_SDC_SHIFT) FORCE
	@mkdir -p $$(@D)
	@grep -v -e set_driving_cell -e set_case_analysis $$($(1)_SDC) > $$@.new
	@grep -E '^(create_clock|set_clock_uncertainty) .*\btck\b' $$($(1)_SDC_SHIFT) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.v: $(BUILD)/$(1)/placed.done ;
$(BUILD)/$(1)/views/$$($(1)_TOP).lef: $(BUILD)/$(1)/views_SS.done ;

# Equivalence of the placed netlist with the RTL
$(BUILD)/$(1)/stages/hints.lec: $(BUILD)/$(1)/synth.v ;
$(call equivalence_rules,$(BUILD)/$(1)/equiv,$$($(1)_TOP),$$($(1)_RTL),$(BUILD)/$(1)/placed.v,$(BUILD)/$(1)/stages,$$($(1)_MACRO_LIBS),$$($(1)_CLOCKS))

# Floorplan and scan targets of the placed layout
.PHONY: $(1)-plan
$(1)-plan: $(BUILD)/$(1)/placed.def
	python3 scripts/check_floorplan.py --level $$($(1)_PLAN) --def $(BUILD)/$(1)/placed.def \
	    --settings $$($(1)_SETTINGS) --stitched \
	    $$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS))

# Sign-off's early checks on the placed layout, and its source checks
.PHONY: $(1)-early $(1)-function
$(1)-early: $(BUILD)/$(1)/placed.def $$($(1)_EARLY_VIEWS)
	signoff run $$($(1)_SIGNOFF) --early $(BUILD)/$(1)/placed.def

$(1)-function:
	signoff run $$($(1)_SIGNOFF) --only lock,design,bench

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-views $(1)-timing $(1)-equiv
$(1)-synth:     $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/pdn.odb
$(1)-place:     $(BUILD)/$(1)/placed.odb
$(1)-check:     $(BUILD)/$(1)/check.done
$(1)-views:     $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views_$(corner).done)
$(1)-timing:    $(BUILD)/$(1)/timing_func.done $(BUILD)/$(1)/timing_shift.done
	@sed -n 1,14p $(BUILD)/$(1)/timing_func.rpt
	@sed -n 1,4p $(BUILD)/$(1)/timing_shift.rpt
$(1)-equiv:     $(BUILD)/$(1)/equiv.ok
endef

# ------------------------------------------------------------------------------
# Clock tree, routing and final layout
# ------------------------------------------------------------------------------

# Clock budgets of the partition in ps: each lane tree against the
# specification's limits, the core tree against its share of the insertion
# over both levels (250 of 600 ps, split from the built trees) and the
# arrival window of the core sinks.
LANE_INSERTION_PS ?= 300
LANE_SKEW_PS      ?= 80
CORE_INSERTION_PS ?= 250
CORE_SKEW_PS      ?= 60

lanes_CLOCK_BUDGETS = LANE_INSERTION_PS=$(LANE_INSERTION_PS) LANE_SKEW_PS=$(LANE_SKEW_PS) \
                      CORE_INSERTION_PS=$(CORE_INSERTION_PS) CORE_SKEW_PS=$(CORE_SKEW_PS)

# Stages after placement repair and time at the slow and fast corners.
ROUTE_LEVELS  := lanes top
ROUTE_SCRIPTS := flow/open_corners.tcl flow/dont_use.tcl flow/scan_order.tcl flow/fanout_tree.tcl flow/open_scenes.tcl flow/clock_balance.tcl flow/clock_mux.tcl $(LAYOUT_HOOKS) tools/tools.mk
GDS_FILES     := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt

define route_stage
$(BUILD)/$(1)/$(2).key: $(3) $(4) $(5) $$($(1)_SDC) $$($(1)_SDC_SHIFT) $(ROUTE_SCRIPTS) $$($(1)_SETTINGS) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LIBS_FAST) FORCE
	$$(call write_key,$$(LAYOUT_COMMAND) $(CELL_LIBS) $(call corner_libs,FF) $(CELL_LEFS))

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).key
	@echo "[$(1)] $(2)"
	@$$($(1)_ENV) FLOW_FAST_LIBS="$(call corner_libs,FF) $$($(1)_MACRO_LIBS_FAST)" \
	    FLOW_SDC_FUNC=$$($(1)_SDC) FLOW_SDC_SHIFT=$$($(1)_SDC_SHIFT) \
	    FLOW_IN=$(4) FLOW_SDC=$(5) FLOW_OUT=$(BUILD)/$(1)/$(2) \
	    $$(LAYOUT_COMMAND) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }
	@$$(LAYOUT_LOG_CHECK) $(BUILD)/$(1)/$(2).log
	@touch $$@

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).done ;
endef

# Both corners are measured before a miss fails the target; a report that
# is missing or says nothing of the budgets fails it too.
define clock_report
	@rm -f $(BUILD)/$(1)/clocks_$(2).rpt
	@$$($(1)_ENV) FLOW_LIBS="$(call corner_libs,$(2)) $$($(1)_MACRO_LIBS)" FLOW_CORNER=$(2) \
	    FLOW_IN=$(BUILD)/$(1)/final.odb FLOW_SDC=$$($(1)_SDC) FLOW_OUT=$(BUILD)/$(1)/clocks_$(2) \
	    $$($(1)_CLOCK_BUDGETS) $$(LAYOUT_COMMAND) flow/report_clocks.tcl > $(BUILD)/$(1)/clocks_$(2).log 2>&1 \
	    || grep -q "clock budgets missed" $(BUILD)/$(1)/clocks_$(2).log \
	    || { tail -16 $(BUILD)/$(1)/clocks_$(2).log; exit 1; }
	@cat $(BUILD)/$(1)/clocks_$(2).rpt
endef

# GDS from the kit's cell layouts, merged by KLayout outside the checkout
define gds_rule
$(BUILD)/$(1)/gds.key: flow/stream_gds.py $(BUILD)/$(1)/final.def $(KLAYOUT_TECH) $(GDS_FILES) $$($(1)_MACRO_GDS) FORCE
	$$(call write_key,klayout $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) $$($(1)_ABSTRACTS))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.key
	@echo "[$(1)] gds"
	@klayout -zz -r flow/stream_gds.py -rd tech=$(KLAYOUT_TECH) -rd design_def=$(BUILD)/$(1)/final.def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)" -rd layouts="$(GDS_FILES)" \
	    -rd blocks="$$($(1)_BLOCK_GDS)" -rd abstracts="$$($(1)_ABSTRACTS)" \
	    -rd top=$$($(1)_TOP) -rd out=$$@ > $(BUILD)/$(1)/gds.log 2>&1 \
	    || { rm -f $$@; tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
endef

define route_rules
$(call route_stage,$(1),cts,$$($(1)_CTS),$(BUILD)/$(1)/placed.odb,$$($(1)_SDC))
$(call route_stage,$(1),cts_shift,flow/repair_shift.tcl,$(BUILD)/$(1)/cts.odb,$$($(1)_SDC_SHIFT))
$(call route_stage,$(1),global_route,flow/global_route.tcl,$(BUILD)/$(1)/cts_shift.odb,$$($(1)_SDC))
$(call route_stage,$(1),detail_route,flow/detail_route.tcl,$(BUILD)/$(1)/global_route.odb,$$($(1)_SDC))
$(call route_stage,$(1),filled,flow/finish.tcl,$(BUILD)/$(1)/detail_route.odb,$$($(1)_SDC))

# The last shift hold misses are repaired on the routed layout, on
# extracted wires, and both modes are then reported on it.
$(call route_stage,$(1),final,flow/eco_hold.tcl,$(BUILD)/$(1)/filled.odb,$$($(1)_SDC_SHIFT))
$(call route_stage,$(1),final_func,flow/report_routed.tcl,$(BUILD)/$(1)/final.odb,$$($(1)_SDC))
$(call route_stage,$(1),final_shift,flow/report_routed.tcl,$(BUILD)/$(1)/final.odb,$$($(1)_SDC_SHIFT))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.done ;

# Parasitics of the final layout for the hand-off and for flat timing
$(call route_stage,$(1),spef,flow/write_spef.tcl,$(BUILD)/$(1)/final.odb,$$($(1)_SDC))
$(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/spef.done ;

$(call gds_rule,$(1))

# Clock insertion from each clock pin and skew at the registers, on the
# routed level at the slow and fast corners, against the level's budgets
.PHONY: $(1)-clocks
$(1)-clocks: $(BUILD)/$(1)/final.odb
$(call clock_report,$(1),SS)
$(call clock_report,$(1),FF)
	@! grep -h " over" $(BUILD)/$(1)/clocks_SS.rpt $(BUILD)/$(1)/clocks_FF.rpt

.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds
$(1)-cts:   $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/detail_route.odb
$(1)-final: $(BUILD)/$(1)/final_func.done $(BUILD)/$(1)/final_shift.done
	@grep -h "eco_hold:" $(BUILD)/$(1)/final.log
	@for mode in func shift; do echo "$$$$mode"; grep -A4 "report_routed: " $(BUILD)/$(1)/final_$$$$mode.log | grep -v "^--"; done
$(1)-gds:   $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stage,$(level),$(corner)))))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each level's GDS, abstract, timing views at every corner, netlist, SPEF
# and constraints of both modes, gathered with their checksums, the
# Gray-bus and latency reports where they have been made, and a list of the
# files with the commit that built them.
handoff_files = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/$$($(1)_TOP).lef \
                $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$$($(1)_TOP)_$(corner).lib) \
                $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $$($(1)_SDC) $$($(1)_SDC_SHIFT)
handoff_reports = $(wildcard $(BUILD)/reports/gray_bus.rpt $(BUILD)/reports/gray_bus_FF.figures $(BUILD)/latency/report.txt)

define handoff_rule
.PHONY: $(1)-handoff
$(1)-handoff: $(call handoff_files,$(1))
	@rm -rf $(BUILD)/handoff/$$($(1)_TOP) && mkdir -p $(BUILD)/handoff/$$($(1)_TOP)
	@cp $$^ $(BUILD)/handoff/$$($(1)_TOP)/
	@for report in $$(handoff_reports); do cp $$$$report $(BUILD)/handoff/$$($(1)_TOP)/; done
	@cd $(BUILD)/handoff/$$($(1)_TOP) && sha256sum * > SHA256SUMS
	@{ echo "$$($(1)_TOP) hand-off views"; \
	   echo "commit $$$$(git rev-parse HEAD 2>/dev/null || echo unknown)$$$$(git diff --quiet HEAD 2>/dev/null || echo ', with uncommitted changes')"; \
	   echo "made $$$$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	   echo "Timing and power through the SRAMs rest on their typical-only model and are estimates."; echo; \
	   (cd $(BUILD)/handoff/$$($(1)_TOP) && ls -l --time-style=+ | awk 'NR > 1 { print $$$$5, $$$$NF }'); } \
	    > $(BUILD)/handoff/$$($(1)_TOP).manifest && mv $(BUILD)/handoff/$$($(1)_TOP).manifest $(BUILD)/handoff/$$($(1)_TOP)/MANIFEST
	@echo "[$(1)] hand-off in $(BUILD)/handoff/$$($(1)_TOP)"
endef

$(foreach level,$(ROUTE_LEVELS),$(eval $(call handoff_rule,$(level))))

# The hand-off holds both levels.
.PHONY: handoff
handoff: lanes-handoff top-handoff

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Each level's placed and routed layouts, drawn by OpenROAD's viewer without
# a display.
IMAGE_WIDTH := 800

# $(1) level, $(2) stage
define image_rule
.PHONY: $(1)-image-$(2)
$(1)-image-$(2): $(BUILD)/$(1)/$(2).def
	@mkdir -p doc/images
	@rm -f doc/images/$$($(1)_TOP)_$(2).png
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)" \
	    IMAGE_DEF=$(BUILD)/$(1)/$(2).def IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_OUT=doc/images/$$($(1)_TOP)_$(2).png \
	    openroad -exit -no_splash flow/layout_image.tcl > $(BUILD)/$(1)/image_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/image_$(2).log; exit 1; }
	@test -s doc/images/$$($(1)_TOP)_$(2).png || { tail -20 $(BUILD)/$(1)/image_$(2).log; exit 1; }
	@echo "[$(1)] doc/images/$$($(1)_TOP)_$(2).png"
endef

$(foreach level,$(LEVELS),$(eval $(call image_rule,$(level),placed)))
$(foreach level,$(ROUTE_LEVELS),$(eval $(call image_rule,$(level),final)))

.PHONY: images
images: $(foreach level,$(LEVELS),$(level)-image-placed) $(foreach level,$(ROUTE_LEVELS),$(level)-image-final)

# ------------------------------------------------------------------------------
# Reports and simulations of the project's own
# ------------------------------------------------------------------------------

# Each report keeps its rules in a fragment of its own.
include $(sort $(wildcard mk/*.mk))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sign-off's source checks, bench, coverage and mutants on the top, the
# four-state reset simulation of the RTL with the test of its check; the
# error counter's unit testbench with its failing cases; the lane map and
# decoder over every erasure set, with the test of its check; the test of the
# cell class report; the partition through placement with its checks,
# floorplan targets, the test of the floorplan check, equivalence and early
# sign-off; the top placed on the partition's views with the same checks.
CI_STEPS := function reset-sim-rtl reset-sim-test unit-counter unit-counter-test \
            erasure-sweep erasure-sweep-test cell-classes-test \
            lanes-check lanes-plan lanes-plan-test \
            lanes-equiv lanes-early top-check top-plan top-plan-test top-early

.PHONY: function
function:
	signoff run signoff/fecrx_lanes.toml --only lock,design --out $(BUILD)/signoff/ci_lanes_function
	signoff run signoff/fecrx.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci_function

define plan_test_rule
.PHONY: $(1)-plan-test
$(1)-plan-test: $(BUILD)/$(1)/placed.def
	STITCHED=1 sh tests/cases/floorplan/run.sh $$($(1)_PLAN) $(BUILD)/$(1)/placed.def $$($(1)_SETTINGS) \
	    $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS)
endef

$(foreach level,$(LEVELS),$(eval $(call plan_test_rule,$(level))))

.PHONY: ci
ci:
	@start=$$(date +%s); status=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    $(MAKE) --no-print-directory $$step || { status=1; echo "ci: $$step FAILED"; break; }; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels to GDS and their hand-off views, the sign-off command on the
# partition and then on the top, which reads the partition's verdict, and
# the project's own reports and simulations. A failing sign-off stops the
# run; the reports all run, and any that fails fails the target.
# SIGNOFF_FLAGS passes options to both sign-off runs, such as --record, which
# writes each level's figures to runs/signoff.csv for the record check.
SIGNOFF_FLAGS ?=

SIGNOFF_REPORTS := clocks-cross flat-timing gray-bus slvt utilization scan-sim reset-sim latency lanes-clocks \
                   cell-classes erasure-sweep top-equiv

.PHONY: signoff
signoff: handoff
	signoff run signoff/fecrx_lanes.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fecrx_lanes
	signoff run signoff/fecrx.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fecrx
	@$(MAKE) --no-print-directory signoff-reports

# The reports, each run before a failure of any fails the target
.PHONY: signoff-reports
signoff-reports:
	@failed=""; for report in $(SIGNOFF_REPORTS); do \
	    echo "signoff: $$report"; \
	    $(MAKE) --no-print-directory $$report || failed="$$failed $$report"; \
	done; \
	$(MAKE) --no-print-directory handoff; \
	if test -n "$$failed"; then echo "signoff: reports failed:$$failed"; exit 1; fi

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
