#!/usr/bin/env python3
# ==============================================================================
# cell_classes.py : placed cells of a layout by class
# ==============================================================================

import argparse
import re
import sys

from check_floorplan import read_settings

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

SEQUENTIAL = r"(DFF|SDF|DHL|DLL)"
LOGIC = r"^(?!" + SEQUENTIAL + r"|ICG|TIE|TAPCELL|FILLER|DECAP)"
BUFFER = r"^(BUF|HB)"
BUFFER_OR_INVERTER = r"^(BUF|HB|INV|CKINV)"

# Synthesis names its cells _N_ and its registers after the RTL with a $
# suffix; instantiated cells keep their RTL path. The top's clock mux keeps
# its synthesized name with _ao22 added, where the clock tree step remaps it,
# so it counts as synthesized logic, as the partitions' clock muxes do.
SYNTHESIZED = r"^_\d+_(_ao22)?$|\$|\."

# Names given by the flow's own clock scripts and by the tree builder
CLOCK_TREE = (r"^(clkbuf_\S+|clkload\d+|clk_(core|test)_trunk_\d+"
              r"|(clk|tck)_partition_(head|(west|east|end)_\d+)"
              r"|(core|sram|tck)_delay_\d+|clk_sram_\d+)$")

# Class, master, name. The first rule that matches both wins, and a cell that
# no rule matches fails the report.
RULES = (
    ("fill", r"^FILLER", r"^FILLER_"),
    ("decap", r"^DECAP", r"^(DECAP|FILLER)_"),
    ("taps", r"^TAPCELL", r"^(TAP_|PHY_EDGE_ROW_)"),
    ("ties", r"^TIE(HI|LO)x", r""),
    ("flops", "^" + SEQUENTIAL, SYNTHESIZED + r"|^scan_lockup_\d+$"),
    ("clock", r"^ICG", SYNTHESIZED),
    ("clock", BUFFER_OR_INVERTER, CLOCK_TREE),
    ("hold", BUFFER, r"^hold\d+$"),
    ("setup", BUFFER_OR_INVERTER, r"^(rebuffer|split)\d+$"),
    ("remap", LOGIC, r"^remap\d+$"),
    ("design", BUFFER_OR_INVERTER, r"^(max_length|max_cap|max_fanout|load_slew|wire)\d+$|^scan_enable_\d+$"),
    ("ports", BUFFER, r"^(input|output)\d+$"),
    ("eco", LOGIC, r"^eco\d+_cell\d+$"),
    ("logic", LOGIC, SYNTHESIZED),
)
RULES = tuple((name, re.compile(master), re.compile(instance)) for name, master, instance in RULES)

PLACED_CLASSES = (
    ("logic", "synthesized logic"),
    ("flops", "flops and latches"),
    ("clock", "clock tree buffers and gates"),
    ("hold", "hold buffers"),
    ("setup", "setup repair buffers"),
    ("remap", "setup repair, remapped gates"),
    ("design", "slew, load and length repair buffers"),
    ("ports", "port buffers"),
    ("eco", "functional ECO gates"),
    ("ties", "tie cells"),
)
# Taps, fill and decap hold no logic and stand apart from the placed cells,
# as in the utilization and SLVT reports.
PHYSICAL_CLASSES = (
    ("taps", "tap and row-end cells"),
    ("fill", "fill cells"),
    ("decap", "decap cells"),
)

# Options of a component statement
COMPONENT_OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "HALO",
                     "ROUTEHALO", "EEQMASTER", "PROPERTY", "MASKSHIFT", "GENERATE", "FOREIGN"}

SHOWN_NAMES = 5

# ------------------------------------------------------------------------------
# Hold and setup buffer splits
# ------------------------------------------------------------------------------

# Every buffer and inverter of the kit enters by A and leaves by Y.
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "Y"

# Output pins of the kit's cells. Macros carry no pin directions in the DEF,
# so a macro pin drives a net that no cell output or input port drives.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

