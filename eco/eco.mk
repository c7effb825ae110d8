# ==============================================================================
# eco.mk : functional ECO on release 1.4's routed top
# ==============================================================================

# The frozen top stays as built; the ECO starts from its routed database and
# ends with a top of its own in $(BUILD)/eco1.
ECO          := eco1
ECO_PATCH    := eco/fecrx_eco1.patch
ECO_DIR      := $(BUILD)/$(ECO)
ECO_START    := $(BUILD)/top/final
ECO_SIGNOFF  := signoff/fecrx_eco1.toml

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------

ECO_COPY := $(sort $(wildcard rtl/*/*.v) $(wildcard model/*.sv) $(wildcard tb/*.sv))

$(ECO_DIR)/src.key: $(ECO_PATCH) $(ECO_COPY) FORCE
	$(call write_key,patch -p1)

$(ECO_DIR)/src.done: $(ECO_DIR)/src.key
	@echo "[$(ECO)] patched sources"
	@rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src
	@cp --parents $(ECO_COPY) $(ECO_DIR)/src/
	@patch -p1 -s -d $(ECO_DIR)/src < $(ECO_PATCH)
	@touch $@

$(addprefix $(ECO_DIR)/src/,$(ECO_COPY)): $(ECO_DIR)/src.done ;

# The sign-off design file names the patched copy
$(ECO_DIR)/design.json: design.json $(ECO_DIR)/src.done scripts/eco_design.py
	@python3 scripts/eco_design.py design.json $(ECO_DIR)/src > $@.new && mv $@.new $@

# ------------------------------------------------------------------------------
# Level of the ECO
# ------------------------------------------------------------------------------

# The ECO's top has the frozen top's constraints, settings and macros.
$(ECO)_TOP             := $(top_TOP)
$(ECO)_RTL             := $(addprefix $(ECO_DIR)/src/,$(top_RTL))
$(ECO)_SDC             := $(top_SDC)
$(ECO)_SDC_SHIFT       := $(top_SDC_SHIFT)
$(ECO)_SETTINGS        := $(top_SETTINGS)
$(ECO)_MACRO_LEFS      := $(top_MACRO_LEFS)
$(ECO)_MACRO_LIBS      := $(top_MACRO_LIBS)
$(ECO)_MACRO_LIBS_FAST := $(top_MACRO_LIBS_FAST)
$(ECO)_MACRO_GDS       := $(top_MACRO_GDS)
$(ECO)_BLOCK_GDS       := $(top_BLOCK_GDS)
$(ECO)_ABSTRACTS       := $(top_ABSTRACTS)
$(ECO)_CLOCKS          := $(top_CLOCKS)
$(ECO)_PATCH           := $(ECO_PATCH)
$(ECO)_ENV              = $(top_ENV) FLOW_ECO_CONES=$(ECO_DIR)/cones.tcl FLOW_ECO_DIR=$(ECO_DIR)

# ------------------------------------------------------------------------------
# Synthesis of the patched copy and the changed cones
# ------------------------------------------------------------------------------

$(ECO_DIR)/synth.key: $($(ECO)_RTL) $(top_SDC) $(top_MACRO_LIBS) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call write_key,$(top_TOP) $(CELL_LIBS) $(SYNTH_COMMAND))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.key
	@echo "[$(ECO)] synthesis"
	@rm -rf $(ECO_DIR)/stages
	@SYNTH_TOP=$(top_TOP) SYNTH_OUT=$(ECO_DIR) THREADS=$(THREADS) \
	    SYNTH_LIBS="$(CELL_LIBS) $(top_MACRO_LIBS)" SYNTH_RTL="$($(ECO)_RTL)" \
	    SYNTH_SDC=$(top_SDC) SYNTH_SDC_DIR=/opt/signoff \
	    $(SYNTH_COMMAND) > $(ECO_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO_DIR)/synth.log; exit 1; }

# Registers whose next state changed, the gates to copy and those to remove
$(ECO_DIR)/cones.key: scripts/eco_cones.py $(BUILD)/top/synth.v $(ECO_DIR)/synth.v $(ECO_START).v $(CELL_LEFS) $(top_MACRO_LEFS) FORCE
	$(call write_key,$(TECH_LEF) $(CELL_LIBS))

$(ECO_DIR)/cones.json: $(ECO_DIR)/cones.key
	@echo "[$(ECO)] changed cones"
	@python3 scripts/eco_cones.py --frozen-synth $(BUILD)/top/synth.v --new-synth $(ECO_DIR)/synth.v \
	    --routed $(ECO_START).v $(addprefix --lef ,$(CELL_LEFS) $(top_MACRO_LEFS)) \
	    $(addprefix --lib ,$(CELL_LIBS)) --prefix $(ECO) --out $@.new --tcl $(ECO_DIR)/cones.tcl > $(ECO_DIR)/cones.log 2>&1 \
	    || { cat $(ECO_DIR)/cones.log; exit 1; }
	@mv $@.new $@
	@cat $(ECO_DIR)/cones.log

# ------------------------------------------------------------------------------
# Layout steps
# ------------------------------------------------------------------------------

# Netlist edits, legal places, incremental route, repair of the touched
# paths, fill and supply connection; then the reports of both modes, the
# parasitics, the GDS and the views as for a level.
$(eval $(call route_stage,$(ECO),netlist,flow/eco_netlist.tcl,$(ECO_START).odb,$(top_SDC)))
$(eval $(call route_stage,$(ECO),place,flow/eco_place.tcl,$(ECO_DIR)/netlist.odb,$(top_SDC)))
$(eval $(call route_stage,$(ECO),route,flow/eco_route.tcl,$(ECO_DIR)/place.odb,$(top_SDC)))
$(eval $(call route_stage,$(ECO),repair,flow/eco_repair.tcl,$(ECO_DIR)/route.odb,$(top_SDC)))
$(eval $(call route_stage,$(ECO),final,flow/eco_finish.tcl,$(ECO_DIR)/repair.odb,$(top_SDC)))
$(eval $(call route_stage,$(ECO),final_func,flow/report_routed.tcl,$(ECO_DIR)/final.odb,$(top_SDC)))
$(eval $(call route_stage,$(ECO),final_shift,flow/report_routed.tcl,$(ECO_DIR)/final.odb,$(top_SDC_SHIFT)))
$(eval $(call route_stage,$(ECO),spef,flow/write_spef.tcl,$(ECO_DIR)/final.odb,$(top_SDC)))

$(ECO_DIR)/netlist.key $(ECO_DIR)/place.key $(ECO_DIR)/repair.key: $(ECO_DIR)/cones.json

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.done ;
$(ECO_DIR)/final.spef: $(ECO_DIR)/spef.done ;

$(eval $(call gds_rule,$(ECO)))

$(ECO_DIR)/views.sdc: $(BUILD)/top/views.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stage,$(ECO),$(corner))))
$(ECO_DIR)/views/$(top_TOP).lef: $(ECO_DIR)/views_SS.done ;

$(eval $(call handoff_rule,$(ECO)))

# Equivalence of the ECO's routed netlist with the patched RTL, partitions
# and SRAMs compared at their pins
$(ECO_DIR)/stages/hints.lec: $(ECO_DIR)/synth.v ;
$(eval $(call equivalence_rules,$(ECO_DIR)/equiv,$(top_TOP),$($(ECO)_RTL),$(ECO_DIR)/final.v,$(ECO_DIR)/stages,$(top_MACRO_LIBS),$(top_CLOCKS)))

.PHONY: $(ECO)-synth $(ECO)-cones $(ECO)-route $(ECO)-final $(ECO)-gds $(ECO)-views $(ECO)-equiv $(ECO)-function
$(ECO)-synth: $(ECO_DIR)/synth.v
$(ECO)-cones: $(ECO_DIR)/cones.json
$(ECO)-route: $(ECO_DIR)/route.odb
$(ECO)-final: $(ECO_DIR)/final_func.done $(ECO_DIR)/final_shift.done
	@for mode in func shift; do echo "$$mode"; grep -A4 "report_routed: " $(ECO_DIR)/final_$$mode.log | grep -v "^--"; done
$(ECO)-gds: $(ECO_DIR)/final.gds
$(ECO)-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views_$(corner).done)
$(ECO)-equiv: $(ECO_DIR)/equiv.ok

# Sign-off's source and bench checks on the patched copy
$(ECO)-function: $(ECO_DIR)/design.json $(ECO_DIR)/src.done
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/ci_$(ECO)_function

# ------------------------------------------------------------------------------
# Project reports on the ECO's top
# ------------------------------------------------------------------------------

# The reports of make signoff read the ECO's top and the patched copy in
# place of the frozen top and the committed sources.
ECO_REPORT_VARS  = FLAT_TOP_NETLIST=$(ECO_DIR)/final.v FLAT_TOP_SPEF=$(ECO_DIR)/final.spef \
                   REPORT_TOP_DEF=$(ECO_DIR)/final.def REPORT_TOP_NET=$(ECO_DIR)/final.v \
                   top_SCAN_NETLIST=$(ECO_DIR)/final.v \
                   RESET_SIM_TOP_NETLIST=$(ECO_DIR)/final.v \
                   RESET_SIM_TOP_RTL="$(addprefix $(ECO_DIR)/src/,$(top_RTL) $(filter-out $(COMMON_RTL),$(lanes_RTL)))" \
                   LATENCY_DESIGN=$(ECO_DIR)/design.json \
                   CELL_CLASSES_TOP_DEF=$(ECO_DIR)/final.def \
                   ERASURE_RTL="$(addprefix $(ECO_DIR)/src/,$(ERASURE_RTL))" \
                   ERASURE_MODEL=$(ECO_DIR)/src/$(ERASURE_MODEL)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

ECO_PICTURE_LEFS  := $(TECH_LEF) $(CELL_LEFS) $(top_MACRO_LEFS)
ECO_PICTURE_WIDTH ?= 800
ECO_PICTURE       := doc/images/$(top_TOP)_$(ECO).png

# doc/images/fecrx_eco1.png is generated by scripts/eco_picture.py: the cells
# that the ECO added, removed or gave a new master, over the routed top,
# without wires. Edit the script, not the picture.
.PHONY: $(ECO)-picture
$(ECO)-picture:
	@mkdir -p $(dir $(ECO_PICTURE))
	@rm -f $(ECO_PICTURE)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/eco_picture.py \
	    -rd start_def=$(ECO_START).def -rd eco_def=$(ECO_DIR)/final.def -rd lefs="$(ECO_PICTURE_LEFS)" \
	    -rd width=$(ECO_PICTURE_WIDTH) -rd out=$(ECO_PICTURE)
	@test -s $(ECO_PICTURE)

# ------------------------------------------------------------------------------
# New run on the frozen and the patched RTL
# ------------------------------------------------------------------------------

# The patched testbench's first_poisoned run must fail on release 1.4's RTL
# and pass on the patched copy. Each log is kept in the build folder. The
# clock gate's kit cell runs without its timing, as in the latency report.
ECO_TEST_DIR  := $(ECO_DIR)/first_poisoned
ECO_TEST_ARGS := +test=first_poisoned +seed=15 +period_ns=0.9999

eco_test_files = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    print("\n".join(d["files"] if sys.argv[2] == "rtl" else d["bench"]["files"]))' $(1) $(2)

.PHONY: $(ECO)-first-poisoned
$(ECO)-first-poisoned: private THREADS = 2
$(ECO)-first-poisoned: $(ECO_DIR)/design.json design.json
	@rm -rf $(ECO_TEST_DIR) && mkdir -p $(ECO_TEST_DIR)
	@echo $(LATENCY_CELLS) | tee $(ECO_TEST_DIR)/frozen.f > $(ECO_TEST_DIR)/patched.f
	@$(call eco_test_files,design.json,rtl) >> $(ECO_TEST_DIR)/frozen.f
	@$(call eco_test_files,$(ECO_DIR)/design.json,rtl) >> $(ECO_TEST_DIR)/patched.f
	@$(call eco_test_files,$(ECO_DIR)/design.json,bench) | tee -a $(ECO_TEST_DIR)/frozen.f >> $(ECO_TEST_DIR)/patched.f
	@for rtl in frozen patched; do \
	    timeout 600 $(SIM_COMMAND) $(SIM_NETLIST_FLAGS) -f $(ECO_TEST_DIR)/$$rtl.f --top fecrx_tb $(ECO_TEST_ARGS) \
	        > $(ECO_TEST_DIR)/$$rtl.log 2>&1; echo "exit $$?" >> $(ECO_TEST_DIR)/$$rtl.log; \
	done
	@grep -q "BENCH FAIL" $(ECO_TEST_DIR)/frozen.log && ! grep -q "^BENCH PASS" $(ECO_TEST_DIR)/frozen.log \
	    || { tail -5 $(ECO_TEST_DIR)/frozen.log; echo "[$(ECO)] first_poisoned does not fail on the frozen RTL"; exit 1; }
	@grep -q "^BENCH PASS" $(ECO_TEST_DIR)/patched.log && ! grep -q "BENCH FAIL" $(ECO_TEST_DIR)/patched.log \
	    && grep -q "^exit 0$$" $(ECO_TEST_DIR)/patched.log \
	    || { tail -5 $(ECO_TEST_DIR)/patched.log; echo "[$(ECO)] first_poisoned does not pass on the patched RTL"; exit 1; }
	@grep -m1 -i "fail\|error" $(ECO_TEST_DIR)/frozen.log | sed 's/^/[$(ECO)] frozen RTL: /'
	@echo "[$(ECO)] patched RTL: $$(grep -m1 '^BENCH PASS' $(ECO_TEST_DIR)/patched.log)"

# ------------------------------------------------------------------------------
# Congestion before and after
# ------------------------------------------------------------------------------

# The ECO routes only its own nets within an incremental global route, which
# reports no share of the die. A fresh global route of the frozen top and of
# the ECO's top, each over its final cells, compares the two alike.
$(eval $(call route_stage,$(ECO),congestion_frozen,flow/report_congestion.tcl,$(ECO_START).odb,$(top_SDC)))
$(eval $(call route_stage,$(ECO),congestion_eco,flow/report_congestion.tcl,$(ECO_DIR)/final.odb,$(top_SDC)))

.PHONY: $(ECO)-congestion
$(ECO)-congestion: $(ECO_DIR)/congestion_frozen.done $(ECO_DIR)/congestion_eco.done
	@for stage in congestion_frozen congestion_eco; do \
	    line=$$(grep "$(ROUTE_OVERFLOW_LINE)" $(ECO_DIR)/$$stage.log) \
	        || { echo "[$(ECO)] $$stage: no share of the die in the log"; exit 1; }; \
	    echo "[$(ECO)] $$stage: $$line"; \
	done
