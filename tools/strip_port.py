#!/usr/bin/env python3
# ==============================================================================
# strip_port.py : netlist copy without one output port
# ==============================================================================

# The equivalence check compares the netlist with a reference that lacks the
# scan output; the port becomes an inner wire of the copy.

import re
import sys

port, source, target = sys.argv[1:4]

with open(source) as netlist:
    text = netlist.read()

header_end = text.index(";", text.index("module "))
header = text[:header_end]
header, count = re.subn(r",\s*" + re.escape(port) + r"\s*(?=[,)])", "", header)
if count == 0:
    header, count = re.subn(r"\(\s*" + re.escape(port) + r"\s*,", "(", header)
if count != 1:
    sys.exit(f"strip_port: {port} found {count} times in the port list")

body = text[header_end:]
body, count = re.subn(r"\boutput\s+" + re.escape(port) + r"\s*;", f"wire {port};", body, count=1)
if count != 1:
    sys.exit(f"strip_port: no output declaration of {port}")

with open(target, "w") as netlist:
    netlist.write(header + body)
