#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : supply bump feed points on the top's M9 straps
# ============================================================================
"""Writes the sign-off feed points of the top's supply bumps.

Run after a change of the top's outline or grid:
    python3 scripts/bump_sources.py --def build/top/final.def \
        --out signoff/fecrx.power.toml
The output is generated; edit this script or its arguments, not the file.
"""

import argparse
import re
import sys


def straps(def_path, layer):
    """Vertical straps on the layer as {net: [(x, y_low, y_high, width)]} in um."""
    found = {}
    net = None
    units = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            head = re.match(r"^\s*- (\S+)", line)
            if head:
                net = head.group(1)
            shape = re.search(r"\b%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer, line)
            if shape and net:
                width, x0, y0, x1, y1 = (int(value) for value in shape.groups())
                if x0 == x1:
                    found.setdefault(net, []).append(
                        (x0 / units, min(y0, y1) / units, max(y0, y1) / units, width / units))
    if units is None:
        sys.exit("bump_sources: no UNITS line in %s" % def_path)
    return found


def die_area(def_path):
    """Die width and height in um."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            area = re.match(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if area and units:
                x0, y0, x1, y1 = (int(value) for value in area.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit("bump_sources: no DIEAREA in %s" % def_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", action="store_true", help="write a Tcl dict for the flow's drop estimate")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch-x", type=float, default=40.0)
    parser.add_argument("--pitch-y", type=float, default=44.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--first-x", type=float, help="first column's centre; default: the pad at the west edge")
    parser.add_argument("--first-y", type=float, help="first row's centre; default: centred on the die")
    parser.add_argument("--nets", default="VDD VSS")
    args = parser.parse_args()

    nets = args.nets.split()
    found = straps(args.def_path, args.layer)
    for net in nets:
        if not found.get(net):
            sys.exit("bump_sources: no %s straps of %s in %s" % (args.layer, net, args.def_path))

    # The array starts at the west edge, where the SRAM row starts, and is
    # centred across the die, with every pad inside it.
    width, height = die_area(args.def_path)
    rows = int((height - args.pad) // args.pitch_y) + 1
    first_x = args.first_x if args.first_x is not None else args.pad / 2.0
    first_y = args.first_y if args.first_y is not None else (height - (rows - 1) * args.pitch_y) / 2.0
    columns = int((width - args.pad / 2.0 - first_x) // args.pitch_x) + 1
    rows = int((height - args.pad / 2.0 - first_y) // args.pitch_y) + 1
    offsets = (-0.375 * args.pad, 0.0, 0.375 * args.pad)

    # Each pad feeds every strap of its rail that lies wholly under it.
    sources = {net: [] for net in nets}
    sites = {net: 0 for net in nets}
    for row in range(rows):
        y = first_y + row * args.pitch_y
        for column in range(columns):
            net = nets[(row + column) % len(nets)]
            x = first_x + column * args.pitch_x
            points = []
            for strap_x, low, high, strap_width in found[net]:
                if abs(strap_x - x) > (args.pad - strap_width) / 2.0:
                    continue
                points.extend((args.layer, round(strap_x, 3), round(y + offset, 3))
                              for offset in offsets if low <= y + offset <= high)
            if not points:
                continue
            sites[net] += 1
            sources[net].extend(points)

    with open(args.out, "w") as out:
        if args.tcl:
            out.write("set sources [dict create]\n")
            for net in nets:
                entries = " ".join("{%s %.3f %.3f}" % point for point in sources[net])
                out.write("dict set sources %s [list %s]\n" % (net, entries))
        else:
            out.write("# " + "=" * 76 + "\n")
            out.write("# %s : supply bump feed points of the top\n" % args.out.split("/")[-1])
            out.write("# " + "=" * 76 + "\n\n")
            out.write("# Generated by scripts/bump_sources.py from the top's M9 straps:\n")
            out.write("# bumps at %.0f um by %.0f um, rails in a checkerboard, %.0f um pads,\n"
                      % (args.pitch_x, args.pitch_y, args.pad))
            out.write("# fed on every strap of the pad's rail that lies under the pad.\n\n")
            out.write("[power]\n")
            for net in nets:
                entries = ", ".join('["%s", %.3f, %.3f]' % point for point in sources[net])
                out.write("sources.%s = [%s]\n" % (net, entries))
    for net in nets:
        print("bump_sources: %s %d bumps, %d feed points" % (net, sites[net], len(sources[net])))


if __name__ == "__main__":
    main()
