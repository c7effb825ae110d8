# ==============================================================================
# erasure.mk : lane map and decoder over every erasure set
# ==============================================================================

include tools/erasure.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

ERASURE_DIR      ?= $(BUILD)/erasure
ERASURE_SHARDS   ?= 4
ERASURE_SETS     ?= 66711
ERASURE_READS    ?= 8
ERASURE_SEED     ?= 1
ERASURE_TIMEOUT  ?= 1800
ERASURE_PLUSARGS ?=
ERASURE_CHECK    := tests/unit/erasure/check_sweep.py

# A run can take a changed copy of the RTL, as the failing case under
# tests/cases/erasure does
ERASURE_RTL   ?= rtl/common/fecrx_sync.v $(sort $(wildcard rtl/top/fecrx_gf_*.v)) \
                 rtl/top/fecrx_syndrome_group.v rtl/top/fecrx_solver.v \
                 rtl/top/fecrx_lane_map.v rtl/top/fecrx_decoder.v
ERASURE_MODEL := model/fecrx_model_pkg.sv
ERASURE_BENCH := tests/unit/erasure/tb_erasure.sv

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

# The sets are split into contiguous shards that run side by side, one
# simulator thread each. The check reads every shard's log and exit status,
# so a shard that crashes, times out or stops early fails the sweep.
.PHONY: erasure-sweep
erasure-sweep: THREADS = 1
erasure-sweep: $(ERASURE_MODEL) $(ERASURE_RTL) $(ERASURE_BENCH) $(ERASURE_CHECK)
	@rm -rf $(ERASURE_DIR) && mkdir -p $(ERASURE_DIR)
	@printf '%s\n' $(ERASURE_MODEL) $(ERASURE_RTL) $(ERASURE_BENCH) > $(ERASURE_DIR)/files.f
	@echo "[erasure] sets 0 to $$(($(ERASURE_SETS) - 1)) in $(ERASURE_SHARDS) shards"
	@start=$$(date +%s); \
	for shard in $$(seq 0 $$(($(ERASURE_SHARDS) - 1))); do \
	    first=$$((shard * $(ERASURE_SETS) / $(ERASURE_SHARDS))); \
	    last=$$(((shard + 1) * $(ERASURE_SETS) / $(ERASURE_SHARDS))); \
	    ( status=0; \
	      timeout -k 30 $(ERASURE_TIMEOUT) $(call erasure_sim,$(ERASURE_DIR)/files.f) \
	          +first=$$first +count=$$((last - first)) +reads=$(ERASURE_READS) +seed=$(ERASURE_SEED) $(ERASURE_PLUSARGS) \
	          > $(ERASURE_DIR)/shard_$$shard.log 2>&1 || status=$$?; \
	      echo $$status > $(ERASURE_DIR)/shard_$$shard.exit ) & \
	done; \
	wait; \
	echo "[erasure] wall time $$(($$(date +%s) - start)) s"
	@python3 $(ERASURE_CHECK) --sets $(ERASURE_SETS) $(ERASURE_DIR)/shard_*.log | tee $(ERASURE_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Test of the check
# ------------------------------------------------------------------------------

# A short sweep passes, and fails with a flipped expected symbol, an expected
# poison, a broken reference coefficient, a faulty solver, and a shard's log
# lost or cut short
.PHONY: erasure-sweep-test
erasure-sweep-test: $(ERASURE_MODEL) $(ERASURE_RTL) $(ERASURE_BENCH) $(ERASURE_CHECK)
	@MAKE="$(MAKE)" sh tests/cases/erasure/run.sh $(ERASURE_DIR)/cases
