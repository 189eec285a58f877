#!/usr/bin/env python3
"""Hold buffers of a layout, counted with their area by the pin they serve.

The repairs name every cell they add for hold ``holdN`` (in the clock tree
stage, on the global routes and in the routed ECO alike). From each such cell
we follow its output downstream, through further hold cells and through plain
buffers, delay cells and inverters, to the pins where the chain ends. A cell
whose chain ends on an SRAM pin is counted under that pin's class (A_ADDR,
A_DIN, A_BM, A_other, B_ADDR, B_other); one that ends elsewhere under
``other``. A cell whose chain reaches pins of several classes counts under
the first SRAM class in that order and is listed as shared.

    python3 scripts/hold_buffers.py --def build/flow/6_final.def [--json OUT]

It exits 1 when the DEF or a LEF is missing or unreadable, when the layout
holds no SRAM, or when a hold cell's master has no size in the LEFs.
"""

import argparse
import collections
import json
import os
import re
import sys

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CLASSES = ["A_ADDR", "A_DIN", "A_BM", "A_other", "B_ADDR", "B_other", "other"]
HOLD = re.compile(r"hold\d+$")
# Cells a chain passes through: one input A, one output X or Y
THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")


def fail(message):
    print(f"FAIL hold buffers: {message}")
    sys.exit(1)


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(kit, f"{SRAM}.lef")]


def read_sizes(paths):
    """{master: area in um2} from the LEFs' SIZE lines."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        fail(f"no cell size in {', '.join(paths)}")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters of the components, and each net's (instance, pin) pairs."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                masters[unescape(words[1])] = words[2]
            elif section == "nets":
                # Connections come first and end at the first '+' or ';'
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    nets[current] = []
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if current is None:
                    continue
                head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    if inst != "PIN":
                        nets[current].append((unescape(inst), unescape(pin)))
                if len(head) > 1 or stripped.endswith(";"):
                    current = None
    if not masters or not nets:
        fail(f"{path} holds no components or no nets")
    return masters, nets


def pin_class(master, pin):
    if master != SRAM:
        return "other"
    base = pin.split("[")[0]
    if base in ("A_ADDR", "A_DIN", "A_BM", "B_ADDR"):
        return base
    return "A_other" if base.startswith("A_") else "B_other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=None, help="LEFs with the cells' sizes (default: the kit's)")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    sizes = read_sizes(args.lef or default_lefs())
    masters, nets = read_def(args.def_file)
    if SRAM not in masters.values():
        fail(f"{args.def_file} holds no {SRAM}")

    # Output net of each instance that a chain may pass
    output_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "Y"):
                output_of[inst] = net
    holds = sorted(inst for inst in masters if HOLD.fullmatch(inst))

    def ends(inst):
        """SRAM and other pins at the end of the chain from inst."""
        found, seen, stack = set(), {inst}, [inst]
        while stack:
            driver = stack.pop()
            net = output_of.get(driver)
            if net is None:
                continue
            for load, pin in nets[net]:
                if load == driver:
                    continue
                master = masters.get(load, "")
                if pin == "A" and (HOLD.fullmatch(load) or THROUGH.fullmatch(master)):
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                else:
                    found.add((load, pin, master))
        return found

    count = collections.Counter()
    area = collections.Counter()
    masters_by_class = collections.defaultdict(collections.Counter)
    shared = 0
    for inst in holds:
        master = masters[inst]
        if master not in sizes:
            fail(f"{inst}: master {master} has no size in the LEFs")
        classes = {pin_class(m, pin) for _, pin, m in ends(inst)}
        chosen = next((name for name in CLASSES if name in classes), "other")
        if len(classes - {"other"}) > 1 or (chosen != "other" and "other" in classes):
            shared += 1
        count[chosen] += 1
        area[chosen] += sizes[master]
        masters_by_class[chosen][master] += 1

    print(f"hold buffers in {args.def_file}: {len(holds)} cells, {sum(area.values()):.1f} um2")
    print(f"{'class':8} {'cells':>6} {'area um2':>10}  masters")
    for name in CLASSES:
        kinds = ", ".join(f"{m.replace('sg13g2_', '')} {n}" for m, n in masters_by_class[name].most_common())
        print(f"{name:8} {count[name]:6d} {area[name]:10.1f}  {kinds}")
    port_a = sum(count[name] for name in CLASSES if name.startswith("A_"))
    print(f"port A   {port_a:6d} {sum(area[n] for n in CLASSES if n.startswith('A_')):10.1f}")
    print(f"shared   {shared:6d} cells reach pins of more than one class")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"def": args.def_file, "cells": len(holds), "area_um2": round(sum(area.values()), 2),
                       "classes": {name: {"cells": count[name], "area_um2": round(area[name], 2)} for name in CLASSES},
                       "shared": shared}, handle, indent=1)


if __name__ == "__main__":
    main()
