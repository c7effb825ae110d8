#!/bin/sh
# ============================================================================
# run.sh : reset simulation against bad inputs
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${RESET_SIM_CASE_DIR:-$root/build/reset_sim/cases}
make=${MAKE:-make}
check="sh $root/tests/reset_sim/check_log.sh"

passed=0
failed=0

verdict() {
    if [ "$2" = "$3" ]; then
        echo "reset_sim case $1: $2 as expected"
        passed=$((passed + 1))
    else
        echo "reset_sim case $1: $2, expected $3"
        failed=$((failed + 1))
    fi
}

rm -rf "$out"
mkdir -p "$out/rtl"
cd "$root" || exit 1

# Partition RTL as it stands
if $make --no-print-directory reset-sim-rtl-lanes RESET_SIM_DIR="$out/good" > "$out/good.out" 2>&1; then
    verdict good passed passed
else
    cat "$out/good.out"
    verdict good failed passed
fi

# Fault counter out of reset
if ! python3 "$here/remove_reset.py" rtl/lanes/fecrx_lane_core.v "$out/rtl/fecrx_lane_core.v"; then
    echo "reset_sim cases: FAIL (no changed copy of the RTL)"
    exit 1
fi
changed_rtl="$(ls rtl/common/*.v rtl/lanes/*.v | grep -v '/fecrx_lane_core\.v$' | tr '\n' ' ')$out/rtl/fecrx_lane_core.v"
if $make --no-print-directory reset-sim-rtl-lanes RESET_SIM_DIR="$out/no_reset" RESET_SIM_LANES_RTL="$changed_rtl" \
    > "$out/no_reset.out" 2>&1; then
    verdict no_reset passed failed
elif grep -q '^UNKNOWN lane_fault_0 ' "$out/no_reset.out"; then
    grep -e '^UNKNOWN lane_fault_0 ' -e 'FAIL' "$out/no_reset.out"
    verdict no_reset failed failed
else
    cat "$out/no_reset.out"
    verdict no_reset "failed without an unknown lane_fault_0" failed
fi

# Logs of the good run, cut short, ended by a time-out or an error, or with
# a count that does not parse
good_log=$out/good/rtl_lanes/sim.log
if [ ! -s "$good_log" ]; then
    echo "reset_sim cases: FAIL (no log of the good run)"
    exit 1
fi
grep -v '^RESULT ' "$good_log" > "$out/no_result.log"
sed 's/, 0 unknowns$/, no unknowns/' "$good_log" > "$out/unparsed.log"

run_check() {
    if $check "$2" "$3" fecrx_lanes rtl > "$out/$1.out" 2>&1; then
        verdict "$1" passed failed
    else
        tail -1 "$out/$1.out"
        verdict "$1" failed failed
    fi
}

run_check no_result "$out/no_result.log" 0
run_check time_out "$good_log" 124
run_check error_exit "$good_log" 1
run_check unparsed "$out/unparsed.log" 0
run_check no_log "$out/missing.log" 0

echo "reset_sim cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
