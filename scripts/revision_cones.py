#!/usr/bin/env python3
"""Register-cone comparison of two pd_analyzer RTL versions with Yosys."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

SCRIPTS = pathlib.Path(__file__).resolve().parent
TOP = "pd_analyzer"
REGISTER_TYPES = re.compile(r"^\$(\w*dff\w*|\w*dlatch\w*|\w*ff)$")
CLOCK_PORTS = ("CLK", "EN", "CLK_POLARITY", "EN_POLARITY")


class CheckError(Exception):
    pass


def rtl_files(folder):
    files = sorted(pathlib.Path(folder).glob("*.sv"))
    package = [path for path in files if path.name == "pd_pkg.sv"]
    if not package:
        raise CheckError(f"no pd_pkg.sv in {folder}")
    return package + [path for path in files if path.name != "pd_pkg.sv"]


def run_yosys(script, environment, log):
    command = ["yosys", "-q", "-l", str(log), "-c", str(script)]
    result = subprocess.run(command, env={**os.environ, **environment},
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys failed on {script.name} (exit {result.returncode}), see {log}\n{result.stderr.strip()}")


def module_text(path):
    text = path.read_text()
    start = text.find(f"module \\{TOP}\n")
    if start < 0:
        raise CheckError(f"no module {TOP} in {path}")
    return text[start:text.index("\nend\n", start)]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# Points of one version: name -> (kind, width)
def read_points(path):
    points = {}
    marked = False
    for line in module_text(path).splitlines():
        line = line.strip()
        if line.startswith("attribute \\cone_register"):
            marked = True
            continue
        if line.startswith("attribute "):
            continue
        if line.startswith("wire "):
            fields = line.split()
            name = fields[-1]
            width = int(fields[fields.index("width") + 1]) if "width" in fields else 1
            if "input" in fields:
                kind = "input"
            elif "output" in fields:
                kind = "output"
            elif marked:
                kind = "register"
            else:
                kind = None
            if kind and name.startswith("\\"):
                points[unescape(name)] = (kind, width)
        marked = False
    return points


# Clock pin of every flop: Q -> clock pins and polarities
def read_clocks(path):
    clocks = {}
    cell = None
    for line in module_text(path).splitlines():
        fields = line.strip().split(None, 2)
        if not fields:
            continue
        if fields[0] == "cell":
            cell = {"type": fields[1]} if REGISTER_TYPES.match(fields[1]) else None
        elif cell is not None and fields[0] in ("connect", "parameter") and len(fields) == 3:
            cell[fields[1].lstrip("\\")] = fields[2]
        elif fields[0] == "end" and cell is not None:
            if "Q" not in cell:
                raise CheckError(f"flop without Q in {path}")
            clocks[cell["Q"]] = tuple(cell.get(port, "") for port in CLOCK_PORTS)
            cell = None
    return clocks


UNPROVEN = re.compile(r"\\(\S+)_gold(?: \[(\d+)\])? \\(\S+)_gate(?: \[(\d+)\])?")


def read_status(path):
    text = path.read_text()
    found = re.search(r"Found (\d+) \$equiv cells", text)
    split = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found:
        raise CheckError(f"no equiv cell count in {path}")
    total = int(found.group(1))
    if total and not split:
        raise CheckError(f"no proof count in {path}")
    proven, unproven = (int(split.group(1)), int(split.group(2))) if split else (0, 0)
    differing = []
    for line in text.splitlines():
        if "Unproven $equiv" not in line:
            continue
        match = UNPROVEN.fullmatch(line.split(": ", 1)[-1].strip())
        if not match or match.group(1, 2) != match.group(3, 4):
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
        differing.append(match.group(1) + (f"[{match.group(2)}]" if match.group(2) else ""))
    if len(differing) != unproven or proven + unproven != total:
        raise CheckError(f"equiv counts in {path} do not add up")
    return total, proven, differing


def bit_order(name):
    base, _, bit = name.partition("[")
    return base, int(bit.rstrip("]") or -1)


def exempt_signal(signal, prefix):
    return bool(prefix) and signal.startswith("\\" + prefix)


def prepare(label, source, output, environment):
    files = rtl_files(source)
    run_yosys(SCRIPTS / "revision_cones_prepare.tcl",
              {**environment, "CONES_RTL": " ".join(map(str, files)), "CONES_OUTPUT": str(output / label)},
              output / f"{label}.log")
    for suffix in ("memories", "left"):
        leftover = (output / f"{label}.{suffix}.txt").read_text().split()
        if leftover:
            raise CheckError(f"{label}: cells outside the comparison ({suffix}): {' '.join(leftover[:5])}")
    return len(files), read_points(output / f"{label}.il"), read_clocks(output / f"{label}.clocks.il")


def compare(arguments, lines):
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    environment = {
        "CONES_LIBERTY": arguments.liberty,
        "CONES_MACRO_LIBERTY": " ".join(arguments.macro_liberty),
    }
    for path in [arguments.liberty, *arguments.macro_liberty]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing Liberty file {path}")

    old_count, old_points, old_clocks = prepare("old", arguments.old, output, environment)
    new_count, new_points, new_clocks = prepare("new", arguments.new, output, environment)
    lines.append(f"Old RTL: {arguments.old} ({old_count} files)")
    lines.append(f"New RTL: {arguments.new} ({new_count} files)")

    # Pairing by name, kind and width
    paired = sorted(name for name in old_points if new_points.get(name) == old_points[name])
    only_old = sorted(set(old_points) - set(paired))
    only_new = sorted(set(new_points) - set(paired))
    exempt = [name for name in only_new if exempt_signal("\\" + name, arguments.new_only_prefix)]
    unpaired = only_old + [name for name in only_new if name not in exempt]
    kinds = {}
    for name in paired:
        kinds[old_points[name][0]] = kinds.get(old_points[name][0], 0) + 1
    lines.append("Paired points: %d (%s)" % (len(paired), ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items()))))

    unpaired_selection = [f"gold/w:{name}" for name in only_old] + [f"gate/w:{name}" for name in only_new]
    status = output / "equiv_status.txt"
    status.unlink(missing_ok=True)
    run_yosys(SCRIPTS / "revision_cones_equiv.tcl",
              {"CONES_OLD": str(output / "old.il"), "CONES_NEW": str(output / "new.il"),
               "CONES_UNPAIRED": " ".join(re.sub(r"[\[\]*?]", "?", name) for name in unpaired_selection),
               "CONES_STATUS": str(status)},
              output / "equiv.log")
    total, proven, differing = read_status(status)
    expected_bits = sum(width for name in paired for kind, width in [old_points[name]] if kind != "input")
    lines.append(f"Compared bits: {total} ({proven} proven equal, {len(differing)} differing)")
    if total != expected_bits:
        raise CheckError(f"{total} equiv cells for {expected_bits} paired register and output bits")

    # Clock pins of the registers
    common = set(old_clocks) & set(new_clocks)
    clock_differing = sorted(q for q in common if old_clocks[q] != new_clocks[q])
    clock_unpaired = sorted(q for q in set(old_clocks) ^ set(new_clocks)
                            if not (q in new_clocks and exempt_signal(q, arguments.new_only_prefix)))
    lines.append(f"Register clocks compared: {len(common)} flops, {len(clock_differing)} differing")

    flops = [unescape(q) for q in clock_unpaired if unescape(q).split(" [")[0] not in unpaired]
    lines.append("Unpaired points: " + (", ".join(unpaired + flops) if unpaired or flops else "none"))
    if exempt:
        lines.append("New points of the added logic: " + ", ".join(exempt))
    lines.append("Differing points:")
    lines.extend(f"  {name}" for name in sorted(differing, key=bit_order) + [f"clock of {q}" for q in clock_differing])
    if not differing and not clock_differing:
        lines.append("  none")
    lines.append("Expected differing points: " + (", ".join(arguments.expect) or "none"))

    return not unpaired and not clock_unpaired and not clock_differing and sorted(differing) == sorted(arguments.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="RTL folder of the reference version")
    parser.add_argument("--new", required=True, help="RTL folder of the changed version")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty file")
    parser.add_argument("--macro-liberty", nargs="+", default=[], help="SRAM Liberty files, read as black boxes")
    parser.add_argument("--expect", action="append", default=[], help="point expected to differ, such as u_control.ack_rdata[2]")
    parser.add_argument("--new-only-prefix", default="", help="instance path whose points may exist in the new version alone")
    parser.add_argument("--output", required=True, help="folder for the work files")
    parser.add_argument("--report", help="report file")
    arguments = parser.parse_args()

    start = time.monotonic()
    lines = [f"Register cones of {TOP}, by equiv_make and equiv_simple"]
    try:
        passed = compare(arguments, lines)
    except (CheckError, OSError) as error:
        lines.append(f"Error: {error}")
        passed = False
    lines.append(f"Run time: {time.monotonic() - start:.0f} s")
    lines.append("CONE CHECK PASS" if passed else "CONE CHECK FAIL")

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text(report)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
