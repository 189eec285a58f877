#!/usr/bin/env python3
"""Spoilt copies of the final layout, on which the project's own checks must fail."""

import argparse
import json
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


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    gds = kinds.add_parser("gds")
    gds.add_argument("--floorplan", required=True)
    gds.add_argument("--top", default="bangkok_bss")
    spef = kinds.add_parser("spef")
    spef.add_argument("--net", required=True)
    spef.add_argument("--factor", type=float, default=200.0)
    for kind in (gds, spef):
        kind.add_argument("input")
        kind.add_argument("output")
    args = parser.parse_args()
    {"gds": spoil_gds, "spef": spoil_spef}[args.kind](args)


if __name__ == "__main__":
    main()
