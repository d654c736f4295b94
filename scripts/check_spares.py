#!/usr/bin/env python3
"""Spare cells and revision pairs of pd_analyzer, held to their plan on the final layout."""

import argparse
import collections
import csv
import math
import re
import sys

# Cells of one cluster: master pattern and count by kind
CLUSTER = {
    "nand2": (r"sg13g2_nand2_2", 2),
    "nor2": (r"sg13g2_nor2_\d+", 2),
    "inv": (r"sg13g2_inv_2", 2),
    "buf": (r"sg13g2_buf_4", 1),
    "and2": (r"sg13g2_and2_\d+", 1),
    "or2": (r"sg13g2_or2_\d+", 1),
    "xor2": (r"sg13g2_xor2_\d+", 1),
    "xnor2": (r"sg13g2_xnor2_\d+", 1),
    "mux2": (r"sg13g2_mux2_\d+", 1),
    "a21oi": (r"sg13g2_a21oi_\d+", 1),
    "o21ai": (r"sg13g2_o21ai_\d+", 1),
    "a22oi": (r"sg13g2_a22oi_\d+", 1),
    "flop": (r"sg13g2_sdfrbpq_1", 2),
    "tiehi": (r"sg13g2_tiehi", 1),
    "tielo": (r"sg13g2_tielo", 4),
}
LOGIC_KINDS = [kind for kind in CLUSTER if kind not in ("flop", "tiehi", "tielo")]
TIE_KINDS = ("tiehi", "tielo")
TIE_LIMIT = 8
NAME = re.compile(r"^spare_c(\d+)_(%s)(\d+)$" % "|".join(CLUSTER))

# Clock sources by driving pin: region and clock
CLOCK_SOURCES = {
    ("u_clk_core_mux.u_cell", "X"): ("control", "clk_core"),
    ("u_gate_capture.u_cell", "GCLK"): ("capture", "clk_core"),
    ("u_gate_hist.u_cell", "GCLK"): ("hist", "clk_core"),
    ("u_gate_log.u_cell", "GCLK"): ("log", "clk_core"),
    ("u_gate_classifier.u_cell", "GCLK"): ("classifier", "clk_core"),
    ("u_clk_adc_mux.u_cell", "X"): ("adc", "clk_adc"),
    ("u_ring_clk_mux.u_cell", "X"): ("ring", "ring_clk"),
}
CLOCKS = ("clk_core", "clk_adc", "ring_clk")

REVISION_CELL = re.compile(r"^u_control\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
REVISION_BITS = 16
SITE_WIDTH = 0.48
FLOP = re.compile(r"^sg13g2_s?df")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "CORE ENDCAP")
ODB_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


class Cell:
    def __init__(self, size, cell_class, pins):
        self.size = size
        self.cell_class = cell_class
        self.pins = pins


class Component:
    def __init__(self, name, master, x, y, orientation, status, halo):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation
        self.status = status
        self.halo = halo


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            cell_class = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            if not size or not cell_class:
                sys.exit(f"{path}: macro {name} has no SIZE or CLASS")
            cells[name] = Cell((float(size.group(1)), float(size.group(2))), cell_class.group(1), pins)
    if not cells:
        sys.exit("the LEF files define no macro")
    return cells


