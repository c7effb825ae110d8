#!/bin/sh
# ==============================================================================
# mutant.sh : RTL mutants that the latency runs must catch
# ==============================================================================
set -eu

# Each NAME.sed names its source file, its run and the message that the run
# must print, in comment lines at its top
field() {
    sed -n "s/^# $2: //p" "$1"
}

case $1 in
prepare)
    # prepare MUTANT FILE_LIST FOLDER: writes FOLDER/files.f with the mutated
    # source in place of the original and prints the run's name
    mutant=$2
    source=$(field "$mutant" file)
    folder=$4
    mkdir -p "$folder"
    sed -f "$mutant" "$source" >"$folder/$(basename "$source")"
    if cmp -s "$source" "$folder/$(basename "$source")"; then
        echo "$(basename "$mutant" .sed): the mutation changes nothing in $source" >&2
        exit 1
    fi
    if ! grep -qx "$source" "$3"; then
        echo "$(basename "$mutant" .sed): $source is not in $3" >&2
        exit 1
    fi
    sed "s|^$source\$|$folder/$(basename "$source")|" "$3" >"$folder/files.f"
    field "$mutant" run
    ;;
judge)
    # judge MUTANT LOG: the run must fail with the expected message
    mutant=$2
    log=$3
    name=$(basename "$mutant" .sed)
    message=$(field "$mutant" expect)
    if ! grep -qx 'BENCH FAIL' "$log"; then
        echo "$name: the run did not end with BENCH FAIL"
        exit 1
    fi
    if ! grep '^ERROR' "$log" | grep -qF "$message"; then
        echo "$name: no error with \"$message\""
        exit 1
    fi
    echo "$name: $(grep '^ERROR' "$log" | grep -m1 -F "$message")"
    ;;
*)
    echo "usage: mutant.sh prepare MUTANT FILE_LIST FOLDER | judge MUTANT LOG" >&2
    exit 2
    ;;
esac
