#!/usr/bin/env python3
"""Holds the hand-off views to each other before they are handed over."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def liberty_groups(text):
    """Yields (kind, name, body) of every group, outer ones first."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    opening = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    for match in opening.finditer(text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f"group {match.group(1)}({match.group(2)}) is not closed")
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def first_value(body, table):
    match = re.search(rf"\b{table}\s*\(\s*\w*\s*\)\s*\{{\s*values\s*\(\s*\"\s*([-0-9.eE]+)", body)
    return float(match.group(1)) if match else None


def netlist_ports(path):
    """Port names of the top module, buses expanded, with their directions."""
    text = re.sub(r"//.*", "", path.read_text())
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
        bits = [None]
        if width:
            high, low = (int(number) for number in re.findall(r"\d+", width))
            bits = range(min(high, low), max(high, low) + 1)
        for name in (name.strip() for name in names.split(",")):
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError("no port declarations")
    return ports


def lef_pins(path):
    """Die size, pins (direction, use, layers and rectangles) and obstruction layers."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(word) for word in words[1:5]]))
        pins[name.replace("\\", "")] = {
            "direction": (re.search(r"DIRECTION\s+(\w+)", body) or [None, ""])[1].lower(),
            "use": (re.search(r"USE\s+(\w+)", body) or [None, "SIGNAL"])[1].upper(),
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, flags=re.M | re.S)
    blocked = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return float(size.group(1)), float(size.group(2)), pins, blocked


def pin_side(shapes, width, height):
    """The die edge that a pin's shapes touch, or None."""
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        if abs(min(x0, x1)) < 1e-3:
            sides.add("west")
        if abs(max(x0, x1) - width) < 1e-3:
            sides.add("east")
        if abs(min(y0, y1)) < 1e-3:
            sides.add("south")
        if abs(max(y0, y1) - height) < 1e-3:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else None


def pin_order(path):
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    header = [field.strip() for field in lines[0].split(",")]
    if header[:1] != ["port"] or "side" not in header:
        raise ValueError(f"unexpected header {lines[0]}")
    side = header.index("side")
    return {fields[0].strip(): fields[side].strip() for fields in (line.split(",") for line in lines[1:])}


def check_model(path, clock):
    """Misses of one timing model, its pins and its clock latency at the lowest input slew."""
    misses = []
    groups = list(liberty_groups(path.read_text()))
    library = [name for kind, name, _ in groups if kind == "library"]
    cells = [(name, body) for kind, name, body in groups if kind == "cell"]
    if not library or len(cells) != 1:
        return [f"{path.name}: expected one library with one cell"], set(), None
    # Bus bits are pin groups of their own, named with the index.
    pins = {name.replace("\\", "") for kind, name, _ in liberty_groups(cells[0][1]) if kind == "pin"}

    clock_bodies = [body for kind, name, body in groups if kind == "pin" and name == clock]
    if not clock_bodies:
        return misses + [f"{path.name}: no pin {clock}"], pins, None
    tree = {}
    for kind, _, body in liberty_groups(clock_bodies[0]):
        timing_type = attribute(body, "timing_type") if kind == "timing" else None
        if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            tree[timing_type] = first_value(body, "cell_rise")
    if len(tree) < 2 or None in tree.values():
        return misses + [f"{path.name}: {clock} has no min and max clock tree path"], pins, None

    arcs = {}
    for kind, _, body in groups:
        if kind == "timing" and attribute(body, "related_pin") == clock:
            timing_type = attribute(body, "timing_type") or "combinational"
            arcs[timing_type] = arcs.get(timing_type, 0) + 1
    for needed in ("setup_rising", "hold_rising", "rising_edge"):
        if needed not in arcs:
            misses.append(f"{path.name}: no {needed} arc from {clock}")

    latency = (tree["min_clock_tree_path"] + tree["max_clock_tree_path"]) / 2
    print(f"{path.name}: {clock} clock tree path at the lowest input slew, rise: min {tree['min_clock_tree_path']:.3f}, "
          f"max {tree['max_clock_tree_path']:.3f}, latency (their mean) {latency:.3f} ns")
    print("  arcs from " + clock + ": " + ", ".join(f"{name} {count}" for name, count in sorted(arcs.items())))
    return misses, pins, latency


