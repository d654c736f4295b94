#!/usr/bin/env python3
"""Hold a placed DEF of pd_analyzer and the flow's settings to the floorplan and scan targets."""
import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--config", action="append", required=True,
                    help="flow settings (make include), later files overriding earlier ones")
parser.add_argument("--size", required=True, help="outline of the floorplan stage (JSON)")
parser.add_argument("--pin-order", required=True)
parser.add_argument("--chains", required=True, help="chain order of the scan stitch")
args = parser.parse_args()

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# Settings and outline
def read_settings(path, settings):
    """Simple assignments of a make include, with the files that it includes in their place."""
    for line in open(path):
        include = re.match(r"include\s+(.*\S)", line)
        if include:
            for included in include.group(1).split():
                if "$" in included:
                    raise SystemExit(f"FAIL {path} includes {included}, which this check cannot resolve")
                read_settings(included, settings)
            continue
        assignment = re.match(r"(\w+)\s*:=\s*(\S+)", line)
        if assignment:
            settings[assignment.group(1)] = assignment.group(2)


settings = {}
for path in args.config:
    read_settings(path, settings)
utilization_target = float(settings["CORE_UTILIZATION"])
aspect_target = float(settings["CORE_ASPECT"])
halo = float(settings["MACRO_HALO"])
size = json.load(open(args.size))
core = (size["margin_x_um"], size["margin_y_um"],
        size["margin_x_um"] + size["core_width_um"], size["margin_y_um"] + size["core_height_um"])
core_width, core_height = core[2] - core[0], core[3] - core[1]

# Cell and macro sizes
sizes, classes = {}, {}
for path in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(path).read(), re.S | re.M):
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
        sizes[name] = (float(width), float(height))
        classes[name] = re.search(r"CLASS\s+(\w+)", body).group(1)

# DEF sections
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


components = {}
for name, master, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
    halo_match = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", body)
    if not place:
        failures.append(f"{name} is not placed")
        continue
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    orientation = place.group(3)
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    components[name] = {
        "master": master, "orientation": orientation, "box": (x, y, x + width, y + height),
        "halo": [int(value) / units for value in halo_match.groups()] if halo_match else None,
    }
macros = {name: item for name, item in components.items() if classes[item["master"]] == "BLOCK"}
cells = {name: item for name, item in components.items() if classes[item["master"]] != "BLOCK"}


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, reach):
    return (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)


# Outline and utilisation
check(abs(die[2] - die[0] - core_width - 2 * core[0]) < 0.01 and abs(die[3] - die[1] - core_height - 2 * core[1]) < 0.01,
      "die and core of the floorplan stage disagree")
check(abs(core_width / core_height - aspect_target) < 0.02, f"aspect {core_width / core_height:.3f}, target {aspect_target}")
check(abs(size["utilization"] - utilization_target) < 0.01,
      f"floorplan utilisation {size['utilization']:.3f}, target {utilization_target}")
placed_utilization = (sum(area(item["box"]) for item in components.values())) / (core_width * core_height)
check(utilization_target <= placed_utilization < utilization_target + 0.06,
      f"placed utilisation {placed_utilization:.3f} strays from the floorplan's {utilization_target}")

# Macros by role
roles = {}
for name, item in macros.items():
    role = re.search(r"(template\d|bank\d)", name)
    roles[role.group(1) if role else "log"] = item
