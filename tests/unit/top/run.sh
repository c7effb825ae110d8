#!/bin/sh
# ============================================================================
# run.sh : build and run the top smoke simulation
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top}

# The clock gate comes from the kit's cell models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
    echo "SMOKE FAIL (no cell model at $cells)"
    exit 1
fi

mkdir -p "$build"

verilator --binary --timing -j 4 \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module fecrx_smoke_tb \
    --Mdir "$build/obj" \
    "$root/model/fecrx_model_pkg.sv" \
    "$root"/rtl/common/*.v \
    "$root"/rtl/lanes/*.v \
    "$root"/rtl/top/*.v \
    "$root/rtl/models/fakeregfile_32x46.v" \
    "$cells" \
    "$here/fecrx_smoke_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -30 "$build/build.log"
    echo "SMOKE FAIL (build)"
    exit 1
fi

"$build/obj/Vfecrx_smoke_tb" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
if [ $status -ne 0 ] || ! grep -q "SMOKE PASS" "$build/run.log"; then
    exit 1
fi
