#!/usr/bin/env python3
# ============================================================================
# ir_regions.py : worst static drop of the top by region
# ============================================================================
"""Reads the drop analysis' voltage files of both rails and prints the worst
drop of the SRAMs' pins, the partitions' pins and the cells, by height."""

import argparse
import csv
import sys


def drops(path, net, volts):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:3] != ["Instance", "Terminal", "Layer"] or header[-1] != "Voltage":
            sys.exit("ir_regions: %s has no voltage table" % path)
        for row in reader:
            if len(row) != len(header):
                sys.exit("ir_regions: unparsed line in %s: %s" % (path, ",".join(row)))
            voltage = float(row[-1])
            drop = volts - voltage if net == "VDD" else voltage
            rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), drop * 1e3))
    if not rows:
        sys.exit("ir_regions: %s holds no pins" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stem", required=True, help="voltage files are STEM_VDD.csv and STEM_VSS.csv")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--band", type=float, default=10.0)
    args = parser.parse_args()

    print("Static drop estimate at %.3f V, limit %.2f%% (%.2f mV)\n"
          % (args.volts, args.limit_pct, args.volts * args.limit_pct * 10))
    print("%-5s %-24s %9s %7s  %s" % ("net", "region", "drop_mV", "pct", "worst pin"))
    worst = 0.0
    for net in ("VDD", "VSS"):
        rows = drops("%s_%s.csv" % (args.stem, net), net, args.volts)
        regions = {}
        for name, x, y, drop in rows:
            if name.endswith("u_ram"):
                region = "SRAM pins"
            elif name.startswith("u_lanes_"):
                region = "partition pins"
            else:
                low = int(y // args.band) * args.band
                region = "cells, y %3.0f to %3.0f um" % (low, low + args.band)
            if region not in regions or drop > regions[region][0]:
                regions[region] = (drop, name, x, y)
        for region in sorted(regions, key=lambda key: (not key.startswith("SRAM"), not key.startswith("partition"), key)):
            drop, name, x, y = regions[region]
            worst = max(worst, drop)
            print("%-5s %-24s %9.1f %7.2f  %s (%.1f, %.1f)"
                  % (net, region, drop, drop / args.volts / 10, name, x, y))
    print("\nWorst: %.1f mV, %.2f%% of the supply" % (worst, worst / args.volts / 10))


if __name__ == "__main__":
    main()