expected = ["template0", "template1", "bank0", "bank1", "bank2", "bank3", "log"]
arrangement = settings.get("MACRO_ARRANGEMENT", "block")
check(arrangement in ("block", "column", "south"), f"unknown macro arrangement {arrangement}")
if check(sorted(roles) == sorted(expected), f"macros found by role: {sorted(roles)}"):
    tolerance = 1.0
    middle_y = (core[1] + core[3]) / 2
    middle_x = (core[0] + core[2]) / 2
    t0, t1 = roles["template0"]["box"], roles["template1"]["box"]
    if arrangement == "south":
        check(roles["template1"]["orientation"] == "FS" and abs(t1[0] - core[0]) < tolerance and abs(t1[1] - core[1]) < tolerance,
              "template 1 is not MX in the south-west corner")
        check(roles["template0"]["orientation"] == "FS" and abs(t0[2] - core[2]) < tolerance and abs(t0[1] - core[1]) < tolerance,
              "template 0 is not MX in the south-east corner")
    else:
        check(roles["template0"]["orientation"] == "W" and abs(t0[0] - core[0]) < tolerance and t0[1] + t0[3] > 2 * middle_y,
              "template 0 is not R90 on the west edge, north half")
        template_column = 2 * (t0[3] - t0[1]) + float(settings["TEMPLATE_GAP"]) + 2 * halo
        if core_height >= template_column:
            check(roles["template1"]["orientation"] == "W" and abs(t1[0] - core[0]) < tolerance and t1[1] + t1[3] < 2 * middle_y,
                  "template 1 is not R90 on the west edge, south half")
            check(t0[1] - t1[3] >= float(settings["TEMPLATE_GAP"]) - 0.01, "the templates are closer than the converter gap")
        else:
            check(roles["template1"]["orientation"] == "FS" and abs(t1[0] - core[0]) < tolerance and abs(t1[1] - core[1]) < tolerance,
                  "the core is lower than the template column, but template 1 is not MX at the west end of the south edge")
    if arrangement == "column":
        # One column flush east: bank 0 (R0) on the north edge, channel A,
        # bank 2 (MX), bank 1 (R0) with halos touching, channel B, bank 3 (MX)
        for bank in ("bank0", "bank1", "bank2", "bank3"):
            check(abs(roles[bank]["box"][2] - core[2]) < tolerance, f"{bank} is not flush with the east edge")
        check(roles["bank0"]["orientation"] == "N" and abs(roles["bank0"]["box"][3] - core[3]) < tolerance,
              "bank0 is not R0 on the north edge")
        check(roles["bank1"]["orientation"] == "N", "bank1 is not R0")
        between = roles["bank2"]["box"][1] - roles["bank1"]["box"][3]
        check(abs(between - 2 * halo) < 0.5, f"{between:.2f} um between banks 2 and 1, not halos touching")
        channels = (("bank0", "bank2"), ("bank1", "bank3"))
    else:
        for bank in ("bank0", "bank1"):
            box = roles[bank]["box"]
            check(roles[bank]["orientation"] == "N" and abs(box[3] - core[3]) < tolerance and box[0] > middle_x - (box[2] - box[0]),
                  f"{bank} is not R0 on the north edge, east part")
        channels = (("bank0", "bank2"),)
    for upper, lower in (("bank0", "bank2"), ("bank1", "bank3")):
        channel = roles[upper]["box"][1] - roles[lower]["box"][3]
        check(roles[lower]["orientation"] == "FS" and abs(roles[upper]["box"][0] - roles[lower]["box"][0]) < tolerance
              and abs(channel - float(settings["BANK_CHANNEL"])) < tolerance,
              f"{lower} is not MX below {upper} across the {settings['BANK_CHANNEL']} um channel")
    log = roles["log"]["box"]
    if arrangement == "south":
        between = roles["bank2"]["box"][1] - log[3]
        check(roles["log"]["orientation"] == "N" and abs(log[2] - core[2]) < tolerance and abs(between - 2 * halo) < 0.5,
              "the event log is not R0 on the east edge below the bank block")
    else:
        check(roles["log"]["orientation"] == "FS" and abs(log[2] - core[2]) < tolerance and abs(log[1] - core[1]) < tolerance,
              "the event log is not MX in the south-east corner")

    # Channel mouths under soft blockages
    soft = [tuple(int(value) / units for value in rect) for rect in re.findall(
        r"- PLACEMENT \+ SOFT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]
    for upper, lower in channels:
        label = "bank channel" if len(channels) == 1 else f"channel between {upper} and {lower}"
        channel_box = (roles[upper]["box"][0], roles[lower]["box"][3], core[2], roles[upper]["box"][1])
        if arrangement == "south":
            channel_box = (roles["bank0"]["box"][0],) + channel_box[1:]
        west_mouth = (channel_box[0] - 1, channel_box[1] + 1, channel_box[0] + 1, channel_box[3] - 1)
        east_mouth = (channel_box[2] - 2, channel_box[1] + 1, channel_box[2], channel_box[3] - 1)
        for mouth, side in ((west_mouth, "west"), (east_mouth, "east")):
            check(any(overlaps(rect, mouth) for rect in soft), f"no soft blockage at the {side} mouth of the {label}")

# Halos and keep-outs
for name, item in macros.items():
    box = item["box"]
    check(item["halo"] is not None and min(item["halo"]) >= halo - 0.001, f"{name} has no halo of {halo} um")
    check(core[0] - 0.001 <= box[0] and core[1] - 0.001 <= box[1] and box[2] <= core[2] + 0.001 and box[3] <= core[3] + 0.001,
          f"{name} lies outside the core")
    keep_out = grown(box, halo)
    for other, other_item in macros.items():
        if other != name:
            check(not overlaps(keep_out, other_item["box"]), f"{other} enters the halo of {name}")
    intruders = [cell for cell, cell_item in cells.items() if overlaps(keep_out, cell_item["box"])]
    check(not intruders, f"{len(intruders)} cells inside the halo of {name}, such as {intruders[:3]}")

# Narrow gaps at the core edge
# A strip of less than two rows between a halo and the core edge is too
# narrow for a spare cluster to serve, so it must hold no cell and lie under
# a hard placement blockage.
sites = set(re.findall(r"^ROW \S+ (\S+) ", text, re.M))
site_heights = {}
for path in args.lef:
    for name, body in re.findall(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", open(path).read(), re.S | re.M):
        site_heights[name] = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", body).group(1))
if check(len(sites) == 1 and sites <= set(site_heights), f"rows on sites {sorted(sites)}, of which the LEFs give {sorted(sites & set(site_heights))}"):
    narrow = 2 * site_heights[sites.pop()]

    hard_blockages = []
    for statement in re.findall(r"^\s*- PLACEMENT\b(.*?);", section("BLOCKAGES"), re.S | re.M):
        rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        check(rects and "POLYGON" not in statement, f"placement blockage not read: {statement.strip()}")
        if "+ SOFT" not in statement and "+ PARTIAL" not in statement:
            hard_blockages += [tuple(int(value) for value in rect) for rect in rects]

    def covered(box):
        """Whether the hard placement blockages cover a box given in DBU."""
        pieces = [(max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
                  for rect in hard_blockages if overlaps(rect, box)]
        xs = sorted({box[0], box[2], *(piece[0] for piece in pieces), *(piece[2] for piece in pieces)})
        ys = sorted({box[1], box[3], *(piece[1] for piece in pieces), *(piece[3] for piece in pieces)})
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                if not any(piece[0] <= x0 and x1 <= piece[2] and piece[1] <= y0 and y1 <= piece[3] for piece in pieces):
                    return False
        return True

    for name, item in sorted(macros.items()):
        keep_out = grown(item["box"], halo)
        x0, y0 = max(keep_out[0], core[0]), max(keep_out[1], core[1])
        x1, y1 = min(keep_out[2], core[2]), min(keep_out[3], core[3])
        strips = {
            "west": (keep_out[0] - core[0], (core[0], y0, keep_out[0], y1)),
            "east": (core[2] - keep_out[2], (keep_out[2], y0, core[2], y1)),
            "south": (keep_out[1] - core[1], (x0, core[1], x1, keep_out[1])),
            "north": (core[3] - keep_out[3], (x0, keep_out[3], x1, core[3])),
        }
        for side, (gap, strip) in strips.items():
            if not 0.001 < gap < narrow - 0.001:
                continue
            inside = sorted(cell for cell, cell_item in cells.items() if overlaps(strip, cell_item["box"]))
            check(not inside, f"{len(inside)} cells in the {gap:.2f} um gap between the halo of {name} "
                              f"and the {side} core edge, such as {inside[:3]}")
            check(covered(tuple(round(value * units) for value in strip)),
                  f"the {gap:.2f} um gap between the halo of {name} and the {side} core edge "
                  f"is not under a hard placement blockage")

    # Rows closed in between two macros
    # A gap of rows under MACRO_CLOSED_GAP between the halos of two stacked
    # macros is open only at its ends, so it must hold no cell and lie under
    # a hard placement blockage. The converter gap between the templates,
    # which the converter pins enter, is the one exception.
    closed_gap = float(settings.get("MACRO_CLOSED_GAP", 50))
    for upper_name, upper in sorted(macros.items()):
        for lower_name, lower in sorted(macros.items()):
            if upper_name == lower_name or ("template" in upper_name and "template" in lower_name):
                continue
            gap = (upper["box"][1] - halo) - (lower["box"][3] + halo)
            x0 = max(upper["box"][0], lower["box"][0]) - halo
            x1 = min(upper["box"][2], lower["box"][2]) + halo
            if not 0.001 < gap < closed_gap or x1 <= x0:
                continue
            strip = (max(x0, core[0]), lower["box"][3] + halo, min(x1, core[2]), upper["box"][1] - halo)
            inside = sorted(cell for cell, cell_item in cells.items() if overlaps(strip, cell_item["box"]))
            check(not inside, f"{len(inside)} cells in the {gap:.2f} um of rows closed in between the halos of "
                              f"{upper_name} and {lower_name}, such as {inside[:3]}")
            check(covered(tuple(round(value * units) for value in strip)),
                  f"the {gap:.2f} um of rows closed in between the halos of {upper_name} and {lower_name} "
                  f"is not under a hard placement blockage")

# Pins by side and order
pins = {}
for name, body in re.findall(r"^\s*- (\S+) \+ NET(.*?);", section("PINS"), re.S | re.M):
    layer = re.search(r"\+ LAYER (\S+)", body)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    use = re.search(r"\+ USE (\w+)", body)
    pins[name] = (layer.group(1) if layer else None, int(place.group(1)) / units if place else None,
                  int(place.group(2)) / units if place else None, use.group(1) if use else "SIGNAL")


def side_of(x, y):
    near = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(near, key=near.get)


order = list(csv.DictReader(open(args.pin_order)))
along = {}
for row in order:
    port = row["port"]
    if not check(port in pins and pins[port][1] is not None, f"port {port} has no placed pin"):
        continue
    layer, x, y, use = pins[port]
    check(side_of(x, y) == row["side"], f"pin {port} lies on the {side_of(x, y)} edge, not the {row['side']}")
    along.setdefault(row["side"], []).append((port, y if row["side"] in ("west", "east") else x))
for side, positions in along.items():
    check(all(a[1] < b[1] for a, b in zip(positions, positions[1:])), f"pins of the {side} edge are out of order")
listed = {row["port"] for row in order}
for name, (layer, x, y, use) in pins.items():
    if use in ("POWER", "GROUND"):
        check(layer == "TopMetal1", f"supply pin {name} on {layer}, not TopMetal1")
    else:
        check(name in listed, f"pin {name} is not in the pin order")

# Routing layers
signal_layers = settings["SIGNAL_LAYERS"].split("-")
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
check(all(layer in metals[:5] for layer in signal_layers), f"signal layers {settings['SIGNAL_LAYERS']} reach above Metal5")
check("TopMetal2" not in section("SPECIALNETS") and "TopMetal2" not in section("PINS"), "shapes on TopMetal2")
routed_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", section("NETS")))
check(routed_layers <= set(metals[:5]), f"signal wires on {sorted(routed_layers - set(metals[:5]))}")

# Scan chains
connections = {}
buffered = {}
for net, body in re.findall(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
        connections[(instance, pin)] = net
        if pin == "X" and instance in cells and cells[instance]["master"].startswith("sg13g2_buf_"):
            buffered[net] = instance


def source(net):
    """The net behind the buffers that repair put on a net."""
    while net in buffered:
        net = connections.get((buffered[net], "A"))
    return net


chains = {}
for line in open(args.chains):
    if line.startswith("#") or not line.strip():
        continue
    chain, position, domain, instance = line.split()
    chains.setdefault(int(chain), []).append((int(position), domain, instance))
domains = {0: "clk_adc", 1: "ring_clk"}
check(sorted(chains) == list(range(int(settings["SCAN_CHAINS"]))), f"chains {sorted(chains)}, expected {settings['SCAN_CHAINS']}")
flops = {name for name, item in cells.items() if item["master"].startswith("sg13g2_sdf")}
in_chains = set()
for chain, members in sorted(chains.items()):
    members.sort()
    expected_domain = domains.get(chain, "clk_core")
    check(all(domain == expected_domain for _, domain, _ in members), f"chain {chain} leaves {expected_domain}")
    check(not re.search(r"sync_stage1", members[-1][2]), f"chain {chain} ends on a synchronizer first stage")
    previous = connections.get(("PIN", f"scan_in[{chain}]"))
    for position, domain, instance in members:
        in_chains.add(instance)
        check(instance in flops, f"chain {chain} holds {instance}, which is no scan flop")
        check(previous is not None and source(connections.get((instance, "SCD"))) == previous,
              f"chain {chain} breaks at position {position} ({instance})")
        previous = connections.get((instance, "Q"))
    out_net = connections.get(("PIN", f"scan_out[{chain}]"))
    buffers = [key[0] for key, net in connections.items() if net == out_net and key[0] != "PIN"]
    check(any(source(connections.get((buffer, "A"))) == previous for buffer in buffers), f"chain {chain} does not reach scan_out[{chain}]")
core_chains = [len(members) for chain, members in chains.items() if chain >= 2]
check(core_chains and max(core_chains) - min(core_chains) <= max(core_chains) // 20 + 1, f"clk_core chains unbalanced: {core_chains}")
check(flops == in_chains, f"{len(flops - in_chains)} scan flops outside the chains")

summary = (f"core {core_width:.1f} x {core_height:.1f} um, aspect {core_width / core_height:.3f}, "
           f"utilisation {size['utilization']:.3f} at floorplan and {placed_utilization:.3f} placed, "
           f"{len(macros)} macros, {len(pins)} pins, chains {[len(chains[chain]) for chain in sorted(chains)]}")
for failure in failures:
    print(f"FAIL {failure}")
print(("FAILED: " if failures else "passed: ") + summary)
sys.exit(1 if failures else 0)