SCAN_INPUT = "scan input"
LANE_CAPTURE = "lane data capture"
OTHER_PIN = "other"
HOLD_KINDS = (SCAN_INPUT, LANE_CAPTURE, OTHER_PIN)
MIXED_KINDS = "more than one kind"

SCAN_LOCKUP = re.compile(r"^scan_lockup_\d+$")
LANE_CAPTURE_FLOP = re.compile(r"\bu_align\.data_q\b")

SETUP_KINDS = ("flop output", "full adder", "port", "scan enable and reset ports",
               "macro pin", "clock gate", "other logic")
TEST_PORTS = re.compile(r"^(scan_en|core_rst_n|rx_rst_n_\d+)$")

# Options of a net statement. SUBNET, VPIN and MUSTJOIN bring connections of
# their own and are left out, so a net that has them fails the report.
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "MASK", "STYLE", "TAPER",
               "TAPERRULE", "VIRTUAL", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "XTALK",
               "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL", "FIXEDBUMP", "SHIELDNET"}
NET_HEAD = re.compile(r"^-\s+(\S+)((?:\s*\(\s*[^\s()]+\s+[^\s()]+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(.*)$")
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)")
OPTION = re.compile(r"\+\s*([A-Z]+)")


class LayoutError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


class Layout:
    """Components, ports and nets of a DEF, with what could not be read."""

    def __init__(self):
        self.declared = {}
        self.components = []
        self.unparsed = []
        self.ports = {}
        self.unparsed_pins = []
        self.nets = []
        self.unparsed_nets = []


def statements(lines, path, section):
    """First line and text of each statement of a section, up to its END."""
    parts = []
    start = 0
    for number, line in lines:
        text = line.strip()
        if text.startswith("END") and re.match(rf"^END\s+{section}$", text):
            if parts:
                yield start, " ".join(parts), False
            return
        if not text or text.startswith("#"):
            continue
        if not parts:
            start = number
        parts.append(text)
        if text.endswith(";"):
            yield start, " ".join(parts), True
            parts = []
    raise LayoutError(f"{path}: no END {section}, the DEF is cut short")


def read_components(lines, path, layout):
    for start, statement, closed in statements(lines, path, "COMPONENTS"):
        if not closed:
            layout.unparsed.append(f"line {start}: {statement[:100]} (no closing semicolon)")
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+\S.*?)?)\s*;$", statement)
        options = re.findall(r"\+\s*(\S+)", match.group(3)) if match else []
        if not match or any(option not in COMPONENT_OPTIONS for option in options):
            layout.unparsed.append(f"line {start}: {statement[:100]}")
        else:
            layout.components.append((unescape(match.group(1)), match.group(2)))


def read_pins(lines, path, layout):
    for start, statement, closed in statements(lines, path, "PINS"):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+\S+(.*);$", statement) if closed else None
        if not match:
            layout.unparsed_pins.append(f"line {start}: {statement[:100]}")
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", match.group(2))
        layout.ports[unescape(match.group(1))] = direction.group(1) if direction else None


def add_net(layout, start, head, options):
    match = NET_HEAD.match(head)
    rest = match.group(3)
    options += OPTION.findall(rest)
    if (match.group(1) == "MUSTJOIN" or (rest and rest[0] not in "+;")
            or any(option not in NET_OPTIONS for option in options)):
        layout.unparsed_nets.append(f"line {start}: {head[:100]}")
        return
    connections = []
    for component, pin in CONNECTION.findall(match.group(2)):
        if component == "*":
            layout.unparsed_nets.append(f"line {start}: {head[:100]}")
            return
        connections.append((None if component == "PIN" else unescape(component), unescape(pin)))
    layout.nets.append((unescape(match.group(1)), connections))


