#!/usr/bin/env python3
# ============================================================================
# latency_report.py : read-to-output latency and throughput of the bench
# ============================================================================

import argparse
import json
import os
import re
import sys

BEAT_LINE = re.compile(r"^LATENCY beat (\d+) read_to_output_cycles (-?\d+)$")
WINDOW_LINE = re.compile(r"^LATENCY window (\d+) beats, (\d+) measured, maximum (-?\d+) read_to_output_cycles$")
GBPS_LINE = re.compile(r"^FIGURE gbps (\d+(?:\.\d+)?)$")


def load_design(path):
    with open(path) as handle:
        return json.load(handle)


def list_files(arguments):
    design = load_design(arguments.design)
    files = arguments.before + design["files"] + design["bench"]["files"] + arguments.after
    print("\n".join(files))


def run_plusargs(arguments):
    design = load_design(arguments.design)
    for entry in design["bench"]["plusargs"]:
        if f"+test={arguments.test}" in entry.split():
            print(entry)
            return

    # Runs that the sign-off bench leaves out carry their seed here
    for entry in arguments.seeds:
        name, _, seed = entry.partition("=")
        if name == arguments.test:
            if not seed.isdigit():
                sys.exit(f"latency: run {name} has no numeric seed: {entry}")
            print(f"+test={name} +seed={seed}")
            return
    sys.exit(f"latency: no bench run +test={arguments.test} in {arguments.design} and no seed for it")


def read_log(path):
    """Returns (maximum latency, beats, throughput) of one run, or a list of faults."""
    faults = []
    beats = {}
    windows = []
    gbps = []
    passed = False
    failed = False
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        return None, [f"{path}: {error.strerror}"]

    for number, line in enumerate(lines, 1):
        if line.startswith("LATENCY beat"):
            match = BEAT_LINE.match(line)
            if not match:
                faults.append(f"{path}:{number}: unparsed line: {line}")
                continue
            beat = int(match.group(1))
            if beat in beats:
                faults.append(f"{path}:{number}: beat {beat} measured twice")
            beats[beat] = int(match.group(2))
        elif line.startswith("LATENCY window"):
            match = WINDOW_LINE.match(line)
            if not match:
                faults.append(f"{path}:{number}: unparsed line: {line}")
                continue
            windows.append(tuple(int(group) for group in match.groups()))
        elif line.startswith("FIGURE gbps"):
            match = GBPS_LINE.match(line)
            if not match:
                faults.append(f"{path}:{number}: unparsed line: {line}")
                continue
            gbps.append(float(match.group(1)))
        elif line.strip() == "BENCH PASS":
            passed = True
        elif line.strip() == "BENCH FAIL":
            failed = True

    if not passed or failed:
        faults.append(f"{path}: the run did not end with BENCH PASS")
    if len(windows) != 1:
        faults.append(f"{path}: {len(windows)} latency window lines, expected 1")
    if len(gbps) != 1:
        faults.append(f"{path}: {len(gbps)} throughput lines, expected 1")
    if not beats:
        faults.append(f"{path}: no beat has a measured latency")
    if faults:
        return None, faults

    length, measured, maximum = windows[0]
    if measured != length or len(beats) != length:
        faults.append(f"{path}: {len(beats)} beats measured of a window of {length}")
    if max(beats.values()) != maximum:
        faults.append(f"{path}: the window line gives {maximum} cycles, the beats {max(beats.values())}")
    if min(beats.values()) < 0:
        faults.append(f"{path}: a beat leaves before it is read")
    if faults:
        return None, faults
    return (maximum, length, gbps[0]), []


def check(arguments):
    faults = []
    rows = []
    for path in arguments.logs:
        result, log_faults = read_log(path)
        faults += log_faults
        if result:
            rows.append((path, *result))

    print(f"{'run':<20} {'beats':>6} {'latency_cycles':>15} {'gbps':>9}")
    for path, maximum, length, gbps in rows:
        name = os.path.splitext(os.path.basename(path))[0]
        print(f"{name:<20} {length:>6} {maximum:>15} {gbps:>9.3f}")

    if len(rows) == len(arguments.logs):
        worst_latency = max(row[1] for row in rows)
        worst_gbps = min(row[3] for row in rows)
        print(f"latency {worst_latency} cycles (at most {arguments.max_cycles}), "
              f"throughput {worst_gbps:.3f} Gb/s (at least {arguments.min_gbps:g})")
        if worst_latency > arguments.max_cycles:
            faults.append(f"latency {worst_latency} cycles is over {arguments.max_cycles}")
        if worst_gbps < arguments.min_gbps:
            faults.append(f"throughput {worst_gbps:.3f} Gb/s is under {arguments.min_gbps:g}")

    for fault in faults:
        print(f"FAIL {fault}")
    print("LATENCY FAIL" if faults else "LATENCY PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="simulation file list from the design file")
    files.add_argument("--design", required=True)
    files.add_argument("--before", nargs="*", default=[])
    files.add_argument("--after", nargs="*", default=[])

    plusargs = commands.add_parser("plusargs", help="plusargs of one bench run")
    plusargs.add_argument("--design", required=True)
    plusargs.add_argument("--test", required=True)
    plusargs.add_argument("--seeds", nargs="*", default=[], help="NAME=SEED of runs outside the design file")

    limits = commands.add_parser("check", help="judge the runs' logs")
    limits.add_argument("--max-cycles", type=int, required=True)
    limits.add_argument("--min-gbps", type=float, required=True)
    limits.add_argument("logs", nargs="+")

    arguments = parser.parse_args()
    if arguments.command == "files":
        list_files(arguments)
    elif arguments.command == "plusargs":
        run_plusargs(arguments)
    else:
        sys.exit(check(arguments))


if __name__ == "__main__":
    main()
