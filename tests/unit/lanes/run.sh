#!/bin/sh
# ============================================================================
# run.sh : build and run the partition unit testbench
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lanes}
seed=${SEED:-1}

# The clock gate comes from the kit's cell models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
    echo "UNIT FAIL (no cell model at $cells)"
    exit 1
fi

mkdir -p "$build"

verilator --binary --timing -j 4 -O2 \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_fecrx_lanes \
    --Mdir "$build/obj" \
    "$root"/rtl/common/fecrx_sync.v \
    "$root"/rtl/common/fecrx_reset_sync.v \
    "$root"/rtl/common/fecrx_clock_mux.v \
    "$root"/rtl/common/fecrx_clock_gate.v \
    "$root"/rtl/lanes/*.v \
    "$cells" \
    "$here/tb_fecrx_lanes.sv" \
    > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$build/build.log"
    echo "UNIT FAIL (build)"
    exit 1
fi

"$build/obj/Vtb_fecrx_lanes" +seed="$seed" +verilator+seed+"$seed" > "$build/run.log" 2>&1
status=$?
grep -v "^- " "$build/run.log"
if [ $status -ne 0 ] || ! grep -q "^UNIT PASS" "$build/run.log"; then
    grep -q "^UNIT FAIL" "$build/run.log" || echo "UNIT FAIL (exit $status)"
    exit 1
fi
exit 0
