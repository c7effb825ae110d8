#!/bin/sh
# ==============================================================================
# run.sh : congestion picture draws a real report, refuses tampered ones
# ==============================================================================
set -eu

# Arguments: the router's congestion report, the DEF of the outlines, the
# top's settings, a work folder, then the LEF files.
report=$1
design_def=$2
settings=$3
work=$4
shift 4
lefs="$*"

rm -rf "$work" && mkdir -p "$work"

draw() {
    rm -f "$work/$1.png"
    QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/congestion_picture.py \
        -rd report="$2" -rd design_def="$design_def" -rd lefs="$lefs" -rd settings="$settings" \
        -rd width=600 -rd out="$work/$1.png" >"$work/$1.out" 2>&1 && test -s "$work/$1.png"
}

status=0

# Real report, and an empty one, which a route without overflow leaves
: >"$work/empty.rpt"
for name in real empty; do
    source=$report
    [ "$name" = empty ] && source=$work/empty.rpt
    if draw "$name" "$source"; then
        echo "$name: $(tail -1 "$work/$name.out")"
    else
        cat "$work/$name.out"
        echo "$name: failed, expected a picture"
        status=1
    fi
done

# Tampered copies of the real report
first_box=$(grep -m1 'bbox = ' "$report")
first_comment=$(grep -m1 'comment: ' "$report")
sed '0,/comment: /s//note: rerouted\n&/' "$report" >"$work/unparsed.rpt"
sed "0,/bbox = /{/bbox = /d}" "$report" >"$work/box_missing.rpt"
sed '0,/violation type: Horizontal/s//violation type: Diagonal/' "$report" >"$work/direction.rpt"
sed "0,/bbox = .*/s//bbox = (600.0000, 10.0000) - (600.5700, 10.5700) on Layer -/" "$report" >"$work/outside_die.rpt"
sed "0,/congestion:[0-9]*/s//congestion:0/" "$report" >"$work/no_overflow.rpt"
sed "0,/capacity:[0-9]* usage:[0-9]* congestion:[0-9]*/s//capacity:10 usage:15 congestion:2/" "$report" >"$work/understated.rpt"
sed '$d' "$report" >"$work/truncated.rpt"
[ -n "$first_box" ] && [ -n "$first_comment" ] || { echo "CONGESTION TEST FAIL: the real report has no entry"; exit 1; }

for name in unparsed box_missing direction outside_die no_overflow understated truncated absent; do
    if cmp -s "$work/$name.rpt" "$report"; then
        echo "$name: the tampering left the report unchanged"
        status=1
    elif draw "$name" "$work/$name.rpt"; then
        echo "$name: drew a picture, expected a failure"
        status=1
    else
        echo "$name: $(grep -m1 '^congestion_picture:' "$work/$name.out" || tail -1 "$work/$name.out")"
    fi
done

if [ $status -ne 0 ]; then
    echo "CONGESTION TEST FAIL"
    exit 1
fi
echo "CONGESTION TEST PASS"
