#!/usr/bin/env python3
# ==============================================================================
# hold_cells.py : delay per area of the kit's buffers and delay cells
# ==============================================================================

import argparse
import bisect
import gzip
import os
import re
import sys

# ------------------------------------------------------------------------------
# Liberty tables
# ------------------------------------------------------------------------------

CANDIDATES = ("BUFx2", "BUFx3", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
CORNERS = ("FF", "SS")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        raise ValueError(f"no cell {name}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def table(body, kind):
    match = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      r"\s*values\s*\(([^;]+)\);", body)
    if not match:
        raise ValueError(f"no {kind} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise ValueError(f"{kind} table of the wrong shape")
    return slews, loads, rows


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index, (value - low) / (high - low)


def lookup(slews, loads, rows, slew, load):
    row, row_share = interpolate(slews, slew)
    column, column_share = interpolate(loads, load)
    top = rows[row - 1][column - 1] * (1 - column_share) + rows[row - 1][column] * column_share
    bottom = rows[row][column - 1] * (1 - column_share) + rows[row][column] * column_share
    return top * (1 - row_share) + bottom * row_share


def cell_delay(text, name, slew, load):
    body = cell_body(text, name)
    area = float(re.search(r"area\s*:\s*([\d.]+)", body).group(1))
    delays = [lookup(*table(body, kind), slew, load) for kind in ("cell_rise", "cell_fall")]
    return area, sum(delays) / 2


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Delay per area of the buffers that hold repair may use.")
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=1.0, help="load, fF")
    args = parser.parse_args()

    print(f"Delay of one cell at {args.slew:g} ps input slew and {args.load:g} fF load, mean of rise and fall")
    print()
    print(f"{'Cell':<10} {'Vt':<4} {'Area um2':>9} {'FF ps':>7} {'SS ps':>7} {'FF ps/um2':>10} {'SS ps/um2':>10}")
    for vt in ("R", "L"):
        texts = {}
        for corner in CORNERS:
            paths = [name for name in sorted(os.listdir(args.lib_dir))
                     if re.match(rf"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_\d+\.lib(\.gz)?$", name)]
            if len(paths) != 1:
                print(f"FAIL: {len(paths)} INVBUF libraries for {vt}VT at {corner}", file=sys.stderr)
                return 1
            texts[corner] = read_text(f"{args.lib_dir}/{paths[0]}")
        for cell in CANDIDATES:
            name = f"{cell}_ASAP7_75t_{vt}"
            area, fast = cell_delay(texts["FF"], name, args.slew, args.load)
            _, slow = cell_delay(texts["SS"], name, args.slew, args.load)
            print(f"{cell:<10} {vt + 'VT':<4} {area:>9.4f} {fast:>7.1f} {slow:>7.1f} {fast / area:>10.0f} {slow / area:>10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
