#!/usr/bin/env python3
"""Per-layer comparison of two GDS layouts: the masks whose drawn geometry differs."""

import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Candidate boxes are widened by this much before the XOR (um)
MARGIN = 3.0
LISTED = 20


class InputError(Exception):
    pass


def default_table():
    for root, parts in (("PDK_ROOT", ("ihp-sg13g2", "libs.tech", "klayout", "tech")),
                        ("FLOW_HOME", ("platforms", "ihp-sg13g2"))):
        if os.environ.get(root):
            return os.path.join(os.environ[root], *parts, "sg13g2.lyp")
    return None


def layer_names(path):
    """GDS layer and datatype to the kit's name, from its KLayout layer properties."""
    if not path:
        raise InputError("neither PDK_ROOT nor FLOW_HOME is set, so there is no layer table; give --layer-table")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
    if not names:
        raise InputError(f"no layer names in {path}")
    return names


def mask_name(name):
    return name[:-len(".drawing")] if name.endswith(".drawing") else name


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"no cell {top_name} in {path}")
    return layout, top


def shape_key(shape):
    # The kind goes first, since KLayout objects of two types cannot be compared.
    if shape.is_box():
        return "box", shape.box
    if shape.is_path():
        return "path", shape.path
    if shape.is_text():
        return "text", shape.text
    return "other", str(shape)


def shape_keys(shapes):
    drawn, texts = collections.Counter(), collections.Counter()
    for shape in shapes.each():
        (texts if shape.is_text() else drawn)[shape_key(shape)] += 1
    return drawn, texts


def instance_key(instance, digests):
    array = None
    if instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb)
    return digests[instance.cell_index], instance.cplx_trans, array


def cell_digests(layout, top):
    """A hash of each cell below the top: its own shapes by layer and its
    instances, with the hashes of their cells, so equal cells match by content."""
    called = set(top.called_cells())
    digests = {}
    for index in layout.each_cell_bottom_up():
        if index not in called:
            continue
        cell = layout.cell(index)
        content = []
        for layer in layout.layer_indexes():
            if not cell.shapes(layer).is_empty():
                info = layout.get_info(layer)
                content.append((info.layer, info.datatype, sorted(str(shape) for shape in cell.shapes(layer).each())))
        content.sort()
        content.append(sorted(repr(instance_key(instance, digests)) for instance in cell.each_inst()))
        digests[index] = hashlib.sha1(repr(content).encode()).hexdigest()
    return digests


def used_layers(layout, top):
    """Layer and datatype to (holds polygons, holds texts), over the top and every cell below it."""
    used = {}
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        polygons = texts = False
        for cell in cells:
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            count = sum(1 for _ in shapes.each(db.Shapes.STexts))
            texts = texts or count > 0
            polygons = polygons or count < shapes.size()
        if polygons or texts:
            used[(info.layer, info.datatype)] = (polygons, texts)
    return used


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


def surplus(mine, other):
    """What one side holds beyond the other, or None where the two are equal."""
    extra = mine - other
    return extra if extra or other - mine else None


def take(items, extra, key):
    """The items whose key is in the multiset extra, as many of each as it holds."""
    for item in items:
        if extra.get(key(item), 0) > 0:
            extra[key(item)] -= 1
            yield item


def compare_structure(sides, keys):
    """Boxes by layer where the top cell's own shapes or its instances
    differ, and the placements that differ."""
    boxes = collections.defaultdict(list)

    # Own shapes of the top cell
    for key in keys:
        indexes = [layer_index(layout, key) for layout, top in sides]
        counts = [shape_keys(top.shapes(index)) if index is not None else (collections.Counter(),) * 2
                  for (layout, top), index in zip(sides, indexes)]
        for kind in (0, 1):
            for side in (0, 1):
                extra = surplus(counts[side][kind], counts[1 - side][kind])
                if extra:
                    top = sides[side][1]
                    for shape in take(top.shapes(indexes[side]).each(), extra, shape_key):
                        boxes[key].append(shape.bbox())

    # Instances of the top cell, by the content of their cells
    digests = [cell_digests(layout, top) for layout, top in sides]
    counts = [collections.Counter(instance_key(instance, digest) for instance in top.each_inst())
              for (layout, top), digest in zip(sides, digests)]
    changes = []
    for side, (layout, top) in enumerate(sides):
        extra = surplus(counts[side], counts[1 - side])
        if not extra:
            continue
        layers = {key: layer_index(layout, key) for key in keys}
        for instance in take(top.each_inst(), extra, lambda instance: instance_key(instance, digests[side])):
            changes.append((side, instance.cell.name, str(instance.cplx_trans), instance.bbox()))
            for key, index in layers.items():
                if index is not None and not instance.bbox(index).empty():
                    boxes[key].append(instance.bbox(index))
    return boxes, changes


def flat_region(layout, top, key, area):
    index = layer_index(layout, key)
    if index is None:
        return db.Region(), db.Texts()
    iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
    return db.Region(iterator) & area, db.Texts(iterator).interacting(area)


def text_set(texts, dbu):
    return collections.Counter((text.string, round(text.x * dbu, 3), round(text.y * dbu, 3)) for text in texts.each())


