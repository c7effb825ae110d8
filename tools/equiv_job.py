#!/usr/bin/env python3
# ==============================================================================
# equiv_job.py : fills the equivalence job template
# ==============================================================================

import os
import sys

template, top, wall, clocks, libs = sys.argv[1:6]

fields = {
    "@TOP@": top,
    "@WALL@": wall,
    "@THREADS@": os.environ.get("THREADS", "4"),
    "@CLOCKS@": ", ".join(f"'{clock}'" for clock in clocks.split()),
    "@LIBS@": ", ".join(f"'{lib}'" for lib in libs.split()),
}

with open(template) as source:
    text = source.read()
for key, value in fields.items():
    text = text.replace(key, value)
sys.stdout.write(text)
