#!/usr/bin/env python3
# ==============================================================================
# equiv_job.py : fills the equivalence job template
# ==============================================================================

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("template")
parser.add_argument("--top", required=True)
parser.add_argument("--wall", required=True)
parser.add_argument("--threads", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--findings")
args = parser.parse_args()

# Libraries by real path
# The checker runs in the real folder of the job and refuses links, so a path
# relative to the project or through the build link is not found there.
libs = []
for lib in args.libs.split():
    path = os.path.realpath(lib)
    if not os.path.isfile(path):
        sys.exit(f"equiv_job: library {lib} not found")
    libs.append(path)

# Reading of an x of the reference
# The x constants that elaboration writes into unreachable mux arms are met by
# the netlist as they stand. An x that the RTL leaves at a net (an out-of-range
# read, an undriven net, a case pragma) is not: the netlist holds one value
# there, and the check ends without an answer, so such findings let the x of
# the reference take any value.
open_x = []
if args.findings:
    with open(args.findings) as findings:
        for line in findings:
            kind, _, place = line.strip().partition(" ")
            if kind == "x" and not place.startswith("Const "):
                open_x.append(line.strip())
            elif kind in ("undriven", "full_case", "parallel_case"):
                open_x.append(line.strip())
for finding in open_x:
    print(f"equiv_job: {args.top}: reference finding '{finding}', golden_x: dont_care", file=sys.stderr)

fields = {
    "@TOP@": args.top,
    "@WALL@": args.wall,
    "@THREADS@": args.threads,
    "@CLOCKS@": ", ".join(f"'{clock}'" for clock in args.clocks.split()),
    "@LIBS@": ", ".join(f"'{lib}'" for lib in libs),
    "@GOLDEN_X@": "dont_care" if open_x else "free",
}

with open(args.template) as source:
    text = source.read()
for key, value in fields.items():
    text = text.replace(key, value)
sys.stdout.write(text)
