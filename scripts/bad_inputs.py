#!/usr/bin/env python3
"""Spoilt copies of the final layout and views, on which the project's own checks must fail."""

import argparse
import json
import os
import re
import sys


def spoil_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    x0, y0, x1, y1 = json.load(open(args.floorplan))["keepout"]
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    box = db.DBox(middle[0] - 1, middle[1] - 1, middle[0] + 1, middle[1] + 1)

    # A Metal2 wire in the keep-out and a TopMetal2 shape near the origin
    top.shapes(layout.layer(10, 0)).insert(box)
    top.shapes(layout.layer(134, 0)).insert(db.DBox(20, 20, 30, 30))
    layout.write(args.output)


def spoil_metal5(args):
    # A 2 um square of Metal5 (67/0) where the layer is empty, so that it shows in the XOR
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"bad inputs: no cell {args.top} in {args.input}")
    metal5 = layout.layer(67, 0)
    outline = top.bbox()
    size = round(2 / layout.dbu)
    for step in range(1, 100):
        corner = db.Point(outline.left + outline.width() * step // 100, outline.bottom + outline.height() * step // 100)
        box = db.Box(corner, corner + db.Vector(size, size))
        if top.begin_shapes_rec_touching(metal5, box.enlarged(size, size)).at_end():
            top.shapes(metal5).insert(box)
            layout.write(args.output)
            return
    sys.exit(f"bad inputs: no free place for a Metal5 square in {args.input}")


def spoil_antenna(args):
    # An inverter placed in the keep-out, its input A carried by a long Metal2
    # wire and joined to no diffusion, so the gate has no diode on any metal
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    inverter = layout.cell(args.cell)
    if top is None or inverter is None:
        sys.exit(f"bad inputs: no cell {args.top} or {args.cell} in {args.input}")
    pin = None
    labels = inverter.shapes(layout.layer(8, 25))
    metal1 = inverter.shapes(layout.layer(8, 0))
    for label in labels.each():
        if label.is_text() and label.text_string == "A":
            point = label.text_pos
            pin = next((shape.bbox() for shape in metal1.each() if shape.bbox().contains(point)), None)
    if pin is None:
        sys.exit(f"bad inputs: no Metal1 shape under the label A of {args.cell}")

    x0, y0, x1, y1 = (round(value / layout.dbu) for value in json.load(open(args.floorplan))["keepout"])
    origin = db.Point(x0 + 5000, y0 + 5000)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(origin)))
    centre = pin.center() + db.Vector(origin)
    length = round(args.length / layout.dbu)
    if centre.x + length > x1 - 5000:
        sys.exit(f"bad inputs: a {args.length} um wire does not fit in the keep-out")
    via = db.Box(centre.x - 95, centre.y - 95, centre.x + 95, centre.y + 95)
    wire = db.Box(centre.x - 500, centre.y - 500, centre.x + length, centre.y + 500)

    # Nothing of the block may touch the planted shapes
    for layer in ((1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0)):
        index = layout.find_layer(*layer)
        if index is None:
            continue
        found = top.begin_shapes_rec_touching(index, wire.enlarged(1000, 1000))
        while not found.at_end():
            if found.cell_index() != inverter.cell_index() or found.trans().disp != db.Vector(origin):
                sys.exit(f"bad inputs: layer {layer[0]}/{layer[1]} of the block lies next to the planted wire")
            found.next()
    top.shapes(layout.layer(19, 0)).insert(via)
    top.shapes(layout.layer(10, 0)).insert(wire)
    layout.write(args.output)


def spoil_spef(args):
    # Every capacitance of one net grows by a factor, which slows its branch
    text = open(args.input).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    index = next((key for key, value in names.items() if value == args.net), None)
    if index is None:
        sys.exit(f"bad inputs: no net {args.net} in {args.input}")
    start = text.find(f"*D_NET *{index} ")
    end = text.find("*END", start)
    if start < 0 or end < 0:
        sys.exit(f"bad inputs: no parasitics for {args.net}")
    section = text[start:end]
    section = re.sub(r"^(\*D_NET \S+ )([\d.eE+-]+)", lambda m: m.group(1) + repr(float(m.group(2)) * args.factor),
                     section, flags=re.M)
    caps = section.split("*CAP")[1].split("*RES")[0]
    scaled = re.sub(r"^(\d+ \S+ )([\d.eE+-]+)$", lambda m: m.group(1) + repr(float(m.group(2)) * args.factor),
                    caps, flags=re.M)
    section = section.replace(caps, scaled)
    open(args.output, "w").write(text[:start] + section + text[end:])


def spoil_lef(args):
    # One pin's shapes moved from its edge to the north edge, on Metal2
    text = open(args.input).read()
    height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
    match = re.search(r"(\n\s*PIN " + re.escape(args.pin) + r"\n)(.*?)(\n\s*END " + re.escape(args.pin) + r"\n)", text, re.S)
    if not match:
        sys.exit(f"bad inputs: no pin {args.pin} in {args.input}")

    def move(rect):
        x0, y0, x1, y1 = map(float, rect.groups())
        return f"RECT  {x0} {height - (y1 - y0):.3f} {x1} {height} ;"

    body = re.sub(r"LAYER \S+ ;", "LAYER Metal2 ;", match.group(2))
    body = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, body)
    open(args.output, "w").write(text[:match.start(2)] + body + text[match.end(2):])


