#!/usr/bin/env python3
# ==============================================================================
# mutate.py : bad floorplans made from a good placed top DEF
# ==============================================================================

import re
import sys

# Each case breaks one rule and names the check that must fail.
CASES = {
    "keepout_m5": ("top", "keepout/layers"),
    "sram_flip": ("top", "srams/orientation"),
    "sram_shift": ("top", "srams/over_lane"),
    "pin_side": ("any", "pins/sides"),
    "lane_swap": ("any", "pins/lane_order"),
    "partition_swap": ("top", "partitions/row"),
    "chain_break": ("stitched", "scan/chain"),
}


def keepout_m5(text):
    return re.sub(r"^\s*- LAYER M5 RECT .*\n", "", text, count=1, flags=re.M)


def sram_flip(text):
    # One SRAM turned against the rest of the row
    def flip(match):
        orient = {"N": "FN", "FN": "N"}[match.group(2)]
        return match.group(1) + orient + " ;"
    return re.sub(r"^(\s*- \S*lane\\?\[7\\?\]\S*u_ram fakeregfile_32x46 .*?\) )(N|FN) ;", flip, text, count=1, flags=re.M)


def sram_shift(text):
    # One SRAM moved 20 um east, off its lane's column pins
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    def shift(match):
        return match.group(1) + str(int(match.group(2)) + 20 * units) + match.group(3)
    return re.sub(r"^(\s*- \S*lane\\?\[7\\?\]\S*u_ram fakeregfile_32x46 .*?\( )(-?\d+)( -?\d+ \))", shift,
                  text, count=1, flags=re.M)


def pin_side(text):
    def south(match):
        return match.group(1) + "( " + match.group(2) + " 48 ) N"
    block = re.search(r"- (beat|col)_data(_0)?\\?\[0\\?\] .*?;", text, re.S)
    moved = re.sub(r"(\+ (?:PLACED|FIXED) )\( (\d+) \d+ \) \w+", south, block.group(0))
    return text.replace(block.group(0), moved)


def lane_swap(text):
    first = re.search(r"- rx_data_3\\?\[0\\?\] .*?;", text, re.S).group(0)
    second = re.search(r"- rx_data_4\\?\[0\\?\] .*?;", text, re.S).group(0)
    at_first = re.search(r"(?:PLACED|FIXED) \( \d+ ", first).group(0)
    at_second = re.search(r"(?:PLACED|FIXED) \( \d+ ", second).group(0)
    text = text.replace(first, first.replace(at_first, at_second))
    return text.replace(second, second.replace(at_second, at_first))


def partition_swap(text):
    first = re.search(r"^\s*- u_lanes_0 fecrx_lanes .*?;", text, re.M).group(0)
    second = re.search(r"^\s*- u_lanes_1 fecrx_lanes .*?;", text, re.M).group(0)
    at_first = re.search(r"\( -?\d+ -?\d+ \)", first).group(0)
    at_second = re.search(r"\( -?\d+ -?\d+ \)", second).group(0)
    text = text.replace(first, first.replace(at_first, at_second))
    return text.replace(second, second.replace(at_second, at_first))


def chain_break(text):
    # The first scan flop's SI leaves the chain for a net of its own.
    match = re.search(r"^(\s*- \S+ .*?)\( (\S+) SI \)", text, re.M)
    text = text.replace(match.group(0), match.group(1), 1)
    return text.replace("\nEND NETS", f"\n    - chain_break_open ( {match.group(2)} SI ) + USE SIGNAL ;\nEND NETS", 1)


def main():
    level, good, folder = sys.argv[1], sys.argv[2], sys.argv[3]
    stitched = len(sys.argv) > 4 and sys.argv[4] == "stitched"
    with open(good) as handle:
        text = handle.read()
    for name, (scope, check) in CASES.items():
        if scope not in ("any", level) and not (scope == "stitched" and stitched):
            continue
        mutated = globals()[name](text)
        if mutated == text:
            sys.exit(f"mutate: case {name} changed nothing")
        with open(f"{folder}/{name}.def", "w") as handle:
            handle.write(mutated)
        print(f"{name} {check}")


if __name__ == "__main__":
    main()
