#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Targets by level
# ------------------------------------------------------------------------------

LANE_PREFIXES = ("rxclk_", "rx_rst_n_", "rx_data_")

LEVELS = {
    "partition": {
        "utilization": 0.58,
        "signal_layers": ("M1", "M6"),
        "supply_layers": ("M1", "M6"),
        "lanes": 9,
        "north": ("col_", "lane_", "reg_", "core_clk", "core_rst_n", "tck", "scan_"),
        "south": LANE_PREFIXES,
    },
    "top": {
        "utilization": 0.54,
        "signal_layers": ("M1", "M7"),
        "supply_layers": ("M1", "M9"),
        "lanes": 36,
        "north": ("beat_", "credit_", "cfg_", "core_clk", "core_rst_n", "tck", "scan_"),
        "south": LANE_PREFIXES,
    },
}

# Utilization may stray this far from the target, in points, because the
# outline is rounded to whole rows and ports gain buffers before placement.
# The macro placer moves each block by less than a routing track so that its
# pins lie on the tracks, so the partition row may stop that far short of
# the die's edges.
TRACK_PITCH = 0.048

UTILIZATION_TOLERANCE = 2.0

# Keep-out edges are snapped to sites and rows.
SNAP_TOLERANCE = 0.3

# A lane pin at the top stands within this distance of the partition pin that
# it feeds, in um.
LANE_PIN_TOLERANCE = 1.0

# An SRAM's x is snapped down to the site grid from the place that the row's
# rule gives, so its centre may stand one site west of it. The 0.1 um on top
# covers the rounding of pin centres to database units.
SITE_WIDTH = 0.054
SRAM_LANE_TOLERANCE = 0.1 + SITE_WIDTH

NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Scan path through a cell: pin entered, pin left
SCAN_STEPS = (
    (re.compile(r"^SDF"), "SI", ("QN", "Q")),
    (re.compile(r"^(DLL|DHL)"), "D", ("Q",)),
    (re.compile(r"^(BUF|HB|INV)"), "A", ("Y",)),
)


