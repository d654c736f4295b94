#!/usr/bin/env python3
"""Plan a functional ECO from two synthesized netlists.

Each register, macro input and output port of the new netlist is compared
with the released netlist by the function of the logic cone that feeds it,
read back to registers, macros, ports and constants. Where a cone differs, or the
register is new, the cone's gates are copied into the routed database with
new names, so the plan lists them with their connections. Leaves are named
as the database names them: register pins by instance name, ports by name.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dll|dlh|sdfrbp|lgcp|slgcp)|^RM_IHPSG13_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"{path}: no module")
        body = module.group(3)
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                rest = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = (width.group(3) if width else rest).split(",")
                for name in names:
                    name = unescape(name)
                    bits = [name]
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if words[0] == "input" else self.outputs).update(bits)
                continue
            if words[0] in ("wire", "reg"):
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[unescape(left)] = unescape(right)
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                sys.exit(f"{path}: cannot read '{statement[:80]}'")
            master, name, pins = cell.group(1), unescape(cell.group(2)), cell.group(3)
            if master not in directions:
                sys.exit(f"{path}: {name} is a {master}, which no LEF holds")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if not net:
                    continue
                if pin in directions[master]:
                    connections[pin] = self.net_name(net)
                    continue
                # A macro's bus pin takes a concatenation, most significant bit first.
                width = sum(1 for other in directions[master] if re.fullmatch(re.escape(pin) + r"\[\d+\]", other))
                bits = [bit for bit in re.split(r"\s*,\s*", net.strip().lstrip("{").rstrip("}").strip())]
                if not width or len(bits) != width:
                    sys.exit(f"{path}: {name} pin {pin} takes {len(bits)} bits, the LEF has {width}")
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = self.net_name(bit)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions

    @staticmethod
    def net_name(net):
        net = net.strip()
        if re.fullmatch(r"1'b[01]|1'h[01]", net):
            return "const:" + net[-1]
        return unescape(net)

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master))

    def input_pins(self, name):
        master, connections = self.cells[name]
        return sorted(pin for pin in connections if self.directions[master][pin] != "output")


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"\bI?QN?\b|int_", text):
                    continue
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                functions.setdefault(cell, {})[pin] = text
    return functions


def values(netlist, functions, width, seed):
    """Values of every net on random leaf values, width samples at once."""
    import random
    mask = (1 << width) - 1

    def leaf(kind):
        return random.Random(f"{seed}:{kind}").getrandbits(width)

    memo = {}

    def value(net):
        stack = [net]
        while stack:
            current = netlist.resolve(stack[-1])
            if current in memo:
                memo[stack.pop()] = memo[current]
                continue
            if current.startswith("const:"):
                memo[current] = mask if current.endswith("1") else 0
            elif current in netlist.inputs:
                memo[current] = leaf("port:" + current)
            elif current not in netlist.driver:
                memo[current] = leaf("undriven:" + current)
            else:
                name, pin = netlist.driver[current]
                master, connections = netlist.cells[name]
                if netlist.is_boundary(name):
                    memo[current] = leaf(f"reg:{name}:{pin}")
                else:
                    if master not in functions or pin not in functions[master]:
                        sys.exit(f"no function for {master} {pin}")
                    inputs = {p: netlist.resolve(connections[p]) for p in netlist.input_pins(name)}
                    waiting = [n for n in inputs.values() if n not in memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    v = {p: memo[n] for p, n in inputs.items()}
                    memo[current] = eval(functions[master][pin]) & mask
            memo[stack.pop()] = memo[current]
        return memo[net]

    return value


def sinks(netlist):
    """Register and macro input pins, and output ports, with their nets."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if netlist.is_boundary(name):
            for pin in netlist.input_pins(name):
                found[(name, pin)] = connections[pin]
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def cone(netlist, net, cells):
    """Gates between net and its leaves, added to cells."""
    stack = [netlist.resolve(net)]
    while stack:
        current = stack.pop()
        if current.startswith("const:") or current in netlist.inputs or current not in netlist.driver:
            continue
        name, _ = netlist.driver[current]
        if netlist.is_boundary(name) or name in cells:
            continue
        cells.add(name)
        master, connections = netlist.cells[name]
        for pin in netlist.input_pins(name):
            stack.append(netlist.resolve(connections[pin]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--samples", type=int, default=4096)
    parser.add_argument("--tcl", required=True, help="plan for the database edit")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    released = Netlist(args.released, directions)
    changed = Netlist(args.changed, directions)

    # Cones are compared by their values on the same random leaf values:
    # the two syntheses build unchanged logic differently, so only the
    # function can tell. The equivalence proof of the result covers a
    # difference that the samples miss.
    functions = read_functions(args.liberty)
    released_value = values(released, functions, args.samples, "eco")
    changed_value = values(changed, functions, args.samples, "eco")
    released_sinks = sinks(released)
    changed_sinks = sinks(changed)

    clock_pins = {"CLK", "GATE_CLK"}
    new_registers = sorted(name for name in changed.cells
                           if changed.is_boundary(name) and name not in released.cells)
    gone_registers = sorted(name for name in released.cells
                            if released.is_boundary(name) and name not in changed.cells)
    if gone_registers:
        sys.exit(f"registers removed by the change are not handled: {gone_registers[:5]}")
    for name in new_registers:
        if not changed.cells[name][0].startswith("sg13g2_dfrbp"):
            sys.exit(f"new register {name} is a {changed.cells[name][0]}, not a plain flop")

    edited = []
    clock_edits = []
    for key in sorted(changed_sinks):
        name, pin = key
        net = changed_sinks[key]
        if key in released_sinks and name not in new_registers:
            if released_value(released_sinks[key]) == changed_value(net):
                continue
        if pin in clock_pins:
            clock_edits.append(key)
            continue
        edited.append(key)

    for name, pin in clock_edits:
        if name not in new_registers:
            sys.exit(f"the clock of {name} changed, which the plan does not handle")

    # Cone gates of every edited pin
    gates = set()
    for key in edited:
        cone(changed, changed_sinks[key], gates)

    # New names: gates and nets of the cones take an eco_ prefix
    def new_cell_name(name):
        return "eco_" + re.sub(r"\W", "_", name).strip("_")

    def reference(net):
        net = changed.resolve(net)
        if net.startswith("const:"):
            sys.exit(f"a constant {net} reaches a pin directly; the plan needs a tie cell")
        if net in changed.inputs:
            return f"port:{net}"
        name, pin = changed.driver[net]
        if name in gates:
            return f"new:eco_net_{re.sub(chr(92) + 'W', '_', net).strip('_')}"
        return f"reg:{name}:{pin}"

    lines = ["# ECO plan from flow/eco_cones.py", ""]
    lines.append("set eco_registers {")
    for name in new_registers:
        master, connections = changed.cells[name]
        same_clock = [other for other, (_, pins) in sorted(changed.cells.items())
                      if other not in new_registers and changed.is_boundary(other)
                      and pins.get("CLK") is not None
                      and changed.resolve(pins["CLK"]) == changed.resolve(connections["CLK"])]
        if not same_clock:
            sys.exit(f"no released register shares the clock of {name}")
        lines.append(f"  {{{{{name}}} {master} {{{same_clock[0]}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(gates):
        master, connections = changed.cells[name]
        pins = []
        for pin in sorted(connections):
            direction = directions[master][pin]
            net = changed.resolve(connections[pin])
            if direction == "output":
                pins.append(f"{pin} {{new:eco_net_{re.sub(chr(92) + 'W', '_', net).strip('_')}}}")
            else:
                pins.append(f"{pin} {{{reference(net)}}}")
        lines.append(f"  {{{new_cell_name(name)} {master} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for name, pin in edited:
        if name == "port":
            sys.exit(f"output port {pin} changed, which the plan does not handle")
        lines.append(f"  {{{{{name}}} {pin} {{{reference(changed_sinks[(name, pin)])}}}}}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    masters = {}
    for name in gates:
        masters[changed.cells[name][0]] = masters.get(changed.cells[name][0], 0) + 1
    with open(args.report, "w") as report:
        report.write(f"registers, released {sum(1 for n in released.cells if released.is_boundary(n))}, "
                     f"changed {sum(1 for n in changed.cells if changed.is_boundary(n))}\n")
        report.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  {name}\n")
        report.write(f"pins whose cone changed {len(edited)}\n")
        for name, pin in edited:
            report.write(f"  {name} {pin}\n")
        report.write(f"gates to copy {len(gates)}\n")
        for master in sorted(masters):
            report.write(f"  {master:24s} {masters[master]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
