#!/usr/bin/env python3
# ============================================================================
# design_files.py : writes design.json and designs/fecrx_lanes.json
# ============================================================================
"""Writes the sign-off design files of both levels from the RTL folders.

Run from the project root after adding or removing an RTL or bench file:
    python3 scripts/design_files.py
The two JSON files are generated; edit this script, not them.
"""

import glob
import json
import sys

LANES_PER_PARTITION = 9
LANES = 36

# Bench runs, each under the bench's own watchdog
BENCH_RUNS = [
    "+test=workload +seed=1",
    "+test=erase_parity +seed=2",
    "+test=erase_boundary +seed=3",
    "+test=errors +seed=4",
    "+test=fifth_mark +seed=5",
    "+test=mark_clear +seed=6",
    "+test=clock_stop +seed=7",
    "+test=skew +seed=8",
    "+test=lane_reset +seed=9",
    "+test=resets +seed=10",
    "+test=collisions +seed=11",
    "+test=lane_slots +seed=12",
]

# Reach inside the design for the latency report and for the writers'
# distances at the pointer load, which the sign-off bench may not do
PROBES = ["tb/fecrx_tb_read_probe.sv", "tb/fecrx_tb_side_probe.sv"]

# The partition's own testbench, a further bench of its sign-off
OWN_BENCHES = ["tb/fecrx_lanes_tb.sv"]


def sources(pattern):
    return sorted(glob.glob(pattern))


def clocks(lanes):
    entries = [{"port": f"rxclk_{lane}", "period_ns": 0.9999, "target_ns": 0.9999} for lane in range(lanes)]
    entries.append({"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941})
    entries.append({"port": "tck", "period_ns": 10.0, "target_ns": 10.0})
    return entries


def lane_resets(lanes):
    return [{"port": f"rx_rst_n_{lane}", "active": "low", "sync": False} for lane in range(lanes)]


def design(top, files, lanes, bench_files, instance, sdc):
    bench = {
        "top": "fecrx_tb",
        "files": bench_files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
    }
    if instance:
        bench["instance"] = instance
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks(lanes),
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": lane_resets(lanes),
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": "model/fecrx_model_pkg.sv",
        "macros": ["fakeregfile_32x46", "fecrx_lanes"] if top == "fecrx" else [],
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": [sdc]},
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    common = sources("rtl/common/*.v")
    lanes = sources("rtl/lanes/*.v")
    top = sources("rtl/top/*.v")
    model = ["model/fecrx_model_pkg.sv"]
    bench = sources("tb/fecrx_tb_pkg.sv") + sorted(set(sources("tb/*.sv")) - set(sources("tb/fecrx_tb_pkg.sv")) - set(sources("tb/fecrx_tb.sv")) - set(PROBES) - set(OWN_BENCHES)) + ["tb/fecrx_tb.sv"]
    macro_models = ["rtl/models/fakeregfile_32x46.v"]
    if not (common and lanes and top and bench):
        sys.exit("design_files: an RTL or bench folder is empty")

    top_design = design("fecrx", common + lanes + top, LANES,
                        macro_models + model + bench, None, "constraints/fecrx.func.sdc")
    lanes_design = design("fecrx_lanes", common + lanes, LANES_PER_PARTITION,
                          top + macro_models + model + bench, "dut.u_lanes_0",
                          "constraints/fecrx_lanes.func.sdc")

    for path, content in (("design.json", top_design), ("designs/fecrx_lanes.json", lanes_design)):
        with open(path, "w") as handle:
            json.dump(content, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
