#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : changed register cones for a functional ECO
# ==============================================================================
"""Finds the registers whose next-state logic differs between the frozen
synthesized netlist and the resynthesized patched one, and writes the edits
that carry the new logic into the frozen routed netlist.

Synthesis restructures logic far from a change, so nets are compared by
function, not by structure: every netlist is simulated from the same random
values at its register outputs, macro outputs and ports, thousands of
patterns at once, with the cell functions of the Liberty files. A register
has changed when its next-state value differs in some pattern. Where a net of
a new cone has the values of a routed net, the edit reads that net, and only
the gates without such a net are copied. Random patterns can miss a
difference that only rare input values show, so the equivalence checks of the
ECO's netlist against the patched RTL and its synthesis are the proof.
"""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

CELL_RE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\);\s*$", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+?);\s*$")


def net_list(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            port = PORT_RE.match(statement + ";")
            if port:
                kind, msb, lsb, names = port.groups()
                for name in names.split(","):
                    name = name.strip()
                    bits = [name] if msb is None else [
                        f"{name}[{index}]" for index in range(int(lsb), int(msb) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if statement.startswith("wire") or statement.startswith("endmodule"):
                continue
            cell = CELL_RE.match(statement + ";")
            if not cell:
                sys.exit(f"eco_cones: unparsed statement in {path}: {statement[:120]}")
            master, name, pins = cell.groups()
            name = name.lstrip("\\").strip()
            if master not in directions:
                sys.exit(f"eco_cones: no LEF for cell {master} of {name}")
            connections = {}
            for pin, nets in PIN_RE.findall(pins):
                nets = net_list(nets)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        connections[f"{pin}[{width - 1 - offset}]"] = net
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                net = net.lstrip("\\").strip()
                connections[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: cell {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ICG)", master) is not None


def is_macro(master):
    return not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))


def is_buffer(master):
    return re.match(r"^(BUF|HB\d)", master) is not None


def function_name(master):
    """Cell function without drive strength or threshold voltage."""
    base = re.sub(r"_ASAP7_75t_S?[RL]$", "", master)
    return re.sub(r"(x\d+p?\d*f?|xp\d+)$", "", base)


# ------------------------------------------------------------------------------
# Structural signatures
# ------------------------------------------------------------------------------

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(lib_paths):
    """Output functions of every cell, as Python expressions on its pins."""
    functions = defaultdict(dict)
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"[^\w\s~&|()^]", text):
                        sys.exit(f"eco_cones: unread function {match.group(1)} of {cell}/{pin}")
                    text = re.sub(r"\b1\b", "MASK", text)
                    functions[cell][pin] = compile(f"({text}) & MASK", f"{cell}/{pin}", "eval")
    return functions


class Values:
    """Simulated value of every net over all patterns."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def leaf(self, net):
        if net in self.netlist.inputs:
            return "port:" + net
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        master = self.netlist.instances[name][0]
        if is_register(master):
            return f"reg:{name}:{pin}"
        if is_macro(master):
            return f"macro:{name}:{pin}"
        return None

    def inputs_of(self, name, out_pin):
        master, connections = self.netlist.instances[name]
        return {pin: other for pin, other in connections.items()
                if pin != out_pin and (name, pin) in self.netlist.loads.get(other, [])}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf.startswith("undriven:"):
                    self.memo[current] = 0
                else:
                    digest = hashlib.shake_256(leaf.encode()).digest(PATTERNS // 8)
                    self.memo[current] = int.from_bytes(digest, "little")
                stack.pop()
                continue
            name, out_pin = self.netlist.drivers[current]
            master = self.netlist.instances[name][0]
            inputs = self.inputs_of(name, out_pin)
            pending = [other for other in inputs.values() if other not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(master, {}).get(out_pin)
            if function is None:
                sys.exit(f"eco_cones: no function for {master}/{out_pin}")
            scope = {pin: self.memo[other] for pin, other in inputs.items()}
            scope["MASK"] = MASK
            self.memo[current] = eval(function, {"__builtins__": {}}, scope)
            stack.pop()
        return self.memo[net]


def register_inputs(netlist):
    """Data and control inputs of each register, by pin, scan pins aside."""
    result = {}
    for name, (master, connections) in netlist.instances.items():
        if not is_register(master):
            continue
        result[name] = {pin: net for pin, net in connections.items()
                        if pin in ("D", "RESETN", "SETN") and (name, pin) in netlist.loads.get(net, [])}
    return result


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def tcl_word(value):
    """A Tcl list or dict of the value; names hold no braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        sys.exit(f"eco_cones: name {text} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.lib)
    frozen = Netlist(arguments.frozen_synth, directions)
    new = Netlist(arguments.new_synth, directions)
    routed = Netlist(arguments.routed, directions)

    # Registers whose next-state cone differs between the two syntheses
    frozen_signatures = Values(frozen, functions)
    new_signatures = Values(new, functions)
    frozen_inputs = register_inputs(frozen)
    new_inputs = register_inputs(new)
    if set(frozen_inputs) != set(new_inputs):
        added = sorted(set(new_inputs) - set(frozen_inputs))
        removed = sorted(set(frozen_inputs) - set(new_inputs))
        sys.exit(f"eco_cones: register sets differ: added {added[:10]}, removed {removed[:10]}")
    changed = []
    for name in sorted(new_inputs):
        pins_new = {pin: new_signatures.of(net) for pin, net in new_inputs[name].items()}
        pins_frozen = {pin: frozen_signatures.of(net) for pin, net in frozen_inputs[name].items()}
        if pins_new != pins_frozen:
            changed.append(name)
    if not changed:
        sys.exit("eco_cones: no register changed")

    # Nets of the routed netlist by value. A net ahead of any buffer stands
    # for its value, and a net that is nearly constant over the patterns is
    # not matched, since rare input values could tell it from another.
    routed_signatures = Values(routed, functions)
    new_normalized = new_signatures
    by_signature = {}
    for net, (name, _) in routed.drivers.items():
        master = routed.instances[name][0]
        signature = routed_signatures.of(net)
        ones = bin(signature).count("1")
        if ones < PATTERNS // 32 or ones > PATTERNS - PATTERNS // 32:
            continue
        if signature not in by_signature or is_buffer(routed.instances[by_signature[signature][0]][0]):
            if not (is_buffer(master) and signature in by_signature):
                by_signature[signature] = routed.drivers[net]
    for net in routed.inputs:
        by_signature.setdefault(routed_signatures.of(net), ("", net))

    # Copy the new cones gate by gate down to nets that the routed netlist has
    added = {}
    copied = {}
    new_nets = {}
    missing_registers = [name for name in changed if name not in routed.instances]
    if missing_registers:
        sys.exit(f"eco_cones: changed registers not in the routed netlist: {missing_registers}")

    def source_of(net):
        signature = new_normalized.of(net)
        if signature in by_signature:
            instance, pin = by_signature[signature]
            return {"instance": instance, "pin": pin} if instance else {"port": pin}
        if net in new_nets:
            return {"net": new_nets[net]}
        leaf = new_normalized.leaf(net)
        if leaf is not None:
            sys.exit(f"eco_cones: leaf {leaf} of the new cone is not in the routed netlist")
        name, out_pin = new.drivers[net]
        master, connections = new.instances[name]
        net_name = f"{arguments.prefix}_net{len(new_nets)}"
        new_nets[net] = net_name
        if name in copied:
            copied[name]["pins"][out_pin] = {"net": net_name}
            return {"net": net_name}
        cell_name = f"{arguments.prefix}_cell{len(added)}"
        entry = {"name": cell_name, "master": master, "from": name, "pins": {out_pin: {"net": net_name}}}
        added[cell_name] = entry
        copied[name] = entry
        for pin, other in sorted(connections.items()):
            if pin != out_pin and (name, pin) in new.loads.get(other, []):
                entry["pins"][pin] = source_of(other)
        return {"net": net_name}

    reconnects = []
    for register in changed:
        for pin, net in sorted(new_inputs[register].items()):
            routed_net = routed.instances[register][1].get(pin)
            if routed_net is not None and routed_signatures.of(routed_net) == new_normalized.of(net):
                continue
            # Hold buffers ahead of the pin stay: the new net enters the
            # chain at its first buffer.
            instance, chain_pin = register, pin
            while True:
                driver = routed.drivers.get(routed.instances[instance][1][chain_pin])
                if driver is None or not is_buffer(routed.instances[driver[0]][0]):
                    break
                buffer_net = routed.instances[instance][1][chain_pin]
                if len(routed.loads[buffer_net]) != 1:
                    break
                buffer_inputs = [p for p, n in routed.instances[driver[0]][1].items() if p != driver[1]]
                instance, chain_pin = driver[0], buffer_inputs[0]
            reconnects.append({"instance": instance, "pin": chain_pin, "register": register,
                               "to": source_of(net)})

    # Gates of the routed netlist that drive nothing once the registers take
    # their new inputs
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for item in reconnects:
        old_net = routed.instances[item["instance"]][1][item["pin"]]
        load_count[old_net] -= 1
    used_by_new = set()
    for entry in added.values():
        for source in entry["pins"].values():
            if "instance" in source:
                used_by_new.add(source["instance"])
    for item in reconnects:
        if "instance" in item["to"]:
            used_by_new.add(item["to"]["instance"])
    removed = []
    queue = [routed.instances[item["instance"]][1][item["pin"]] for item in reconnects]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in routed.outputs or net not in routed.drivers:
            continue
        name, _ = routed.drivers[net]
        master, connections = routed.instances[name]
        if is_register(master) or is_macro(master) or name in used_by_new or name in removed:
            continue
        outputs = [other for pin, other in connections.items() if (name, pin) not in
                   routed.loads.get(other, [])]
        if any(load_count.get(other, 0) > 0 or other in routed.outputs for other in outputs):
            continue
        removed.append(name)
        for pin, other in connections.items():
            if (name, pin) in routed.loads.get(other, []):
                load_count[other] -= 1
                queue.append(other)

    patch = {
        "changed_registers": changed,
        "reconnect": reconnects,
        "add": list(added.values()),
        "remove": sorted(removed),
    }
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the frozen and the patched synthesis\n")
        handle.write(f"set eco_cones {tcl_word(patch)}\n")
    print(f"eco_cones: {len(changed)} registers changed, {len(added)} cells to add, "
          f"{len(removed)} to remove, {len(reconnects)} register pins to reconnect")


if __name__ == "__main__":
    main()
