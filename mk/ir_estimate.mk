# ==============================================================================
# ir_estimate.mk : static drop of the top's grid before routing
# ==============================================================================

# The powers of the last sign-off run and the added macro powers of the
# sign-off configuration: the specification's 3 mW per SRAM, and each
# partition's own sign-off power (run W4)
IR_STAGE      ?= placed
IR_POWERS     ?= $(BUILD)/signoff/fecrx/power/instances.tsv
IR_MACRO_MW   ?= fakeregfile_32x46 3.0 fecrx_lanes 9.34
IR_SOURCES    ?= signoff/fecrx.power.toml
IR_VOLTS      ?= 0.63
IR_LIMIT_PCT  ?= 2.5
IR_THREADS    ?= 4

.PHONY: top-ir-estimate
top-ir-estimate: private THREADS = $(IR_THREADS)
top-ir-estimate: $(BUILD)/top/$(IR_STAGE).odb $(IR_POWERS) $(IR_SOURCES) flow/estimate_ir.tcl scripts/ir_regions.py
	@mkdir -p $(BUILD)/ir
	@FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(top_MACRO_LEFS)" FLOW_LIBS="$(CELL_LIBS) $(top_MACRO_LIBS)" \
	    FLOW_IN=$(BUILD)/top/$(IR_STAGE).odb FLOW_OUT=$(BUILD)/ir/$(IR_STAGE) \
	    IR_POWERS=$(IR_POWERS) IR_MACRO_MW="$(IR_MACRO_MW)" IR_SOURCES=$(IR_SOURCES) IR_VOLTS=$(IR_VOLTS) \
	    $(LAYOUT_COMMAND) flow/estimate_ir.tcl > $(BUILD)/ir/$(IR_STAGE).log 2>&1 \
	    || { tail -20 $(BUILD)/ir/$(IR_STAGE).log; exit 1; }
	@grep "^estimate_ir:" $(BUILD)/ir/$(IR_STAGE).log
	@python3 scripts/ir_regions.py --stem $(BUILD)/ir/$(IR_STAGE) --volts $(IR_VOLTS) --limit-pct $(IR_LIMIT_PCT) \
	    | tee $(BUILD)/ir/$(IR_STAGE).rpt
