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
LATENCY_DESIGN   ?= design.json
LATENCY_PROBE    := tb/fecrx_tb_read_probe.sv
LATENCY_TOPS     := fecrx_tb fecrx_tb_read_probe

# The bench runs with four lanes erased: spread, on the parity lanes
# (32 to 35), across partition boundaries, inside partition 0, on syndrome
# group 3, at both ends of the skew window, and a set changed in traffic
LATENCY_RUNS := workload erase_parity erase_boundary erase_partition erase_group \
                erase_across_01 erase_across_12 erase_across_23 erase_skew_ends erase_change

# Seeds of the runs that the sign-off bench leaves out
LATENCY_SEEDS := erase_partition=13 erase_group=14 erase_across_01=15 erase_across_12=16 \
                 erase_across_23=17 erase_skew_ends=18 erase_change=19

# Only the clock gate's cell is taken from the kit
LATENCY_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

LATENCY_SOURCES := $(shell python3 -c 'import json; d = json.load(open("$(LATENCY_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Each run prints the read-to-output latency of every beat in its window.
# The check fails on a limit missed, a missing or unparsed line, or a run
# that does not pass.
.PHONY: latency
latency: private THREADS = $(LATENCY_THREADS)
latency: $(LATENCY_DESIGN) $(LATENCY_SOURCES) $(LATENCY_PROBE) $(LATENCY_CELLS) $(LATENCY_SCRIPT) mk/latency.mk tools/latency.mk
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@python3 $(LATENCY_SCRIPT) files --design $(LATENCY_DESIGN) --before $(LATENCY_CELLS) --after $(LATENCY_PROBE) \
	    > $(LATENCY_DIR)/files.f
	@for run in $(LATENCY_RUNS); do \
	    plusargs=$$(python3 $(LATENCY_SCRIPT) plusargs --design $(LATENCY_DESIGN) --test $$run --seeds $(LATENCY_SEEDS)) \
	        || exit 1; \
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

# RTL mutants, each naming its run and the error it must cause
LATENCY_MUTANTS := $(sort $(wildcard tests/cases/latency/*.sed))

# The logs just written pass and tampered copies of them fail. Each mutant
# then runs in a folder of its own and must fail its run.
.PHONY: latency-test
latency-test: private THREADS = $(LATENCY_THREADS)
latency-test: latency
	@sh tests/cases/latency/run.sh $(foreach run,$(LATENCY_RUNS),$(LATENCY_DIR)/$(run).log)
	@for mutant in $(LATENCY_MUTANTS); do \
	    name=$$(basename $$mutant .sed); \
	    run=$$(sh tests/cases/latency/mutant.sh prepare $$mutant $(LATENCY_DIR)/files.f $(LATENCY_DIR)/$$name) \
	        || exit 1; \
	    plusargs=$$(python3 $(LATENCY_SCRIPT) plusargs --design $(LATENCY_DESIGN) --test $$run --seeds $(LATENCY_SEEDS)) \
	        || exit 1; \
	    timeout $(LATENCY_TIMEOUT) $(call latency_sim,$(LATENCY_DIR)/$$name/files.f,$(LATENCY_TOPS)) $$plusargs \
	        > $(LATENCY_DIR)/$$name/run.log 2>&1; \
	    sh tests/cases/latency/mutant.sh judge $$mutant $(LATENCY_DIR)/$$name/run.log || exit 1; \
	done
	@echo "LATENCY MUTANTS CAUGHT"
