#!/usr/bin/env python3
# ==============================================================================
# utilization.py : utilization of each level on the plan's basis
# ==============================================================================

import argparse
import re
import sys

import check_floorplan as floorplan


class LayoutError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_layout(path, sites):
    """The design as check_floorplan reads it, and the box of its rows."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise LayoutError(f"{path}: no END DESIGN, the DEF is cut short")
    design = floorplan.read_def(path)
    declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not declared or int(declared.group(1)) != len(design["components"]):
        raise LayoutError(f"{path}: {len(design['components'])} components read, "
                          f"{declared.group(1) if declared else 'none'} declared")

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, columns, rows = match.group(1), int(match.group(2)), int(match.group(3)), \
            int(match.group(4)), int(match.group(5))
        if site not in sites:
            raise LayoutError(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        x, y = x / units, y / units
        boxes.append((x, y, x + columns * width, y + rows * height))
    if not boxes:
        raise LayoutError(f"{path}: no rows")
    design["core"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))
    return design


# ------------------------------------------------------------------------------
# Utilization on the plan's basis
# ------------------------------------------------------------------------------

def cell_area(design, macros):
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    if unknown:
        raise LayoutError("masters in no LEF: " + ", ".join(unknown[:5]))
    cells = [c for c in design["components"].values()
             if macros[c["master"]]["class"] == "CORE" and not floorplan.NOT_COUNTED.match(c["master"])]
    return len(cells), sum(macros[c["master"]]["width"] * macros[c["master"]]["height"] for c in cells)


def partition_basis(design, settings):
    """Core inside the floorplan margin, as the floorplan sizes it."""
    die = design["die"]
    margin = float(settings["floorplan_margin"])
    return 0.0, (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin), "core inside the margin"


def top_basis(design, macros, settings):
    """SRAM area and the core above the partition row, less the PLL keep-out."""
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"].values()
    partition_master = settings.get("floorplan_partition", "fecrx_lanes")
    sram_master = settings.get("sram_master", "fakeregfile_32x46")

    rows = [floorplan.placed_box(c, macros[partition_master]) for c in components if c["master"] == partition_master]
    if not rows:
        raise LayoutError(f"no {partition_master} placed in the top")
    row_top = max(box[3] for box in rows)

    share = (float(settings.get("keepout_width_share", "0.125")), float(settings.get("keepout_height_share", "0.25")))
    expected = (die[2] - width * share[0], die[3] - height * share[1], die[2], die[3])
    found = [box for _, box in design["blockages"]
             if all(abs(box[i] - expected[i]) <= floorplan.SNAP_TOLERANCE for i in range(4))]
    keepout = found[0] if found else expected

    srams = sum(1 for c in components if c["master"] == sram_master)
    sram_area = srams * macros[sram_master]["width"] * macros[sram_master]["height"]
    basis = width * (die[3] - row_top) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    return sram_area, basis, f"core above the partition row ({row_top:.2f} um) less the keep-out, {srams} SRAMs"


def outline(box):
    return f"{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Utilization of each level on the plan's basis.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "STAGE", "DEF", "SETTINGS"),
                        help="level (partition or top), stage (start or final), its DEF and its settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tolerance = floorplan.UTILIZATION_TOLERANCE
    lines = [
        "Utilization on the plan's basis",
        "",
        "Cells are the level's own standard cells without fill, tap and decap cells. The partition's",
        "basis is its core inside the floorplan margin. The top's is the core above the partition row",
        "less the PLL keep-out, and its SRAMs count with its cells. The bound is the specification's",
        f"utilization at start, within the floorplan's tolerance of {tolerance:g} points, and holds for the",
        "placed layout. The final layout, with its clock trees, hold buffers and repairs, is reported",
        "against no bound.",
        "",
        "Levels, with outlines as x1 y1 x2 y2 in um:",
        "",
        f"{'Level':<10} {'Stage':<6} {'DEF':<24} {'Die':<28} {'Core (rows)':<28} {'Cells':>7} {'Cell um2':>9} "
        f"{'SRAM um2':>9} {'Basis um2':>10} {'Util %':>7} {'Bound %':>9}  Result",
    ]
    notes = []
    failures = []
    try:
        macros = floorplan.read_lef(args.lef)
        sites = read_sites(args.lef)
    except (OSError, UnicodeDecodeError) as error:
        macros, sites = None, None
        failures.append(f"LEF not read: {error}")

    for level, stage, def_path, settings_path in args.level if macros is not None else []:
        try:
            if level not in floorplan.LEVELS:
                raise LayoutError(f"unknown level {level}")
            if stage not in ("start", "final"):
                raise LayoutError(f"unknown stage {stage}")
            settings = floorplan.read_settings(settings_path)
            design = read_layout(def_path, sites)
            count, area = cell_area(design, macros)
            if level == "top":
                macro_area, basis, basis_note = top_basis(design, macros, settings)
            else:
                macro_area, basis, basis_note = partition_basis(design, settings)
        except (OSError, UnicodeDecodeError, KeyError, AttributeError, ValueError, ZeroDivisionError,
                LayoutError) as error:
            failures.append(f"{level}: not read: {type(error).__name__}: {error}")
            continue
        utilization = 100.0 * (area + macro_area) / basis
        target = 100.0 * floorplan.LEVELS[level]["utilization"]
        if stage == "start":
            passed = abs(utilization - target) <= tolerance
            if not passed:
                failures.append(f"{level}: {utilization:.1f}% at start against {target:g} +/- {tolerance:g}%")
            bound = f"{target:>5.0f} +/-{tolerance:g}"
            result = "met" if passed else "missed"
        else:
            bound = f"{'none':>9}"
            result = "reported"
        lines.append(f"{level:<10} {stage:<6} {def_path:<24} {outline(design['die']):<28} {outline(design['core']):<28} "
                     f"{count:>7} {area:>9.0f} {macro_area:>9.0f} {basis:>10.0f} {utilization:>7.1f} "
                     f"{bound}  {result}")
        if stage == "start":
            notes.append(f"The {level}'s basis is the {basis_note}.")

    lines += [""] + notes + [""] + failures
    lines.append(f"Utilization: {'FAIL' if failures else 'PASS'}")
    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