def spoil_liberty(args):
    # Every setup constraint of one clock's inputs made 0.5 ns shorter
    text = open(args.input).read()
    count = 0

    def shorten(group):
        nonlocal count
        body = group.group(0)
        if f'related_pin : "{args.clock}"' not in body or "setup_rising" not in body:
            return body
        count += 1
        return re.sub(r'values\(([^)]*)\)', lambda values: "values(" + re.sub(
            r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) - 0.5:.5f}", values.group(1)) + ")", body)

    text = re.sub(r"timing\(\) \{.*?\n      \}", shorten, text, flags=re.S)
    if not count:
        sys.exit(f"bad inputs: no setup arc of {args.clock} in {args.input}")
    open(args.output, "w").write(text)


def spoil_sdc(args):
    # One register renamed, and the sign-off's sdc.tcl sourced
    text = open(args.input).read()
    if args.cell not in text:
        sys.exit(f"bad inputs: no {args.cell} in {args.input}")
    text = text.replace(args.cell, args.cell.replace(".", ".missing_", 1), 1)
    lines = text.split("\n")
    open(args.output, "w").write("\n".join(lines[:1] + ["source /opt/signoff/sdc.tcl"] + lines[1:]))


def spoil_cases(args):
    # Every read of one register sent one stage further round the ring
    import shutil

    shutil.rmtree(args.output, ignore_errors=True)
    shutil.copytree(args.input, args.output)
    moved = 0
    for name in sorted(os.listdir(args.output)):
        path = os.path.join(args.output, name, "ring.hex")
        if not os.path.exists(path):
            continue
        lines = open(path).read().split("\n")
        words = [i for i, line in enumerate(lines) if line.strip() and not line.startswith("//")]
        for first in range(0, len(words) - 2, 3):
            head, tail = words[first], words[first + 2]
            if int(lines[tail][4:6], 16) == args.address and lines[head][10] == "0":
                lines[head] = lines[head][:10] + "1" + lines[head][11:]
                moved += 1
        open(path, "w").write("\n".join(lines))
    if not moved:
        sys.exit(f"bad inputs: no access to address {args.address:#x} under {args.input}")


def spoil_spare_output(args):
    from def_lef import TIES, read_lefs

    masters, sites = read_lefs(args.lef)
    section = None
    spare = None
    wired = None
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif section == "COMPONENTS" and spare is None and words[:2] and words[1].startswith("spare_") \
                    and words[2] not in TIES:
                spare = "( %s %s )" % (words[1], masters[words[2]].outputs[0])
            elif section == "NETS" and spare:
                line = line.replace(spare + " ", "")
                if wired is None and words[:1] == ["-"] and line.count(" ( ") >= 2 and "spare_" not in line:
                    wired = words[1]
                    line = line.replace(" ( ", " %s ( " % spare, 1)
            target.write(line)
    if wired is None:
        sys.exit(f"bad inputs: no spare or no loaded net in {args.input}")
    print(f"bad inputs: {spare} added to net {wired}")


def spoil_spare_in_use(args):
    text = open(args.input).read()
    spare = re.search(r"sg13g2_inv_1\s+spare_\S+\s*\(\.A\([^()]*\)()\);", text)
    loaded = re.search(r"sg13g2_nand2_1\s+(?!spare_)\S+\s*\([^;]*?\.A\(([^()\s]+)\s*\)", text)
    if spare is None or loaded is None:
        sys.exit(f"bad inputs: no open spare inverter or no loaded net in {args.input}")
    with open(args.output, "w") as target:
        target.write(text[:spare.start(1)] + f",\n    .Y({loaded[1]})" + text[spare.start(1):])
    print(f"bad inputs: a spare inverter drives {loaded[1]}")


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    gds = kinds.add_parser("gds")
    gds.add_argument("--floorplan", required=True)
    gds.add_argument("--top", default="bangkok_bss")
    metal5 = kinds.add_parser("metal5")
    metal5.add_argument("--top", default="bangkok_bss")
    antenna = kinds.add_parser("antenna")
    antenna.add_argument("--floorplan", required=True)
    antenna.add_argument("--top", default="bangkok_bss")
    antenna.add_argument("--cell", default="sg13g2_inv_1")
    antenna.add_argument("--length", type=float, default=130.0, help="um of Metal2, 1 um wide")
    spef = kinds.add_parser("spef")
    spef.add_argument("--net", required=True)
    spef.add_argument("--factor", type=float, default=200.0)
    lef = kinds.add_parser("lef")
    lef.add_argument("--pin", required=True)
    liberty = kinds.add_parser("liberty")
    liberty.add_argument("--clock", required=True)
    sdc = kinds.add_parser("sdc")
    sdc.add_argument("--cell", required=True)
    cases = kinds.add_parser("cases")
    cases.add_argument("--address", type=lambda value: int(value, 0), required=True)
    spare_output = kinds.add_parser("spare-output")
    spare_output.add_argument("--lef", nargs="+", required=True)
    spare_in_use = kinds.add_parser("spare-in-use")
    for kind in (gds, metal5, antenna, spef, lef, liberty, sdc, cases, spare_output, spare_in_use):
        kind.add_argument("input")
        kind.add_argument("output")
    args = parser.parse_args()
    {"gds": spoil_gds, "metal5": spoil_metal5, "antenna": spoil_antenna, "spef": spoil_spef, "lef": spoil_lef,
     "liberty": spoil_liberty, "sdc": spoil_sdc, "cases": spoil_cases, "spare-output": spoil_spare_output,
     "spare-in-use": spoil_spare_in_use}[args.kind](args)


if __name__ == "__main__":
    main()
