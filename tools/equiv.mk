# ==============================================================================
# equiv.mk : equivalence of a netlist with its RTL
# ==============================================================================

EQUIV_THREADS ?= 4
EQUIV_FILES    = $(EQUIV_TEMPLATE) tools/equiv_job.py tools/strip_port.py tools/equiv.mk tools/tools.mk

# ------------------------------------------------------------------------------
# Rules of one check
# ------------------------------------------------------------------------------

# $(1) job folder, $(2) top module, $(3) RTL files, $(4) netlist, $(5) stage
# hints of the netlist's synthesis, $(6) macro libraries, $(7) clocks. Gives
# $(1).key and $(1).ok. Macros, partitions among them, are compared at their
# pins by their libraries.
define equivalence_rules
$(1).key: $(4) $(3) $(5)/hints.lec $(6) $$(EQUIV_FILES) FORCE
	$$(call write_key,$(2) $(7) $$(CELL_LIBS) $(6) $$(EQUIV_THREADS) $$(EQUIV_WALL_S))

$(1).ok: $(1).key
	@echo "[$(2)] equivalence of $(4)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$$(SYNTH_TOOL) ref --top $(2) --threads $$(EQUIV_THREADS) $$(addprefix --lib ,$$(CELL_LIBS) $(6)) \
	    --remove-port scan_out --findings $(1)/ref.findings -o $(1)/in/ref.v $(3) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@python3 tools/strip_port.py scan_out $(4) $(1)/in/net.v
	@cp -rL $(5) $(1)/in/stages
	@python3 tools/equiv_job.py $$(EQUIV_TEMPLATE) --top $(2) --wall $$(EQUIV_WALL_S) --threads $$(EQUIV_THREADS) \
	    --clocks "$(7)" --libs "$$(CELL_LIBS) $(6)" --findings $(1)/ref.findings > $(1)/job.yaml
	@$$(call equiv_run,$(1)) || { tail -30 $(1)/equiv.log; exit 1; }
	@grep -m1 "Verdict:" $(1)/equiv.log
	@touch $$@
endef
