# ==============================================================================
# latency.mk : read-to-output latency and throughput report
# ==============================================================================

include tools/latency.mk

# ------------------------------------------------------------------------------
# Inputs and limits
# ------------------------------------------------------------------------------

LATENCY_DIR      := $(BUILD)/latency
LATENCY_THREADS  ?= 2
LATENCY_TIMEOUT  ?= 600
LATENCY_MAX      ?= 14
LATENCY_MIN_GBPS ?= 512
LATENCY_SCRIPT   := scripts/latency_report.py
LATENCY_PROBE    := tb/fecrx_tb_read_probe.sv
LATENCY_TOPS     := fecrx_tb fecrx_tb_read_probe

# The bench runs with four lanes erased, spread, on the parity lanes and
# across a partition boundary
LATENCY_RUNS := workload erase_parity erase_boundary

# Only the clock gate's cell is taken from the kit
LATENCY_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

LATENCY_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Each run prints the read-to-output latency of every beat in its window.
# The check fails on a limit missed, a missing or unparsed line, or a run
# that does not pass.
.PHONY: latency
latency: private THREADS = $(LATENCY_THREADS)
latency: design.json $(LATENCY_SOURCES) $(LATENCY_PROBE) $(LATENCY_CELLS) $(LATENCY_SCRIPT) mk/latency.mk tools/latency.mk
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@python3 $(LATENCY_SCRIPT) files --design design.json --before $(LATENCY_CELLS) --after $(LATENCY_PROBE) \
	    > $(LATENCY_DIR)/files.f
	@for run in $(LATENCY_RUNS); do \
	    plusargs=$$(python3 $(LATENCY_SCRIPT) plusargs --design design.json --test $$run) || exit 1; \
	    echo "[latency] $$plusargs"; \
	    timeout $(LATENCY_TIMEOUT) $(call latency_sim,$(LATENCY_DIR)/files.f,$(LATENCY_TOPS)) $$plusargs \
	        > $(LATENCY_DIR)/$$run.log 2>&1 \
	        || { status=$$?; tail -20 $(LATENCY_DIR)/$$run.log; echo "[latency] $$run exited $$status"; exit 1; }; \
	done
	@python3 $(LATENCY_SCRIPT) check --max-cycles $(LATENCY_MAX) --min-gbps $(LATENCY_MIN_GBPS) \
	    $(foreach run,$(LATENCY_RUNS),$(LATENCY_DIR)/$(run).log) | tee $(LATENCY_DIR)/report.txt

# ------------------------------------------------------------------------------
# Test of the check
# ------------------------------------------------------------------------------

# The logs just written pass, and tampered copies of them fail
.PHONY: latency-test
latency-test: latency
	@sh tests/cases/latency/run.sh $(foreach run,$(LATENCY_RUNS),$(LATENCY_DIR)/$(run).log)
