#!/usr/bin/env python3
"""Pin connections cut and made in Via1 and Metal2 alone on a routed DEF."""
import argparse
import csv
import re
import sys
from collections import defaultdict

CUT_LAYER = "Via1"
LOWER = "Metal1"
UPPER = "Metal2"


REPORT = []
REPORT_PATH = []


def fail(message):
    if REPORT_PATH:
        REPORT.append(f"MISS: {message}")
        REPORT.append("METAL CHANGE FAILED")
        open(REPORT_PATH[0], "w").write("\n".join(REPORT) + "\n")
    sys.exit(f"metal_change: {message}")


# Technology and cells

def read_tech(path):
    layers = {}
    vias = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        top_level = not lines[index][:1].isspace()
        if top_level and len(words) == 2 and words[0] == "LAYER" and words[1] not in layers:
            name = words[1]
            layer = {"type": None, "width": None, "spacing": None, "pitch": None, "offset": 0.0}
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                entry = lines[index].split()
                if entry[:1] == ["TYPE"]:
                    layer["type"] = entry[1]
                elif entry[:1] == ["WIDTH"] and layer["width"] is None:
                    layer["width"] = float(entry[1])
                elif entry[:1] == ["DIRECTION"]:
                    layer["direction"] = entry[1]
                elif entry[:1] == ["PITCH"]:
                    layer["pitch"] = float(entry[1])
                elif entry[:1] == ["OFFSET"]:
                    layer["offset"] = float(entry[1])
                elif entry[:1] == ["SPACING"] and layer["spacing"] is None:
                    layer["spacing"] = float(entry[1])
                elif entry[:1] == ["WIDTH"] and len(entry) >= 3 and layer["spacing"] is None:
                    layer["spacing"] = float(entry[2])
                index += 1
            layers[name] = layer
        elif top_level and len(words) >= 2 and words[0].upper() == "VIA" and "DEFAULT" in words:
            name = words[1]
            shapes = []
            current = None
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                entry = lines[index].replace(";", " ").split()
                if entry[:1] == ["LAYER"]:
                    current = entry[1]
                elif entry[:1] == ["RECT"] and current:
                    shapes.append((current, tuple(round(float(value) * 1000) for value in entry[1:5])))
                index += 1
            vias[name] = shapes
        index += 1
    return layers, vias