class Layout:
    """Components, rows, blockages, ports and the pins of every net of a DEF."""

    def __init__(self, path):
        self.units = None
        self.design = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.net_pins = {}
        self.pin_net = {}
        section = None
        statement = []
        net = None
        connecting = False
        with open(path) as handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DESIGN" and len(words) > 1:
                        self.design = words[1]
                    elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        self.read_row(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                if section == "NETS":
                    if net is None:
                        stripped = line.strip()
                        if not stripped.startswith("- "):
                            continue
                        net = unescape(stripped.split()[1])
                        line = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                        connecting = True
                        self.net_pins.setdefault(net, [])
                    if connecting:
                        part = re.split(r"(?:^|\s)\+\s|;", line, maxsplit=1)
                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part[0]):
                            key = (unescape(inst), unescape(pin))
                            self.net_pins[net].append(key)
                            self.pin_net[key] = net
                        connecting = len(part) == 1
                    if line.rstrip().endswith(";"):
                        net = None
                    continue
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        self.read_component(text)
                    elif section == "PINS":
                        self.read_port(text)
                    else:
                        self.read_blockage(text)
        if self.units is None or not self.components or not self.net_pins:
            sys.exit(f"{path}: no UNITS, COMPONENTS or NETS")

    def read_row(self, words):
        # ROW name site x y orientation DO count BY 1 STEP step 0 ;
        scale = self.units
        count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        step = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
        self.rows.append((int(words[3]) / scale, int(words[4]) / scale, count, step / scale))

    def read_component(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"cannot read component '{text[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", text)
        scale = self.units
        name = unescape(words[1])
        if place:
            self.components[name] = Component(name, words[2], int(place.group(2)) / scale, int(place.group(3)) / scale,
                                              place.group(4), place.group(1),
                                              [int(value) / scale for value in halo.groups()] if halo else None)
        else:
            self.components[name] = Component(name, words[2], None, None, None, "UNPLACED", None)

    def read_port(self, text):
        words = text.split()
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        self.ports[unescape(words[1])] = direction.group(1) if direction else "INPUT"

    def read_blockage(self, text):
        if not text.startswith("- PLACEMENT"):
            return
        soft = "+ SOFT" in text or "+ PARTIAL" in text
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            self.blockages.append((soft, tuple(int(value) / self.units for value in box)))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--dump", required=True, help="spare dump of the same database (flow/spare_dump.tcl)")
parser.add_argument("--spares", required=True, help="spares.csv of the spare stage")
parser.add_argument("--chains", required=True, help="chain listing of the scan stitch")
parser.add_argument("--reach-um", type=float, default=150.0,
                    help="largest distance from a cell to a spare of each kind, and from a clk_core flop to a spare flop")
parser.add_argument("--flop-reach-um", action="append", default=[], metavar="CLOCK=UM",
                    help="the same for the flops of another clock")
parser.add_argument("--pair-reach-um", type=float, default=60.0)
parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x0104)
parser.add_argument("--list", help="spare list to write for the hand-off views")
args = parser.parse_args()

flop_reach = {clock: args.reach_um for clock in CLOCKS}
for item in args.flop_reach_um:
    clock, _, value = item.partition("=")
    if clock not in CLOCKS:
        sys.exit(f"--flop-reach-um {item}: no clock {clock}")
    flop_reach[clock] = float(value)

misses = collections.defaultdict(list)


def miss(topic, text):
    misses[topic].append(text)


cells = read_lefs(args.lef)
layout = Layout(args.def_file)
components = layout.components
for component in components.values():
    if component.master not in cells:
        sys.exit(f"{component.name}: master {component.master} is in no LEF")


def size(component):
    width, height = cells[component.master].size
    if component.orientation in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


def centre(component):
    width, height = size(component)
    return component.x + width / 2, component.y + height / 2


def direction(key):
    inst, pin = key
    if inst == "PIN":
        return "OUTPUT" if layout.ports.get(pin) == "INPUT" else "INPUT"
    return cells[components[inst].master].pins.get(pin, ("INPUT", "SIGNAL"))[0]


def driver(net):
    for key in layout.net_pins.get(net, ()):
        if direction(key) == "OUTPUT":
            return key
    return None


def loads(net, source=None):
    """Pins that a net drives, antenna diodes aside"""
    return [key for key in layout.net_pins.get(net, ()) if key != source and direction(key) != "OUTPUT"
            and (key[0] == "PIN" or cells[components[key[0]].master].cell_class not in PHYSICAL_CLASSES)]


def through_buffers(master):
    return "A" if re.match(r"sg13g2_(buf|inv)_", master) else None


def through_clock_cells(master):
    if master.startswith("sg13g2_slgcp"):
        return "CLK"
    return through_buffers(master)


def through_scan_path(master):
    return "A" if re.match(r"sg13g2_(buf_|inv_|dlygate)", master) else None