def report_mean(path):
    """Mean insertion of a clock report, which must have run through."""
    text = path.read_text()
    verdicts = re.findall(r"^CLOCK REPORT (\w+)", text, flags=re.M)
    mean = re.findall(r"^FIGURE clock_insertion_mean_ns\s+([-0-9.]+)", text, flags=re.M)
    if not verdicts or verdicts[-1] not in ("PASS", "DONE", "FAIL") or not mean:
        raise ValueError("no verdict or no mean insertion")
    return float(mean[-1])


def check_sdc(path, netlist, libraries, design, sta):
    """Misses of the hand-off SDC read alone in each mode and corner."""
    misses = []
    text = path.read_text()
    if "/opt/signoff" in text or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", text):
        misses.append(f"{path.name}: names the sign-off installation or its procedures")
    for mode in MODES:
        for corner in CORNERS:
            if f'$sdc_mode eq "{mode}" && $sdc_corner eq "{corner}"' not in text:
                misses.append(f"{path.name}: no part for {mode} at {corner}")
                continue
            script = "".join(f"read_liberty {{{Path(library).resolve()}}}\n" for library in libraries)
            script += f"read_verilog {{{netlist.resolve()}}}\nlink_design {design}\n"
            script += f"set SDC_MODE {mode}\nset SDC_CORNER {corner}\nread_sdc {{{path.resolve()}}}\n"
            script += 'puts "clocks [llength [all_clocks]]"\n'
            with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
                handle.write(script)
            environment = {name: value for name, value in os.environ.items()
                           if name not in ("SDC_MODE", "SDC_CORNER", "SIGNOFF_MODE")}
            try:
                run = subprocess.run([sta, "-no_init", "-no_splash", "-exit", handle.name], capture_output=True,
                                     text=True, timeout=600, env=environment, cwd=tempfile.gettempdir())
                output, code = run.stdout + run.stderr, run.returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                output, code = str(error), -1
            finally:
                os.unlink(handle.name)
            faults = [line for line in output.splitlines() if re.search(r"error|warning", line, flags=re.I)]
            clocks = re.search(r"^clocks (\d+)", output, flags=re.M)
            if code != 0 or faults or not clocks or clocks.group(1) == "0":
                detail = faults[0] if faults else f"exit {code}, {output.strip().splitlines()[-1:] or 'no output'}"
                misses.append(f"{path.name}: {mode} at {corner} does not read cleanly in {sta}: {detail}")
            else:
                print(f"{path.name}: {mode} at {corner} reads cleanly, {clocks.group(1)} clocks")
    return misses


def check_checksums(path, files):
    misses = []
    listed = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^([0-9a-f]{64})\s+\*?(.+)$", line.strip())
        if not match:
            return [f"{path.name}: unparsed line '{line}'"]
        listed[match.group(2)] = match.group(1)
    for file in files:
        if file.name not in listed:
            misses.append(f"{path.name}: {file.name} is not listed")
        elif hashlib.sha256(file.read_bytes()).hexdigest() != listed[file.name]:
            misses.append(f"{path.name}: {file.name} does not match its checksum")
    return misses


