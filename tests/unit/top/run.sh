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

# Aligned lanes, then lanes spread over the full skew budget of 30 beats
for spread in 0 30; do
    work=$build/skew_$spread
    mkdir -p "$work"
    verilator --binary --timing -j 4 \
        -Wno-fatal -Wno-lint -Wno-style \
        --top-module fecrx_smoke_tb -GSKEW_SPREAD=$spread \
        --Mdir "$work/obj" \
        "$root/model/fecrx_model_pkg.sv" \
        "$root"/rtl/common/*.v \
        "$root"/rtl/lanes/*.v \
        "$root"/rtl/top/*.v \
        "$root/rtl/models/fakeregfile_32x46.v" \
        "$cells" \
        "$here/fecrx_smoke_tb.sv" > "$work/build.log" 2>&1
    if [ $? -ne 0 ]; then
        tail -30 "$work/build.log"
        echo "SMOKE FAIL (build, skew spread $spread)"
        exit 1
    fi

    echo "skew spread $spread beats"
    "$work/obj/Vfecrx_smoke_tb" > "$work/run.log" 2>&1
    status=$?
    cat "$work/run.log"
    if [ $status -ne 0 ] || ! grep -q "SMOKE PASS" "$work/run.log"; then
        exit 1
    fi
done
