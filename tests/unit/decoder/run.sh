#!/bin/bash
# ============================================================================
# run.sh : build and run the decoder unit testbench
# ============================================================================

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit/decoder
seed=${SEED:-1}

mkdir -p "$build"

verilator --binary --timing -j 4 -O2 --unroll-count 4 --output-split 3000 --output-split-cfuncs 3000 \
    -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$build/obj" --top-module tb_decoder \
    "$root"/rtl/top/fecrx_gf_*.v \
    "$root/rtl/top/fecrx_syndrome_group.v" \
    "$root/rtl/top/fecrx_decoder.v" \
    "$root/rtl/top/fecrx_solver.v" \
    "$root/tests/unit/decoder/tb_decoder.sv" \
    > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -n 30 "$build/build.log"
    echo "UNIT FAIL (build)"
    exit 1
fi

"$build/obj/Vtb_decoder" "+seed=$seed" | tee "$build/run.log"
if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "^UNIT PASS" "$build/run.log"; then
    grep -q "^UNIT FAIL" "$build/run.log" || echo "UNIT FAIL (no verdict)"
    exit 1
fi
