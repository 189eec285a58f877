#!/usr/bin/env python3
"""Hand-off abstract against the routed layout and the interface specification."""

import argparse
import json
import re
import sys

CHIP_LAYERS = ("TopVia2", "TopMetal2")
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
TOLERANCE = 0.005


class Unreadable(Exception):
    pass


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\S+)\s*;", pin)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects(pin)}
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    return {"name": macro.group(1), "size": (float(size.group(1)), float(size.group(2))), "pins": pins,
            "obstructions": rects(obstruction.group(1)) if obstruction else [], "text": body}


def rects(text):
    found, layer = [], None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


def read_ports(path):
    """Signal ports and their edges from the port table, and the layer of each edge."""
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no section Ports")
    tables = re.findall(r"^(=[= ]+)\n(.*?)\n\1\n(.*?)\n\1$", section.group(1), re.S | re.M)
    ports, layers = {}, {}
    for border, head, rows in tables:
        columns = [match.span() for match in re.finditer(r"=+", border)]
        names = [head[start:end if i + 1 < len(columns) else None].strip()
                 for i, (start, end) in enumerate(columns)]
        for row in rows.splitlines():
            cells = [row[start:columns[i + 1][0] if i + 1 < len(columns) else None].strip()
                     for i, (start, _) in enumerate(columns)]
            entry = dict(zip(names, cells))
            if names[:3] == ["edge", "side", "layer"] and entry["edge"]:
                layers[entry["edge"]] = (entry["side"], entry["layer"])
            elif names[0] == "port" and entry["port"]:
                for name in expand(entry["port"]):
                    ports[name] = entry["edge"]
    if not ports or not layers:
        raise Unreadable(f"{path}: no port table or no table of edge layers")
    return ports, layers


def expand(field):
    names = []
    for part in field.split(","):
        part = part.strip()
        match = re.match(r"(\w+?)(\d+)\.\.(\d+)$", part)
        if match:
            names += [f"{match.group(1)}{i}" for i in range(int(match.group(2)), int(match.group(3)) + 1)]
        elif part:
            names.append(part)
    return names


def supply_straps(path, layer):
    """Shapes of each special net on one layer of the routed DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not special:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    straps = {}
    for entry in special.group(1).split(";"):
        net = re.match(r"\s*-\s+(\S+)", entry)
        if not net:
            continue
        pattern = r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for width, x0, y0, x1, y1 in re.findall(pattern, entry):
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps.setdefault(net.group(1), set()).add(tuple(round(v / scale, 2) for v in box))
    return tuple(int(v) / scale for v in die.groups()), straps


def side_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    sides = []
    if abs(x0) < TOLERANCE:
        sides.append("west")
    if abs(x1 - width) < TOLERANCE:
        sides.append("east")
    if abs(y0) < TOLERANCE:
        sides.append("south")
    if abs(y1 - height) < TOLERANCE:
        sides.append("north")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} lef {name}: {detail}")
        if not passed:
            failures.append(name)

    try:
        lef = read_lef(args.lef)
        ports, layers = read_ports(args.interface)
        die, straps = supply_straps(args.def_file, "TopMetal1")
        keepout = json.load(open(args.floorplan))["keepout"]
    except (OSError, Unreadable, KeyError, ValueError) as error:
        print(f"FAIL lef: can't read the inputs: {error}")
        return 1

    # Size
    width, height = lef["size"]
    die_size = (die[2] - die[0], die[3] - die[1])
    check("size", abs(width - die_size[0]) < TOLERANCE and abs(height - die_size[1]) < TOLERANCE,
          f"{width} x {height} um, die {die_size[0]:.2f} x {die_size[1]:.2f} um")

    # Signal pins
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong, unknown = [], []
    for name, pin in sorted(signal.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        edge = ports.get(base)
        if edge is None:
            unknown.append(name)
            continue
        side, layer = layers.get(edge, ("?", "?"))
        shapes = pin["rects"]
        if not shapes or any(rect[0] != layer or side not in side_of(rect, width, height) for rect in shapes):
            seen = sorted({f"{rect[0]} {'/'.join(side_of(rect, width, height)) or 'inside'}" for rect in shapes})
            wrong.append(f"{name} on {', '.join(seen) or 'nothing'}, want {layer} {side}")
    missing = sorted(set(ports) - {re.sub(r"\[\d+\]$", "", name) for name in signal})
    check("signal pins", not wrong and not unknown and not missing,
          f"{len(signal)} pins, {len(wrong)} off their edge or layer {wrong[:4]}, "
          f"{len(unknown)} not in the interface {unknown[:4]}, ports without a pin {missing[:4]}")

    # Supply pins
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        shapes = {tuple(round(v, 2) for v in rect[1:]) for rect in pin["rects"]} if pin else set()
        off_layer = [rect for rect in (pin["rects"] if pin else []) if rect[0] != "TopMetal1"]
        routed = straps.get(net, set())
        check(f"{net} straps", bool(pin) and not off_layer and shapes == routed and len(routed) > 0,
              f"{len(shapes)} shapes on TopMetal1, {len(off_layer)} on other layers, "
              f"{len(routed)} TopMetal1 straps in the layout, {len(shapes ^ routed)} differ")

    # Chip layers
    named = sorted({layer for layer in CHIP_LAYERS if re.search(r"LAYER\s+" + layer + r"\b", lef["text"])})
    check("chip layers", not named, f"shapes on {', '.join(named) or 'neither TopVia2 nor TopMetal2'}")

    # Obstructions
    covered = {rect[0] for rect in lef["obstructions"]}
    inside = [rect for rect in lef["obstructions"]
              if rect[1] < keepout[2] - TOLERANCE and rect[3] > keepout[0] + TOLERANCE
              and rect[2] < keepout[3] - TOLERANCE and rect[4] > keepout[1] + TOLERANCE]
    check("obstructions", set(BLOCK_LAYERS) <= covered and not inside,
          f"on {', '.join(sorted(covered))}; {len(inside)} enter the keep-out")

    print(f"lef: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