def read_nets(lines, path, layout):
    """Connections of every net. The wiring is skipped line by line, since it
    takes most of a routed DEF."""
    head = None
    start = 0
    options = []
    wiring = False
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith("- "):
            if head is not None:
                layout.unparsed_nets.append(f"line {start}: {' '.join(head)[:100]} (no closing semicolon)")
            head, start, options, wiring = [text], number, [], False
        elif text.startswith("END") and re.match(r"^END\s+NETS$", text):
            if head is not None:
                layout.unparsed_nets.append(f"line {start}: {' '.join(head)[:100]} (no closing semicolon)")
            return
        elif head is None:
            layout.unparsed_nets.append(f"line {number}: {text[:100]} (outside a net statement)")
            continue
        elif not wiring and text.startswith("("):
            head.append(text)
        else:
            wiring = True
            if "+" in text:
                options += OPTION.findall(text)
        if text.endswith(";"):
            add_net(layout, start, " ".join(head), options)
            head = None
    raise LayoutError(f"{path}: no END NETS, the DEF is cut short")


SECTION_READERS = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}


def read_layout(path):
    """One pass over a DEF, reading its COMPONENTS, PINS and NETS."""
    layout = Layout()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split(None, 1)
            if not words or words[0] not in SECTION_READERS:
                continue
            section = words[0]
            match = re.match(rf"^{section}\s+(\d+)\s*;$", line.strip())
            if not match:
                raise LayoutError(f"{path}:{number}: {section} header not understood: {line.strip()[:80]}")
            if section in layout.declared:
                raise LayoutError(f"{path}:{number}: a second {section} section")
            layout.declared[section] = int(match.group(1))
            SECTION_READERS[section](lines, path, layout)
    if "COMPONENTS" not in layout.declared:
        raise LayoutError(f"{path}: no COMPONENTS section")
    return layout


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def classify(name, master, macros):
    if master in macros:
        return "macros"
    if not KIT_CELL.search(master):
        return None
    for cell_class, master_pattern, name_pattern in RULES:
        if master_pattern.search(master) and name_pattern.search(name):
            return cell_class
    return None


def family(master):
    return re.sub(r"x[0-9a-z]+$", "", KIT_CELL.sub("", master))


def name_group(name, master):
    """Name with its numbers folded, and the master's family, for the detail."""
    folded = re.sub(r"\d+", "N", name)
    return f"{folded} ({family(master)})"


def count_classes(components, macros):
    counts = {}
    details = {}
    members = {"hold": [], "setup": []}
    unclassified = []
    for name, master in components:
        cell_class = classify(name, master, macros)
        if cell_class is None:
            unclassified.append((name, master))
            continue
        counts[cell_class] = counts.get(cell_class, 0) + 1
        if cell_class in members:
            members[cell_class].append(name)
        if cell_class == "macros":
            key = master
        elif cell_class == "flops":
            key = family(master)
        else:
            key = name_group(name, master)
        group = details.setdefault(cell_class, {})
        group[key] = group.get(key, 0) + 1
    return counts, details, members, unclassified


# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

def index_nets(nets, masters, ports):
    """Net of every cell pin, and the connections that name nothing declared."""
    pin_net = {}
    unknown = []
    for index, (net, connections) in enumerate(nets):
        for component, pin in connections:
            if component is None:
                if pin not in ports:
                    unknown.append(f"port {pin} on {net}")
            elif component not in masters:
                unknown.append(f"{component} on {net}")
            else:
                pin_net[component, pin] = index
    return pin_net, unknown


def drivers(connections, masters, ports, macros):
    """Pins that may drive a net: cell outputs and input ports, else macro pins."""
    driving = []
    macro_pins = []
    for component, pin in connections:
        if component is None:
            if ports.get(pin) == "INPUT":
                driving.append((component, pin))
        elif masters.get(component) in macros:
            macro_pins.append((component, pin))
        elif pin in OUTPUT_PINS:
            driving.append((component, pin))
    return driving or macro_pins


def shown(names):
    return ", ".join(names[:SHOWN_NAMES])


# ------------------------------------------------------------------------------
# Hold buffers by end pin
# ------------------------------------------------------------------------------

