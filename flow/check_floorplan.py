#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

SRAM_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAIN_CLOCKS = ["core_clk"] * 8 + ["src_clk0", "src_clk1", "src_clk2", "src_clk3", "ring_clk"]
SYNC_STAGE = re.compile(r"\.(stage\\?\[\d+\\?\]|meta)")


class Unreadable(Exception):
    pass


def read_lef(paths):
    sizes, outputs = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = {pin for pin, kind in re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body)
                             if kind == "OUTPUT"}
    return sizes, outputs


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    parts = sections(text)
    design = {"scale": scale, "die": [int(v) / scale for v in die.groups()],
              "components": {}, "pins": {}, "nets": {}, "special": [], "blockages": [], "rows": [],
              "wires": []}
    for row in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = map(int, row)
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    for entry in parts["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    for entry in parts["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", rest):
            continue
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][name.replace("\\", "")] = {
            "net": net, "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    for entry in parts["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+", 1)
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            design["wires"].append((name, layer))
    for entry in parts["SPECIALNETS"].split(";"):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?((?:\s+\([^)]*\))+)", entry):
            coords = [c.split() for c in re.findall(r"\(([^)]*)\)", points)]
            xs, ys, last = [], [], None
            for coord in coords:
                point = [last[i] if value == "*" else int(value) for i, value in enumerate(coord[:2])] if last else \
                    [int(v) for v in coord[:2]]
                if len(coord) >= 2 and not re.match(r"^-?\d+$|^\*$", coord[0]):
                    continue
                last = point
                xs.append(point[0])
                ys.append(point[1])
            if not xs:
                continue
            half = int(width) / 2
            design["special"].append((layer, (min(xs) - half) / scale, (min(ys) - half) / scale,
                                      (max(xs) + half) / scale, (max(ys) + half) / scale))
    for kind, body in re.findall(r"-\s+(LAYER\s+\S+|PLACEMENT)(.*?);", parts["BLOCKAGES"], re.S):
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            design["blockages"].append((kind.replace("LAYER", "").strip() or "PLACEMENT",
                                        *[int(v) / scale for v in rect]))
    if not design["components"] or not design["pins"]:
        raise Unreadable(f"{path}: no components or pins")
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed and stitched DEF")
    parser.add_argument("--entry-def", help="DEF of the netlist that enters placement, for utilization")
    parser.add_argument("--frozen-outline", action="store_true",
                        help="the outline is an earlier release's, so its utilization target is not checked")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/floorplan.py")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", default="flow/layers.tcl")
    parser.add_argument("--grid", default="flow/pdn.tcl")
    args = parser.parse_args()

    misses = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            misses.append(name)

    try:
        plan = json.load(open(args.floorplan))
        sizes, outputs = read_lef(args.lef)
        design = read_def(args.layout)
        entry = read_def(args.entry_def) if args.entry_def else design
        layer_settings = open(args.layers).read()
        grid_settings = "\n".join(line for line in open(args.grid) if not line.lstrip().startswith("#"))
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL unreadable input: {error}")
        return 2

    die = design["die"]
    core_rows = design["rows"]
    if not core_rows:
        print("FAIL unreadable input: no ROW statements")
        return 2
    core = plan["core"]
    keepout = (core[2] - 150.0, core[3] - 150.0, die[2], die[3])
    missing = {c["master"] for c in design["components"].values()} - set(sizes)
    if missing:
        print(f"FAIL unreadable input: no LEF size for {sorted(missing)[:5]}")
        return 2

    # Outline
    check("outline", abs(die[2] - plan["die"][2]) < 0.01 and abs(die[3] - plan["die"][3]) < 0.01,
          "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f"
          % (die[2], die[3], core[2] - core[0], core[3] - core[1], (core[2] - core[0]) / (core[3] - core[1])))
    check("aspect", abs((core[2] - core[0]) / (core[3] - core[1]) - 1.4) < 0.01, "core width over height 1.4")

    # Utilization
    def utilization(layout):
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"].values()
                   if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
        return area / ((core[2] - core[0]) * (core[3] - core[1]) - 150.0 * 150.0)

    # A frozen outline was sized for an earlier netlist, so the new netlist's
    # utilization in it is a result, and routing and placement judge it.
    entry_util = utilization(entry)
    if args.frozen_outline:
        print("SKIP utilization target: outline frozen from an earlier release; %.2f%% on %s against its %.0f%%"
              % (100 * entry_util, args.entry_def or args.layout, 100 * plan["utilization_target"]))
    else:
        check("utilization", abs(entry_util - plan["utilization_target"]) <= 0.005,
              "%.2f%% on %s, target %.0f%%" % (100 * entry_util, args.entry_def or args.layout,
                                             100 * plan["utilization_target"]))
    print("INFO utilization of the checked layout: %.2f%%" % (100 * utilization(design)))

    # Keep-out
    inside = []
    for name, comp in design["components"].items():
        if comp["x"] is None:
            continue
        width, height = sizes[comp["master"]]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((comp["x"], comp["y"], comp["x"] + width, comp["y"] + height), keepout):
            inside.append(name)
    straps = [s for s in design["special"] if overlaps(s[1:], keepout)]
    pins = [n for n, p in design["pins"].items() if p["x"] is not None
            and keepout[0] <= p["x"] <= keepout[2] and keepout[1] <= p["y"] <= keepout[3]]
    rows = [r for r in core_rows if r[1] + 3.78 > keepout[1] and r[2] > keepout[0]]
    check("keep-out empty", not inside and not straps and not pins and not rows,
          f"{len(inside)} cells, {len(straps)} grid shapes, {len(pins)} pins, {len(rows)} rows in the corner")
    blocked = {kind for kind, *box in design["blockages"]
               if box[0] <= keepout[0] + 0.01 and box[1] <= keepout[1] + 0.01
               and box[2] >= keepout[2] - 0.01 and box[3] >= keepout[3] - 0.01}
    wanted = {"PLACEMENT"} | set(LAYERS)
    check("keep-out blocked", wanted <= blocked, "placement and every metal layer: missing %s"
          % (sorted(wanted - blocked) or "none"))

    # Macros
    macros = {n: c for n, c in design["components"].items() if c["master"] == SRAM_MASTER}
    sram_width, sram_height = sizes[SRAM_MASTER]
    check("macro count", len(macros) == 8, f"{len(macros)} SRAMs")
    boxes = {}
    for name, comp in sorted(macros.items()):
        found = re.search(r"u_buffer(\d).*u_bank(\d)", name)
        box = (comp["x"], comp["y"], comp["x"] + sram_width, comp["y"] + sram_height)
        boxes[name] = box
        if not found or comp["x"] is None:
            check(f"macro {name}", False, "unplaced or not a buffer bank")
            continue
        source, bank = int(found.group(1)), int(found.group(2))
        orient = {0: "N", 1: "FS"}[bank]
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        corner = ("north" if centre_y > (core[1] + core[3]) / 2 else "south",
                  "west" if centre_x < (core[0] + core[2]) / 2 else "east")
        expected = {0: ("north", "west"), 1: ("north", "east"), 2: ("south", "west"), 3: ("south", "east")}[source]
        edge = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        grid = all(round(v * 1000) % 5 == 0 for v in box[:2])
        check(f"macro {name}", comp["orient"] == orient and corner == expected and edge >= 20.0 - 1e-6
              and grid and comp["status"] in ("FIXED", "FIRM", "PLACED") and not overlaps(box, keepout),
              f"{comp['orient']} (want {orient}), {corner[0]}-{corner[1]} (want {expected[0]}-{expected[1]}), "
              f"{edge:.2f} um from the core edge")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    check("macro overlap", not clashes, f"{len(clashes)} overlapping pairs")
    channels = {}
    for source in range(4):
        upper = [b for n, b in boxes.items() if re.search(rf"u_buffer{source}\D.*u_bank0", n)]
        lower = [b for n, b in boxes.items() if re.search(rf"u_buffer{source}\D.*u_bank1", n)]
        if len(upper) != 1 or len(lower) != 1:
            check(f"pair {source}", False, "banks missing")
            continue
        upper, lower = upper[0], lower[0]
        channels[source] = (lower[3], upper[1])
        height = upper[1] - lower[3]
        check(f"pair {source}", abs(upper[0] - lower[0]) < 0.01 and 60.0 <= height <= 80.0,
              f"channel {height:.2f} um high, banks {'aligned' if abs(upper[0] - lower[0]) < 0.01 else 'apart'}")

    # Pins
    west_spans = [(b[1] - 4.0, b[3] + 4.0) for b in boxes.values() if b[0] < (core[0] + core[2]) / 2]
    east_boxes = [b for b in boxes.values() if b[0] > (core[0] + core[2]) / 2]
    column = (max(b[2] for b in boxes.values() if b not in east_boxes), min(b[0] for b in east_boxes))
    wrong = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        source = re.match(r"src_(?:clk|soft|valid|lock)(\d)", name)
        if source:
            index = int(source.group(1))
            low, high = channels.get(index, (0, 0))
            if abs(pin["x"] - die[0]) > 1.0:
                wrong.append(f"{name} off the west edge")
            elif index in (0, 2) and not low <= pin["y"] <= high:
                wrong.append(f"{name} outside its channel")
            elif index in (1, 3) and any(a <= pin["y"] <= b for a, b in west_spans):
                wrong.append(f"{name} faces a west SRAM")
            elif index in (1, 3) and abs(pin["y"] - (low + high) / 2) > 300.0:
                wrong.append(f"{name} over 300 um from its channel height")
        elif name.startswith("out_"):
            below = min(b[1] for b in east_boxes if b[1] > (core[1] + core[3]) / 2)
            above = max(b[3] for b in east_boxes if b[3] < (core[1] + core[3]) / 2)
            if abs(pin["x"] - die[2]) > 1.0 or not above <= pin["y"] <= below or pin["y"] >= keepout[1]:
                wrong.append(f"{name} not on the east edge between the east pairs")
        elif abs(pin["y"] - die[1]) > 1.0 or not column[0] <= pin["x"] <= column[1]:
            wrong.append(f"{name} not on the south edge under the centre column")
        if pin["layer"] not in ("Metal2", "Metal3"):
            wrong.append(f"{name} on {pin['layer']}")
    check("pin sides", not wrong, f"{len(design['pins'])} pins, misplaced: {wrong[:6] or 'none'}")

    # Routing layers
    signal = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", layer_settings)
    high_wires = [w for w in design["wires"] if w[1] in ("TopMetal1", "TopMetal2")]
    top_grid = [s for s in design["special"] if s[0] == "TopMetal2"]
    check("routing layers", bool(signal) and signal.group(2) in LAYERS[:5] and not high_wires and not top_grid
          and "TopMetal2" not in grid_settings,
          f"signals {signal.group(1)}-{signal.group(2) if signal else '?'} in {args.layers}, "
          f"{len(high_wires)} signal wires above Metal5, {len(top_grid)} grid shapes on TopMetal2")
    strap_layers = sorted({s[0] for s in design["special"] if max(s[3] - s[1], s[4] - s[2]) > 10.0})
    check("grid layers", strap_layers == ["Metal1", "Metal5", "TopMetal1"],
          f"straps and rails on {strap_layers}, want Metal1, Metal5 and TopMetal1")

    # Scan chains
    pin_of = {}
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_of.setdefault(net, []).append(("PIN", pin.replace("\\", "")))
                continue
            comp = design["components"].get(inst)
            if comp is None:
                continue
            pin_of.setdefault(net, []).append((inst, pin))
            if pin in outputs.get(comp["master"], set()):
                driver[net] = (inst, pin)
    net_at = {}
    for net, terms in pin_of.items():
        for term in terms:
            net_at[term] = net

    def clock_of(inst):
        net = net_at.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for i, p in pin_of.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            cell, _pin = driver[net]
            master = design["components"][cell]["master"]
            if "lgcp" in master:
                net = net_at.get((cell, "CLK"))
                continue
            inputs = [n for (i, p), n in net_at.items() if i == cell and p not in outputs.get(master, set())]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    flops = {n for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    seen = set()
    chain_faults = []
    lengths = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        while net is not None:
            loads = [i for i, p in pin_of.get(net, []) if p == "SCD" and i in flops]
            if len(loads) != 1:
                break
            order.append(loads[0])
            if loads[0] in seen or len(order) > len(flops):
                chain_faults.append(f"chain {chain} loops")
                break
            seen.add(loads[0])
            net = net_at.get((loads[0], "Q"))
        ends = [p for i, p in pin_of.get(net, []) if i == "PIN"] if net else []
        if f"scan_out[{chain}]" not in ends:
            chain_faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        domains = {clock_of(f) for f in order}
        if domains != {clock}:
            chain_faults.append(f"chain {chain} runs on {sorted(map(str, domains))}, not {clock}")
        if order and SYNC_STAGE.search(order[-1]):
            chain_faults.append(f"chain {chain} ends on {order[-1]}")
        lengths.append(len(order))
    unchained = len(flops - seen)
    plain = [n for n, c in design["components"].items() if re.match(r"sg13g2_(df|dl[lh])", c["master"])]
    check("scan chains", not chain_faults and not unchained and not plain,
          f"lengths {lengths}, {unchained} scan flops outside a chain, {len(plain)} flops or latches without "
          f"scan, faults: {chain_faults[:4] or 'none'}")

    print(f"{'FAIL' if misses else 'PASS'} floorplan and scan check: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
