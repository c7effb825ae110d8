#!/bin/sh
# ==============================================================================
# run.sh : scan tracer and shift test fail on broken chains
# ==============================================================================
set -eu

# Arguments: work folder, the good netlist, its top module, the stitch report,
# the folder of the good run, then the model files. SCAN_SIM_COMMAND is the
# simulator command that takes the file list as its last word.
work=$1
netlist=$2
top=$3
stitch=$4
good=$5
shift 5
here=$(dirname "$0")

rm -rf "$work"
mkdir -p "$work"
status=0

# Tracer on each broken netlist
python3 "$here/mutate.py" "$netlist" "$good/chain.rpt" "$work" > "$work/cases"
while read -r name phrase; do
    if python3 scripts/scan_chain.py --netlist "$work/$name.v" --top "$top" --models "$@" \
            --stitch-report "$stitch" --out "$work/$name" > "$work/$name.log" 2>&1; then
        echo "$name: traced, expected a failure ($phrase)"
        status=1
    elif ! grep -q "^SCAN CHAIN FAIL: .*$phrase" "$work/$name.log"; then
        echo "$name: failed, but not with '$phrase':"
        cat "$work/$name.log"
        status=1
    else
        echo "$name: $(cat "$work/$name.log")"
    fi
done < "$work/cases"

# Shift test on broken inputs, with the good chain's length and inversion
simulate() {
    name=$1
    design=$2
    args=$3
    sed "s|^$netlist\$|$design|" "$good/files.f" > "$work/$name.f"
    if $SCAN_SIM_COMMAND "$work/$name.f" $args > "$work/$name.sim.log" 2>&1 \
            && grep -q "^SCAN SHIFT PASS" "$work/$name.sim.log"; then
        echo "$name: shift test passed, expected a failure"
        status=1
    elif ! grep -q "SCAN SHIFT FAIL" "$work/$name.sim.log"; then
        echo "$name: shift test ended without its result line:"
        tail -5 "$work/$name.sim.log"
        status=1
    else
        echo "$name: $(grep -o "SCAN SHIFT FAIL.*" "$work/$name.sim.log")"
    fi
}

args=$(cat "$good/chain.args")
flipped=$(echo "$args" | sed -e 's/+chain_invert=0/+chain_invert=X/' -e 's/+chain_invert=1/+chain_invert=0/' -e 's/+chain_invert=X/+chain_invert=1/')
simulate chain_cut_sim "$work/chain_cut.v" "$args"
simulate chain_bypass_sim "$work/chain_bypass.v" "$args"
simulate parity_flipped_sim "$netlist" "$flipped"

if [ "$status" -ne 0 ]; then
    echo "SCAN TEST FAIL"
    exit 1
fi
echo "SCAN TEST PASS: every broken chain and flipped parity fails"