def read_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        section = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": defaultdict(list), "obs": []}
                cells[words[1]] = macro
                section = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                section = ("pin", words[1])
            elif words[0] == "OBS":
                section = ("obs", None)
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                rect = tuple(round(float(value) * 1000) for value in words[1:5])
                if section[0] == "pin":
                    macro["pins"][section[1]].append((layer, rect))
                else:
                    macro["obs"].append((layer, rect))
            elif words[0] == "END" and len(words) > 1 and section and words[1] == section[1]:
                section = None
    return cells


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail(f"orientation {orient} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


# Routed DEF

class Path:
    """One routing statement of a net: a layer and its points, vias and patches."""

    def __init__(self, layer, items, text):
        self.layer = layer
        self.items = items
        self.text = text


def split_statements(routing):
    statements = []
    for index, chunk in enumerate(re.split(r"\bNEW\b", routing)):
        chunk = " ".join(chunk.split())
        if index == 0:
            chunk = re.sub(r"^\+\s*ROUTED\s*", "", chunk)
        if chunk:
            statements.append(chunk)
    return statements


def parse_statement(text):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    items = []
    index = 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            items.append(("point", x, y, extension))
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            items.append(("rect", *values))
            index += 6
        elif token == "TAPER":
            items.append(("taper",))
        elif token in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
            fail(f"routing keyword {token} is not handled: {text}")
        else:
            items.append(("via", token))
        index += 1
    return Path(layer, items, text)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    if units != 1000:
        fail(f"{path}: {units} units per micron, 1000 expected")

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section, re.M):
        components[name] = (master, (int(x), int(y)), orient)

    rules = {}
    if "\nNONDEFAULTRULES" in text:
        section = text[text.index("\nNONDEFAULTRULES"):text.index("\nEND NONDEFAULTRULES")]
        for rule in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
            rules[rule[0]] = {layer: int(spacing) for layer, spacing in
                              re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+\d+\s+SPACING\s+(\d+)", rule[1])}

    start = text.index("\nNETS")
    end = text.index("\nEND NETS")
    body = text[text.index("\n", start + 1) + 1:end + 1]
    nets = {}
    for entry in re.finditer(r"^    - (\S+)(.*?;)\n", body, re.M | re.S):
        name = entry.group(1)
        content = entry.group(2)
        routed = content.find("+ ROUTED")
        head = content if routed < 0 else content[:routed]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", head)
        paths = []
        if routed >= 0:
            paths = [parse_statement(statement) for statement in split_statements(content[routed:].rstrip(";"))]
        nets[name] = {"pins": pins, "rule": rule.group(1) if rule else None, "paths": paths,
                      "text": entry.group(0), "head": head}
    return text, components, rules, nets


def net_shapes(net, layers, vias):
    """Rectangles of a net's wires, vias and patches, by layer."""
    shapes = []
    for path in net["paths"]:
        layer = path.layer
        previous = None
        for item in path.items:
            if item[0] == "point":
                _, x, y, extension = item
                half = round(layers[layer]["width"] * 1000) // 2
                reach = half if extension is None else extension
                if previous is None:
                    shapes.append((layer, (x - half, y - half, x + half, y + half)))
                else:
                    px, py, previous_reach = previous
                    if px == x:
                        shapes.append((layer, (x - half, min(py, y) - (previous_reach if py < y else reach),
                                               x + half, max(py, y) + (reach if py < y else previous_reach))))
                    elif py == y:
                        shapes.append((layer, (min(px, x) - (previous_reach if px < x else reach), y - half,
                                               max(px, x) + (reach if px < x else previous_reach), y + half)))
                    else:
                        fail(f"diagonal segment in {path.text}")
                previous = (x, y, reach)
            elif item[0] == "taper":
                continue
            elif item[0] == "rect":
                x, y = previous[0], previous[1]
                shapes.append((layer, (x + item[1], y + item[2], x + item[3], y + item[4])))
            else:
                if item[1] not in vias:
                    fail(f"via {item[1]} is not in the technology LEF")
                x, y = previous[0], previous[1]
                for via_layer, rect in vias[item[1]]:
                    shapes.append((via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
                other = [via_layer for via_layer, _ in vias[item[1]] if via_layer != layer and layers.get(via_layer, {}).get("type") == "ROUTING"]
                if other:
                    layer = other[0]
    return shapes


def overlaps(first, second, gap=0):
    return (first[0] < second[2] + gap and second[0] < first[2] + gap and
            first[1] < second[3] + gap and second[1] < first[3] + gap)


def pin_rects(components, cells, instance, pin, layer):
    if instance not in components:
        fail(f"instance {instance} is not in the DEF")
    master, origin, orient = components[instance]
    cell = cells[master]
    if pin not in cell["pins"]:
        fail(f"{master} has no pin {pin}")
    return [place_rect(rect, origin, orient, cell["size"]) for shape_layer, rect in cell["pins"][pin] if shape_layer == layer]


def cell_obstructions(components, cells, box, layer):
    found = []
    for name, (master, origin, orient) in components.items():
        if abs(origin[0] - box[0]) > 60000 or abs(origin[1] - box[1]) > 60000:
            continue
        cell = cells.get(master)
        if not cell or not cell["size"]:
            continue
        outline = (origin[0], origin[1], origin[0] + cell["size"][0], origin[1] + cell["size"][1])
        if orient not in ("N", "S", "FN", "FS") or not overlaps(outline, box):
            continue
        for pin, shapes in cell["pins"].items():
            for shape_layer, rect in shapes:
                if shape_layer == layer:
                    found.append((f"{name}/{pin}", place_rect(rect, origin, orient, cell["size"])))
        for shape_layer, rect in cell["obs"]:
            if shape_layer == layer:
                found.append((f"{name} (obstruction)", place_rect(rect, origin, orient, cell["size"])))
    return found


def micron(value):
    return f"{value / 1000:.3f}"


def box_text(rect):
    return f"({micron(rect[0])}, {micron(rect[1])}) to ({micron(rect[2])}, {micron(rect[3])})"


# Neighbourhood of a change

def neighbourhood(box, nets, shapes_by_net, components, cells, report):
    """Every net and cell pin with a shape in the box, by layer."""
    report.append(f"  window {box_text(box)}")
    found = defaultdict(set)
    for name, shapes in shapes_by_net.items():
        for layer, rect in shapes:
            if overlaps(rect, box):
                found[layer].add(name)
    for layer in sorted(found, key=layer_order):
        report.append(f"    {layer}: {', '.join(sorted(found[layer]))}")
    pins = cell_obstructions(components, cells, box, LOWER)
    inside_box = sorted({name for name, rect in pins if overlaps(rect, box)})
    report.append(f"    {LOWER} of cells: {', '.join(inside_box)}")


def layer_order(name):
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
    return order.index(name) if name in order else len(order)


# Planning

def find_cut(net, rects, vias):
    """The Via1 of the net's wire that lands on the pin."""
    for path_index, path in enumerate(net["paths"]):
        last = None
        for item_index, item in enumerate(path.items):
            if item[0] == "point":
                last = (item[1], item[2])
            elif item[0] == "via" and any(layer == CUT_LAYER for layer, _ in vias[item[1]]):
                for layer, rect in vias[item[1]]:
                    if layer == LOWER:
                        pad = (last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3])
                        if any(overlaps(pad, pin) for pin in rects):
                            return path_index, item_index, last
    return None


def tracks(low, high, pitch, offset):
    first = -(-(low - offset) // pitch)
    return [offset + step * pitch for step in range(first, (high - offset) // pitch + 1)]


def via_candidates(rects, layers, vias):
    """Via1 sites whose Metal1 pad lies within one pin rectangle, on the Metal2 and Metal1 tracks."""
    pitch_x = round(layers[UPPER]["pitch"] * 1000)
    offset_x = round(layers[UPPER]["offset"] * 1000)
    pitch_y = round(layers[LOWER]["pitch"] * 1000)
    sites = []
    for rect in rects:
        for name in ("Via1_YY", "Via1_XY"):
            pad = [shape for layer, shape in vias[name] if layer == LOWER][0]
            for x in tracks(rect[0] - pad[0], rect[2] - pad[2], pitch_x, offset_x):
                for y in tracks(rect[1] - pad[1], rect[3] - pad[3], pitch_y, pitch_y // 2):
                    sites.append((name, x, y))
    return sites


def route_joint(start, start_layer, targets, obstacles, layers, vias, allowed, window, jump_via):
    """Least-cost path on the track grid from a via site to any target shape, on the allowed
    layers, clear of every obstacle by its spacing. Returns the points by layer, or None."""
    import heapq
    pitch_x = round(layers[UPPER]["pitch"] * 1000)
    pitch_y = round(layers[LOWER]["pitch"] * 1000) // 2
    half = round(layers[UPPER]["width"] * 1000) // 2
    bucket = 2000
    by_layer = defaultdict(lambda: defaultdict(list))
    for layer, rect, gap in obstacles:
        if overlaps(rect, window, 2000):
            for i in range((rect[0] - gap) // bucket, (rect[2] + gap) // bucket + 1):
                for j in range((rect[1] - gap) // bucket, (rect[3] + gap) // bucket + 1):
                    by_layer[layer][(i, j)].append((rect, gap))
    target_by_layer = defaultdict(list)
    for layer, rect in targets:
        target_by_layer[layer].append(rect)

    def clear(layer, rect):
        cells = by_layer[layer]
        for i in range(rect[0] // bucket, rect[2] // bucket + 1):
            for j in range(rect[1] // bucket, rect[3] // bucket + 1):
                if any(overlaps(rect, other, gap) for other, gap in cells.get((i, j), ())):
                    return False
        return True

    def segment(a, b):
        return (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)

    def via_clear(point):
        for layer, rect in vias[jump_via]:
            placed = (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3])
            if not clear(layer, placed):
                return False
        return True

    preferred = {}
    for layer in allowed:
        preferred[layer] = (2, 1) if layers[layer].get("direction") == "VERTICAL" else (1, 2)
    origin = (start_layer, start[0], start[1])
    queue = [(0, origin)]
    came = {origin: None}
    cost = {origin: 0}
    while queue:
        spent, node = heapq.heappop(queue)
        if spent > cost[node]:
            continue
        layer, x, y = node
        here = segment((x, y), (x, y))
        if node != origin and any(overlaps(here, rect) for rect in target_by_layer[layer]):
            path = []
            while node is not None:
                path.append(node)
                node = came[node]
            return path[::-1]
        steps = []
        for dx, dy in ((pitch_x, 0), (-pitch_x, 0), (0, pitch_y), (0, -pitch_y)):
            nx, ny = x + dx, y + dy
            if not (window[0] <= nx <= window[2] and window[1] <= ny <= window[3]):
                continue
            weight = preferred[layer][0] if dx else preferred[layer][1]
            if clear(layer, segment((x, y), (nx, ny))):
                steps.append(((layer, nx, ny), weight))
        for other in allowed:
            if other != layer and jump_via and via_clear((x, y)):
                steps.append(((other, x, y), 6))
        for neighbour, weight in steps:
            total = spent + weight
            if total < cost.get(neighbour, 1 << 60):
                cost[neighbour] = total
                came[neighbour] = node
                heapq.heappush(queue, (total, neighbour))
    return None


def run_rects(net, layers):
    """Rectangles of a net's upper-layer runs, without its via pads."""
    rects = []
    for path in net["paths"]:
        points = [item for item in path.items if item[0] == "point"]
        if path.layer == UPPER and len(points) > 1 and all(item[0] == "point" for item in path.items):
            rects += [rect for layer, rect in net_shapes({"paths": [path]}, layers, {})]
    return rects


def path_statements(path, jump_via):
    """DEF routing statements of a grid path: one run per layer, and the via between runs."""
    statements = []
    run = [path[0]]
    for node in path[1:]:
        if node[0] != run[-1][0]:
            statements.append((run[-1][0], run))
            statements.append((run[-1][0], [run[-1], ("via", jump_via)]))
            run = [node]
        else:
            run.append(node)
    statements.append((run[-1][0], run))
    drawn = []
    for layer, nodes in statements:
        if len(nodes) == 2 and nodes[1][0] == "via":
            drawn.append((layer, [("point", nodes[0][1], nodes[0][2], None), ("via", jump_via)]))
            continue
        corners = [nodes[0]]
        for previous, current, following in zip(nodes, nodes[1:], nodes[2:]):
            if (previous[1] == current[1]) != (current[1] == following[1]):
                corners.append(current)
        if len(nodes) > 1:
            corners.append(nodes[-1])
        if len(corners) > 1:
            drawn.append((layer, [("point", node[1], node[2], None) for node in corners]))
    return drawn


def joint_length(path):
    return sum(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(path, path[1:]))


def read_special(text, layers):
    """Shapes of the supply nets: wires with their width, and the generated via arrays."""
    generated = {}
    section = text[text.index("\nVIAS"):text.index("\nEND VIAS")]
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
        if "+ CUTSIZE" not in body:
            fail(f"via {name} of the DEF is not a generated array")
        cut = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", body).groups()]
        space = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", body).groups()]
        enclosure = [int(value) for value in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body).groups()]
        rows, columns = [int(value) for value in re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body).groups()]
        bottom, cut_layer, top = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body).groups()
        half_x = (columns * cut[0] + (columns - 1) * space[0]) // 2
        half_y = (rows * cut[1] + (rows - 1) * space[1]) // 2
        generated[name] = [
            (bottom, (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])),
            (cut_layer, (-half_x, -half_y, half_x, half_y)),
            (top, (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]))]
    shapes = []
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        for statement in re.split(r"\+\s*ROUTED|\bNEW\b", body)[1:]:
            words = re.findall(r"\(|\)|[^\s()]+", statement)
            layer, width = words[0], int(words[1])
            points = []
            index = 2
            while index < len(words):
                if words[index] == "(":
                    x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                    y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                    points.append((x, y))
                    index += 4
                elif words[index] in generated:
                    for via_layer, rect in generated[words[index]]:
                        shapes.append((name, via_layer, (points[-1][0] + rect[0], points[-1][1] + rect[1],
                                                         points[-1][0] + rect[2], points[-1][1] + rect[3])))
                    index += 1
                else:
                    index += 1
            half = width // 2
            for start, end in zip(points, points[1:]):
                shapes.append((name, layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                             max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
    return shapes


def connected(net, shapes, pin_shapes):
    """Whether the net's wire joins every one of its pins: shapes that overlap on a layer, or
    that a via joins, are one piece."""
    items = [(layer, rect) for layer, rect in shapes] + [(layer, rect) for _, layer, rect in pin_shapes]
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            layer_a, rect_a = items[first]
            layer_b, rect_b = items[second]
            joined = layer_a == layer_b or {layer_a, layer_b} <= {LOWER, CUT_LAYER} or \
                {layer_a, layer_b} <= {CUT_LAYER, UPPER} or {layer_a, layer_b} <= {UPPER, "Via2"} or \
                {layer_a, layer_b} <= {"Via2", "Metal3"} or {layer_a, layer_b} <= {"Metal3", "Via3"} or \
                {layer_a, layer_b} <= {"Via3", "Metal4"} or {layer_a, layer_b} <= {"Metal4", "Via4"} or \
                {layer_a, layer_b} <= {"Via4", "Metal5"}
            if joined and overlaps(rect_a, rect_b, 1):
                parent[root(first)] = root(second)
    pins = len(shapes)
    groups = {root(index) for index in range(pins, len(items))}
    return len(groups) <= 1, groups


def statement_text(layer, items):
    words = [layer]
    for item in items:
        if item[0] == "point":
            words.append(f"( {item[1]} {item[2]}{'' if item[3] is None else ' ' + str(item[3])} )")
        elif item[0] == "taper":
            words.append("TAPER")
        elif item[0] == "rect":
            words.append(f"RECT ( {item[1]} {item[2]} {item[3]} {item[4]} )")
        else:
            words.append(item[1])
    return " ".join(words)


def tcl_name(name):
    return "{" + name.replace("\\", "\\\\") + "}" if not re.search(r"[{}]", name) else fail(f"name {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--changes", required=True,
                        help="CSV of pin moves: pin (INSTANCE/PIN), from net, to net")
    parser.add_argument("--tcl", required=True, help="commands that draw the change in the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin-um", type=float, default=6.0, help="window around each change in the report")
    parser.add_argument("--jump-layers", default="", help="layers that a joint may jump to when the upper layer alone is blocked")
    parser.add_argument("--jump-via", default="Via2_YX", help="via of such a jump")
    args = parser.parse_args()

    layers, vias = read_tech(args.tech_lef)
    for layer in (LOWER, CUT_LAYER, UPPER):
        if layer not in layers or (layer != CUT_LAYER and not layers[layer]["width"]):
            fail(f"layer {layer} is not in {args.tech_lef}")
    cells = read_cells(args.lef)
    text, components, rules, nets = read_def(args.def_file)
    special = read_special(text, layers)

    moves = []
    with open(args.changes) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if set(row) != {"pin", "from", "to"}:
                fail(f"{args.changes}: columns must be pin, from, to")
            instance, _, pin = row["pin"].strip().rpartition("/")
            moves.append((instance, pin, row["from"].strip(), row["to"].strip()))
    if not moves:
        fail(f"{args.changes}: no pin move")

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    shapes_by_net = {name: net_shapes(net, layers, vias) for name, net in nets.items()}
    report = REPORT
    REPORT_PATH.append(args.report)
    report += [f"Start {args.def_file}", ""]

    # Reading of the start around each pin
    report.append("Start layout around each moved pin")
    touched = set()
    for instance, pin, source, target in moves:
        for name in (source, target):
            if escaped(name) not in nets:
                fail(f"net {name} is not in the DEF")
            touched.add(escaped(name))
        if (escaped(instance), pin) not in nets[escaped(source)]["pins"]:
            fail(f"{instance}/{pin} is not on net {source}")
        rects = pin_rects(components, cells, escaped(instance), pin, LOWER)
        if not rects:
            fail(f"{instance}/{pin} has no {LOWER} shape")
        report.append(f"  {instance}/{pin}: {LOWER} {', '.join(box_text(rect) for rect in rects)}")
    margin = round(args.margin_um * 1000)
    for name in sorted(touched):
        net = nets[name]
        used = sorted({layer for layer, _ in shapes_by_net[name]}, key=layer_order)
        report.append(f"  net {name}: pins {', '.join(f'{i}/{p}' for i, p in net['pins'])}; "
                      f"layers {', '.join(used) if used else 'none (no wire)'}")
        for statement in net["paths"]:
            report.append(f"      {statement.text}")
    pins_and_wires = []
    for instance, pin, source, target in moves:
        pins_and_wires += pin_rects(components, cells, escaped(instance), pin, LOWER)
    for name in touched:
        pins_and_wires += [rect for _, rect in shapes_by_net[name]]
        for instance, pin in nets[name]["pins"]:
            if instance in components:
                pins_and_wires += pin_rects(components, cells, instance, pin, LOWER)
    window = (min(r[0] for r in pins_and_wires) - margin, min(r[1] for r in pins_and_wires) - margin,
              max(r[2] for r in pins_and_wires) + margin, max(r[3] for r in pins_and_wires) + margin)
    neighbourhood(window, nets, shapes_by_net, components, cells, report)
    crossing = sorted({net for net, layer, rect in special if layer in (LOWER, CUT_LAYER, UPPER) and overlaps(rect, window)})
    report.append(f"    supply nets on {LOWER} to {UPPER}: {', '.join(crossing) if crossing else 'none'}")
    report.append("")

    # Cuts first, then the joints, so that a joint may end on any wire that stays
    new_paths = {name: [list(path.items) for path in nets[name]["paths"]] for name in touched}
    layer_of = {name: [path.layer for path in nets[name]["paths"]] for name in touched}
    pins_of = {name: list(nets[name]["pins"]) for name in touched}
    report.append("Cuts")
    for instance, pin, source, target in moves:
        rects = pin_rects(components, cells, escaped(instance), pin, LOWER)
        found = find_cut(nets[escaped(source)], rects, vias)
        pins_of[escaped(source)].remove((escaped(instance), pin))
        if found is None:
            report.append(f"  {instance}/{pin} leaves {source}, which has no {CUT_LAYER} on it")
            continue
        path_index, item_index, point = found
        via_name = new_paths[escaped(source)][path_index][item_index][1]
        new_paths[escaped(source)][path_index][item_index] = None
        report.append(f"  {via_name} at ({micron(point[0])}, {micron(point[1])}) removed: {instance}/{pin} leaves {source}")
    for name in touched:
        kept_paths, kept_layers = [], []
        for items, layer in zip(new_paths[name], layer_of[name]):
            items = [item for item in items if item is not None]
            if any(item[0] != "point" for item in items) or len(items) > 1:
                kept_paths.append(items)
                kept_layers.append(layer)
        new_paths[name], layer_of[name] = kept_paths, kept_layers
    report.append("")

    report.append("Joints")
    spacing_of = {layer: round((layers[layer]["spacing"] or 0) * 1000) for layer in layers}
    allowed_jump = [layer for layer in args.jump_layers.split(",") if layer]
    for instance, pin, source, target in moves:
        pins_of[escaped(target)].append((escaped(instance), pin))
        rects = pin_rects(components, cells, escaped(instance), pin, LOWER)
        current = {"paths": [Path(layer, items, statement_text(layer, items))
                             for layer, items in zip(layer_of[escaped(target)], new_paths[escaped(target)])]}
        if not current["paths"]:
            report.append(f"  {instance}/{pin} joins {target}, which has no wire")
            continue
        targets = [(layer, rect) for layer, rect in net_shapes(current, layers, vias) if layer in (UPPER, *allowed_jump)]

        # Everything but the target's own wire is held, with its spacing
        obstacles = []
        for name, shapes in shapes_by_net.items():
            if name in touched:
                continue
            rule_gap = rules.get(nets[name]["rule"], {}) if nets[name]["rule"] else {}
            for layer, rect in shapes:
                if layer in spacing_of:
                    obstacles.append((name, layer, rect, max(spacing_of[layer], rule_gap.get(layer, 0))))
        for name in touched:
            if name != escaped(target):
                for layer, rect in net_shapes({"paths": [Path(l, i, "") for l, i in zip(layer_of[name], new_paths[name])]},
                                              layers, vias):
                    obstacles.append((name, layer, rect, spacing_of.get(layer, 0)))
        for supply, layer, rect in special:
            obstacles.append((supply, layer, rect, spacing_of.get(layer, 0)))
        for name, rect in cell_obstructions(components, cells, rects[0], LOWER):
            if not name.startswith(f"{escaped(instance)}/{pin}"):
                obstacles.append((name, LOWER, rect, spacing_of[LOWER]))

        sites = []
        for via_name, x, y in via_candidates(rects, layers, vias):
            placed = [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in vias[via_name]]
            blockers = sorted({name for name, layer, rect, gap in obstacles for drawn_layer, drawn_rect in placed
                               if layer == drawn_layer and overlaps(rect, drawn_rect, gap)})
            report.append(f"  {CUT_LAYER} site {via_name} at ({micron(x)}, {micron(y)}) on {instance}/{pin}: "
                          + ("clear" if not blockers else "meets " + ", ".join(blockers)))
            if not blockers:
                sites.append((via_name, x, y))
        if not sites:
            fail(f"{instance}/{pin}: no clear {CUT_LAYER} site on the pin")

        def attempt(window_um, held, layers_allowed):
            found = []
            for via_name, x, y in sites:
                window = (x - window_um * 1000, y - window_um * 1000, x + window_um * 1000, y + window_um * 1000)
                moved = {(UPPER, rect) for name in held for rect in run_rects(nets[name], layers)}
                kept = [(layer, rect, gap) for name, layer, rect, gap in obstacles
                        if name not in held or (layer, rect) not in moved]
                path = route_joint((x, y), UPPER, targets, kept, layers, vias, layers_allowed, window, args.jump_via)
                if path:
                    found.append((joint_length(path), via_name, x, y, path))
            return min(found) if found else None

        def neighbours_across(margin_um):
            """Nets whose upper-layer runs cross the box between the sites and the nearest target."""
            x, y = sites[0][1], sites[0][2]
            nearest = min(targets, key=lambda target: abs((target[1][0] + target[1][2]) // 2 - x) +
                          abs((target[1][1] + target[1][3]) // 2 - y))[1]
            margin = round(margin_um * 1000)
            box = (min(x, nearest[0]) - margin, min(y, nearest[1]) - margin,
                   max(x, nearest[2]) + margin, max(y, nearest[3]) + margin)
            return sorted({name for name, layer, rect, gap in obstacles
                           if layer == UPPER and name in nets and overlaps(rect, box)
                           and (layer, rect) in {(UPPER, run) for run in run_rects(nets[name], layers)}})

        def reroute(name, joint, window_um, via_name, x, y):
            """The neighbour's upper-layer runs in the window drawn again between its own via pads."""
            window = (x - window_um * 1000, y - window_um * 1000, x + window_um * 1000, y + window_um * 1000)
            pads = [rect for layer, rect in net_shapes(nets[name], layers, vias) if layer == UPPER and overlaps(rect, window)]
            runs = [path for path in nets[name]["paths"] if path.layer == UPPER and
                    sum(1 for item in path.items if item[0] == "point") > 1]
            if not runs:
                return None
            kept = [(layer, rect, gap) for other, layer, rect, gap in obstacles if other != name]
            kept += [(UPPER, rect, spacing_of[UPPER]) for rect in
                     [(node[1] - 100, node[2] - 100, node[1] + 100, node[2] + 100) for node in joint]]
            ends = []
            for run in runs:
                points = [item for item in run.items if item[0] == "point"]
                ends.append(((points[0][1], points[0][2]), (points[-1][1], points[-1][2])))
            for start, finish in ends:
                goal = [(UPPER, (finish[0] - 100, finish[1] - 100, finish[0] + 100, finish[1] + 100))]
                if route_joint(start, UPPER, goal, kept, layers, vias, [UPPER], window, args.jump_via) is None:
                    return None
            return ends

        chosen = None
        attempts = [("held, 15 um window", 15, False), ("one neighbour moved on " + UPPER + ", 15 um window", 15, True),
                    ("held and one neighbour moved, 40 um window", 40, True)]
        for label, window_um, move in attempts:
            found = attempt(window_um, set(), [UPPER])
            if found:
                chosen = (found, None)
                report.append(f"    {UPPER} joint found ({label})")
                break
            report.append(f"    no {UPPER} joint with every other wire held ({label.split(',')[-1].strip()})")
            if not move:
                continue
            tried = neighbours_across(2)
            for name in tried:
                found = attempt(window_um, {name}, [UPPER])
                if not found:
                    continue
                moved = reroute(name, found[4], window_um, found[1], found[2], found[3])
                report.append(f"    {name} held aside: joint of {micron(found[0])} um; "
                              + ("the neighbour's runs redrawn" if moved else f"{name} cannot be redrawn on {UPPER} around it"))
                if moved:
                    fail(f"{instance}/{pin}: a joint needs {name} moved on {UPPER}, which this stage does not draw yet")
            report.append(f"    {len(tried)} neighbours with {UPPER} runs across the way tried "
                          f"({', '.join(tried)}), none frees a joint")
        if chosen is None and allowed_jump:
            found = attempt(15, set(), [UPPER, *allowed_jump])
            if found:
                chosen = (found, allowed_jump)
                report.append(f"    joint with a jump to {', '.join(allowed_jump)} by {args.jump_via} on the net's own wire")
        if chosen is None:
            fail(f"{instance}/{pin}: no joint to {target}")
        (length, via_name, x, y, path), jumped = chosen
        drawn = path_statements(path, args.jump_via)
        used = sorted({layer for layer, _ in drawn} | ({args.jump_via} if jumped else set()), key=layer_order)
        report.append(f"  {via_name} at ({micron(x)}, {micron(y)}) on {instance}/{pin}, joint of {micron(length)} um "
                      f"to {target} on {', '.join(used)}")
        new_paths[escaped(target)].append([("point", x, y, None), ("via", via_name)])
        layer_of[escaped(target)].append(LOWER)
        for layer, items in drawn:
            report.append(f"      {statement_text(layer, items)}")
            new_paths[escaped(target)].append(items)
            layer_of[escaped(target)].append(layer)
    report.append("")

    # Connection check on the drawn wires
    report.append("Nets after the change")
    status = True
    for name in sorted(touched):
        drawn = net_shapes({"paths": [Path(l, i, "") for l, i in zip(layer_of[name], new_paths[name])]}, layers, vias)
        pin_shapes = [(f"{i}/{p}", LOWER, rect) for i, p in pins_of[name] for rect in pin_rects(components, cells, i, p, LOWER)]
        if len(pins_of[name]) > 1:
            whole, groups = connected(name, drawn, pin_shapes)
        else:
            whole, groups = True, set()
        used = sorted({layer for layer, _ in drawn}, key=layer_order)
        report.append(f"  {name}: pins {', '.join(f'{i}/{p}' for i, p in pins_of[name])}; "
                      f"layers {', '.join(used) if used else 'none'}; {'joined' if whole else 'OPEN'}")
        for layer, items in zip(layer_of[name], new_paths[name]):
            report.append(f"      {statement_text(layer, items)}")
        status &= whole

    # Drawing commands
    tcl = ["# Generated by flow/metal_change.py from " + args.changes + "; do not edit.",
           "set block [ord::get_db_block]", "set tech [[ord::get_db] getTech]", ""]
    for instance, pin, source, target in moves:
        tcl.append(f"metal_move_pin {tcl_name(instance)} {pin} {tcl_name(source)} {tcl_name(target)}")
    tcl.append("")
    for name in sorted(touched):
        plain = name.replace("\\", "")
        tcl.append(f"metal_wire_begin {tcl_name(plain)}")
        for layer, items in zip(layer_of[name], new_paths[name]):
            calls = [f"metal_path {layer}"]
            for item in items:
                if item[0] == "point":
                    calls.append(f"metal_point {item[1]} {item[2]}" + ("" if item[3] is None else f" {item[3]}"))
                elif item[0] == "taper":
                    fail(f"net {name}: a tapered path is not drawn by this stage")
                elif item[0] == "rect":
                    calls.append(f"metal_rect {item[1]} {item[2]} {item[3]} {item[4]}")
                else:
                    calls.append(f"metal_via {item[1]}")
            tcl.append("; ".join(calls))
        tcl.append(f"metal_wire_end {tcl_name(plain)}")
    open(args.tcl, "w").write("\n".join(tcl) + "\n")
    report.append("")
    report.append("METAL CHANGE " + ("PLANNED" if status else "OPEN"))
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
