#!/usr/bin/env python3
# ==============================================================================
# eco_design.py : sign-off design file of a patched copy
# ==============================================================================

import json
import os
import sys

design_file, copy_dir = sys.argv[1:3]

with open(design_file) as handle:
    design = json.load(handle)


def patched(path):
    copy = os.path.join(copy_dir, path)
    return copy if os.path.exists(copy) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
