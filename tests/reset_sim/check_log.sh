#!/bin/sh
# ============================================================================
# check_log.sh : verdict of one reset simulation from its log
# ============================================================================
#
# check_log.sh LOG STATUS LEVEL LABEL
#
# STATUS is the exit status of the simulator run, 124 after a time-out.
set -u

if [ $# -ne 4 ]; then
    echo "usage: check_log.sh LOG STATUS LEVEL LABEL"
    exit 1
fi
log=$1
status=$2
level=$3
label=$4
name="reset_sim $level $label"

fail() {
    echo "$name: FAIL ($1)"
    exit 1
}

if [ ! -s "$log" ]; then
    fail "no log at $log"
fi

grep '^UNKNOWN ' "$log"

case $status in
    124|137)
        tail -5 "$log"
        fail "time-out"
        ;;
esac

results=$(grep -c "^RESULT $level $label: " "$log")
if [ "$results" -ne 1 ]; then
    tail -10 "$log"
    fail "$results result lines for $level $label in $log"
fi

result=$(grep "^RESULT $level $label: " "$log")
unknowns=$(printf '%s\n' "$result" | sed -n 's/.*, \([0-9][0-9]*\) unknowns$/\1/p')
if [ -z "$unknowns" ]; then
    fail "unparsed result line: $result"
fi

echo "$result"
if [ "$unknowns" -ne 0 ]; then
    fail "$unknowns unknown samples at the outputs"
fi

# A clean result line does not outweigh an error or a crash after it
if [ "$status" -ne 0 ]; then
    tail -10 "$log"
    fail "simulator exit status $status"
fi

echo "$name: PASS"
