#!/bin/sh
# ==============================================================================
# run.sh : floorplan check passes a good level and fails each mutant
# ==============================================================================
set -eu

# Arguments: level (top or partition), good placed DEF, settings, then the
# LEF files. STITCHED=1 also breaks the scan chain of a stitched DEF.
level=$1
good=$2
settings=$3
shift 3
stitched=""
chain=""
if [ "${STITCHED:-0}" = 1 ]; then
    stitched="--stitched"
    chain="stitched"
fi
lefs=""
for lef in "$@"; do
    lefs="$lefs --lef $lef"
done

here=$(dirname "$0")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Good input
if ! python3 scripts/check_floorplan.py --level "$level" --def "$good" --settings "$settings" $stitched $lefs >"$work/good.log"; then
    cat "$work/good.log"
    echo "FLOORPLAN TEST FAIL: the good floorplan fails"
    exit 1
fi

# Each mutant must fail on its own check
python3 "$here/mutate.py" "$level" "$good" "$work" $chain >"$work/cases"
status=0
while read -r name check; do
    if python3 scripts/check_floorplan.py --level "$level" --def "$work/$name.def" --settings "$settings" $stitched $lefs >"$work/$name.log"; then
        echo "$name: passed, expected a failure of $check"
        status=1
    elif ! grep -q "^FAIL $check:" "$work/$name.log"; then
        echo "$name: failed, but not on $check"
        status=1
    else
        echo "$name: fails on $check as expected"
    fi
done <"$work/cases"

if [ "$status" -ne 0 ]; then
    echo "FLOORPLAN TEST FAIL"
    exit 1
fi
echo "FLOORPLAN TEST PASS"
