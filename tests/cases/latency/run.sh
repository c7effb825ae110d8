#!/bin/sh
# ==============================================================================
# run.sh : latency check passes real logs and fails tampered ones
# ==============================================================================
set -eu

# Arguments: the logs of a passing latency run. Each tampered copy of the
# first log must fail the check with the default limits.
good=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

check() {
    python3 scripts/latency_report.py check --max-cycles 14 --min-gbps 512 "$@"
}

if ! check "$@" >"$work/good.out"; then
    cat "$work/good.out"
    echo "LATENCY TEST FAIL: the real logs fail"
    exit 1
fi

# Tampered copies
first_beat=$(grep -m1 '^LATENCY beat' "$good")
sed "\|^$first_beat\$|d" "$good" >"$work/beat_missing.log"
sed "s|^$first_beat\$|LATENCY beat twelve read_to_output_cycles 12|" "$good" >"$work/beat_unparsed.log"
late_beat=$(echo "$first_beat" | sed 's/cycles [0-9]*$/cycles 15/')
sed -e "s|^$first_beat\$|$late_beat|" -e 's/maximum [0-9]* read/maximum 15 read/' "$good" >"$work/beat_late.log"
sed '/^LATENCY window/d' "$good" >"$work/window_missing.log"
sed '/^FIGURE gbps/d' "$good" >"$work/gbps_missing.log"
sed 's/^FIGURE gbps .*/FIGURE gbps 511.500/' "$good" >"$work/gbps_low.log"
sed 's/^BENCH PASS$/BENCH FAIL/' "$good" >"$work/bench_failed.log"
: >"$work/empty.log"

status=0
for name in beat_missing beat_unparsed beat_late window_missing gbps_missing gbps_low bench_failed empty absent; do
    if check "$work/$name.log" >"$work/$name.out"; then
        echo "$name: passed, expected a failure"
        status=1
    else
        echo "$name: $(grep -m1 '^FAIL' "$work/$name.out")"
    fi
done

# A run must be in the design file or have a numeric seed
plusargs() {
    python3 scripts/latency_report.py plusargs --design design.json "$@"
}
if plusargs --test no_such_run --seeds erase_change=19 >"$work/unlisted.out" 2>&1; then
    echo "unlisted run: passed, expected a failure"
    status=1
else
    echo "unlisted run: $(cat "$work/unlisted.out")"
fi
if plusargs --test erase_change --seeds erase_change=x >"$work/seed.out" 2>&1; then
    echo "run without a numeric seed: passed, expected a failure"
    status=1
else
    echo "run without a numeric seed: $(cat "$work/seed.out")"
fi

if [ "$status" -ne 0 ]; then
    echo "LATENCY TEST FAIL"
    exit 1
fi
echo "LATENCY TEST PASS"
