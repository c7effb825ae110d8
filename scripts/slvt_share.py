#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : threshold flavour share of cells by level
# ==============================================================================

import argparse
import re
import sys

from check_floorplan import NOT_COUNTED, read_settings

# The kit names a cell's threshold flavour at the end of its name.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM Vt"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_instances(path):
    """Module name and the master of every instance in a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = list(re.finditer(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M))
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
    if not re.search(r"\bendmodule\s*$", text):
        raise NetlistError(f"{path}: no endmodule at the end, the netlist is cut short")
    body = text[text.index(";", modules[0].start()) + 1:text.rindex("endmodule")]

    masters = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
        masters.append(match.group(1))
    return modules[0].group(1), masters


# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

def count_level(path, macros):
    """Cells by flavour, left-out cells and macros of one netlist."""
    module, masters = read_instances(path)
    counts = {name: 0 for name in FLAVOURS.values()}
    left_out = 0
    found_macros = {}
    unknown = set()
    for master in masters:
        if master in macros:
            found_macros[master] = found_macros.get(master, 0) + 1
        elif NOT_COUNTED.match(master):
            left_out += 1
        else:
            match = FLAVOUR.search(master)
            if match:
                counts[FLAVOURS[match.group(1)]] += 1
            else:
                unknown.add(master)
    if unknown:
        raise NetlistError(f"{path}: flavour of {len(unknown)} masters unknown: " + ", ".join(sorted(unknown)[:5]))
    return {"module": module, "counts": counts, "left_out": left_out, "macros": found_macros}


def share(counts):
    cells = sum(counts.values())
    return cells, (100.0 * counts["SLVT"] / cells if cells else float("nan"))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold flavour and holds SLVT to its limit.")
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--settings", required=True, help="settings of the top, naming its partition and SRAM")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"SLVT share of cells, limit {args.limit:g}%", ""]
    failures = []
    try:
        settings = read_settings(args.settings)
        sram = settings["sram_master"]
        expected = int(settings["floorplan_partitions"])
        partition = count_level(args.partition, {sram})
        top = count_level(args.top, {sram, settings["floorplan_partition"]})
    except (OSError, UnicodeDecodeError, KeyError, ValueError, NetlistError) as error:
        failures.append(f"not read: {type(error).__name__}: {error}")
        partition = top = None

    if partition and top:
        instances = top["macros"].get(partition["module"], 0)
        if instances != expected:
            failures.append(f"the top holds {instances} instances of {partition['module']}, {expected} expected")
        block = {name: top["counts"][name] + instances * partition["counts"][name] for name in FLAVOURS.values()}

        lines += [
            f"Partition  {args.partition} ({partition['module']})",
            f"Top        {args.top} ({top['module']})",
            f"Block      the top's own cells and {instances} times the partition's",
            "",
            "Every standard cell is counted. Fill, tap and decap cells are left out because they",
            "hold no logic and would only dilute the share. Hard macros (the SRAMs, and the",
            "partitions in the top) have no flavour and are not counted as cells.",
            "",
            "Cells by flavour:",
            "",
            f"{'Level':<10} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SRAM Vt':>8} {'Cells':>8} {'SLVT %':>8} {'Left out':>9} {'Macros':>7}  Result",
        ]
        levels = (
            ("partition", partition["counts"], partition["left_out"], sum(partition["macros"].values())),
            ("top", top["counts"], top["left_out"], sum(top["macros"].values())),
            ("block", block, top["left_out"] + instances * partition["left_out"],
             sum(top["macros"].values()) - instances + instances * sum(partition["macros"].values())),
        )
        for name, counts, left_out, macro_count in levels:
            cells, percent = share(counts)
            passed = cells > 0 and percent <= args.limit
            if not passed:
                failures.append(f"{name}: {percent:.1f}% SLVT of {cells} cells, limit {args.limit:g}%")
            lines.append(f"{name:<10} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} {counts['SRAM Vt']:>8} "
                         f"{cells:>8} {percent:>8.1f} {left_out:>9} {macro_count:>7}  {'met' if passed else 'missed'}")

    lines.append("")
    lines += failures
    lines.append(f"SLVT share: {'FAIL' if failures else 'PASS'}")
    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
