#!/bin/sh
# ==============================================================================
# run.sh : floorplan check passes a good top and fails each mutant
# ==============================================================================
set -eu

# Arguments: good placed top DEF, settings, then the LEF files
good=$1
settings=$2
shift 2
lefs=""
for lef in "$@"; do
    lefs="$lefs --lef $lef"
done

here=$(dirname "$0")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Good input
if ! python3 scripts/check_floorplan.py --level top --def "$good" --settings "$settings" $lefs >"$work/good.log"; then
    cat "$work/good.log"
    echo "FLOORPLAN TEST FAIL: the good floorplan fails"
    exit 1
fi

# Each mutant must fail on its own check
python3 "$here/mutate.py" "$good" "$work" >"$work/cases"
status=0
while read -r name check; do
    if python3 scripts/check_floorplan.py --level top --def "$work/$name.def" --settings "$settings" $lefs >"$work/$name.log"; then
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
