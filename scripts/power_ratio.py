#!/usr/bin/env python3
"""Idle-to-full standard-cell power at the typical corner, from report_power."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


class CheckError(Exception):
    pass


# SAIF

def saif_tokens(text):
    """Parentheses, quoted strings and words, with SAIF's backslash escapes kept."""
    for match in re.finditer(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text):
        yield match.group(0)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    # OpenROAD matches a name with its brackets escaped and reads other
    # characters as written, so an escaped dot or dollar finds no instance.
    return re.sub(r"([\[\]/\\()])", r"\\\1", name)


def read_saif(path, scope):
    """Net activities at the scope, by plain net name, and the header."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    header = {}
    nets = {}
    stack = []
    tokens = saif_tokens(text)
    instance_path = []
    scope_path = [unescape(part) for part in scope.split("/")]
    for token in tokens:
        if token == "(":
            keyword = next(tokens, None)
            if keyword is None:
                break
            stack.append(keyword)
            if keyword in ("SAIFVERSION", "DIRECTION", "DIVIDER", "TIMESCALE", "DURATION",
                           "DESIGN", "PROGRAM_NAME", "VERSION", "DATE", "VENDOR"):
                values = []
                for value in tokens:
                    if value == ")":
                        break
                    values.append(value)
                header[keyword] = " ".join(values)
                stack.pop()
            elif keyword == "INSTANCE":
                name = next(tokens, "")
                instance_path.append(unescape(name.strip('"')))
            elif keyword == "NET" or keyword == "PORT":
                pass
            elif len(stack) >= 2 and stack[-2] in ("NET", "PORT"):
                values = {}
                for value in tokens:
                    if value == ")":
                        break
                    if value == "(":
                        field = next(tokens, "")
                        number = next(tokens, "")
                        closing = next(tokens, "")
                        if closing != ")" or not number.isdigit():
                            raise CheckError(f"{path}: cannot read the {field} of {keyword}")
                        values[field] = int(number)
                stack.pop()
                if instance_path == scope_path:
                    missing = {"T0", "T1", "TC"} - set(values)
                    if missing:
                        raise CheckError(f"{path}: net {keyword} lacks {', '.join(sorted(missing))}")
                    nets[unescape(keyword)] = values
        elif token == ")":
            if not stack:
                raise CheckError(f"{path}: unbalanced parentheses")
            if stack.pop() == "INSTANCE":
                instance_path.pop()
    if stack:
        raise CheckError(f"{path}: the file ends inside {stack[-1]}")
    for field in ("DURATION", "TIMESCALE"):
        if field not in header:
            raise CheckError(f"{path}: no {field}")
    if not nets:
        raise CheckError(f"{path}: no net activity under the scope {scope}")
    return header, nets


# Netlist

def read_netlist(path, top):
    """Single-bit pin connections of every cell instance in the top module."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    statements = list(split_statements(module.group(1)))

    # Vector declarations, for whole buses on macro pins
    vectors = {}
    for statement in statements:
        match = re.match(r"(?:input|output|inout|wire)\s+(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)",
                         statement, re.S)
        if match:
            for name in match.group(3).split(","):
                name = name.strip()
                vectors[name[1:] if name.startswith("\\") else name] = (
                    int(match.group(1)), int(match.group(2)))

    instances = {}
    for statement in statements:
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        cell = words[0]
        rest = statement[len(cell):].strip()
        if rest.startswith("#"):
            raise CheckError(f"{path}: parameters on instance of {cell}")
        if rest.startswith("\\"):
            end = re.search(r"\s", rest).start()
            name, rest = rest[1:end], rest[end:].strip()
        else:
            match = re.match(r"([A-Za-z_][\w$]*)\s*", rest)
            if not match:
                continue
            name, rest = match.group(1), rest[match.end():]
        if rest.startswith("("):
            instances[name] = (cell, connections(rest, vectors))
    if not instances:
        raise CheckError(f"{path}: module {top} has no instance")
    return instances