def end_kind(component, pin, masters, partition):
    if component is None:
        return SCAN_INPUT if pin == "scan_out" else OTHER_PIN
    master = masters[component]
    if ((pin == "SI" and master.startswith("SDFH")) or (pin == "D" and SCAN_LOCKUP.match(component))
            or (pin == "scan_in" and master == partition)):
        return SCAN_INPUT
    if pin == "D" and LANE_CAPTURE_FLOP.search(component):
        return LANE_CAPTURE
    return OTHER_PIN


def split_hold(buffers, nets, pin_net, masters, partition):
    """Buffers by the kinds of end pin that they reach, and for each kind its
    end pins with the buffers in front of each."""
    hold = set(buffers)
    parent = {}
    ends = {}
    failures = []
    unconnected = []
    for buffer in buffers:
        index = pin_net.get((buffer, BUFFER_OUTPUT))
        if index is None:
            unconnected.append(buffer)
            continue
        ends[buffer] = []
        for component, pin in nets[index][1]:
            if component in hold and pin == BUFFER_INPUT:
                parent[component] = buffer
            elif (component, pin) != (buffer, BUFFER_OUTPUT):
                ends[buffer].append((component, pin))
    if unconnected:
        failures.append(f"FAIL hold: {len(unconnected):,} hold buffers have no output net, first: "
                        f"{shown(unconnected)}")

    # Buffers in front of each buffer, itself included
    depth = {}
    looped = []
    for buffer in buffers:
        path = []
        node = buffer
        while node is not None and node not in depth and node not in path:
            path.append(node)
            node = parent.get(node)
        if node is not None and node not in depth:
            looped += path
            depth.update((member, 0) for member in path)
            continue
        level = depth[node] if node is not None else 0
        for member in reversed(path):
            level += 1
            depth[member] = level
    if looped:
        failures.append(f"FAIL hold: {len(looped):,} hold buffers stand in a loop or behind one, first: "
                        f"{shown(looped)}")

    # Kinds reached, handed back from the deepest buffer up
    reached = {buffer: set() for buffer in buffers}
    end_pins = {kind: {} for kind in HOLD_KINDS}
    for buffer, pins in ends.items():
        for component, pin in pins:
            kind = end_kind(component, pin, masters, partition)
            reached[buffer].add(kind)
            end_pins[kind][component, pin] = depth[buffer]
    for buffer in sorted(depth, key=depth.get, reverse=True):
        if depth[buffer] > 1:
            reached[parent[buffer]] |= reached[buffer]

    buffer_counts = dict.fromkeys(HOLD_KINDS + (MIXED_KINDS,), 0)
    endless = []
    for buffer in ends:
        if len(reached[buffer]) == 1:
            buffer_counts[next(iter(reached[buffer]))] += 1
        elif reached[buffer]:
            buffer_counts[MIXED_KINDS] += 1
        else:
            endless.append(buffer)
    if endless:
        failures.append(f"FAIL hold: {len(endless):,} hold buffers reach no end pin, first: {shown(endless)}")
    return buffer_counts, end_pins, failures


# ------------------------------------------------------------------------------
# Setup repair buffers by driver
# ------------------------------------------------------------------------------

def driver_kind(component, pin, masters, macros):
    if component is None:
        return "scan enable and reset ports" if TEST_PORTS.match(pin) else "port"
    master = masters[component]
    if master in macros:
        return "macro pin"
    if re.match(SEQUENTIAL, master):
        return "flop output"
    if master.startswith("FA"):
        return "full adder"
    if master.startswith("ICG"):
        return "clock gate"
    return "other logic"


