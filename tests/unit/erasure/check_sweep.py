#!/usr/bin/env python3
# ==============================================================================
# check_sweep.py : totals and verdict of the erasure sweep
# ==============================================================================

import argparse
import itertools
import os
import re
import sys

LANES = 36

# Unknown-symbol cases per erasure count, as the bench runs them
CASES = {0: 4, 1: 3, 2: 3, 3: 2, 4: 2}

RANGE_LINE = re.compile(r"^range (\d+) (\d+)$")
ERASED_LINE = re.compile(r"^erased (\d) sets (\d+) codewords (\d+) settled (\d+) poisoned_reads (\d+)$")
CASE_LINE = re.compile(r"^case f (\d) e (\d) codewords (\d+) flagged (\d+) miscorrected (\d+)$")
SOLVE_LINE = re.compile(r"^longest solve (\d+) edges, (\d+) edges in all$")
VERDICT_LINE = re.compile(r"^SWEEP (PASS|FAIL)\b")


def set_sizes():
    sizes = []
    for size in range(1, 5):
        sizes.extend([size] * sum(1 for _ in itertools.combinations(range(LANES), size)))
    return sizes


def read_shard(path, problems):
    shard = {"path": path, "erased": {}, "cases": {}, "range": None, "verdict": None,
             "errors": 0, "solve": None}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: cannot be read ({error.strerror})")
        return None

    for line in lines:
        if line.startswith("ERROR"):
            shard["errors"] += 1
        elif match := RANGE_LINE.match(line):
            if shard["range"] is not None:
                problems.append(f"{path}: two range lines")
            shard["range"] = (int(match.group(1)), int(match.group(2)))
        elif match := ERASED_LINE.match(line):
            shard["erased"][int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif match := CASE_LINE.match(line):
            shard["cases"][(int(match.group(1)), int(match.group(2)))] = [int(value) for value in match.groups()[2:]]
        elif match := SOLVE_LINE.match(line):
            shard["solve"] = int(match.group(1))
        elif match := VERDICT_LINE.match(line):
            if shard["verdict"] is not None:
                problems.append(f"{path}: two verdicts")
            shard["verdict"] = match.group(1)

    exit_path = os.path.splitext(path)[0] + ".exit"
    try:
        with open(exit_path) as handle:
            status = handle.read().strip()
    except OSError:
        status = "missing"
    if status != "0":
        problems.append(f"{path}: simulator exit status {status}")

    if shard["verdict"] is None:
        problems.append(f"{path}: no verdict")
    elif shard["verdict"] == "FAIL":
        first_error = next((line for line in lines if line.startswith("ERROR")), "no error line")
        problems.append(f"{path}: {next(line for line in lines if VERDICT_LINE.match(line))}, first: {first_error}")
    elif shard["errors"]:
        problems.append(f"{path}: passed with {shard['errors']} error lines")
    if shard["range"] is None:
        problems.append(f"{path}: no range line")
    if sorted(shard["erased"]) != list(range(5)):
        problems.append(f"{path}: erasure counts missing")
    expected_cases = [(f, e) for f in CASES for e in range(CASES[f])]
    if sorted(shard["cases"]) != expected_cases:
        problems.append(f"{path}: case counts missing")
    if shard["solve"] is None:
        problems.append(f"{path}: no solve line")
    return shard


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sets", type=int, required=True, help="sets the shards must cover from set 0")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    problems = []
    shards = [shard for shard in (read_shard(path, problems) for path in arguments.logs) if shard]

    # The ranges must tile the sets from 0 without a gap or an overlap
    ranges = sorted(shard["range"] for shard in shards if shard["range"])
    position = 0
    for first, last in ranges:
        if first != position:
            problems.append(f"sets {position} to {first - 1} not covered" if first > position else f"sets from {first} run twice")
        position = max(position, last)
    if position != arguments.sets:
        problems.append(f"shards end at set {position}, expected {arguments.sets}")

    # Each set of the range committed once, checked by its size
    sizes = set_sizes()
    expected_sets = {f: 0 for f in range(5)}
    expected_sets[0] = len(shards)
    for first, last in ranges:
        for size in sizes[first:last]:
            expected_sets[size] += 1

    totals = {f: [0, 0, 0, 0] for f in range(5)}
    cases = {key: [0, 0, 0] for key in ((f, e) for f in CASES for e in range(CASES[f]))}
    longest_solve = 0
    for shard in shards:
        for f, values in shard["erased"].items():
            totals[f] = [total + value for total, value in zip(totals[f], values)]
        for key, values in shard["cases"].items():
            if key in cases:
                cases[key] = [total + value for total, value in zip(cases[key], values)]
        longest_solve = max(longest_solve, shard["solve"] or 0)

    for f in range(5):
        if totals[f][0] != expected_sets[f]:
            problems.append(f"{totals[f][0]} sets of {f} erased lanes checked, expected {expected_sets[f]}")

    # Every case of the decoder's limits reached for each erasure count swept
    for (f, e), (codewords, flagged, _) in cases.items():
        if expected_sets[f] == 0:
            continue
        if codewords == 0:
            problems.append(f"case f {f} e {e} not reached")
        if 2 * e + f <= 4 and flagged:
            problems.append(f"case f {f} e {e} flagged {flagged} correctable codewords")
        if (f, e) in ((1, 2), (3, 1)) and flagged != codewords:
            problems.append(f"case f {f} e {e} flagged {flagged} of {codewords}")

    print(f"{'Erased':>6} {'Sets':>8} {'Codewords':>11} {'Settled':>10} {'Poisoned reads':>15}")
    for f in range(5):
        sets, codewords, settled, poisoned = totals[f]
        print(f"{f:>6} {sets:>8} {codewords:>11} {settled:>10} {poisoned:>15}")
    print()
    print(f"{'f':>3} {'e':>3} {'Codewords':>11} {'Flagged':>10} {'Miscorrected':>13}")
    for (f, e), (codewords, flagged, wrong) in cases.items():
        print(f"{f:>3} {e:>3} {codewords:>11} {flagged:>10} {wrong:>13}")
    print()
    print(f"longest solve {longest_solve} edges")

    swept = sum(totals[f][0] for f in range(1, 5))
    checked = sum(totals[f][1] for f in range(5))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"ERASURE SWEEP FAIL ({len(problems)} problems)")
        return 1
    print(f"ERASURE SWEEP PASS ({swept} sets, {checked} codewords)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
