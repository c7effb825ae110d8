#!/usr/bin/env python3
# ============================================================================
# remove_reset.py : lane fault counter without its reset
# ============================================================================
"""Copies fecrx_lane_core.v with the reset of fault_count_q taken out, so
that lane_fault_k stays unknown after the resets have released.

    remove_reset.py SOURCE OUT
"""

import sys

RESET_BRANCH = """            events_q      <= 2'd0;
            fault_count_q <= 8'd0;
            lane_fault    <= 1'b0;
"""
WITHOUT_COUNT = """            events_q      <= 2'd0;
            lane_fault    <= 1'b0;
"""


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as source:
        text = source.read()
    if text.count(RESET_BRANCH) != 1:
        sys.exit(f"remove_reset.py: the fault counter's reset branch is not in {sys.argv[1]}")
    with open(sys.argv[2], "w") as out:
        out.write(text.replace(RESET_BRANCH, WITHOUT_COUNT))


if __name__ == "__main__":
    main()
