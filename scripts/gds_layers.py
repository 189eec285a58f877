#!/usr/bin/env python3
"""Shapes, areas and XOR of every layer in two GDS files, and a check that the held layers kept theirs."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
THREADS = 4
TILE = 100.0


def fail(message):
    print(f"FAIL gds layers: {message}")
    sys.exit(1)


def kit_layers():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set, so the kit's layer names are unknown")
    path = os.path.join(root, LAYER_PROPERTIES)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the kit's layer properties {path}: {error}")

    names = {}
    numbers = collections.defaultdict(set)
    for properties in tree.getroot().iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if not name or not source:
            continue
        layer, datatype = int(source.group(1)), int(source.group(2))
        names.setdefault((layer, datatype), name)
        numbers[name.split(".")[0]].add(layer)
    return names, numbers


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    if top.bbox().empty():
        fail(f"{path} holds no shapes under {top_name}")
    return layout, top


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


# Both layers are merged tile by tile on four threads. Deep (hierarchical)
# regions were slower on this block, whose top cell holds nearly all instances
# and wires, and their merged area counted coincident shapes of different cells
# twice (KLayout 0.30), so the flat tiles are used.
def compare_layer(before, after, layer):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.dbu = before[0].dbu
    processor.frame = before[1].dbbox() + after[1].dbbox()
    processor.input("before", before[1].begin_shapes_rec(before[0].layer(layer)))
    processor.input("after", after[1].begin_shapes_rec(after[0].layer(layer)))
    area_before, area_after, area_xor = Total(), Total(), Total()
    xor = db.Region()
    processor.output("area_before", area_before)
    processor.output("area_after", area_after)
    processor.output("area_xor", area_xor)
    processor.output("xor", xor)
    processor.queue("var a = _tile & before; var b = _tile & after; var x = a ^ b; "
                    "_output(area_before, a.area); _output(area_after, b.area); "
                    "_output(area_xor, x.area); _output(xor, x);")
    processor.execute(f"XOR of {layer}")
    return area_before.value, area_after.value, area_xor.value, xor.merged().count()


def shapes_and_texts(layout, top, layer):
    index = layout.layer(layer)
    shapes = db.Region(top.begin_shapes_rec(index)).count()
    texts = sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return shapes, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="bangkok_bss")
    parser.add_argument("--held", nargs="+", default=["Via4", "Metal5", "TopVia1", "TopMetal1"],
                        help="kit layer names whose shapes must not change, every datatype")
    parser.add_argument("--report")
    args = parser.parse_args()
    start = time.time()

    names, numbers = kit_layers()
    unknown = [name for name in args.held if name not in numbers]
    if unknown:
        fail(f"the kit's layer properties name no layer {', '.join(unknown)}")
    held = {layer: name for name in args.held for layer in numbers[name]}

    before = read_layout(args.before, args.top)
    after = read_layout(args.after, args.top)
    if before[0].dbu != after[0].dbu:
        fail(f"database units differ: {before[0].dbu} um and {after[0].dbu} um")
    dbu = before[0].dbu

    layers = sorted({(info.layer, info.datatype) for layout, _ in (before, after)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = [db.LayerInfo(*layer) for layer in layers]

    # Layers of either file
    rows = []
    for layer in layers:
        shapes_before, texts_before = shapes_and_texts(*before, layer)
        shapes_after, texts_after = shapes_and_texts(*after, layer)
        area_before, area_after, area_xor, xor_polygons = compare_layer(before, after, layer)
        rows.append({
            "layer": layer,
            "name": names.get((layer.layer, layer.datatype), "-"),
            "shapes": (shapes_before, shapes_after),
            "area": (area_before * dbu * dbu, area_after * dbu * dbu),
            "xor": (area_xor * dbu * dbu, xor_polygons),
            "texts": (len(texts_before), len(texts_after)),
            "texts_same": texts_before == texts_after,
            "changed": area_xor > 0 or shapes_before != shapes_after or texts_before != texts_after,
        })

    # Table
    lines = [f"before {args.before}", f"after  {args.after}", "",
             f"{'layer':<8} {'name':<22} {'shapes before':>14} {'shapes after':>14} {'area before':>16} "
             f"{'area after':>16} {'XOR area':>12} {'XOR polygons':>12} {'texts before':>12} {'texts after':>12}  texts"]
    for row in rows:
        layer = row["layer"]
        lines.append(f"{layer.layer}/{layer.datatype:<{7 - len(str(layer.layer))}} {row['name']:<22} "
                     f"{row['shapes'][0]:>14} {row['shapes'][1]:>14} {row['area'][0]:>16.3f} {row['area'][1]:>16.3f} "
                     f"{row['xor'][0]:>12.3f} {row['xor'][1]:>12} {row['texts'][0]:>12} {row['texts'][1]:>12}  "
                     f"{'same' if row['texts_same'] else 'differ':<6}{'  *' if row['changed'] else ''}")
    changed = [row for row in rows if row["changed"]]
    changed_text = ", ".join(f"{row['layer'].layer}/{row['layer'].datatype} {row['name']}" for row in changed)
    lines += ["", "Areas in um2. * marks a layer whose XOR is not empty or whose shapes or texts differ.",
              f"changed: {changed_text or 'none'}"]

    # Held layers
    moved = [row for row in changed if row["layer"].layer in held]
    held_text = ", ".join(f"{name} ({layer})" for layer, name in sorted(held.items()))
    if moved:
        verdict = "FAIL gds layers: held layers changed: " + ", ".join(
            f"{held[row['layer'].layer]} {row['layer'].layer}/{row['layer'].datatype} "
            f"(XOR {row['xor'][0]:.3f} um2 in {row['xor'][1]} polygons, shapes {row['shapes'][0]} -> {row['shapes'][1]}, "
            f"texts {'same' if row['texts_same'] else 'differ'})" for row in moved)
    else:
        verdict = f"PASS gds layers: the held layers {held_text} are unchanged"
    lines += [verdict, f"run time {time.time() - start:.0f} s ({THREADS} threads, {TILE:.0f} um tiles)"]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if moved else 0)


if __name__ == "__main__":
    main()
