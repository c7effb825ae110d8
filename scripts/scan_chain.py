#!/usr/bin/env python3
# ==============================================================================
# scan_chain.py : traces a level's scan chain in its netlist
# ==============================================================================
"""Traces the scan chain of a level from scan_out back to scan_in.

    python3 scripts/scan_chain.py --netlist build/lanes/final.v --top fecrx_lanes \
        --models CELLS.v ... --out build/scan_sim/lanes

A hardened block given with --block is traced first and then counts in the
level's chain as one element from its scan_in pin to its scan_out pin. The
length and inversion go to chain.args for the testbench, and the order to
chain.rpt.
"""

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Cell kinds on a chain
# ------------------------------------------------------------------------------

# Each kind: the pin that leaves the cell, the pin that the chain enters
# by, whether the cell inverts and whether it is a shift stage.
CHAIN_KINDS = (
    ("scan flop", re.compile(r"^SDFH"), "QN", "SI", True, True),
    ("lockup latch", re.compile(r"^DLL"), "Q", "D", False, False),
    ("buffer", re.compile(r"^(BUF|HB)"), "Y", "A", False, False),
    ("inverter", re.compile(r"^INV"), "Y", "A", True, False),
)

SCAN_FLOP = re.compile(r"^SDF")

# Threshold variants that the kit models only at RVT
VARIANT = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------------
# Verilog reading
# ------------------------------------------------------------------------------

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_models(paths):
    """Port directions and widths of every module in the model files."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENTS.sub(" ", handle.read())
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.group(1), match.group(4) or "", match.group(5)
            models[name] = module_ports(header, body)
    return models


def module_ports(header, body):
    """Ordered {port: (direction, bits)} of an ANSI or non-ANSI module."""
    ports = {}
    if re.search(r"\b(input|output|inout)\b", header):
        direction, bits = None, [None]
        for item in header.split(","):
            words = item.split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
                match = RANGE.search(item)
                bits = bits_of(int(match.group(1)), int(match.group(2))) if match else [None]
            ports[words[-1]] = (direction, bits)
        return ports
    for name in re.findall(r"\\\S+|\w+", header):
        ports[name] = (None, [None])
    for match in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
        direction, rest = match.group(1), match.group(2)
        bits = [None]
        found = RANGE.search(rest)
        if found:
            bits = bits_of(int(found.group(1)), int(found.group(2)))
            rest = rest[found.end():]
        for name in re.findall(r"\\\S+|[A-Za-z_]\w*", rest):
            if name in ("wire", "reg", "logic", "signed"):
                continue
            ports[name] = (direction, bits)
    return ports


class Module:
    """One flat module of a netlist: ports, nets, instances and assigns."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def read_netlist(path):
    with open(path) as handle:
        text = COMMENTS.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != ";":
            if token == "endmodule":
                if module is None:
                    raise ChainError(f"{path}: endmodule without a module")
                modules[module.name] = module
                module = None
                statement = []
            else:
                statement.append(token)
            continue
        if module is None:
            if statement[:1] != ["module"]:
                raise ChainError(f"{path}: text outside a module: {' '.join(statement[:8])}")
            module = Module(statement[1])
            header = [word for word in statement[2:] if word not in "(),"]
            for name in header:
                module.ports[name] = (None, [None])
        else:
            read_statement(module, statement, path)
        statement = []
    if module is not None:
        raise ChainError(f"{path}: module {module.name} has no endmodule")
    return modules


