#!/bin/sh
# ==============================================================================
# run.sh : cell class report passes good layouts, fails broken ones
# ==============================================================================
set -u

work=$1
here=$(dirname "$0")
settings=flow/settings_top.tcl
rm -rf "$work"
mkdir -p "$work"
status=0

report() {
    python3 scripts/cell_classes.py --level test --def "$1" --settings "$settings" --out "$work/$2.rpt" >"$work/$2.log" 2>&1
}

# ------------------------------------------------------------------------------
# Good layout
# ------------------------------------------------------------------------------

if ! report "$here/good.def" good; then
    cat "$work/good.log"
    echo "good: failed"
    status=1
fi

# Cells of each class in good.def
while IFS='|' read -r label count; do
    found=$(sed -n "s/^$label  *\([0-9,][0-9,]*\)\( .*\)\{0,1\}$/\1/p" "$work/good.rpt")
    if [ "$found" != "$count" ]; then
        echo "good: $label ${found:-missing}, expected $count"
        status=1
    fi
done <<TABLE
synthesized logic|4
flops and latches|5
clock tree buffers and gates|5
hold buffers|8
setup repair buffers|11
setup repair, remapped gates|1
slew, load and length repair buffers|3
port buffers|2
tie cells|2
placed cells|41
tap and row-end cells|2
fill cells|3
decap cells|1
macros|2
components|49
TABLE

# Hold buffers by end pin (buffers, end pins, mean buffers per end pin) and
# setup buffers by driver (buffers, drivers)
while IFS='|' read -r label columns; do
    found=$(sed -n "s/^$label  *\([0-9-].*\)$/\1/p" "$work/good.rpt" | tr -s ' ')
    if [ "$found" != "$columns" ]; then
        echo "good: $label ${found:-missing}, expected $columns"
        status=1
    fi
done <<TABLE
scan input|5 5 1.20
lane data capture|1 1 1.00
other|1 3 1.00
more than one kind|1 - -
hold buffers, all end pins|8 9 1.11
flop output|2 1
full adder|1 1
port|1 1
scan enable and reset ports|3 3
macro pin|2 2
clock gate|1 1
other logic|1 1
setup repair buffers, all drivers|11 10
TABLE
[ "$status" -eq 0 ] && echo "good: passes with the expected counts"

# ------------------------------------------------------------------------------
# Broken layouts
# ------------------------------------------------------------------------------

# Each must fail on its own check alone, with the given text in the failure
expect_fail() {
    name=$1
    design=$2
    check=$3
    text=$4
    if report "$design" "$name"; then
        echo "$name: passed, expected a failure of $check"
        status=1
    elif ! grep -q "^FAIL $check: .*$text" "$work/$name.rpt"; then
        echo "$name: failed, but not on $check with \"$text\""
        tail -n 5 "$work/$name.log"
        status=1
    elif [ "$(grep -c '^FAIL ' "$work/$name.rpt")" -ne 1 ]; then
        echo "$name: failed on $check, and on other checks as well"
        grep '^FAIL ' "$work/$name.rpt"
        status=1
    else
        echo "$name: $(grep -m1 "^FAIL $check:" "$work/$name.rpt")"
    fi
}

expect_fail unclassified "$here/unclassified.def" unclassified "spare_buffer_1"
expect_fail wrong_count "$here/wrong_count.def" count "3 components read, 4 declared"
expect_fail unparsed "$here/unparsed.def" unparsed "line 8"
expect_fail no_components "$here/no_components.def" read "no COMPONENTS section"
expect_fail cut_short "$here/cut_short.def" read "no END COMPONENTS"
expect_fail missing "$work/missing.def" read "FileNotFoundError"
expect_fail no_nets "$here/no_nets.def" nets "no NETS section"
expect_fail net_cut_short "$here/net_cut_short.def" nets "line 12: .*(no closing semicolon)"
expect_fail hold_no_net "$here/hold_no_net.def" hold "no output net, first: hold18"
expect_fail hold_no_end "$here/hold_no_end.def" hold "reach no end pin, first: hold18"
expect_fail setup_undriven "$here/setup_undriven.def" setup "rebuffer5 (net undriven has 0 drivers)"

if [ "$status" -ne 0 ]; then
    echo "CELL CLASSES TEST FAIL"
    exit 1
fi
echo "CELL CLASSES TEST PASS"