def trace_back(net, passes, stops=()):
    """Source of a net behind the cells that passes lets through, and whether it is inverted."""
    inverted = False
    for _ in range(100):
        source = driver(net)
        if source is None or source in stops or source[0] == "PIN":
            return source, inverted
        master = components[source[0]].master
        pin = passes(master)
        if pin is None:
            return source, inverted
        inverted ^= master.startswith("sg13g2_inv_")
        net = layout.pin_net.get((source[0], pin))
        if net is None:
            return (source[0], pin), inverted
    sys.exit(f"trace from {net} does not end")


def trace_forward(net, passes):
    """Pins that a net reaches through the cells that passes lets through, each with its inversion"""
    ends = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for key in loads(net, driver(net)):
            master = components[key[0]].master if key[0] != "PIN" else None
            if master and passes(master) == key[1]:
                outputs = [layout.pin_net[(key[0], pin)] for pin, (pin_direction, _) in cells[master].pins.items()
                           if pin_direction == "OUTPUT" and (key[0], pin) in layout.pin_net]
                pending.extend((output, inverted ^ master.startswith("sg13g2_inv_")) for output in outputs)
                if not outputs:
                    ends.append((key, inverted))
            else:
                ends.append((key, inverted))
    return ends


def clock_of(inst):
    net = layout.pin_net.get((inst, "CLK"))
    if net is None:
        return None
    source, _ = trace_back(net, through_clock_cells, CLOCK_SOURCES)
    return CLOCK_SOURCES.get(source)


def format_source(source):
    return "open" if source is None else f"{source[0]}/{source[1]}"


