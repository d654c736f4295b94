#!/usr/bin/env python3
"""Power breakdown of two routed layouts on sign-off's workload power run.

Sign-off's power check leaves, in its output folder, the activity that it
annotated (activity/activity.tcl, one density and duty a pin) and the power
of each instance (power/instances.tsv). This script puts two such runs side
by side, a base (release 1.1) and a grade, in energy over each run's
workload window:

  prepare  finds the clock nets and the valid nets of each netlist and
           writes, for each layout, the lists of pins whose activity
           flow/power_breakdown.tcl sets to zero: all pins off the clock
           nets (the clock class alone), and the pins of the valid nets
           (everything but the valid class).
  report   reads sign-off's instance power and the two extra runs of each
           layout and writes the breakdown by class, by cell role with cell
           area, and by unit, each group with its expected ratio and its
           excess (measured less expected), and the activity of the
           registers that both netlists share.

Clock nets: from the clock ports through buffers, inverters, delay cells,
the clock muxes and the gates' GCLK, down to the register and SRAM clock
pins. Valid nets: the outputs of registers whose toggle density rises by a
factor of 1.5 or more from the base to the grade, traced through buffers
and inverters to every pin they reach (the mux selects among them).
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_adc", "ring_clk", "scan_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "ZN"}
VALID_RATIO = 1.5
# Registers that toggle less than this in the base (per second) are slow
# counters and held data, not the per-cycle valid and enable signals.
VALID_MIN_DENSITY = 1e6


def die(message):
    sys.exit(f"power_breakdown: {message}")


def read_netlist(path):
    """Instances of a flat gate netlist: {instance: (master, {pin: net})}."""
    text = Path(path).read_text()
    body = text.split(");", 1)[1] if ");" in text else text
    instances = {}
    name = r"(\\\S+\s|[\w$\[\].]+)"
    for match in re.finditer(r"^\s*(\w+)\s+" + name + r"\s*\((.*?)\);", body, re.S | re.M):
        master, inst, conns = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", conns):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        instances[inst.strip().lstrip("\\")] = (master, pins)
    if len(instances) < 1000:
        die(f"{path}: only {len(instances)} instances read")
    return instances


def net_index(instances):
    loads = collections.defaultdict(list)
    drivers = {}
    for inst, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("RM_") and "DOUT" in pin):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return loads, drivers


def passes_clock(master, pin):
    """Output pin through which a clock on input PIN of MASTER goes on."""
    if re.match(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)", master):
        return "Y" if "inv" in master else "X"
    if master.startswith("sg13g2_mux2") and pin in ("A0", "A1"):
        return "X"
    if "lgcp" in master and pin == "CLK":
        return "GCLK"
    return None


def trace(instances, loads, start_nets, step):
    """Nets reached from START_NETS, going through the cells STEP lets pass."""
    seen = set(start_nets)
    todo = list(start_nets)
    while todo:
        net = todo.pop()
        for inst, pin in loads.get(net, ()):
            master, pins = instances[inst]
            out = step(master, pin)
            if out and out in pins and pins[out] not in seen:
                seen.add(pins[out])
                todo.append(pins[out])
    return seen


def pins_of(instances, nets):
    out = []
    for inst, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net in nets:
                out.append(f"{inst}.{pin}")
    return out


def read_activity(path):
    table = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line.rstrip("\n"))
        if match:
            table[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if len(table) < 1000:
        die(f"{path}: only {len(table)} activity entries read")
    return table


def valid_registers(base_activity, grade_activity):
    """Registers whose output toggles VALID_RATIO times as often or more."""
    chosen = {}
    for key, (density, _) in grade_activity.items():
        if not key.endswith(".Q") or key not in base_activity:
            continue
        base = base_activity[key][0]
        if base >= VALID_MIN_DENSITY and density / base >= VALID_RATIO:
            chosen[key[:-2]] = (base, density)
    return chosen


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    activities = {side: read_activity(getattr(args, f"{side}_activity")) for side in ("base", "grade")}
    registers = valid_registers(activities["base"], activities["grade"])
    if not registers:
        die("no valid registers found")
    summary = {"valid_registers": {name: list(pair) for name, pair in sorted(registers.items())}}
    for side in ("base", "grade"):
        instances = read_netlist(getattr(args, f"{side}_netlist"))
        loads, drivers = net_index(instances)
        ports = [net for net in CLOCK_PORTS if net in loads]
        if len(ports) != len(CLOCK_PORTS):
            die(f"{side}: clock ports missing from the netlist: {set(CLOCK_PORTS) - set(ports)}")
        clock_nets = trace(instances, loads, ports, passes_clock)
        clock_pins = set(pins_of(instances, clock_nets)) | set(ports)
        annotated = activities[side]
        off_clock = sorted(pin for pin in annotated if pin not in clock_pins)
        starts = []
        for register in registers:
            if register not in instances:
                die(f"{side}: register {register} not in the netlist")
            starts.append(instances[register][1]["Q"])
        buffer_step = lambda master, pin: ("Y" if "inv" in master else "X") if re.match(r"sg13g2_(buf|inv)_", master) else None
        valid_nets = trace(instances, loads, starts, buffer_step)
        valid_pins = sorted(set(pins_of(instances, valid_nets)))
        missing = [pin for pin in valid_pins if pin not in annotated]
        (out / f"{side}_off_clock.txt").write_text("\n".join(off_clock) + "\n")
        (out / f"{side}_valid.txt").write_text("\n".join(valid_pins) + "\n")
        summary[side] = {
            "instances": len(instances), "clock_nets": len(clock_nets), "clock_pins": len(clock_pins),
            "off_clock_pins": len(off_clock), "valid_nets": len(valid_nets), "valid_pins": len(valid_pins),
            "valid_pins_unannotated": len(missing),
        }
        print(f"{side}: {len(instances)} instances, {len(clock_nets)} clock nets ({len(clock_pins)} pins), "
              f"{len(valid_nets)} valid nets ({len(valid_pins)} pins)")
    (out / "prepare.json").write_text(json.dumps(summary, indent=1) + "\n")


# Report

ROLES = [
    ("trunk", "trunk and tap buffers (own)"),
    ("leaf", "tree builder's buffers"),
    ("branch_pad", "branch and gate pads"),
    ("sram_pad", "SRAM clock pin pads"),
    ("gate", "clock gates"),
    ("flop", "flops and lockup latches"),
    ("hold", "hold cells"),
    ("repair", "repair and port buffers"),
    ("logic", "synthesized logic"),
    ("macro", "SRAM macros"),
    ("tie", "tie cells"),
    ("physical", "fill, antenna, tap"),
]


def role(name, master):
    leaf = name.rsplit(".", 1)[-1]
    if master.startswith("RM_"):
        return "macro"
    if re.search(r"_(cts|route\d*)_pad\d+$", name) or re.search(r"_pad\d+$", name):
        return "sram_pad" if "u_macro" in name else "branch_pad"
    if name.startswith("clkbuf_"):
        return "leaf"
    if re.match(r"(clk_|ring_clk_)", name):
        return "trunk"
    if "lgcp" in master:
        return "gate"
    if re.match(r"sg13g2_(s?dfr|dff|dll|dlh|sdf)", master):
        return "flop"
    if re.match(r"sg13g2_(fill|decap|antenna|tap)", master) or leaf.startswith("FILLER") or leaf.startswith("TAP"):
        return "physical"
    if re.match(r"sg13g2_tie", master):
        return "tie"
    if re.match(r"hold\d+$", leaf):
        return "hold"
    if re.match(r"(rebuffer|split|fanout|load_slew|wire|max_length|input|output|clone|scan_in_buffer|scan_out_buffer|buffer)\d*$", leaf):
        return "repair"
    return "logic"


def unit(name):
    return name.split(".", 1)[0] if "." in name and name.startswith("u_") else "top level"


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            die(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                die(f"{path}: unparsed line {line!r}")
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    if len(rows) < 1000:
        die(f"{path}: only {len(rows)} instances")
    return rows


def read_areas(lefs):
    sizes = {}
    for path in lefs:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
            sizes[name] = float(width) * float(height)
    return sizes


def side_data(signoff_dir, runs_dir, side, areas):
    signoff_dir = Path(signoff_dir)
    report = json.loads((signoff_dir / "report.json").read_text())
    figures = {name: value["value"] for name, value in report["checks"]["power"]["figures"].items()}
    full = read_power(signoff_dir / "power" / "instances.tsv")
    clock = read_power(Path(runs_dir) / f"{side}_clock.tsv")
    novalid = read_power(Path(runs_dir) / f"{side}_novalid.tsv")
    if set(full) != set(clock) or set(full) != set(novalid):
        die(f"{side}: the extra runs list other instances than sign-off's")
    window_us = figures["workload_ns"] / 1000.0
    groups = {}
    for name, (master, internal, switching, leakage) in full.items():
        dynamic = internal + switching
        clock_part = clock[name][1] + clock[name][2]
        valid_part = dynamic - (novalid[name][1] + novalid[name][2])
        data_part = dynamic - clock_part - valid_part
        if master not in areas:
            die(f"{side}: no LEF size for {master}")
        if master.startswith("RM_"):
            # The SRAM model charges its clock pin only with an enable high,
            # so all of a macro's power follows its accesses.
            clock_part, valid_part, data_part = 0.0, 0.0, dynamic
        groups[name] = {
            "master": master, "role": role(name, master), "unit": unit(name), "area": areas[master],
            "clock": clock_part, "valid": valid_part, "data": data_part, "leakage": leakage,
        }
    total_w = sum(g["clock"] + g["valid"] + g["data"] + g["leakage"] for g in groups.values())
    if abs(total_w * 1e3 - figures["power_mw"]) > 0.01:
        die(f"{side}: instance power {total_w * 1e3:.3f} mW differs from power_mw {figures['power_mw']:.3f}")
    return {"figures": figures, "window_us": window_us, "groups": groups}


CLASSES = ["clock", "valid", "data", "leakage"]
CLASS_NAMES = {
    "clock": "Clock network and clock pins",
    "valid": "Valid and enable nets, with what they drive",
    "data": "Data paths and SRAM accesses",
    "leakage": "Leakage",
}


def expected_ratios(base_window, grade_window, base_period, grade_period, data_rate_mhz):
    """Expected energy ratio, grade over base, of each class over its window."""
    edges = (grade_window / grade_period) / (base_window / base_period)
    empty_base = base_window * (1000.0 / base_period - data_rate_mhz)
    empty_grade = grade_window * (1000.0 / grade_period - data_rate_mhz)
    return {
        "clock": edges,
        "valid": empty_grade / empty_base,
        "data": 1.0,
        "leakage": grade_window / base_window,
    }


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), line]
    for row in rows:
        out.append("  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)))
    out.append(line)
    return "\n".join(out)


def report(args):
    areas = read_areas(args.lef)
    base = side_data(args.base_signoff, args.runs, "base", areas)
    grade = side_data(args.grade_signoff, args.runs, "grade", areas)
    L = args.label
    the_label = f"the {L}" if L == "grade" else L
    only_label = f"toggles only in {the_label}"
    prep = json.loads((Path(args.runs) / "prepare.json").read_text())
    ratios = expected_ratios(base["window_us"], grade["window_us"], args.base_period, args.grade_period, args.data_rate_mhz)
    tb, tg = base["window_us"], grade["window_us"]

    def energy(side, selector, cls):
        return sum(g[cls] for g in side["groups"].values() if selector(g)) * side["window_us"] * 1e3  # nJ

    def group_rows(key, names):
        rows = []
        totals = [0.0] * 6
        for value, label in names:
            sel = lambda g, value=value: g[key] == value
            eb = {cls: energy(base, sel, cls) for cls in CLASSES}
            eg = {cls: energy(grade, sel, cls) for cls in CLASSES}
            ebt, egt = sum(eb.values()), sum(eg.values())
            exp = sum(eb[cls] * ratios[cls] for cls in CLASSES)
            excess = egt - exp
            ab = sum(g["area"] for g in base["groups"].values() if sel(g))
            ag = sum(g["area"] for g in grade["groups"].values() if sel(g))
            nb = sum(1 for g in base["groups"].values() if sel(g))
            ng = sum(1 for g in grade["groups"].values() if sel(g))
            if nb == 0 and ng == 0:
                continue
            ratio = f"{egt / ebt:.3f}" if ebt > 0 else "-"
            rows.append([label, f"{nb:,}", f"{ng:,}", f"{ab:,.0f}", f"{ag:,.0f}", f"{ebt:.1f}", f"{egt:.1f}", ratio,
                         f"{exp:.1f}", f"{excess:+.1f}", f"{excess / tg:+.3f}"])
            for i, v in enumerate([ab, ag, ebt, egt, exp, excess]):
                totals[i] += v
        rows.append(["total", f"{len(base['groups']):,}", f"{len(grade['groups']):,}", f"{totals[0]:,.0f}", f"{totals[1]:,.0f}",
                     f"{totals[2]:.1f}", f"{totals[3]:.1f}", f"{totals[3] / totals[2]:.3f}", f"{totals[4]:.1f}",
                     f"{totals[5]:+.1f}", f"{totals[5] / tg:+.3f}"])
        return rows

    headers = ["group", "cells 1.1", f"cells {L}", "area 1.1 um2", f"area {L} um2", "E 1.1 nJ", f"E {L} nJ",
               "ratio", "expected nJ", "excess nJ", "excess mW"]

    # Class table
    class_rows = []
    for cls in CLASSES:
        eb = energy(base, lambda g: True, cls)
        eg = energy(grade, lambda g: True, cls)
        exp = eb * ratios[cls]
        class_rows.append([CLASS_NAMES[cls], f"{eb:.1f}", f"{eg:.1f}", f"{eg / eb:.3f}" if eb else "-", f"{ratios[cls]:.4f}",
                           f"{exp:.1f}", f"{eg - exp:+.1f}", f"{(eg - exp) / tg:+.3f}"])
    eb_all = sum(energy(base, lambda g: True, cls) for cls in CLASSES)
    eg_all = sum(energy(grade, lambda g: True, cls) for cls in CLASSES)
    exp_all = sum(energy(base, lambda g: True, cls) * ratios[cls] for cls in CLASSES)
    class_rows.append(["total", f"{eb_all:.1f}", f"{eg_all:.1f}", f"{eg_all / eb_all:.3f}", "", f"{exp_all:.1f}",
                       f"{eg_all - exp_all:+.1f}", f"{(eg_all - exp_all) / tg:+.3f}"])

    # Role x class for the clock and flops
    role_rows = group_rows("role", ROLES)
    units = sorted({g["unit"] for side in (base, grade) for g in side["groups"].values()})
    unit_rows = group_rows("unit", [(u, u) for u in units])

    # Tree cells by master
    def masters(side, roles):
        count = collections.Counter()
        power = collections.Counter()
        for g in side["groups"].values():
            if g["role"] in roles:
                count[g["master"]] += 1
                power[g["master"]] += (g["clock"] + g["valid"] + g["data"] + g["leakage"]) * side["window_us"] * 1e3
        return count, power
    cb, pb = masters(base, {"leaf"})
    cg, pg = masters(grade, {"leaf"})
    master_rows = []
    for m in sorted(set(cb) | set(cg)):
        master_rows.append([m, str(cb.get(m, 0)), f"{pb.get(m, 0):.1f}", str(cg.get(m, 0)), f"{pg.get(m, 0):.1f}"])

    # Register activity
    acts = prep["valid_registers"]
    bins = collections.Counter()
    base_act = read_activity(Path(args.base_signoff) / "activity" / "activity.tcl")
    grade_act = read_activity(Path(args.grade_signoff) / "activity" / "activity.tcl")
    for key, (density, _) in grade_act.items():
        if key.endswith(".Q") and key in base_act:
            b = base_act[key][0]
            if b == 0 and density == 0:
                bins["static in both"] += 1
            elif b == 0:
                bins[only_label] += 1
            else:
                r = density / b
                label = ("below 0.95" if r < 0.95 else "0.95 to 1.05" if r < 1.05 else "1.05 to 1.2" if r < 1.2
                         else "1.2 to 1.5" if r < 1.5 else "1.5 to 2.5" if r < 2.5 else "2.5 and more")
                bins[label] += 1
    order = ["static in both", "below 0.95", "0.95 to 1.05", "1.05 to 1.2", "1.2 to 1.5", "1.5 to 2.5", "2.5 and more", only_label]
    act_rows = [[label, str(bins.get(label, 0))] for label in order]
    clk_b = base_act.get("clk_core", (0, 0))[0]
    clk_g = grade_act.get("clk_core", (0, 0))[0]

    fb, fg = base["figures"], grade["figures"]
    lines = []
    w = lines.append
    w(f"Figures (sign-off's power check; typical corner, workload test, mode func)\n")
    fig_rows = []
    for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]:
        fig_rows.append([key, f"{fb[key]:.3f}", f"{fg[key]:.3f}", f"{fg[key] / fb[key]:.3f}" if fb[key] else "-"])
    w(table(["figure", "release 1.1", L, "ratio"], fig_rows))
    w("")
    w(f"Windows: {tb:.2f} us (release 1.1) and {tg:.2f} us ({L}). clk_core toggle density "
      f"{clk_b:.4g} and {clk_g:.4g} per second (ratio {clk_g / clk_b:.4f}).")
    w(f"Expected energy ratios over the windows: clock {ratios['clock']:.4f} (edges in the window: "
      f"{args.base_period} / {args.grade_period} x {tg:.2f} / {tb:.2f}); valid and enable at most {ratios['valid']:.4f} "
      f"(cycles without a converter pair in the window: {1000 / args.grade_period - args.data_rate_mhz:.1f} M/s x {tg:.2f} us "
      f"against {1000 / args.base_period - args.data_rate_mhz:.1f} M/s x {tb:.2f} us); data and SRAM 1.0 (the same "
      f"slots of data); leakage {ratios['leakage']:.4f} (the window's length).")
    w("")
    w("By class\n")
    w(table(["class", "E 1.1 nJ", f"E {L} nJ", "ratio", "expected ratio", "expected nJ", "excess nJ", "excess mW"], class_rows))
    w("")
    w("By cell role, with cell area\n")
    w(table(headers, role_rows))
    w("")
    w("By unit (hierarchy prefix)\n")
    w(table(headers, unit_rows))
    w("")
    w("Tree builder's cells by master\n")
    w(table(["master", "cells 1.1", "E 1.1 nJ", f"cells {L}", f"E {L} nJ"], master_rows))
    w("")
    w(f"Activity of the registers that both netlists share (output toggle density, {L} over release 1.1)\n")
    w(table(["ratio", "registers"], act_rows))
    w("")
    w(f"Valid registers (ratio {VALID_RATIO} or more, {len(acts)}); their nets, traced through buffers and inverters: "
      f"{prep['base']['valid_nets']} nets and {prep['base']['valid_pins']} pins in release 1.1, "
      f"{prep['grade']['valid_nets']} nets and {prep['grade']['valid_pins']} pins in {the_label}.")
    w("")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prepare")
    for side in ("base", "grade"):
        p.add_argument(f"--{side}-netlist", required=True)
        p.add_argument(f"--{side}-activity", required=True)
    p.add_argument("--out", required=True)
    r = sub.add_parser("report")
    r.add_argument("--base-signoff", required=True)
    r.add_argument("--grade-signoff", required=True)
    r.add_argument("--runs", required=True)
    r.add_argument("--lef", action="append", required=True)
    r.add_argument("--base-period", type=float, default=8.696)
    r.add_argument("--grade-period", type=float, default=7.692)
    r.add_argument("--data-rate-mhz", type=float, default=100.0)
    r.add_argument("--label", default="grade", help="name of the second layout in the tables")
    r.add_argument("--out", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else report(args)


if __name__ == "__main__":
    main()
