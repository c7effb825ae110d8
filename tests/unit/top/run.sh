#!/bin/sh
# Smoke simulation of the top with its partitions, built in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit_top}
icg=${ICG_MODEL:?set ICG_MODEL to a Verilog model of the clock gate cell}
mkdir -p "$work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module fecrx_smoke_tb -Mdir "$work/obj" \
    "$root/model/fecrx_model_pkg.sv" \
    "$root"/rtl/common/*.v "$root"/rtl/lanes/*.v "$root"/rtl/top/*.v \
    "$root/rtl/models/fakeregfile_32x46.v" "$icg" \
    "$root/tests/unit/top/fecrx_smoke_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/Vfecrx_smoke_tb" | tee "$work/run.log"
grep -q "SMOKE PASS" "$work/run.log"