def split_setup(buffers, nets, pin_net, masters, ports, macros):
    """Buffers and root drivers by the kind of the root driver of each buffer's
    tree. A failed walk is kept as its message in place of the kind."""
    setup = set(buffers)
    root = {}
    for buffer in buffers:
        path = []
        node = buffer
        while node not in root:
            if node in path:
                result = (None, "a loop of setup buffers")
                break
            path.append(node)
            index = pin_net.get((node, BUFFER_INPUT))
            if index is None:
                result = (None, f"{node} has no input net")
                break
            net, connections = nets[index]
            sources = drivers(connections, masters, ports, macros)
            if len(sources) != 1:
                result = (None, f"net {net} has {len(sources)} drivers")
                break
            source = sources[0]
            if source[0] in setup and source[1] == BUFFER_OUTPUT:
                node = source[0]
                continue
            result = (driver_kind(*source, masters, macros), source)
            break
        else:
            result = root[node]
        for member in path:
            root[member] = result

    buffer_counts = dict.fromkeys(SETUP_KINDS, 0)
    roots = {kind: set() for kind in SETUP_KINDS}
    untraced = []
    for buffer in buffers:
        kind, source = root[buffer]
        if kind is None:
            untraced.append(f"{buffer} ({source})")
            continue
        buffer_counts[kind] += 1
        roots[kind].add(source)
    failures = []
    if untraced:
        failures.append(f"FAIL setup: {len(untraced):,} setup buffers not traced to a driver, first: "
                        f"{shown(untraced)}")
    return buffer_counts, roots, failures


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def class_table(counts, details, placed, declared):
    lines = [f"{'Class':<40} {'Cells':>9} {'Share %':>8}"]
    for key, label in PLACED_CLASSES:
        cells = counts.get(key, 0)
        lines.append(f"{label:<40} {cells:>9,} {100.0 * cells / placed:>8.1f}")
    lines.append(f"{'placed cells':<40} {placed:>9,} {100.0:>8.1f}")
    lines += ["", "Not counted as placed cells:", ""]
    for key, label in PHYSICAL_CLASSES:
        lines.append(f"{label:<40} {counts.get(key, 0):>9,}")
    macro_list = ", ".join(f"{master} {count}" for master, count in sorted(details.get("macros", {}).items()))
    lines.append(f"{'macros':<40} {counts.get('macros', 0):>9,}" + (f"  ({macro_list})" if macro_list else ""))
    lines.append(f"{'components':<40} {declared:>9,}")
    return lines


def hold_table(buffer_counts, end_pins):
    lines = ["", "Hold buffers by the end pins that they reach through further hold buffers:", "",
             f"{'End pin':<40} {'Buffers':>9} {'End pins':>9} {'Mean buffers per end pin':>25}"]
    for kind in HOLD_KINDS:
        pins = end_pins[kind].values()
        mean = f"{sum(pins) / len(pins):.2f}" if pins else "-"
        lines.append(f"{kind:<40} {buffer_counts[kind]:>9,} {len(pins):>9,} {mean:>25}")
    lines.append(f"{MIXED_KINDS:<40} {buffer_counts[MIXED_KINDS]:>9,} {'-':>9} {'-':>25}")
    pins = [depth for kind in HOLD_KINDS for depth in end_pins[kind].values()]
    mean = f"{sum(pins) / len(pins):.2f}" if pins else "-"
    lines.append(f"{'hold buffers, all end pins':<40} {sum(buffer_counts.values()):>9,} {len(pins):>9,} {mean:>25}")
    return lines


def setup_table(buffer_counts, roots):
    lines = ["", "Setup repair buffers by the driver of their net tree, through further setup buffers:", "",
             f"{'Driver':<40} {'Buffers':>9} {'Drivers':>9}"]
    for kind in SETUP_KINDS:
        lines.append(f"{kind:<40} {buffer_counts[kind]:>9,} {len(roots[kind]):>9,}")
    lines.append(f"{'setup repair buffers, all drivers':<40} {sum(buffer_counts.values()):>9,} "
                 f"{sum(len(pins) for pins in roots.values()):>9,}")
    return lines


def detail_table(details):
    lines = ["", "Detail by name and master family (flops by master family alone), synthesized logic left out:"]
    for key, label in PLACED_CLASSES[1:] + PHYSICAL_CLASSES:
        groups = details.get(key, {})
        if not groups:
            continue
        lines += ["", label]
        for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"    {group:<60} {count:>9,}")
    return lines