class Grid:
    """Nearest point by buckets searched in growing square rings."""

    def __init__(self, points, pitch=100.0):
        self.pitch = pitch
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // pitch), int(point[1] // pitch))].append(point)
        keys = list(self.buckets)
        self.bounds = (min(k[0] for k in keys), min(k[1] for k in keys), max(k[0] for k in keys), max(k[1] for k in keys))

    def nearest(self, x, y):
        column, row = int(x // self.pitch), int(y // self.pitch)
        limit = max(column - self.bounds[0], self.bounds[2] - column, row - self.bounds[1], self.bounds[3] - row)
        best = (math.inf, None)
        for ring in range(limit + 1):
            for dx in range(-ring, ring + 1):
                step = 1 if abs(dx) == ring else 2 * ring
                for dy in range(-ring, ring + 1, max(step, 1)):
                    for point in self.buckets.get((column + dx, row + dy), ()):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if distance < best[0]:
                            best = (distance, point)
            # Points further out lie at least ring pitches away.
            if best[0] <= ring * self.pitch:
                break
        return best


# Stage list
stage = {}
with open(args.spares) as handle:
    for row in csv.DictReader(handle):
        stage[row["instance"]] = row
if not stage:
    sys.exit(f"{args.spares}: no spare cells")
cluster_of = {}
for name, row in stage.items():
    match = NAME.match(name)
    if not match or int(match.group(1)) != int(row["cluster"]):
        miss("names", f"{name} in the stage list does not follow spare_cNN_<kind><i> of cluster {row['cluster']}")
        continue
    cluster_of[name] = (int(match.group(1)), match.group(2))
clusters = collections.defaultdict(list)
for name, (cluster, kind) in cluster_of.items():
    clusters[cluster].append(name)
cluster_region = {}
for cluster, names in clusters.items():
    regions = {(stage[name]["region"], stage[name]["clock"]) for name in names}
    if len(regions) != 1:
        miss("names", f"cluster {cluster:02d} has more than one region in the stage list: {sorted(regions)}")
    cluster_region[cluster] = sorted(regions)[0]

# Dump of the database
dump = {}
with open(args.dump) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 7 or words[6] not in ("0", "1"):
            sys.exit(f"{args.dump}: cannot read '{line.strip()}'")
        dump[unescape(words[0])] = {
            "master": words[1], "x": float(words[2]), "y": float(words[3]),
            "orientation": ODB_ORIENTATIONS.get(words[4], words[4]), "status": words[5], "dont_touch": words[6] == "1"}
for name, component in components.items():
    if (name.startswith("spare_") or name.startswith("u_control.u_revision.")) and name not in dump:
        miss("dump", f"{name} is in the DEF but not in the dump, so the dump is of another database")
for name, entry in dump.items():
    component = components.get(name)
    if component is None:
        miss("dump", f"{name} is in the dump but not in the DEF")
    elif (component.master != entry["master"] or component.x is None or abs(component.x - entry["x"]) > 0.002
          or abs(component.y - entry["y"]) > 0.002 or component.orientation != entry["orientation"]):
        miss("dump", f"{name} differs between the DEF and the dump, so the dump is of another database")

# Spare cells present
present = {}
missing_by_cluster = collections.Counter()
for name, row in stage.items():
    component = components.get(name)
    if component is None:
        if name in cluster_of:
            missing_by_cluster[cluster_of[name][0]] += 1
        else:
            miss("present", f"{name} ({row['cell']}) is missing")
        continue
    if component.master != row["cell"]:
        miss("present", f"{name} is {component.master}, the stage made {row['cell']}")
    if component.x is None:
        miss("present", f"{name} is not placed")
        continue
    present[name] = component
for cluster, count in sorted(missing_by_cluster.items()):
    if count == len(clusters[cluster]):
        miss("present", f"cluster {cluster:02d} ({cluster_region[cluster][0]}) is missing, all {count} cells")
    else:
        absent = sorted(name for name in clusters[cluster] if name not in components)
        miss("present", f"cluster {cluster:02d} lacks {count} cells: {' '.join(absent)}")
for name in components:
    if name.startswith("spare_") and name not in stage:
        miss("present", f"{name} is not in the stage list")

# Cells of each cluster against the plan
for cluster, names in sorted(clusters.items()):
    by_kind = collections.Counter(cluster_of[name][1] for name in names)
    for kind, (_, count) in CLUSTER.items():
        if by_kind[kind] != count:
            miss("plan", f"cluster {cluster:02d} has {by_kind[kind]} {kind} cells in the stage list, the plan {count}")
    for name in names:
        kind = cluster_of[name][1]
        if not re.fullmatch(CLUSTER[kind][0], stage[name]["cell"]):
            miss("plan", f"{name} is {stage[name]['cell']}, not a {CLUSTER[kind][0]}")

# Rows, macros and blockages
row_lines = collections.defaultdict(list)
for x, y, count, step in layout.rows:
    row_lines[round(y, 3)].append((x, x + count * step, step or SITE_WIDTH))
keep_outs = []
for component in components.values():
    if cells[component.master].cell_class.startswith("BLOCK") and component.x is not None:
        width, height = size(component)
        left, bottom, right, top = component.halo or (0, 0, 0, 0)
        box = (component.x - left, component.y - bottom, component.x + width + right, component.y + height + top)
        keep_outs.append((f"the halo of {component.name}", box))
keep_outs += [("a soft placement blockage" if soft else "a placement blockage", box) for soft, box in layout.blockages]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


for name, component in present.items():
    width, height = size(component)
    box = (component.x, component.y, component.x + width, component.y + height)
    on_row = any(start - 1e-6 <= component.x and component.x + width <= end + 1e-6
                 and abs((component.x - start) / step - round((component.x - start) / step)) < 1e-3
                 for start, end, step in row_lines.get(round(component.y, 3), ()))
    if not on_row:
        miss("place", f"{name} at ({component.x:.2f}, {component.y:.2f}) is not on a row site")
    for owner, keep_out in keep_outs:
        if overlaps(box, keep_out):
            miss("place", f"{name} at ({component.x:.2f}, {component.y:.2f}) lies in {owner} "
                          f"({keep_out[0]:.2f}, {keep_out[1]:.2f}) to ({keep_out[2]:.2f}, {keep_out[3]:.2f})")
            break

# Clocks and resets of the functional flops
for inst, pin in CLOCK_SOURCES:
    if inst not in components:
        miss("flops", f"clock source {inst} is not in the DEF")
flop_region = {}
untraced = []
reset_sources = collections.defaultdict(collections.Counter)
for name, component in components.items():
    if name.startswith("spare_") or component.x is None or not FLOP.match(component.master):
        continue
    region = clock_of(name)
    if region is None:
        untraced.append(name)
        continue
    flop_region[name] = region
    reset = layout.pin_net.get((name, "RESET_B"))
    if reset is not None:
        reset_sources[region[0]][trace_back(reset, through_buffers)[0]] += 1
if untraced:
    miss("flops", f"{len(untraced)} functional flops have a clock that traces to no source, such as {untraced[:3]}")


def constant(source):
    return source is not None and source[0] != "PIN" and components[source[0]].master.startswith("sg13g2_tie")


# Flops without a reset have RESET_B on a tie cell, and in the converter
# region they outnumber the reset ones, so ties never count as the reset.
region_reset = {}
for region, counts in reset_sources.items():
    resets = [source for source, _ in counts.most_common() if not constant(source)]
    region_reset[region] = resets[0] if resets else None

# Scan chains
chains = collections.defaultdict(dict)
chain_of = {}
with open(args.chains) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not (words[0].isdigit() and words[1].isdigit()):
            sys.exit(f"{args.chains}: cannot read '{line.strip()}'")
        chain, position, domain, inst = int(words[0]), int(words[1]), words[2], unescape(words[3])
        chains[chain][position] = inst
        chain_of[inst] = (chain, position, domain)

# Spare flops
flop_clock = {}
scan_en_pin = ("PIN", "scan_en")
for name, component in sorted(present.items()):
    if cluster_of.get(name, (None, None))[1] != "flop":
        continue
    cluster = cluster_of[name][0]
    expected_region, expected_clock = cluster_region[cluster]
    region = clock_of(name)
    if region is None:
        clock_net = layout.pin_net.get((name, "CLK"))
        miss("flop clock", f"{name} clock {clock_net or 'open'} traces to no clock source")
    else:
        flop_clock[name] = region
        if region != (expected_region, expected_clock):
            miss("flop clock", f"{name} is clocked from region {region[0]} ({region[1]}), "
                               f"its cluster {cluster:02d} is {expected_region} ({expected_clock})")
    reset = layout.pin_net.get((name, "RESET_B"))
    reset_source = trace_back(reset, through_buffers)[0] if reset else None
    wanted = region_reset.get(expected_region)
    if constant(reset_source):
        miss("flop reset", f"{name} reset is held off by the tie {format_source(reset_source)}, the {expected_region} "
                           f"reset is {format_source(wanted)}")
    elif reset_source is None or wanted is None or reset_source != wanted:
        miss("flop reset", f"{name} reset from {format_source(reset_source)}, the {expected_region} reset "
                           f"is {format_source(wanted)}")
    enable = layout.pin_net.get((name, "SCE"))
    enable_source, inverted = trace_back(enable, through_buffers) if enable else (None, False)
    if enable_source != scan_en_pin or inverted:
        miss("flop scan", f"{name} SCE from {format_source(enable_source)}{' inverted' if inverted else ''}, not scan_en")
    if name not in chain_of:
        miss("flop scan", f"{name} is in no scan chain")
        continue
    chain, position, domain = chain_of[name]
    if domain != expected_clock:
        miss("flop scan", f"{name} is in chain {chain} of {domain}, its clock is {expected_clock}")
    following = chains[chain].get(position + 1)
    wanted_end = (following, "SCD") if following else ("PIN", f"scan_out[{chain}]")
    output = layout.pin_net.get((name, "Q"))
    ends = trace_forward(output, through_scan_path) if output else []
    if ends != [(wanted_end, False)]:
        reached = ", ".join(format_source(end) + (" inverted" if inverted else "") for end, inverted in ends)
        miss("flop scan", f"{name} Q reaches {reached or 'nothing'}, the chain wants only {format_source(wanted_end)}")
    previous = chains[chain].get(position - 1)
    wanted_source = (previous, "Q") if position > 0 else ("PIN", f"scan_in[{chain}]")
    scan_input = layout.pin_net.get((name, "SCD"))
    source, inverted = trace_back(scan_input, through_scan_path) if scan_input else (None, False)
    if source != wanted_source or inverted:
        miss("flop scan", f"{name} SCD from {format_source(source)}{' inverted' if inverted else ''}, "
                          f"the chain wants {format_source(wanted_source)}")

# Ties, inputs and outputs of the spare cells
tie_loads = {}
for name, component in sorted(present.items()):
    cluster, kind = cluster_of.get(name, (None, None))
    if kind is None:
        continue
    pins = cells[component.master].pins
    if kind in TIE_KINDS:
        output = "L_HI" if kind == "tiehi" else "L_LO"
        net = layout.pin_net.get((name, output))
        tie_loads[name] = loads(net, (name, output)) if net else []
        continue
    for pin, (pin_direction, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        net = layout.pin_net.get((name, pin))
        if pin_direction == "OUTPUT":
            if kind != "flop" and net is not None and loads(net, (name, pin)):
                readers = [format_source(key) for key in loads(net, (name, pin))]
                miss("gate output", f"{name} {pin} drives {', '.join(readers[:4])}")
            continue
        if kind == "flop" and pin != "D":
            continue
        source = driver(net) if net else None
        tie = cluster_of.get(source[0]) if source else None
        if tie is None or tie[1] not in TIE_KINDS or tie[0] != cluster or (kind == "flop" and tie[1] != "tielo"):
            wanted = "a tie-low" if kind == "flop" else "a tie"
            miss("tied inputs", f"{name} {pin} is driven by {format_source(source)}, not {wanted} of cluster {cluster:02d}")
largest_tie = max(tie_loads.items(), key=lambda item: len(item[1]), default=(None, []))
for name, keys in sorted(tie_loads.items()):
    if len(keys) > TIE_LIMIT:
        miss("tie fanout", f"tie {name} drives {len(keys)} pins, the limit is {TIE_LIMIT}")
    strangers = [format_source(key) for key in keys if cluster_of.get(key[0], (None,))[0] != cluster_of[name][0]]
    if strangers:
        miss("tie fanout", f"tie {name} drives pins outside its cluster: {', '.join(strangers[:4])}")

# dont_touch
for name in sorted(present):
    if name not in dump or name not in cluster_of:
        continue
    flop = cluster_of[name][1] == "flop"
    if dump[name]["dont_touch"] and flop:
        miss("dont_touch", f"spare flop {name} has dont_touch")
    elif not dump[name]["dont_touch"] and not flop:
        miss("dont_touch", f"{name} has no dont_touch")

# Revision pairs
pairs = collections.defaultdict(dict)
for name, component in components.items():
    match = REVISION_CELL.match(name)
    if match:
        pairs[int(match.group(1))][match.group(2)] = component
pair_rows = []
for bit in range(REVISION_BITS):
    pair = pairs.get(bit, {})
    if set(pair) != {"high", "low"}:
        miss("revision", f"revision bit {bit} has cells {sorted(pair) or 'none'}, not u_high and u_low")
        continue
    for component in pair.values():
        if component.name not in dump or not dump[component.name]["dont_touch"]:
            miss("dont_touch", f"{component.name} has no dont_touch")
        if component.x is None:
            miss("revision", f"{component.name} is not placed")
    if pair["high"].x is None or pair["low"].x is None:
        continue
    value = (args.revision >> bit) & 1
    drive, other = ("high", "low") if value else ("low", "high")
    left, right = sorted(pair.values(), key=lambda component: component.x)
    gap = right.x - (left.x + size(left)[0])
    if abs(left.y - right.y) > 1e-3 or gap < -1e-3 or gap > SITE_WIDTH + 1e-3:
        miss("revision", f"revision bit {bit} pair is split: u_high at ({pair['high'].x:.2f}, {pair['high'].y:.2f}), "
                         f"u_low at ({pair['low'].x:.2f}, {pair['low'].y:.2f})")
    output = {"high": "L_HI", "low": "L_LO"}
    driving = pair[drive]
    net = layout.pin_net.get((driving.name, output[drive]))
    readers = loads(net, (driving.name, output[drive])) if net else []
    reach = None
    if len(readers) != 1:
        miss("revision", f"revision bit {bit} ({value}) u_{drive} drives {len(readers)} pins, not exactly one")
    elif readers[0][0] == "PIN" or components[readers[0][0]].x is None:
        miss("revision", f"revision bit {bit} is read by {format_source(readers[0])}, not a placed cell")
    else:
        reach = math.dist(centre(driving), centre(components[readers[0][0]]))
        if reach > args.pair_reach_um:
            miss("revision", f"revision bit {bit} pair is {reach:.1f} um from its reader {format_source(readers[0])}, "
                             f"the limit is {args.pair_reach_um:g}")
    spare_net = layout.pin_net.get((pair[other].name, output[other]))
    if spare_net is not None and loads(spare_net, (pair[other].name, output[other])):
        miss("revision", f"revision bit {bit} ({value}) u_{other} output is not open: {spare_net}")
    pair_rows.append((bit, value, drive, gap, reach, format_source(readers[0]) if len(readers) == 1 else "-"))

# Reach of the spare gates
standard = [component for name, component in components.items()
            if component.x is not None and not name.startswith("spare_")
            and cells[component.master].cell_class.startswith("CORE")
            and cells[component.master].cell_class not in PHYSICAL_CLASSES]
points = [centre(component) + (component.name,) for component in standard]
gate_reach = {}
for kind in LOGIC_KINDS:
    spares = [centre(component) + (name,) for name, component in present.items() if cluster_of[name][1] == kind]
    if not spares:
        miss("reach", f"no spare {kind} is placed")
        continue
    grid = Grid(spares)
    worst = (0.0, None, None)
    for point in points:
        distance, spare = grid.nearest(point[0], point[1])
        if distance > worst[0]:
            worst = (distance, point, spare)
    gate_reach[kind] = worst
    if worst[0] > args.reach_um:
        miss("reach", f"{worst[1][2]} is {worst[0]:.1f} um from the nearest spare {kind} ({worst[2][2]}), "
                      f"the limit is {args.reach_um:g}")

flop_reach_found = {}
for clock in CLOCKS:
    spares = [centre(present[name]) + (name,) for name, region in flop_clock.items() if region[1] == clock]
    flops = [centre(components[name]) + (name,) for name, region in flop_region.items() if region[1] == clock]
    if not flops:
        miss("reach", f"no functional flop on {clock}")
        continue
    if not spares:
        miss("reach", f"no spare flop on {clock}")
        continue
    grid = Grid(spares)
    worst = (0.0, None, None)
    for point in flops:
        distance, spare = grid.nearest(point[0], point[1])
        if distance > worst[0]:
            worst = (distance, point, spare)
    flop_reach_found[clock] = (worst, len(flops), len(spares))
    if worst[0] > flop_reach[clock]:
        miss("reach", f"{clock} flop {worst[1][2]} is {worst[0]:.1f} um from the nearest spare flop "
                      f"on its clock ({worst[2][2]}), the limit is {flop_reach[clock]:g}")

# Clusters with flops of the asynchronous clocks
for clock in ("clk_adc", "ring_clk"):
    found = {cluster_of[name][0] for name, region in flop_clock.items() if region[1] == clock}
    if len(found) < 2:
        miss("clusters", f"{len(found)} clusters carry {clock} spare flops, the plan at least 2")

# Report
print(f"Spare cells of {args.def_file}")
print(f"  stage list {args.spares}: {len(stage)} cells in {len(clusters)} clusters")
print(f"  placed in the layout: {len(present)}, in the dump: {sum(1 for name in dump if name.startswith('spare_'))}")
print()
print("By kind")
kind_count = collections.Counter(cluster_of[name][1] for name in present)
for kind in CLUSTER:
    print(f"  {kind:<8} {kind_count[kind]:5d}")
print()
print("By region")
print(f"  {'region':<12} {'clusters':>8} {'cells':>6} {'flops':>6}")
for region in sorted({region for region, _ in cluster_region.values()}):
    members = [cluster for cluster, entry in cluster_region.items() if entry[0] == region]
    names = [name for cluster in members for name in clusters[cluster] if name in present]
    flops = sum(1 for name in names if cluster_of[name][1] == "flop")
    print(f"  {region:<12} {len(members):8d} {len(names):6d} {flops:6d}")
print()
print("By clock")
print(f"  {'clock':<10} {'clusters':>8} {'spare flops':>11} {'functional flops':>16}")
for clock in CLOCKS:
    members = [cluster for cluster, entry in cluster_region.items() if entry[1] == clock]
    spare_flops = sum(1 for region in flop_clock.values() if region[1] == clock)
    functional = sum(1 for region in flop_region.values() if region[1] == clock)
    print(f"  {clock:<10} {len(members):8d} {spare_flops:11d} {functional:16d}")
print()
print("Clusters")
print(f"  {'cluster':<8} {'region':<11} {'clock':<9} {'cells':>5} {'x_um':>8} {'y_um':>8}")
for cluster in sorted(clusters):
    names = [name for name in clusters[cluster] if name in present]
    if names:
        x = sum(centre(present[name])[0] for name in names) / len(names)
        y = sum(centre(present[name])[1] for name in names) / len(names)
        place = f"{x:8.1f} {y:8.1f}"
    else:
        place = f"{'-':>8} {'-':>8}"
    region, clock = cluster_region[cluster]
    print(f"  c{cluster:02d}      {region:<11} {clock:<9} {len(names):5d} {place}")
print()
print(f"Reach of the spare gates from {len(points)} standard cells (limit {args.reach_um:g} um)")
for kind, (distance, point, spare) in gate_reach.items():
    print(f"  {kind:<8} {distance:7.1f} um  {point[2]} to {spare[2]}")
print()
print("Reach of the spare flops from the functional flops of their clock")
for clock, ((distance, point, spare), flops, spares) in flop_reach_found.items():
    print(f"  {clock:<9} {distance:7.1f} um (limit {flop_reach[clock]:g})  {flops} flops, {spares} spare flops, "
          f"worst {point[2]} to {spare[2]}")
print()
print("Region resets (most common source of the functional flops, ties aside)")
for region, source in sorted(region_reset.items()):
    counts = reset_sources[region]
    tied = sum(count for other, count in counts.items() if constant(other))
    print(f"  {region:<11} {format_source(source)}  {counts[source]} of {sum(counts.values())} flops, {tied} on ties")
print()
if largest_tie[0]:
    print(f"Ties: {len(tie_loads)} spare ties, largest fanout {len(largest_tie[1])} ({largest_tie[0]}), limit {TIE_LIMIT}")
print()
print(f"Revision pairs (0x{args.revision:04x})")
print(f"  {'bit':>3} {'value':>5} {'driver':<7} {'gap_um':>6} {'reader_um':>9}  reader")
for bit, value, drive, gap, reach, reader in pair_rows:
    reach_text = f"{reach:9.1f}" if reach is not None else f"{'-':>9}"
    print(f"  {bit:3d} {value:5d} u_{drive:<5} {gap:6.2f} {reach_text}  {reader}")
print()
if gate_reach:
    print(f"FIGURE spare_gate_reach_um {max(item[0] for item in gate_reach.values()):.1f}")
for clock, ((distance, _, _), _, _) in flop_reach_found.items():
    print(f"FIGURE spare_flop_reach_{clock}_um {distance:.1f}")
print(f"FIGURE spare_tie_fanout_max {len(largest_tie[1])}")
pair_reaches = [row[4] for row in pair_rows if row[4] is not None]
if pair_reaches:
    print(f"FIGURE revision_pair_reach_um {max(pair_reaches):.1f}")
print()

# Spare list for the hand-off views
if args.list:
    with open(args.list, "w") as handle:
        handle.write(f"# Generated by scripts/check_spares.py from the final DEF of {layout.design}; "
                     "x_um and y_um are cell centres\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "cluster", "region", "clock"])
        for name in sorted(present, key=lambda name: (cluster_of[name][0], name)):
            cluster, kind = cluster_of[name]
            region, clock = flop_clock.get(name, cluster_region[cluster]) if kind == "flop" else cluster_region[cluster]
            x, y = centre(present[name])
            writer.writerow([name, present[name].master, f"{x:.2f}", f"{y:.2f}", cluster, region, clock])

shown = 20
for topic, lines in misses.items():
    for line in lines[:shown]:
        print(f"MISS: {line}")
    if len(lines) > shown:
        print(f"MISS: {len(lines) - shown} more of {topic}")
if misses:
    print("SPARE CHECK FAIL")
    sys.exit(1)
print("SPARE CHECK PASS")
