#!/usr/bin/env python3
"""Supply feed points where the chip's TopMetal2 grid crosses the block's TopMetal1 straps."""

import argparse
import re
import sys

# Chip grid, as assumed in the integration notes
PITCH = 200.0
OFFSET = {"VDD": 50.0, "VSS": 150.0}
LAYER = "TopMetal1"
BEGIN = "# Feed points, written by scripts/feed_points.py"
END = "# End of feed points"


def straps(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    block = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not block:
        sys.exit(f"feed points: no SPECIALNETS in {def_path}")
    found = {"VDD": [], "VSS": []}
    for net in found:
        body = re.search(r"^\s*- %s\b(.*?);\s*$" % net, block.group(0), re.S | re.M)
        if not body:
            sys.exit(f"feed points: no special net {net} in {def_path}")
        for x0, y0, x1, y1 in re.findall(
                LAYER + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            found[net].append((int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
        if not found[net]:
            sys.exit(f"feed points: {net} has no upright {LAYER} strap")
    return die, found


def points(die, found):
    result = {}
    for net, lines in found.items():
        result[net] = []
        y = OFFSET[net]
        while y < die[3]:
            for x, low, high in lines:
                if low <= y <= high:
                    result[net].append((x, y))
            y += PITCH
        if not result[net]:
            sys.exit(f"feed points: the grid crosses no {net} strap")
    return result


def block_text(result):
    lines = [BEGIN + f" ({LAYER} under a TopMetal2 grid of {PITCH:g} um pitch a net)", "[power]"]
    for net, where in result.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in sorted(where)]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="replace the block in the configuration")
    args = parser.parse_args()

    die, found = straps(args.def_file)
    wanted = block_text(points(die, found))
    config = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if args.write:
        config = pattern.sub(lambda _: wanted, config) if pattern.search(config) else config.rstrip("\n") + "\n\n" + wanted
        open(args.config, "w").write(config)
        print(f"feed points: {sum(len(v) for v in points(die, found).values())} written to {args.config}")
        return
    present = pattern.search(config)
    if not present:
        print(f"FAIL feed points: {args.config} has no feed point block")
        sys.exit(1)
    if present.group(0) != wanted:
        print(f"FAIL feed points: the block in {args.config} differs from the crossings of {args.def_file}")
        sys.exit(1)
    counts = ", ".join(f"{net} {len(v)}" for net, v in points(die, found).items())
    print(f"PASS feed points: {counts} at the chip grid's crossings")


if __name__ == "__main__":
    main()