def corner_map(values, option):
    mapping = {}
    for value in values:
        corner, _, path = value.partition("=")
        mapping[corner] = Path(path)
    missing = [corner for corner in CORNERS if corner not in mapping]
    if missing:
        raise SystemExit(f"MISS: {option} has no {', '.join(missing)} corner")
    return mapping


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="pd_analyzer")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--pin-order", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan chain file")
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE for slow, typ and fast")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--clock-report", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--checksums", type=Path, required=True)
    parser.add_argument("--sta-libs", nargs="+", required=True, help="Liberty files for reading the SDC")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ns between a model's latency and the report")
    args = parser.parse_args()

    models = corner_map(args.liberty, "--liberty")
    spefs = corner_map(args.spef, "--spef")
    reports = corner_map(args.clock_report, "--clock-report")
    files = [args.gds, args.lef, args.netlist, args.sdc, args.pin_order, args.chains,
             *models.values(), *spefs.values()]

    misses = []
    for path in files + list(reports.values()) + [args.checksums]:
        if not path.is_file() or path.stat().st_size == 0:
            misses.append(f"{path}: missing or empty")
    if misses:
        finish(misses)

    # Ports of the netlist in the abstract, on their stated side
    ports = netlist_ports(args.netlist)
    width, height, pins, blocked = lef_pins(args.lef)
    order = pin_order(args.pin_order)
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            misses.append(f"{args.lef.name}: no pin {port}")
            continue
        if pin["direction"] != direction:
            misses.append(f"{args.lef.name}: {port} is {pin['direction']}, the netlist has {direction}")
        if port not in order:
            misses.append(f"{args.pin_order.name}: no line for {port}")
            continue
        side = pin_side(pin["shapes"], width, height)
        if side != order[port]:
            misses.append(f"{args.lef.name}: {port} lies on the {side or 'no single'} edge, the pin order puts it {order[port]}")
    extra = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in ports)
    if extra:
        misses.append(f"{args.lef.name}: pins that the netlist lacks, {', '.join(extra[:5])}")
    for supply in ("VDD", "VSS"):
        layers = {layer for layer, _ in pins.get(supply, {"shapes": []})["shapes"]}
        if layers != {"TopMetal1"}:
            misses.append(f"{args.lef.name}: {supply} is on {sorted(layers) or 'no layer'}, not TopMetal1 alone")
    if not blocked:
        misses.append(f"{args.lef.name}: no obstructions")
    print(f"{args.lef.name}: {width} x {height} um, {len(ports)} signal pins on their sides, obstructions on {', '.join(sorted(blocked))}")

    # Timing models and the clock reports
    for corner in CORNERS:
        try:
            model_misses, model_pins, latency = check_model(models[corner], args.clock)
        except (ValueError, OSError) as error:
            misses.append(f"{models[corner].name}: not parsed, {error}")
            continue
        misses += model_misses
        absent = sorted(set(ports) - model_pins)
        if absent:
            misses.append(f"{models[corner].name}: no pin for {', '.join(absent[:5])}")
        try:
            mean = report_mean(reports[corner])
        except (ValueError, OSError) as error:
            misses.append(f"{reports[corner]}: {error}")
            continue
        if latency is None:
            continue
        result = "ok" if abs(latency - mean) <= args.tolerance else "MISS"
        print(f"  {corner}: model latency {latency:.3f} ns, clock report mean insertion {mean:.3f} ns, "
              f"difference {latency - mean:+.3f} ns (tolerance {args.tolerance}) {result}")
        if result != "ok":
            misses.append(f"{models[corner].name}: {args.clock} latency {latency:.3f} ns is {latency - mean:+.3f} ns "
                          f"from the clock report's mean insertion {mean:.3f} ns at {corner}")

    # Scan chains
    chains = [line.split() for line in args.chains.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not chains or any(len(fields) != 4 for fields in chains):
        misses.append(f"{args.chains.name}: lines are not 'chain position domain instance'")
    else:
        print(f"{args.chains.name}: {len({fields[0] for fields in chains})} chains, {len(chains)} flops")

    misses += check_sdc(args.sdc, args.netlist, args.sta_libs, args.design, args.sta)
    misses += check_checksums(args.checksums, files)
    finish(misses, len(files))


def finish(misses, count=0):
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print("VIEWS FAIL")
        sys.exit(1)
    print(f"VIEWS PASS ({count} files)")
    sys.exit(0)


if __name__ == "__main__":
    main()
