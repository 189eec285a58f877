#!/usr/bin/env python3
"""TopMetal2 and the keep-out in the final GDS, cells' own shapes included."""

import argparse
import json
import sys

import klayout.db as db

# TopVia2 and TopMetal2 belong to the chip; 189 is the cell outline
CHIP_LAYERS = {133, 134}
OUTLINE_LAYER = 189


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the flow, for the keep-out")
    parser.add_argument("--top", default="bangkok_bss")
    args = parser.parse_args()

    try:
        keepout = json.load(open(args.floorplan))["keepout"]
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, KeyError, RuntimeError, ValueError) as error:
        print(f"FAIL layout: unreadable input: {error}")
        sys.exit(1)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL layout: no cell {args.top} in {args.gds}")
        sys.exit(1)

    # The keep-out's inside, less a nanometre, so that abutting shapes pass
    inside = db.Box(*(round(value / layout.dbu) for value in keepout)).enlarged(-1, -1)
    misses = []
    counted = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
        counted += shapes
        if info.layer in CHIP_LAYERS and shapes:
            misses.append(f"{shapes} shapes on {info.layer}/{info.datatype}, a chip layer")
        if info.layer == OUTLINE_LAYER:
            continue
        found = top.begin_shapes_rec_overlapping(index, inside)
        intruders = [found.shape().bbox().transformed(found.trans()) for _ in [None] if not found.at_end()]
        if intruders:
            box = intruders[0]
            misses.append(f"layer {info.layer}/{info.datatype} enters the keep-out, such as at "
                          f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})")
    if not counted:
        print(f"FAIL layout: {args.gds} holds no shapes")
        sys.exit(1)
    for miss in misses:
        print(f"FAIL layout: {miss}")
    if misses:
        sys.exit(1)
    print(f"PASS layout: nothing on TopVia2 or TopMetal2, and the keep-out {keepout} is empty on every layer")


if __name__ == "__main__":
    main()