def layer_index(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set NAME VALUE' lines and the routing layers of a settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^set\s+(\w+)\s+(\S+)$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r"^set_routing_layers\s+.*-signal\s+([^$\s]\S*)", line)
            if match:
                settings["routing_signal_layers"] = match.group(1)
    if "route_signal_layers" in settings:
        settings.setdefault("routing_signal_layers", settings["route_signal_layers"])
    return settings


def read_lef(paths):
    """Size, class and signal pin boxes of every macro."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    pins[pin.group(1)] = (rect.group(1),) + tuple(float(v) for v in rect.groups()[1:])
            macros[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "placement_blockages": [],
              "special_layers": set(), "wire_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(0) if section else "", re.S | re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section.group(0) if section else "", re.S | re.M):
        body = match.group(3)
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = re.search(r"LAYER\s+(\S+)", body)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(LAYER\s+(\S+)|PLACEMENT)(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(0) if section else "", re.M):
        box = tuple(float(v) / units for v in match.groups()[3:7])
        if match.group(2):
            design["blockages"].append((match.group(2), box))
        else:
            design["placement_blockages"].append(box)

    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(0) if section else ""):
        design["special_layers"].add(match.group(1))

    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(0) if section else "", re.S | re.M):
        body = match.group(2)
        design["nets"][unescape(match.group(1))] = [
            (unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0])]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body):
            design["wire_layers"].add(layer)
    return design


# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

def placed_box(component, macro):
    """Box of a placed component; width and height swap for turned orients."""
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_centre(component, macro, pin):
    """Placed centre of a macro pin for the orients N, FN, S and FS."""
    _, x1, y1, x2, y2 = macro["pins"][pin]
    x, y = (x1 + x2) / 2.0, (y1 + y2) / 2.0
    if component["orient"] in ("FN", "S"):
        x = macro["width"] - x
    if component["orient"] in ("FS", "S"):
        y = macro["height"] - y
    return component["x"] + x, component["y"] + y


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def lane_of(port):
    match = re.match(r"^(?:rxclk|rx_rst_n|rx_data)_(\d+)", port)
    return int(match.group(1)) if match else None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check_settings(report, level, settings):
    target = LEVELS[level]
    utilization = float(settings.get("floorplan_utilization", "nan"))
    report.result("settings/utilization", abs(utilization - target["utilization"]) < 1e-9,
                  f"flow target {utilization:.2f}, plan {target['utilization']:.2f}")
    low, high = settings.get("routing_signal_layers", "?-?").split("-")
    allowed = [layer_index(layer) for layer in target["signal_layers"]]
    passed = None not in (layer_index(low), layer_index(high)) and \
        allowed[0] <= layer_index(low) <= layer_index(high) <= allowed[1]
    report.result("settings/routing_layers", passed,
                  f"signal {low}-{high}, allowed {'-'.join(target['signal_layers'])}")


def check_layers(report, level, design):
    target = LEVELS[level]
    signal_top = layer_index(target["signal_layers"][1])
    supply_top = layer_index(target["supply_layers"][1])
    wrong = sorted(layer for layer in design["wire_layers"] if layer_index(layer) > signal_top)
    wrong += sorted(f"{name}@{pin['layer']}" for name, pin in design["pins"].items()
                    if pin["layer"] and layer_index(pin["layer"]) and layer_index(pin["layer"]) > signal_top)
    report.result("layers/signal", not wrong, "above " + target["signal_layers"][1] + ": " + (", ".join(wrong[:5]) or "none"))
    wrong = sorted(layer for layer in design["special_layers"] if layer_index(layer) > supply_top)
    report.result("layers/supply", not wrong, "above " + target["supply_layers"][1] + ": " + (", ".join(wrong) or "none"))


def check_pins(report, level, design):
    target = LEVELS[level]
    die = design["die"]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["y"] is None:
            wrong.append(f"{name} unplaced")
            continue
        if name.startswith(target["north"]):
            side_ok = abs(pin["y"] - die[3]) < SNAP_TOLERANCE
        elif name.startswith(target["south"]):
            side_ok = abs(pin["y"] - die[1]) < SNAP_TOLERANCE
        else:
            side_ok = False
        if not side_ok:
            wrong.append(name)
    report.result("pins/sides", not wrong, f"{len(design['pins'])} pins, misplaced: " + (", ".join(wrong[:5]) or "none"))

    # PHY lane order: each lane's pins lie west of the next lane's
    spans = {}
    for name, pin in design["pins"].items():
        lane = lane_of(name)
        if lane is not None and pin["x"] is not None:
            low, high = spans.get(lane, (pin["x"], pin["x"]))
            spans[lane] = (min(low, pin["x"]), max(high, pin["x"]))
    lanes = sorted(spans)
    out_of_order = [f"{a}/{b}" for a, b in zip(lanes, lanes[1:]) if spans[a][1] >= spans[b][0]]
    complete = lanes == list(range(target["lanes"]))
    report.result("pins/lane_order", complete and not out_of_order,
                  f"{len(lanes)} lanes of {target['lanes']}, overlapping or reversed: " + (", ".join(out_of_order[:5]) or "none"))


def check_partition_level(report, design, macros, settings):
    die = design["die"]
    core = [c for c in design["components"].values() if macros.get(c["master"], {}).get("class") == "CORE"
            and not NOT_COUNTED.match(c["master"])]
    area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"] for c in core)
    margin = float(settings.get("floorplan_margin", "0"))
    basis = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    utilization = 100.0 * area / basis
    target = 100.0 * LEVELS["partition"]["utilization"]
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of {basis:.0f} um2, target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.result("outline/aspect", abs(aspect - 1.5) <= 0.1, f"width over height {aspect:.2f}, plan 1.5")


def check_top_level(report, design, macros, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    partition_master = settings.get("floorplan_partition", "fecrx_lanes")
    sram_master = settings.get("sram_master", "fakeregfile_32x46")

    # Partition row along the south edge, lane 0 at the west
    partitions = {}
    for name, component in components.items():
        match = re.search(r"(\d+)$", name)
        if component["master"] == partition_master and match:
            partitions[int(match.group(1))] = (name, component, placed_box(component, macros[partition_master]))
    ok = sorted(partitions) == [0, 1, 2, 3]
    detail = f"{len(partitions)} partitions"
    if ok:
        boxes = [partitions[index][2] for index in range(4)]
        band = boxes[0][1] - die[1]
        channels = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
        ok = all(abs(box[1] - boxes[0][1]) < 1e-3 for box in boxes) and 1.0 <= band <= 2.0 \
            and all(0 <= channel <= 12.0 + 1e-3 for channel in channels) \
            and abs(boxes[0][0] - die[0]) < TRACK_PITCH and abs(boxes[3][2] - die[2]) < TRACK_PITCH
        detail += f", band {band:.2f} um, channels " + " ".join(f"{c:.3f}" for c in channels) + " um"
    report.result("partitions/row", ok, detail)
    if not ok:
        return
    row_top = max(box[3] for _, _, box in partitions.values())

    # PLL keep-out on every metal, clear of the partition row
    width_share = float(settings.get("keepout_width_share", "0.125"))
    height_share = float(settings.get("keepout_height_share", "0.25"))
    expected = (die[2] - width * width_share, die[3] - height * height_share, die[2], die[3])
    def covers(box):
        return all(abs(box[i] - expected[i]) <= SNAP_TOLERANCE for i in range(4))
    covered = {layer for layer, box in design["blockages"] if covers(box)}
    missing = [f"M{index}" for index in range(1, 10) if f"M{index}" not in covered]
    placement = any(covers(box) for box in design["placement_blockages"])
    report.result("keepout/layers", not missing and placement,
                  "routing blockage missing on: " + (", ".join(missing) or "none") +
                  f", placement blockage {'present' if placement else 'missing'}")
    keepout = next((box for layer, box in design["blockages"] if covers(box)), expected)
    clearance = keepout[1] - row_top
    minimum = float(settings.get("keepout_clearance", "5.0"))
    report.result("keepout/clearance", clearance >= minimum - 1e-6,
                  f"{clearance:.2f} um above the partition row, at least {minimum:.1f}")
    intruders = [name for name, component in components.items()
                 if component["x"] is not None and component["master"] in macros
                 and overlaps(placed_box(component, macros[component["master"]]), keepout)]
    intruders += [name for name, pin in design["pins"].items()
                  if pin["x"] is not None and keepout[0] < pin["x"] < keepout[2] and keepout[1] < pin["y"] <= keepout[3]]
    report.result("keepout/empty", not intruders, "cells or pins inside: " + (", ".join(intruders[:5]) or "none"))

    # Utilization over the core above the partition row, less the keep-out
    cells = [c for c in components.values() if macros.get(c["master"], {}).get("class") == "CORE"
             and not NOT_COUNTED.match(c["master"])]
    cell_area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"] for c in cells)
    srams = {name: c for name, c in components.items() if c["master"] == sram_master}
    sram_area = len(srams) * macros[sram_master]["width"] * macros[sram_master]["height"]
    basis = width * (die[3] - row_top) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    utilization = 100.0 * (cell_area + sram_area) / basis
    target = 100.0 * LEVELS["top"]["utilization"]
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% ({cell_area:.0f} + {sram_area:.0f} um2 over {basis:.0f} um2), "
                  f"target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")

    # SRAM row: lane order, one row, clear of the keep-out
    by_lane = {}
    for name, component in srams.items():
        match = re.search(r"lane[^0-9]{0,3}(\d+)", name)
        if match:
            by_lane[int(match.group(1))] = (name, component)
    ok = sorted(by_lane) == list(range(36))
    report.result("srams/count", ok, f"{len(by_lane)} SRAMs with a lane number, 36 expected")
    if not ok:
        return
    sram = macros[sram_master]
    halo = float(settings["sram_halo"])
    sram_clearance = float(settings["sram_keepout_clearance"])
    pitch_min = float(settings["sram_pitch_min"])
    boxes = [placed_box(by_lane[lane][1], sram) for lane in range(36)]
    grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]
    in_order = all(a[2] + 2 * halo <= b[0] + 1e-6 for a, b in zip(boxes, boxes[1:]))
    one_row = all(abs(box[1] - boxes[0][1]) < 1e-3 for box in boxes) and boxes[0][1] >= row_top
    east_gap = keepout[0] - grown[-1][2]
    clear = not any(overlaps(box, keepout) for box in grown) and east_gap >= sram_clearance - 1e-6
    report.result("srams/row", in_order and one_row and clear,
                  f"lane order and halos {'kept' if in_order else 'broken'}, one row above the partitions "
                  f"{'yes' if one_row else 'no'}, east end's halo {east_gap:.2f} um west of the keep-out, "
                  f"at least {sram_clearance:.1f}")

    # Each SRAM where the row's rule puts it: centred over its own lane's
    # column pins, unless the keep-out, or its east neighbour at the least
    # pitch, moves it west.
    partition_lef = macros[partition_master]
    natural = {}
    wrong = []
    for lane in range(36):
        _, partition, _ = partitions[lane // 9]
        pin_xs = [pin_centre(partition, partition_lef, pin)[0] for pin in partition_lef["pins"]
                  if re.match(rf"^(col|lane)_\w+_{lane % 9}(\[|$)", pin)]
        if not pin_xs:
            wrong.append(f"{lane}:?")
            continue
        natural[lane] = (min(pin_xs) + max(pin_xs)) / 2.0 - sram["width"] / 2.0
    missing = bool(wrong)
    if not missing:
        expected = {}
        next_west, next_gap = float("inf"), 0.0
        east_limit = keepout[0] - sram_clearance - halo - sram["width"]
        for lane in reversed(range(36)):
            x = min(natural[lane], east_limit, next_west - next_gap)
            expected[lane] = x
            moved = x < natural[lane] - SRAM_LANE_TOLERANCE
            next_west, next_gap = x, (pitch_min if moved else sram["width"] + 2 * halo)
    worst, worst_lane, moved = 0.0, None, []
    for lane in range(36):
        if missing:
            break
        offset = boxes[lane][0] - expected[lane]
        if worst_lane is None or abs(offset) > abs(worst):
            worst, worst_lane = offset, lane
        if abs(offset) > SRAM_LANE_TOLERANCE:
            wrong.append(str(lane))
        if expected[lane] < natural[lane] - SRAM_LANE_TOLERANCE:
            moved.append(lane)
    report.result("srams/over_lane", not wrong,
                  f"worst offset from the rule's place {worst:+.3f} um (lane {worst_lane}), at most "
                  f"{SRAM_LANE_TOLERANCE:.3f}; {36 - len(moved)} over their column pins, "
                  + (f"lanes {moved[0]} to {moved[-1]} moved west; " if moved else "")
                  + "lanes away from their place: "
                  + (", ".join(wrong[:5]) + f" ({len(wrong)} of 36)" if wrong else "none"))

    # One orientation for the row, pins facing east
    pin_xs = [pin[1] + pin[3] for pin in sram["pins"].values()]
    pins_west_in_r0 = sum(pin_xs) / (2.0 * len(pin_xs)) < sram["width"] / 2.0
    orients = {by_lane[lane][1]["orient"] for lane in range(36)}
    facing = None
    if len(orients) == 1 and orients <= {"N", "FN", "S", "FS"}:
        mirrored = next(iter(orients)) in ("FN", "S")
        facing = "east" if pins_west_in_r0 == mirrored else "west"
    report.result("srams/orientation", facing == "east",
                  f"orients {' '.join(sorted(orients))}, pins face {facing or 'both ways'}, east wanted")

    # Lane pins under the partition pins that they feed
    far = []
    for name, pin in design["pins"].items():
        lane = lane_of(name)
        if lane is None:
            continue
        inner = re.sub(r"_(\d+)(\[|$)", lambda m: f"_{lane % 9}{m.group(2)}", name, count=1)
        _, partition, _ = partitions[lane // 9]
        if inner not in partition_lef["pins"]:
            far.append(f"{name}:?")
            continue
        if abs(pin_centre(partition, partition_lef, inner)[0] - pin["x"]) > LANE_PIN_TOLERANCE:
            far.append(name)
    report.result("pins/lane_alignment", not far,
                  f"farther than {LANE_PIN_TOLERANCE} um from the partition pin: " + (", ".join(far[:5]) or "none"))

    # Beat bits of lane n above lane n's SRAM, within the row's least pitch
    pitch = pitch_min
    far = []
    for name, pin in design["pins"].items():
        match = re.match(r"^beat_data\[(\d+)\]$", name)
        if match:
            lane = int(match.group(1)) // 16
            centre = (boxes[lane][0] + boxes[lane][2]) / 2.0
            if abs(pin["x"] - centre) > pitch:
                far.append(name)
    report.result("pins/beat_columns", not far,
                  f"pitch {pitch:.2f} um, beat bits away from their lane: " + (", ".join(far[:5]) or "none"))


def check_scan(report, design, stitched):
    pins = design["pins"]
    if "scan_in" not in pins or "scan_out" not in pins:
        report.result("scan/ports", False, "scan_in or scan_out missing")
        return
    if not stitched:
        report.result("scan/ports", True, "scan_in and scan_out present, chain not yet stitched")
        return
    components = design["components"]
    by_net = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            by_net.setdefault((instance, pin), net)
    members = design["nets"]

    def scan_entry(net):
        """The chain's next cell on a net, with the net that it drives."""
        for instance, pin in members.get(net, []):
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if pin == "scan_in" and (instance, "scan_out") in by_net:
                return master, by_net[(instance, "scan_out")]
            for pattern, enter, leave in SCAN_STEPS[:2]:
                if pattern.match(master) and pin == enter:
                    outputs = [by_net[(instance, out)] for out in leave if (instance, out) in by_net]
                    if outputs:
                        return master, outputs[0]
        return None, None

    def through_buffers(net, depth=16):
        """A net behind repair buffers that holds the chain's next cell."""
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for instance, pin in members.get(current, []):
                    master = components.get(instance, {}).get("master", "")
                    if SCAN_STEPS[2][0].match(master) and pin == SCAN_STEPS[2][1] and (instance, "Y") in by_net:
                        following.append(by_net[(instance, "Y")])
            for candidate in following:
                if ("PIN", "scan_out") in members.get(candidate, []) or scan_entry(candidate)[0]:
                    return candidate
            frontier = following
        return None

    net = pins["scan_in"]["net"]
    visited = set()
    flops = 0
    reached = False
    while net and net not in visited:
        visited.add(net)
        if ("PIN", "scan_out") in members.get(net, []):
            reached = True
            break
        master, following = scan_entry(net)
        if master is None:
            following = through_buffers(net)
        elif master.startswith("SDF"):
            flops += 1
        net = following
    scan_flops = sum(1 for c in components.values() if c["master"].startswith("SDF"))
    report.result("scan/chain", reached and flops == scan_flops,
                  f"scan_in {'reaches' if reached else 'does not reach'} scan_out through {flops} of {scan_flops} scan flops")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stitched", action="store_true", help="the scan chain must run from scan_in to scan_out")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        check_settings(report, args.level, settings)
        check_layers(report, args.level, design)
        check_pins(report, args.level, design)
        if args.level == "top":
            check_top_level(report, design, macros, settings)
        else:
            check_partition_level(report, design, macros, settings)
        check_scan(report, design, args.stitched)
    except (OSError, KeyError, AttributeError, ValueError, ZeroDivisionError) as error:
        report.result("run", False, f"{type(error).__name__}: {error}")

    print(f"check_floorplan {args.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
