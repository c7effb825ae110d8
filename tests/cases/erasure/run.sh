#!/bin/sh
# ==============================================================================
# run.sh : erasure sweep passes the design and fails tampered runs
# ==============================================================================
set -u

work=$1
make_command=${MAKE:-make}
rm -rf "$work"
mkdir -p "$work"

# Sets 0 to 699 hold every single and double erasure and 34 triples
sets=700
status=0

sweep() {
    name=$1
    shift
    $make_command --no-print-directory erasure-sweep ERASURE_DIR="$work/$name" ERASURE_SETS=$sets \
        ERASURE_SHARDS=2 "$@" > "$work/$name.out" 2>&1
}

# Must fail, with the given error in a shard's log
expect_fail() {
    name=$1
    error=$2
    shift 2
    if sweep "$name" "$@"; then
        echo "$name: passed, expected a failure"
        status=1
    elif ! grep -q -- "$error" "$work/$name"/shard_*.log; then
        echo "$name: failed without \"$error\""
        tail -n 5 "$work/$name.out"
        status=1
    else
        echo "$name: $(grep -m1 '^ERASURE SWEEP FAIL' "$work/$name.out")"
        echo "    $(grep -h -m1 -- "$error" "$work/$name"/shard_*.log | head -n 1)"
    fi
}

# Untouched design
if sweep clean; then
    echo "clean: $(tail -n 1 "$work/clean.out")"
else
    tail -n 20 "$work/clean.out"
    echo "clean: the untouched design fails"
    status=1
fi

# Tampered expectations
expect_fail symbol "symbol .*, expected" ERASURE_PLUSARGS=+flip_symbol=1000
expect_fail poison "missing poison" ERASURE_PLUSARGS=+false_poison=1000
expect_fail coefficient "a_(0,0)" ERASURE_PLUSARGS=+flip_coefficient=40

# Solver that drops lam_3 X^2 from the derivative, wrong only for three or
# more erasures
mkdir -p "$work/rtl"
sed 's/denominator <= work_lam\[15:8\] ^ product;/denominator <= work_lam[15:8];/' \
    rtl/top/fecrx_solver.v > "$work/rtl/fecrx_solver.v"
if cmp -s rtl/top/fecrx_solver.v "$work/rtl/fecrx_solver.v"; then
    echo "solver: the faulty copy could not be made"
    status=1
else
    rtl="rtl/common/fecrx_sync.v $(ls rtl/top/fecrx_gf_*.v | tr '\n' ' ')rtl/top/fecrx_syndrome_group.v"
    rtl="$rtl $work/rtl/fecrx_solver.v rtl/top/fecrx_lane_map.v rtl/top/fecrx_decoder.v"
    expect_fail solver "a_(" ERASURE_RTL="$rtl"
fi

# Logs of the clean sweep lost, cut short or ended by a crash
check() {
    python3 tests/unit/erasure/check_sweep.py --sets $sets "$@"
}
cp -r "$work/clean" "$work/logs"
for name in lost cut crashed; do
    mkdir -p "$work/logs/$name"
    cp "$work/clean"/shard_* "$work/logs/$name/"
done
rm "$work/logs/lost/shard_1.log"
sed -i '/^SWEEP PASS$/d' "$work/logs/cut/shard_0.log"
echo 139 > "$work/logs/crashed/shard_1.exit"
for name in lost cut crashed; do
    if check "$work/logs/$name"/shard_*.log > "$work/logs/$name.out" 2>&1; then
        echo "$name: passed, expected a failure"
        status=1
    else
        echo "$name: $(grep -m1 '^FAIL' "$work/logs/$name.out")"
    fi
done

if [ "$status" -ne 0 ]; then
    echo "ERASURE TEST FAIL"
    exit 1
fi
echo "ERASURE TEST PASS"
