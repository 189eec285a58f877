#!/usr/bin/env python3
"""Outline, macro places and pin places of bangkok_bss, from the synthesized netlist."""

import argparse
import json
import math
import re
import sys

# Floorplan targets
UTILIZATION = 0.52
ASPECT = 1.4
KEEPOUT = 150.0
SRAM_EDGE = 20.0
HALO = 4.0

# Nineteen rows make a channel of 71.82 um, the whole number of rows nearest 70 um
CHANNEL_ROWS = 19

# Die edge beyond the core, in rows and sites
DIE_MARGIN_ROWS = 2
DIE_MARGIN_SITES = 16

# Pin pitches in whole tracks: 6 and 12 on Metal3, 21 on Metal2
SOURCE_PIN_PITCH = 2.52
EAST_PIN_PITCH = 5.04
SOUTH_PIN_PITCH = 10.08

SRAM_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def read_lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if name == "CoreSite":
                site = (float(size.group(1)), float(size.group(2)))
    if site is None:
        sys.exit("floorplan: no CoreSite in the LEF files")
    return sizes, site


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"floorplan: no module {top} in {path}")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances
                 if master not in ("input", "output", "wire", "assign", "module")]
    return ports, instances


def snap_down(value, step, origin=0.0):
    return origin + math.floor(round((value - origin) / step, 6)) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bangkok_bss")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes, (site_width, row_height) = read_lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)

    # Cell area after the scan swap
    cell_area = 0.0
    flops = 0
    macros = []
    for master, name in instances:
        if master == SRAM_MASTER:
            macros.append(name)
            continue
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        if master in SCAN_TWIN:
            flops += 1
            master = SCAN_TWIN[master]
        width, height = sizes[master]
        cell_area += width * height
    if len(macros) != 8:
        sys.exit(f"floorplan: {len(macros)} instances of {SRAM_MASTER}, 8 expected")
    sram_width, sram_height = sizes[SRAM_MASTER]
    macro_area = len(macros) * sram_width * sram_height

    # Outline
    core_area = (cell_area + macro_area) / UTILIZATION + KEEPOUT * KEEPOUT
    core_height = snap_up(math.sqrt(core_area / ASPECT), row_height)
    core_width = snap_up(core_area / core_height, site_width)
    margin_x = DIE_MARGIN_SITES * site_width
    margin_y = DIE_MARGIN_ROWS * row_height
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)
    keepout = (core[2] - KEEPOUT, core[3] - KEEPOUT, core[2], core[3])
    utilization = (cell_area + macro_area) / (core_width * core_height - KEEPOUT * KEEPOUT)

    # Buffer pairs
    # Each channel is a whole number of rows, with the upper bank's lower edge
    # and the lower bank's upper edge on row boundaries.
    channel = CHANNEL_ROWS * row_height
    west_x = snap_up(core[0] + SRAM_EDGE, site_width, core[0])
    east_x = snap_down(core[2] - SRAM_EDGE - sram_width, site_width, core[0])
    north_top = {"west": core[3] - SRAM_EDGE, "east": keepout[1] - SRAM_EDGE}
    pairs = {}
    for source, (side, level) in enumerate([("west", "north"), ("east", "north"), ("west", "south"), ("east", "south")]):
        if level == "north":
            channel_top = snap_down(north_top[side] - sram_height, row_height, core[1])
            channel_bottom = channel_top - channel
        else:
            channel_bottom = snap_up(core[1] + SRAM_EDGE + sram_height, row_height, core[1])
            channel_top = channel_bottom + channel
        x = west_x if side == "west" else east_x
        pairs[source] = {"x": x, "channel": (channel_bottom, channel_top), "side": side, "level": level}

    # Macro places
    placed = []
    for name in sorted(macros):
        found = re.search(r"u_buffer(\d).*u_bank(\d)", name)
        if not found:
            sys.exit(f"floorplan: cannot tell the source and bank of {name}")
        source, bank = int(found.group(1)), int(found.group(2))
        pair = pairs[source]
        if bank == 0:
            placed.append({"name": name, "x": pair["x"], "y": pair["channel"][1], "orient": "R0",
                           "source": source, "bank": bank})
        else:
            placed.append({"name": name, "x": pair["x"], "y": round(pair["channel"][0] - sram_height, 3),
                           "orient": "MX", "source": source, "bank": bank})
    if sorted((m["source"], m["bank"]) for m in placed) != [(s, b) for s in range(4) for b in range(2)]:
        sys.exit("floorplan: the SRAMs do not form one pair for each source")

    # West pins
    # Sources 0 and 2 sit at their own channel. Sources 1 and 3 take the free
    # stretch of the west edge nearest their channel height, since the west
    # pairs block Metal1 to Metal4 beside the die edge.
    west_blocked = []
    for source in (0, 2):
        low, high = pairs[source]["channel"]
        west_blocked.append((low - sram_height - HALO, low))
        west_blocked.append((high, high + sram_height + HALO))
    groups = {}
    for name in ports:
        found = re.match(r"src_(clk|soft|valid|lock)(\d)", name)
        if found:
            groups.setdefault(int(found.group(2)), []).append(name)
    if sorted(groups) != [0, 1, 2, 3]:
        sys.exit("floorplan: source ports missing")
    order = {"clk": 0, "soft": 1, "valid": 2, "lock": 3}

    def pin_key(name):
        kind = re.match(r"src_([a-z]+)", name).group(1)
        bit = re.search(r"\[(\d+)\]", name)
        return (order[kind], int(bit.group(1)) if bit else 0)

    pins = []
    taken = []
    track_y = 0.42
    for source in (0, 2, 1, 3):
        names = sorted(groups[source], key=pin_key)
        span = (len(names) - 1) * SOURCE_PIN_PITCH
        target = sum(pairs[source]["channel"]) / 2
        best = None
        step = 0
        while best is None and step < 4000:
            for centre in (target - step * track_y, target + step * track_y):
                low, high = centre - span / 2 - SOURCE_PIN_PITCH, centre + span / 2 + SOURCE_PIN_PITCH
                if low < core[1] or high > core[3]:
                    continue
                if any(low < b_high and high > b_low for b_low, b_high in west_blocked + taken):
                    continue
                best = centre
                break
            step += 1
        if best is None:
            sys.exit(f"floorplan: no room on the west edge for source {source}")
        taken.append((best - span / 2 - SOURCE_PIN_PITCH, best + span / 2 + SOURCE_PIN_PITCH))
        first = snap_down(best - span / 2, track_y)
        for index, name in enumerate(names):
            pins.append({"name": name, "edge": "west", "layer": "Metal3",
                         "x": die[0], "y": round(first + index * SOURCE_PIN_PITCH, 3)})

    # East pins, between the east pairs below the keep-out
    outputs = sorted(name for name in ports if name.startswith("out_"))
    band_low = pairs[3]["channel"][1] + sram_height + HALO
    band_high = pairs[1]["channel"][0] - sram_height - HALO
    span = (len(outputs) - 1) * EAST_PIN_PITCH
    first = snap_down((band_low + band_high) / 2 - span / 2, track_y)
    for index, name in enumerate(outputs):
        pins.append({"name": name, "edge": "east", "layer": "Metal3", "x": die[2],
                     "y": round(first + index * EAST_PIN_PITCH, 3)})

    # South pins, under the centre column
    # Scan pins go west, the clock, reset and test pins in the middle and the
    # ring east, where the ring stage sits.
    def bit_key(name):
        bit = re.search(r"\[(\d+)\]", name)
        return (re.sub(r"\[\d+\]", "", name), int(bit.group(1)) if bit else 0)

    scan = []
    for chain in range(13):
        scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    middle = ["test_mode", "test_rst_n", "scan_en", "rst_n", "core_clk"]
    ring = ["ring_clk", "ring_in_valid"] + sorted([n for n in ports if n.startswith("ring_in_data")], key=bit_key) \
        + ["ring_out_valid"] + sorted([n for n in ports if n.startswith("ring_out_data")], key=bit_key)
    south = scan + middle + ring
    known = set(south) | set(outputs) | {n for g in groups.values() for n in g}
    if set(ports) != known:
        sys.exit(f"floorplan: ports without a place: {sorted(set(ports) - known)}")
    column_low = west_x + sram_width + HALO
    column_high = east_x - HALO
    span = (len(south) - 1) * SOUTH_PIN_PITCH
    if span > column_high - column_low:
        sys.exit("floorplan: the south pins do not fit under the centre column")
    first = snap_down((column_low + column_high) / 2 - span / 2, site_width)
    for index, name in enumerate(south):
        pins.append({"name": name, "edge": "south", "layer": "Metal2",
                     "x": round(first + index * SOUTH_PIN_PITCH, 3), "y": die[1]})

    # Generated Tcl
    lines = [f"# Generated by flow/floorplan.py from {args.netlist}", ""]
    lines.append("initialize_floorplan -site CoreSite -die_area {%.3f %.3f %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f}"
                 % (die + core))
    lines.append("")
    for macro in placed:
        lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact"
                     % (macro["name"], macro["x"], macro["y"], macro["orient"]))
    lines.append("")
    lines.append("set keepout {%.3f %.3f %.3f %.3f}" % (keepout[0], keepout[1], die[2], die[3]))
    lines.append("set sram_halo %.2f" % HALO)
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    lines = [f"# Generated by flow/floorplan.py from {args.netlist}", ""]
    for pin in pins:
        size = "{0.26 0.78}" if pin["edge"] == "south" else "{0.78 0.26}"
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size %s -force_to_die_boundary"
                     % (pin["name"], pin["layer"], pin["x"], pin["y"], size))
    open(args.pins, "w").write("\n".join(lines) + "\n")

    summary = {
        "generator": "flow/floorplan.py",
        "netlist": args.netlist,
        "cell_area_um2": round(cell_area, 1),
        "flops": flops,
        "macro_area_um2": round(macro_area, 1),
        "core_area_um2": round(core_width * core_height, 1),
        "die": die, "core": core, "keepout": keepout,
        "utilization": round(utilization, 4),
        "utilization_target": UTILIZATION,
        "sram_edge_um": SRAM_EDGE,
        "channel_um": channel,
        "macros": placed,
        "pins": pins,
        "centre_column": [column_low, column_high],
    }
    json.dump(summary, open(args.json, "w"), indent=1)
    print("floorplan: core %.2f x %.2f um, die %.2f x %.2f um, cells %.0f um2 after scan, utilization %.1f%%"
          % (core_width, core_height, die[2], die[3], cell_area, 100 * utilization))


if __name__ == "__main__":
    main()
