#!/usr/bin/env python3
# ==============================================================================
# mutate.py : bad floorplans made from a good placed top DEF
# ==============================================================================

import re
import sys

# Each case breaks one rule and names the check that must fail.
CASES = {
    "keepout_m5": "keepout/layers",
    "sram_flip": "srams/orientation",
    "pin_side": "pins/sides",
    "lane_swap": "pins/lane_order",
    "partition_swap": "partitions/row",
}


def keepout_m5(text):
    return re.sub(r"^\s*- LAYER M5 RECT .*\n", "", text, count=1, flags=re.M)


def sram_flip(text):
    def flip(match):
        orient = {"N": "FN", "FN": "N"}[match.group(2)]
        return match.group(1) + orient + " ;"
    return re.sub(r"^(\s*- \S*lane\\?\[7\\?\]\S*u_ram fakeregfile_32x46 .*?\) )(N|FN) ;", flip, text, count=1, flags=re.M)


def pin_side(text):
    def south(match):
        return match.group(1) + "( " + match.group(2) + " 48 ) N"
    block = re.search(r"- beat_data\\?\[0\\?\] .*?;", text, re.S)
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


def main():
    good, folder = sys.argv[1], sys.argv[2]
    with open(good) as handle:
        text = handle.read()
    for name in CASES:
        mutated = globals()[name](text)
        if mutated == text:
            sys.exit(f"mutate: case {name} changed nothing")
        with open(f"{folder}/{name}.def", "w") as handle:
            handle.write(mutated)
        print(f"{name} {CASES[name]}")


if __name__ == "__main__":
    main()