def split_statements(body):
    statement, index = [], 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            statement.append(body[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1


def split_top(text):
    """Comma-separated items, escaped names kept whole."""
    items, current, index = [], [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ",":
            items.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    items.append("".join(current).strip())
    return items


def bits(item, vectors):
    """Net bits of one connection item, most significant first; None for a constant bit."""
    if item.startswith("\\"):
        return [item[1:].split()[0]]
    constant = re.fullmatch(r"(\d+)'[bBhHdDoO][0-9a-fA-FxXzZ_]+", item)
    if constant:
        return [None] * int(constant.group(1))
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", item)
    if not match:
        return []
    name, high, low = match.groups()
    if high is None:
        if name in vectors:
            high, low = vectors[name]
        else:
            return [name]
    elif low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def connections(text, vectors):
    """Pin bit to plain net name."""
    result = {}
    for match in re.finditer(r"\.([A-Za-z_]\w*)\s*\(", text):
        depth, index = 1, match.end()
        start = index
        while index < len(text) and depth:
            if text[index] == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        value = text[start:index - 1].strip()
        if not value:
            continue
        if value.startswith("{") and value.endswith("}"):
            items = split_top(value[1:-1])
        else:
            items = [value]
        nets = [net for item in items for net in bits(item, vectors)]
        pin = match.group(1)
        if not value.startswith("{") and len(nets) == 1:
            if nets[0] is not None:
                result[pin] = nets[0]
            continue
        for offset, net in enumerate(nets):
            if net is not None:
                result[f"{pin}[{len(nets) - 1 - offset}]"] = net
    return result


def pin_saif(header, nets, instances, scope, output):
    """SAIF with the activity of each net on every cell pin that it reaches."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             "(DIVIDER / )", f"(TIMESCALE {header['TIMESCALE']})",
             f"(DURATION {header['DURATION']})"]
    parts = scope.split("/")
    for part in parts:
        lines.append(f"(INSTANCE {escape(unescape(part))}")

    def activity(values):
        tx = values.get("TX", 0)
        return f"(T0 {values['T0']}) (T1 {values['T1']}) (TX {tx}) (TC {values['TC']})"

    lines.append("(NET")
    for net, values in nets.items():
        lines.append(f"  ({escape(net)} {activity(values)})")
    lines.append(")")
    pins = found = 0
    for name, (cell, pin_nets) in instances.items():
        entries = []
        for pin, net in pin_nets.items():
            pins += 1
            if net in nets:
                found += 1
                entries.append(f"  ({escape(pin)} {activity(nets[net])})")
        if entries:
            lines.append(f"(INSTANCE {escape(name)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append("))")
    lines.append(")" * len(parts))
    lines.append(")")
    Path(output).write_text("\n".join(lines) + "\n")
    return pins, found


# Power

def run_power(args, saif, work, label):
    script = Path(work) / f"power_{label}.tcl"
    report = Path(work) / f"power_{label}.rpt"
    commands = ["set ::clock_tree_built 1"]
    commands += [f"read_lef {{{lef}}}" for lef in args.lef]
    commands += [f"read_liberty {{{lib}}}" for lib in args.lib]
    commands += [f"read_verilog {{{args.netlist}}}", f"link_design {args.top}"]
    commands += [f"read_sdc {{{sdc}}}" for sdc in args.sdc]
    commands += [f"read_spef {{{args.spef}}}", f"read_saif -scope {args.scope} {{{saif}}}",
                 "report_activity_annotation", "report_power -digits 6", "exit 0"]
    script.write_text("\n".join(commands) + "\n")
    env = dict(os.environ, SDC_MODE="func")
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads),
               "-exit", str(script)]
    try:
        run = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"OpenROAD timed out after {args.timeout} s on the {label} activity")
    except OSError as error:
        raise CheckError(f"cannot run {args.openroad}: {error}")
    report.write_text(run.stdout)
    if run.returncode != 0:
        raise CheckError(f"OpenROAD exited with {run.returncode} on the {label} activity, see {report}")
    return str(report)


def read_report(path, label, min_annotated):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    totals = {}
    for group in GROUPS:
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, text, re.M)
        if not match:
            raise CheckError(f"{path}: no {group} line in the power report")
        try:
            totals[group] = float(match.group(4))
        except ValueError:
            raise CheckError(f"{path}: cannot read the {group} line")
    cells = sum(totals[group] for group in CELL_GROUPS)
    rest = totals["Total"] - totals["Macro"] - totals["Pad"]
    if abs(cells - rest) > 1e-3 * max(totals["Total"], 1e-12):
        raise CheckError(f"{path}: the groups do not add up to the total")

    annotated = re.search(r"^\s*(?:saif|vcd)\s+(\d+)", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{path}: no activity annotation summary")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if share < min_annotated:
        raise CheckError(f"{label}: only {share:.1f}% of the pins have simulated activity "
                         f"(at least {min_annotated}%)")
    return cells, totals, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", help="SAIF of the workload run, net by net")
    parser.add_argument("--idle", help="SAIF of the idle run, net by net")
    parser.add_argument("--full-report", help="report_power output of the workload run, instead")
    parser.add_argument("--idle-report", help="report_power output of the idle run, instead")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="pd_analyzer")
    parser.add_argument("--spef", help="typical corner")
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--lef", nargs="+", default=[], help="technology LEF first")
    parser.add_argument("--lib", nargs="+", default=[], help="typical corner")
    parser.add_argument("--scope", default="pd_analyzer_tb/dut")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins")
    parser.add_argument("--work", help="folder for the pin activity, scripts and reports")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    try:
        reports = {}
        if args.full_report or args.idle_report:
            if not (args.full_report and args.idle_report):
                raise CheckError("give both --full-report and --idle-report")
            reports = {"full": args.full_report, "idle": args.idle_report}
        else:
            needed = {"--full": args.full, "--idle": args.idle, "--netlist": args.netlist,
                      "--spef": args.spef, "--sdc": args.sdc, "--lef": args.lef, "--lib": args.lib}
            missing = [option for option, value in needed.items() if not value]
            if missing:
                raise CheckError(f"missing {', '.join(missing)}")
            for path in [args.netlist, args.spef, *args.sdc, *args.lef, *args.lib]:
                if not os.path.isfile(path):
                    raise CheckError(f"cannot read {path}")
            work = args.work or tempfile.mkdtemp(prefix="power_ratio.")
            Path(work).mkdir(parents=True, exist_ok=True)
            instances = read_netlist(args.netlist, args.top)
            for label, saif in (("full", args.full), ("idle", args.idle)):
                header, nets = read_saif(saif, args.scope)
                pins_saif = str(Path(work) / f"{label}_pins.saif")
                pins, found = pin_saif(header, nets, instances, args.scope, pins_saif)
                print(f"{label}: {len(nets)} nets, {found} of {pins} cell pins given activity")
                reports[label] = run_power(args, pins_saif, work, label)

        results = {label: read_report(path, label, args.min_annotated)
                   for label, path in reports.items()}
    except CheckError as error:
        print(f"power_ratio: FAIL, {error}")
        return 1

    print(f"{'run':6} {'sequential':>12} {'combinational':>14} {'clock':>12} "
          f"{'cells':>12} {'macros':>12} {'annotated':>10}")
    for label in ("full", "idle"):
        cells, totals, share = results[label]
        print(f"{label:6} {totals['Sequential']:12.4e} {totals['Combinational']:14.4e} "
              f"{totals['Clock']:12.4e} {cells:12.4e} {totals['Macro']:12.4e} {share:9.1f}%")
    full, idle = results["full"][0], results["idle"][0]
    if full <= 0:
        print("power_ratio: FAIL, the full-load cell power is not positive")
        return 1
    ratio = idle / full
    print(f"idle / full standard-cell power: {ratio:.4f} (limit {args.limit})")
    print(f"FIGURE power_cells_full_mw {full * 1e3:.4f}")
    print(f"FIGURE power_cells_idle_mw {idle * 1e3:.4f}")
    print(f"FIGURE power_idle_ratio {ratio:.4f}")
    if ratio > args.limit:
        print(f"MISS: idle power is {100 * ratio:.1f}% of full load")
        print("power_ratio: FAIL")
        return 1
    print("power_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