def read_statement(module, words, path):
    keyword = words[0]
    if keyword in ("input", "output", "inout", "wire"):
        bits = [None]
        names = words[1:]
        if names[:1] == ["["]:
            bits = bits_of(int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if keyword == "wire":
                if bits != [None]:
                    module.vectors[name] = bits
            else:
                module.ports[name] = (keyword, bits)
                if bits != [None]:
                    module.vectors[name] = bits
        return
    if keyword == "assign":
        equal = words.index("=")
        module.assigns.append((words[1:equal], words[equal + 1:]))
        return
    if len(words) < 3 or words[2] != "(":
        raise ChainError(f"{path}: statement not understood in {module.name}: {' '.join(words[:8])}")
    master, name = words[0], words[1]
    pins = {}
    position = 3
    while position < len(words) and words[position] != ")":
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise ChainError(f"{path}: pin list not understood at {name}: {' '.join(words[position:position + 6])}")
        pin = words[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
        pins[pin] = words[position + 3:end - 1]
        position = end
    module.instances[name] = (master, pins)


def expand(module, words):
    """Bit nets of an expression, most significant first."""
    nets = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        constant = re.match(r"(\d+)'([bB])([01xXzZ_]+)$", word)
        if constant:
            digits = constant.group(3).replace("_", "").rjust(int(constant.group(1)), "0")
            nets.extend(f"1'b{digit}" for digit in digits[-int(constant.group(1)):])
            position += 1
            continue
        if words[position + 1:position + 2] == ["["]:
            if words[position + 3] == ":":
                nets.extend(bit_name(word, index) for index in bits_of(int(words[position + 2]), int(words[position + 4])))
                position += 6
            else:
                nets.append(bit_name(word, int(words[position + 2])))
                position += 4
            continue
        if word in module.vectors:
            nets.extend(bit_name(word, index) for index in module.vectors[word])
        else:
            nets.append(word)
        position += 1
    return nets


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Level:
    """A module with its drivers and the models of its masters."""

    def __init__(self, module, models):
        self.module = module
        self.models = models
        self.driver = {}
        self.pins = {}
        self.masters = {}
        for name, (direction, bits) in module.ports.items():
            if direction is None:
                raise ChainError(f"{module.name}: port {name} has no direction")
            if direction == "input":
                for index in bits:
                    self.drive(bit_name(name, index), ("port", name))
        for name, (master, pins) in module.instances.items():
            ports = self.model(master, name)
            self.masters[name] = master
            connected = {}
            for pin, words in pins.items():
                if pin not in ports:
                    raise ChainError(f"{module.name}: {name} ({master}) has no pin {pin}")
                direction, bits = ports[pin]
                nets = expand(module, words)
                if len(nets) != len(bits):
                    raise ChainError(f"{module.name}: {name}.{pin} has {len(nets)} bits, the model {len(bits)}")
                for net, index in zip(nets, bits):
                    connected[bit_name(pin, index)] = net
                    if direction == "output" and not net.startswith("1'b"):
                        self.drive(net, ("pin", name, bit_name(pin, index)))
            self.pins[name] = connected
        for left, right in module.assigns:
            targets, sources = expand(module, left), expand(module, right)
            if len(targets) != len(sources):
                raise ChainError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                self.drive(target, ("assign", source))

    def model(self, master, name):
        if master in self.models:
            return self.models[master]
        variant = VARIANT.match(master)
        if variant and variant.group(1) + "R" in self.models:
            return self.models[variant.group(1) + "R"]
        raise ChainError(f"{self.module.name}: no model for {master} (instance {name})")

    def drive(self, net, source):
        if net in self.driver:
            raise ChainError(f"{self.module.name}: net {net} has two drivers")
        self.driver[net] = source


def chain_kind(master):
    for kind in CHAIN_KINDS:
        if kind[1].match(master):
            return kind
    return None


# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

def trace(level, blocks):
    """Elements from scan_in to scan_out, with the chain's length and parity."""
    module = level.module
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.ports:
            raise ChainError(f"{module.name}: no port {port}")
    net = "scan_out"
    visited = set()
    elements = []
    invert = False
    while True:
        if net in visited:
            raise ChainError(f"{module.name}: the chain loops at net {net}")
        visited.add(net)
        if net.startswith("1'b"):
            raise ChainError(f"{module.name}: the chain is tied to {net} before {describe(elements)}")
        source = level.driver.get(net)
        if source is None:
            raise ChainError(f"{module.name}: the chain breaks at net {net}, which nothing drives, before {describe(elements)}")
        if source[0] == "port":
            if source[1] != "scan_in":
                raise ChainError(f"{module.name}: the chain starts at port {source[1]}, not scan_in")
            break
        if source[0] == "assign":
            net = source[1]
            continue
        name, pin = source[1], source[2]
        master = level.masters[name]
        if master in blocks:
            block = blocks[master]
            if pin != "scan_out":
                raise ChainError(f"{module.name}: the chain leaves block {name} by {pin}, not scan_out")
            elements.append(("block", name, master, block["length"], block["invert"]))
            invert ^= block["invert"]
            net = level.pins[name].get("scan_in")
        else:
            kind = chain_kind(master)
            if kind is None or pin != kind[2]:
                raise ChainError(f"{module.name}: the chain passes through {name} ({master}) pin {pin}, a cell it may not pass")
            elements.append((kind[0], name, master, 1 if kind[5] else 0, kind[4]))
            invert ^= kind[4]
            net = level.pins[name].get(kind[3])
        if net is None:
            raise ChainError(f"{module.name}: {name} ({master}) has its chain input unconnected")
    elements.reverse()
    return elements, invert


def describe(elements):
    if not elements:
        return "scan_out"
    return f"{elements[-1][1]} ({elements[-1][2]})"


def check_enables(level, elements):
    """Every scan flop on the chain takes SE from scan_en, uninverted."""
    known = {}
    failures = []
    for kind, name, master, _, _ in elements:
        if kind != "scan flop":
            continue
        net = level.pins[name].get("SE")
        if net not in known:
            known[net] = net is not None and follows_scan_en(level, net)
        if not known[net]:
            failures.append(name)
    if failures:
        raise ChainError(f"{level.module.name}: {len(failures)} scan flops take SE from elsewhere than scan_en, first {failures[0]}")


def follows_scan_en(level, net):
    """Whether the net is scan_en through buffers and an even number of inverters."""
    invert = False
    for _ in range(64):
        source = level.driver.get(net)
        if source is None:
            return False
        if source[0] == "port":
            return source[1] == "scan_en" and not invert
        if source[0] == "assign":
            net = source[1]
            continue
        kind = chain_kind(level.masters[source[1]])
        if kind is None or kind[0] not in ("buffer", "inverter"):
            return False
        invert ^= kind[4]
        net = level.pins[source[1]].get("A")
    return False


def check_coverage(level, elements, blocks):
    """Every scan flop, lockup latch and block of the level is on the chain."""
    on_chain = {element[1] for element in elements}
    missing = [name for name, master in level.masters.items()
               if (SCAN_FLOP.match(master) or name.startswith("scan_lockup_") or master in blocks)
               and name not in on_chain]
    if missing:
        raise ChainError(f"{level.module.name}: {len(missing)} scan cells or blocks are off the chain, first {missing[0]}")


def check_stitch_report(path, own_flops, latches, block_count):
    """The stitch stage's counts against the traced ones."""
    expected = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(scan flops|lockup latches|blocks):\s+(\d+)\s*$", line)
            if match:
                expected[match.group(1)] = int(match.group(2))
    traced = {"scan flops": own_flops, "lockup latches": latches, "blocks": block_count}
    for key, value in traced.items():
        if key not in expected:
            raise ChainError(f"{path}: no line '{key}'")
        if expected[key] != value:
            raise ChainError(f"{path}: {expected[key]} {key} stitched, {value} traced")


# ------------------------------------------------------------------------------
# Generated simulation files
# ------------------------------------------------------------------------------

CLOCK_PORT = re.compile(r"^(rxclk_\d+|core_clk)$")
RESET_PORT = re.compile(r"^(rx_rst_n_\d+|core_rst_n)$")
DRIVEN_PORTS = ("tck", "scan_in", "scan_en", "scan_mode")


def write_harness(path, module):
    """The level with every input tied for shift, under the name scan_dut."""
    lines = [
        "// Generated by scripts/scan_chain.py from the netlist of " + module.name + "; do not edit.",
        "module scan_dut (",
        "    input  wire tck,",
        "    input  wire scan_in,",
        "    input  wire scan_en,",
        "    input  wire scan_mode,",
        "    input  wire reset_n,",
        "    input  wire core_clock,",
        "    input  wire lane_clock,",
        "    output wire scan_out",
        ");",
        "",
        f"    {module.name} u_level (",
    ]
    connections = []
    for name, (direction, bits) in module.ports.items():
        width = len(bits)
        if name in DRIVEN_PORTS or name == "scan_out":
            value = name
        elif direction != "input":
            value = ""
        elif name == "core_clk":
            value = "core_clock"
        elif CLOCK_PORT.match(name):
            value = "lane_clock"
        elif RESET_PORT.match(name):
            value = "reset_n"
        else:
            value = f"{width}'b0"
        connections.append(f"        .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["    );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_variants(path, levels, models):
    """Threshold variants as wrappers of the kit's RVT models."""
    lines = ["// Generated by scripts/scan_chain.py from the kit's RVT cell models; do not edit.",
             "`timescale 1ns/10ps"]
    masters = sorted({master for level in levels for master in level.masters.values()} - set(models))
    for master in masters:
        variant = VARIANT.match(master)
        if not variant:
            continue
        ports = models[variant.group(1) + "R"]
        names = list(ports)
        lines.append(f"module {master} ({', '.join(names)});")
        for name in names:
            lines.append(f"    {ports[name][0]} {name};")
        pins = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"    {variant.group(1)}R rvt ({pins});")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def trace_level(netlist, top, models, blocks, stitch_report):
    modules = read_netlist(netlist)
    if top not in modules:
        raise ChainError(f"{netlist}: no module {top}")
    level = Level(modules[top], models)
    elements, invert = trace(level, blocks)
    check_enables(level, elements)
    check_coverage(level, elements, blocks)
    own_flops = sum(1 for element in elements if element[0] == "scan flop")
    latches = sum(1 for element in elements if element[0] == "lockup latch")
    block_count = sum(1 for element in elements if element[0] == "block")
    if stitch_report:
        check_stitch_report(stitch_report, own_flops, latches, block_count)
    length = sum(element[3] for element in elements)
    return level, elements, {"length": length, "invert": invert, "flops": own_flops,
                             "latches": latches, "blocks": block_count}


def write_report(path, top, netlist, summary, elements, block_summaries):
    with open(path, "w") as handle:
        handle.write(f"level:          {top}\n")
        handle.write(f"netlist:        {netlist}\n")
        handle.write(f"chain length:   {summary['length']}\n")
        handle.write(f"inversion:      {int(summary['invert'])}\n")
        handle.write(f"own scan flops: {summary['flops']}\n")
        handle.write(f"lockup latches: {summary['latches']}\n")
        handle.write(f"blocks:         {summary['blocks']}\n")
        for name, block in block_summaries.items():
            handle.write(f"  {name:<14} length {block['length']}, inversion {int(block['invert'])}\n")
        handle.write("\n")
        handle.write(f"{'stage':>7}  {'parity':>6}  {'kind':<13} {'master':<24} instance\n")
        stage = 0
        parity = False
        for kind, name, master, length, invert in elements:
            parity ^= invert
            handle.write(f"{stage:>7}  {int(parity):>6}  {kind:<13} {master:<24} {name}\n")
            stage += length


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "MODULE"),
                        help="hardened block whose own chain is traced first")
    parser.add_argument("--stitch-report", help="counts of the stitch stage to compare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        models = read_models(args.models)
        blocks = {}
        levels = []
        for netlist, module in args.block:
            block_level, _, summary = trace_level(netlist, module, models, {}, None)
            models[module] = block_level.module.ports
            blocks[module] = summary
            levels.append(block_level)
        level, elements, summary = trace_level(args.netlist, args.top, models, blocks, args.stitch_report)
        levels.append(level)
    except (ChainError, OSError) as error:
        print(f"SCAN CHAIN FAIL: {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"SCAN CHAIN FAIL: a netlist or model is not understood ({error!r})")
        return 1

    os.makedirs(args.out, exist_ok=True)
    write_report(os.path.join(args.out, "chain.rpt"), args.top, args.netlist, summary, elements, blocks)
    with open(os.path.join(args.out, "chain.args"), "w") as handle:
        handle.write(f"+chain_level={args.top} +chain_length={summary['length']} +chain_invert={int(summary['invert'])}\n")
    write_harness(os.path.join(args.out, "scan_dut.sv"), level.module)
    write_variants(os.path.join(args.out, "cell_variants.v"), levels, models)
    print(f"scan chain {args.top}: length {summary['length']}, inversion {int(summary['invert'])}, "
          f"{summary['flops']} own scan flops, {summary['latches']} lockup latches, {summary['blocks']} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