def trace_buffers(layout, members, macros, partition):
    """Both splits, or none where the nets were not read whole."""
    failures = []
    if "NETS" not in layout.declared:
        return [], ["FAIL nets: no NETS section, so hold and setup buffers cannot be traced"]
    if layout.unparsed_pins:
        failures.append(f"FAIL nets: {len(layout.unparsed_pins)} pin statements not understood, first: "
                        + "; ".join(layout.unparsed_pins[:SHOWN_NAMES]))
    if layout.unparsed_nets:
        failures.append(f"FAIL nets: {len(layout.unparsed_nets)} net statements not understood, first: "
                        + "; ".join(layout.unparsed_nets[:SHOWN_NAMES]))
    read = len(layout.ports) + len(layout.unparsed_pins)
    if read != layout.declared.get("PINS", 0):
        failures.append(f"FAIL nets: {read:,} pins read, {layout.declared.get('PINS', 0):,} "
                        "declared in the PINS header")
    read = len(layout.nets) + len(layout.unparsed_nets)
    if read != layout.declared["NETS"]:
        failures.append(f"FAIL nets: {read:,} nets read, {layout.declared['NETS']:,} declared in the NETS header")
    masters = dict(layout.components)
    pin_net, unknown = index_nets(layout.nets, masters, layout.ports)
    if unknown:
        failures.append(f"FAIL nets: {len(unknown):,} connections to no declared component or port, first: "
                        f"{shown(unknown)}")
    if failures:
        return [], failures

    hold_counts, end_pins, hold_failures = split_hold(members["hold"], layout.nets, pin_net, masters, partition)
    setup_counts, roots, setup_failures = split_setup(members["setup"], layout.nets, pin_net, masters,
                                                      layout.ports, macros)
    return hold_table(hold_counts, end_pins) + setup_table(setup_counts, roots), hold_failures + setup_failures


def main():
    parser = argparse.ArgumentParser(description="Counts the placed cells of a DEF by class.")
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the layout")
    parser.add_argument("--settings", required=True, help="settings of the level, naming its macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Placed cells by class, {args.level}", f"DEF  {args.design}", ""]
    failures = []
    try:
        settings = read_settings(args.settings)
        macros = {settings[key] for key in ("sram_master", "floorplan_partition") if key in settings}
        layout = read_layout(args.design)
    except (OSError, UnicodeDecodeError, LayoutError) as error:
        failures.append(f"FAIL read: {type(error).__name__}: {error}")
        layout = None

    if layout is not None:
        components, unparsed = layout.components, layout.unparsed
        declared = layout.declared["COMPONENTS"]
        if unparsed:
            failures.append(f"FAIL unparsed: {len(unparsed)} component statements not understood, first: "
                            + "; ".join(unparsed[:SHOWN_NAMES]))
        if len(components) + len(unparsed) != declared:
            failures.append(f"FAIL count: {len(components) + len(unparsed):,} components read, "
                            f"{declared:,} declared in the COMPONENTS header")
        counts, details, members, unclassified = count_classes(components, macros)
        if unclassified:
            failures.append(f"FAIL unclassified: {len(unclassified):,} of {len(components):,} cells in no class, "
                            f"first: {shown([f'{name} ({master})' for name, master in unclassified])}")
        placed = sum(counts.get(key, 0) for key, _ in PLACED_CLASSES)
        if placed == 0:
            failures.append("FAIL empty: no placed cells")
        else:
            lines += class_table(counts, details, placed, declared)
            split_lines, split_failures = trace_buffers(layout, members, macros, settings.get("floorplan_partition"))
            lines += split_lines + detail_table(details)
            failures += split_failures

    lines.append("")
    lines += failures
    lines.append(f"Cell classes, {args.level}: {'FAIL' if failures else 'PASS'}")
    report = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
