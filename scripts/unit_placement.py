"""Where each unit's cells sit in a placed DEF: count, centroid and the box of the middle 90%.

python3 scripts/unit_placement.py --def build/flow_frozen/6_final.def [--units u_rejoin u_search ...]
Cells are taken by their instance name's first hierarchy level; SRAM banks by
their full name. Coordinates in um. Fails on a DEF without placed components.
"""
import argparse
import re
import sys


def unit_of(name, master):
    """A cell's unit is its name's first hierarchy level, an SRAM bank's its full hierarchical name."""
    name = name.replace("\\", "")
    if "RM_IHPSG13" in master:
        return name.rsplit(".", 1)[0] if "." in name else name
    return name.split(".")[0] if "." in name else "(flat)"


def middle_box(points):
    """The box of the middle 90% of the points in x and in y."""
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    lo, hi = int(0.05 * (len(points) - 1)), int(0.95 * (len(points) - 1))
    return xs[lo], ys[lo], xs[hi], ys[hi]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--units", nargs="*", default=[])
    args = parser.parse_args()
    units = {}
    scale = None
    inside = False
    placed = 0
    try:
        lines = open(args.def_file)
    except OSError as error:
        print("FAIL unit placement: %s" % error)
        return 1
    for line in lines:
        if scale is None:
            m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if m:
                scale = float(m.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        m = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not m:
            continue
        name, master, x, y = m.groups()
        placed += 1
        units.setdefault(unit_of(name, master), []).append((int(x) / scale, int(y) / scale))
    if not placed or scale is None:
        print("FAIL unit placement: no placed components in %s" % args.def_file)
        return 1
    wanted = args.units or sorted(units)
    print("%-26s %6s %16s %30s" % ("unit", "cells", "centroid", "middle 90% box"))
    for unit in wanted:
        points = units.get(unit)
        if not points:
            print("FAIL unit placement: no cells of %s" % unit)
            return 1
        n = len(points)
        x = sum(p[0] for p in points) / n
        y = sum(p[1] for p in points) / n
        print("%-26s %6d %7.0f,%7.0f   (%5.0f,%5.0f)-(%5.0f,%5.0f)" % ((unit, n, x, y) + middle_box(points)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
