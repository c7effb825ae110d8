#!/bin/sh
# ==============================================================================
# check_layout_log.sh : fails a layout step on unmatched constraint objects
# ==============================================================================

log="$1"
if [ ! -s "$log" ]; then
    echo "check_layout_log: no log $log" >&2
    exit 1
fi

# The router reads an SDC name that matches nothing as a warning only.
if grep -E "STA-(0336|0337|0338|0339|0340|0341|0342|0343|0349|0350|0351)|not found" "$log"; then
    echo "check_layout_log: $log names constraint objects that match nothing" >&2
    exit 1
fi
