#!/usr/bin/env python3
# ==============================================================================
# mutate.py : broken scan chains made from a good netlist
# ==============================================================================
"""Writes one netlist per case into OUT and prints 'case phrase' per line,
where phrase is the part of the tracer's message that the case must raise.

    python3 tests/cases/scan/mutate.py NETLIST CHAIN_RPT OUT
"""

import os
import re
import sys

CASES = {
    "chain_cut": "breaks at net",
    "chain_loop": "loops at net",
    "chain_bypass": "off the chain",
    "foreign_cell": "a cell it may not pass",
    "enable_tied": "from elsewhere than scan_en",
}

# Stage of the scan flop that the cases break, away from both ends
STAGE = 1000

ROW = re.compile(r"^\s*(\d+)\s+([01])\s+(scan flop|lockup latch|buffer|inverter|block)\s+(\S+)\s+(\S+)\s*$")


def read_chain(path):
    with open(path) as handle:
        return [match.groups() for match in map(ROW.match, handle) if match]


def statement(text, name):
    """Span of one instance statement."""
    match = re.search(r"^ *\S+ +" + re.escape(name) + r" *\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"mutate: no instance {name}")
    return match.start(), match.end()


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit(f"mutate: {name} has no pin {pin}")
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    changed = re.sub(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + changed + text[end:]


def main():
    netlist, chain_report, out = sys.argv[1:4]
    with open(netlist) as handle:
        good = handle.read()
    chain = read_chain(chain_report)
    flops = [row for row in chain if row[2] == "scan flop"]
    if len(flops) <= STAGE + 1:
        sys.exit(f"mutate: only {len(flops)} scan flops in {chain_report}")
    first, before, after, last = flops[0][4], flops[STAGE][4], flops[STAGE + 1][4], flops[-1][4]
    later = [row for row in chain[chain.index(flops[STAGE]):] if row[2] == "buffer" and row[3].startswith("BUFx2_")]
    if not later:
        sys.exit("mutate: no BUFx2 buffer on the chain after the chosen flop")
    buffer = later[0][4]

    mutants = {}

    # The flop after the chosen one reads an undriven net
    start, _ = statement(good, after)
    cut = good[:start] + " wire scan_cut;\n" + good[start:]
    mutants["chain_cut"] = set_pin(cut, after, "SI", "scan_cut")

    mutants["chain_loop"] = set_pin(good, first, "SI", pin_net(good, last, "QN"))

    # The next flop takes the chosen flop's own scan input, so the chosen
    # flop falls off the chain.
    mutants["chain_bypass"] = set_pin(good, after, "SI", pin_net(good, before, "SI"))

    # An AND gate with both inputs on the chain still passes the bit
    start, end = statement(good, buffer)
    gate = re.sub(r"^( *)BUFx2_ASAP7_75t_\w+", r"\1AND2x2_ASAP7_75t_R", good[start:end])
    gate = gate.replace(".A(", ".B(" + pin_net(good, buffer, "A") + "),\n    .A(", 1)
    mutants["foreign_cell"] = good[:start] + gate + good[end:]

    mutants["enable_tied"] = set_pin(good, before, "SE", "1'b0")

    os.makedirs(out, exist_ok=True)
    for name, text in mutants.items():
        with open(os.path.join(out, name + ".v"), "w") as handle:
            handle.write(text)
        print(name, CASES[name])


if __name__ == "__main__":
    main()