def um_box(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Give --expect none when no drawn layer may differ. Without --expect the "
        "run only reports and exits 0. Exit 1: the differing drawn layers are not the "
        "expected ones. Exit 2: an input cannot be read.")
    parser.add_argument("--old", required=True, help="GDS of the release before")
    parser.add_argument("--new", required=True, help="GDS of the new release")
    parser.add_argument("--top", default="pd_analyzer")
    parser.add_argument("--expect", action="extend", nargs="+", metavar="LAYER",
                        help="drawn layer expected to differ, by the kit's name (Via1 or Via1.drawing, Metal2.pin), or none")
    parser.add_argument("--layer-table", default=default_table(), help="the kit's KLayout layer properties (sg13g2.lyp)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, differing = compare(args)
    except InputError as error:
        print(f"mask_compare: FAIL, {error}")
        return 2

    report = "\n".join(lines) + "\n"
    try:
        with open(args.report, "w") as output:
            output.write(report)
    except OSError as error:
        print(report, end="")
        print(f"mask_compare: FAIL, cannot write {args.report}: {error}")
        return 2
    print(report, end="")

    if args.expect is None:
        return 0
    expected = {mask_name(name) for name in args.expect if name != "none"}
    if set(differing) == expected:
        print("mask_compare: PASS, the differing drawn layers are the expected ones")
        return 0
    extra = " ".join(sorted(set(differing) - expected)) or "none"
    missing = " ".join(sorted(expected - set(differing))) or "none"
    print(f"mask_compare: FAIL, differing but not expected: {extra}; expected but equal: {missing}")
    return 1


def compare(args):
    started = time.time()
    names = layer_names(args.layer_table)
    known = {mask_name(name) for name in names.values()}
    if args.expect is not None:
        if "none" in args.expect and len(args.expect) > 1:
            raise InputError("--expect none cannot go with a layer name")
        for name in args.expect:
            if name != "none" and mask_name(name) not in known:
                raise InputError(f"--expect {name}: no such layer in {args.layer_table}")

    sides = [read_layout(path, args.top) for path in (args.old, args.new)]
    if sides[0][0].dbu != sides[1][0].dbu:
        raise InputError(f"database units differ: {sides[0][0].dbu} and {sides[1][0].dbu} um")
    dbu = sides[0][0].dbu

    # Layers with shapes in either file, each named by the kit
    used = {}
    for (layout, top), path in zip(sides, (args.old, args.new)):
        for key, (polygons, texts) in used_layers(layout, top).items():
            if key not in names:
                raise InputError(f"layer {key[0]}/{key[1]} holds shapes in {path} but has no name in {args.layer_table}")
            before = used.get(key, (False, False))
            used[key] = (before[0] or polygons, before[1] or texts)
    keys = sorted(used)

    boxes, changes = compare_structure(sides, keys)
    structure_time = time.time() - started

    lines = [f"old: {args.old}", f"new: {args.new}", f"top cell: {args.top}, database unit {dbu} um", ""]

    # Placements
    lines.append(f"placement differences: {len(changes)}")
    for side, name, trans, box in sorted(changes)[:LISTED]:
        lines.append(f"  {'removed' if side == 0 else 'added'} {name} {trans} at {um_box(box, dbu)}")
    if len(changes) > LISTED:
        lines.append(f"  and {len(changes) - LISTED} more")
    lines.append("")

    # Geometric XOR inside the candidate boxes
    margin = int(round(MARGIN / dbu))
    drawn_lines, text_lines, differing, text_differing = [], [], [], []
    for key in keys:
        polygons, texts = used[key]
        label = f"{names[key]:<24} {key[0]}/{key[1]}"
        xor, text_change = db.Region(), 0
        if boxes.get(key):
            area = db.Region()
            for box in boxes[key]:
                area.insert(box.enlarged(margin, margin))
            area.merge()
            (old_region, old_texts), (new_region, new_texts) = (flat_region(layout, top, key, area) for layout, top in sides)
            xor = (old_region ^ new_region).merged()
            old_set, new_set = text_set(old_texts, dbu), text_set(new_texts, dbu)
            text_change = sum(((old_set - new_set) + (new_set - old_set)).values())
        if polygons:
            if xor.is_empty():
                drawn_lines.append(f"  {label}  same")
            else:
                differing.append(mask_name(names[key]))
                drawn_lines.append(f"  {label}  DIFFERS: {xor.count()} XOR polygons, "
                                   f"{xor.area() * dbu * dbu:.4f} um2, inside {um_box(xor.bbox(), dbu)}")
        if texts:
            if text_change:
                text_differing.append(names[key])
                text_lines.append(f"  {label}  DIFFERS: {text_change} texts added or removed")
            else:
                text_lines.append(f"  {label}  same")

    lines.append(f"drawn layers compared: {len(drawn_lines)}")
    lines += drawn_lines
    lines.append(f"text layers compared: {len(text_lines)}")
    lines += text_lines
    lines.append("")
    lines.append(f"texts differing: {' '.join(text_differing) or 'none'}")
    lines.append(f"run time: {structure_time:.1f} s to read and compare by structure, {time.time() - started:.1f} s in all")
    lines.append(f"masks differing: {' '.join(differing) or 'none'}")
    return lines, differing


if __name__ == "__main__":
    sys.exit(main())
