#!/bin/sh
# ==============================================================================
# run.sh : Gray-bus report fails on tampered inputs
# ==============================================================================
set -eu

# Arguments: the slow corner's report and figures without their suffix, the
# fast corner's figures and a work folder. The session's settings come in
# the environment, GRAY_SESSION being its command.
report=$1
fast=$2
work=$3
rm -rf "$work"
mkdir -p "$work"

if ! grep -q '^Gray buses: PASS' "$report.rpt"; then
    echo "GRAY BUS TEST FAIL: $report.rpt does not pass"
    exit 1
fi

figures() {
    tclsh tests/cases/gray_bus/figures.tcl "$@"
}

# $1 case, $2 expected message, then settings of the session. A case passes
# when the session fails and its report or log holds the message.
status=0
expect_failure() {
    name=$1
    message=$2
    shift 2
    if env FLOW_OUT="$work/$name" "$@" $GRAY_SESSION >"$work/$name.log" 2>&1; then
        echo "$name: passed, expected a failure"
        status=1
    elif grep -qF -- "$message" "$work/$name.log" "$work/$name.rpt" 2>/dev/null \
        && ! grep -q '^Gray buses: PASS' "$work/$name.rpt" 2>/dev/null; then
        echo "$name: failed with '$message'"
    else
        echo "$name: failed without '$message', see $work/$name.log"
        status=1
    fi
}

# Limits just below the measured worst bit and worst spread
worst_delay=$(figures worst "$report.figures" | sed -n 1p)
worst_spread=$(figures worst "$report.figures" | sed -n 2p)
expect_failure tight_limits "${worst_delay%|*}: delay over" \
    GRAY_OTHER_FIGURES="$fast" \
    GRAY_DELAY_PS=$(awk "BEGIN { print ${worst_delay#*|} - 0.05 }") \
    GRAY_SPREAD_PS=$(awk "BEGIN { print ${worst_spread#*|} - 0.05 }")
grep -qF "${worst_spread%|*}: spread over" "$work/tight_limits.rpt" \
    || { echo "tight_limits: no spread over on ${worst_spread%|*}"; status=1; }

# First stages of one read pointer renamed in the partition's netlist and
# wires, which drops one bus from every copy
sed 's/\\g_lane\[4\]\.u_rx\.u_rd_gray_sync\.sync_stage0\[/\\g_lane[4].u_rx.u_rd_gray_sync.held_stage0[/g' \
    "$PARTITION_IN" >"$work/partition.v"
sed 's/g_lane\\\[4\\\]\\\.u_rx\\\.u_rd_gray_sync\\\.sync_stage0\\\[/g_lane\\[4\\]\\.u_rx\\.u_rd_gray_sync\\.held_stage0\\[/g' \
    "$PARTITION_SPEF" >"$work/partition.spef"
if cmp -s "$PARTITION_IN" "$work/partition.v" || cmp -s "$PARTITION_SPEF" "$work/partition.spef"; then
    echo "bus_missing: the renaming changed nothing"
    status=1
fi
expect_failure bus_missing "68 buses measured in full, 72 expected" \
    GRAY_OTHER_FIGURES="$fast" PARTITION_IN="$work/partition.v" PARTITION_SPEF="$work/partition.spef"
grep -qF "u_lanes_3/g_lane[4] read: 0 of 6 bits at SS" "$work/bus_missing.rpt" \
    || { echo "bus_missing: u_lanes_3/g_lane[4] read is not reported missing"; status=1; }
rm -f "$work/partition.v" "$work/partition.spef"

# A bus missing from the fast corner's figures
figures drop "$fast" u_lanes_2 7 read >"$work/fast_dropped.figures"
expect_failure fast_bus_missing "u_lanes_2/g_lane[7] read: 0 of 6 bits at FF" \
    GRAY_OTHER_FIGURES="$work/fast_dropped.figures"

# Fast corner's figures cut short
head -c 300 "$fast" >"$work/fast_cut.figures"
expect_failure fast_figures_unparsed "unparsed figures" \
    GRAY_OTHER_FIGURES="$work/fast_cut.figures"

# Partition wires cut after the net that ends nearest half way, so that the
# file still reads and the later nets have no wires
lines=$(wc -l <"$PARTITION_SPEF")
last=$(grep -n '^\*END' "$PARTITION_SPEF" | awk -F: -v half=$((lines / 2)) '$1 <= half { last = $1 } END { print last }')
head -n "$last" "$PARTITION_SPEF" >"$work/partition_cut.spef"
expect_failure partition_wires_cut "nets are only partly annotated" \
    GRAY_OTHER_FIGURES="$fast" PARTITION_SPEF="$work/partition_cut.spef"
rm -f "$work/partition_cut.spef"

# No wires of the top
expect_failure top_wires_missing "cannot read $work/absent.spef" \
    GRAY_OTHER_FIGURES="$fast" FLOW_SPEF="$work/absent.spef"

# A buffer depth of 16 expects five bits, so the sixth lies outside every bus
# at both corners
env FLOW_OUT="$work/depth_fast" FLOW_CORNER=FF EB_DEPTH=16 \
    FLOW_LIBS="$(echo "$FLOW_LIBS" | sed 's/_SS_/_FF_/g')" $GRAY_SESSION >"$work/depth_fast.log" 2>&1 \
    || { echo "depth_wrong: the fast session did not run, see $work/depth_fast.log"; status=1; }
expect_failure depth_wrong "FF: u_lanes_0/g_lane[0] write bit 5: " \
    GRAY_OTHER_FIGURES="$work/depth_fast.figures" EB_DEPTH=16

if [ "$status" -ne 0 ]; then
    echo "GRAY BUS TEST FAIL"
    exit 1
fi
echo "GRAY BUS TEST PASS"
