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

The end classes split ``other`` further: SCD (scan input of a scan flop),
``ring snapshot D``, ``D <unit>`` for the D pin of any other register by the
first component of its name, ``port <name>`` for an output port, and
``other`` for the remaining pins, which are named in the table. Given the
earlier stages' DEFs or instance lists (``--stage NAME=FILE``, in flow order),
each hold cell goes to the first stage whose layout holds it, and cells in
none of them to ``--final-stage``. ``--ends`` writes every cell's end pins for
the timing script, and ``--slack`` reads its tables back for the slack
before repair by class and stage.

    python3 scripts/hold_buffers.py --def build/flow/6_final.def [--json OUT] [--max-area UM2]
        [--stage cts=5_cts.def ...] [--final-stage eco] [--ends OUT]
        [--slack TSV ...]

It exits 1 when an input is missing or unreadable, when a line of it can't
be parsed, when the layout holds no SRAM, when a hold cell's master has no
size in the LEFs, or when the hold cells' area is over ``--max-area``.
"""

import argparse
import collections
import json
import os
import re
import statistics
import sys

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CLASSES = ["A_ADDR", "A_DIN", "A_BM", "A_other", "B_ADDR", "B_other", "other"]
HOLD = re.compile(r"hold\d+$")
# Cells a chain passes through: one input A, one output X or Y
THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$")
REGISTER = re.compile(r"sg13g2_(s?df\w+|dlh\w+|dll\w+)$")
SLACK_COLUMNS = ["pin", "mode", "corner", "slack", "stage", "parasitics", "startpoint",
                 "launch_clock", "capture_clock", "launch_leaf", "capture_leaf", "launch_head", "capture_head"]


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


def read_def(path, with_nets=True):
    """Masters of the components, and each net's (instance, pin) pairs.

    A port appears as the instance PIN. The counts in the COMPONENTS and NETS
    headers must match what was read, so a cut or garbled file fails.
    """
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    masters = {}
    nets = {}
    declared = {}
    section = None
    current = None
    try:
        handle = open(path)
        lines = list(handle)
        handle.close()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
            words = stripped.split()
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                fail(f"{path}:{number}: can't read the header '{stripped}'")
            section = words[0].lower()
            declared[section] = int(words[1])
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            if stripped.startswith("- "):
                words = stripped.split()
                if len(words) < 3 or words[2].startswith(("+", ";")):
                    fail(f"{path}:{number}: can't read the component '{stripped}'")
                masters[unescape(words[1])] = words[2]
            elif stripped and not stripped.startswith(("+", ";")):
                fail(f"{path}:{number}: can't read '{stripped}' among the components")
        elif section == "nets" and with_nets:
            # Connections come first and end at the first '+' or ';'
            if stripped.startswith("- "):
                words = stripped.split()
                if len(words) < 2:
                    fail(f"{path}:{number}: a net without a name")
                current = unescape(words[1])
                nets[current] = []
                stripped = stripped.split(None, 2)[2] if len(words) > 2 else ""
            if current is None:
                continue
            head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                nets[current].append((unescape(inst), unescape(pin)))
            if len(head) > 1 or stripped.endswith(";"):
                current = None
    if "components" not in declared or (with_nets and "nets" not in declared):
        fail(f"{path} holds no COMPONENTS or no NETS section")
    if len(masters) != declared["components"]:
        fail(f"{path}: {len(masters)} components read, {declared['components']} declared")
    if with_nets and len(nets) != declared["nets"]:
        fail(f"{path}: {len(nets)} nets read, {declared['nets']} declared")
    if not masters or (with_nets and not nets):
        fail(f"{path} holds no components or no nets")
    return masters, nets


def read_instances(path):
    """Instance names of an earlier stage, from its DEF or a list of names.

    A list holds one instance a line, optionally followed by its master; '#'
    starts a comment.
    """
    if not os.path.isfile(path):
        fail(f"no stage file {path}")
    try:
        with open(path) as handle:
            is_def = any(line.startswith("COMPONENTS ") for line in handle)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")
    if is_def:
        return set(read_def(path, with_nets=False)[0])
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) > 2:
                fail(f"{path}:{number}: can't read '{line.strip()}' as an instance and its master")
            names.add(unescape(words[0]))
    if not names:
        fail(f"{path} lists no instance")
    return names


def pin_class(master, pin):
    if master != SRAM:
        return "other"
    base = pin.split("[")[0]
    if base in ("A_ADDR", "A_DIN", "A_BM", "B_ADDR"):
        return base
    return "A_other" if base.startswith("A_") else "B_other"


def short(master):
    return master.replace("sg13g2_", "")


def end_class(inst, pin, master):
    """End class of one end pin, and the pin's name for the class 'other'."""
    if master == SRAM:
        return pin_class(master, pin), ""
    if inst == "PIN":
        return f"port {pin.split('[')[0]}", ""
    if REGISTER.fullmatch(master) and pin == "SCD":
        return "SCD", ""
    if REGISTER.fullmatch(master) and pin == "D":
        if inst.startswith("u_ring.snapshot"):
            return "ring snapshot D", ""
        unit = inst.split(".")[0] if "." in inst else "top"
        return f"D {unit}", ""
    kind = re.sub(r"_\d+$", "", short(master))
    return "other", f"{kind} {pin}"


def end_rank(name):
    """Order in which a cell with ends of several classes is counted."""
    if name in CLASSES[:-1]:
        return (0, CLASSES.index(name), "")
    for rank, prefix in enumerate(["SCD", "ring snapshot D", "D ", "port ", "other"], 1):
        if name.startswith(prefix):
            return (rank, 0, name)
    return (9, 0, name)


def stage_of(name, stages, final_stage):
    for stage, instances in stages:
        if name in instances:
            return stage
    return final_stage


def read_slacks(paths):
    """{(stage, pin, mode, corner): row} from the timing script's tables."""
    rows = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no slack table {path}")
        with open(path) as handle:
            header = None
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if header is None:
                    if fields != SLACK_COLUMNS:
                        fail(f"{path}:{number}: columns {fields}, expected {SLACK_COLUMNS}")
                    header = fields
                    continue
                if len(fields) != len(header):
                    fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
                row = dict(zip(header, fields))
                for key in ("slack", "launch_clock", "capture_clock"):
                    if row[key] in ("none", "absent"):
                        row[key] = None
                        continue
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        fail(f"{path}:{number}: {key} '{row[key]}' is no number")
                rows[(row["stage"], row["pin"], row["mode"], row["corner"])] = row
        if header is None:
            fail(f"{path} holds no table")
    return rows


def slack_summary(cells, rows):
    """Slack before repair of each cell's worst end pin, by class, stage, mode and corner."""
    views = sorted({(mode, corner) for _, _, mode, corner in rows})
    timed_stages = {stage for stage, _, _, _ in rows}
    summary = []
    for (name, stage), members in sorted(cells.items(), key=lambda item: (end_rank(item[0][0]), item[0][1])):
        if stage not in timed_stages:
            continue
        for mode, corner in views:
            worst_of = []
            untimed = 0
            skews = []
            same_leaf = 0
            same_head = 0
            for cell in members:
                found = [rows.get((stage, pin, mode, corner)) for pin in cell["ends"]]
                slacks = [row for row in found if row and row["slack"] is not None]
                if not slacks:
                    untimed += 1
                    continue
                worst = min(slacks, key=lambda row: row["slack"])
                worst_of.append(worst["slack"])
                if worst["launch_clock"] is not None and worst["capture_clock"] is not None:
                    skews.append(worst["capture_clock"] - worst["launch_clock"])
                    same_leaf += worst["launch_leaf"] == worst["capture_leaf"]
                    same_head += worst["launch_head"] == worst["capture_head"]
            summary.append({
                "class": name, "stage": stage, "mode": mode, "corner": corner,
                "cells": len(members), "area_um2": round(sum(cell["area"] for cell in members), 2),
                "timed": len(worst_of), "untimed": untimed,
                "worst": min(worst_of) if worst_of else None,
                "median": statistics.median(worst_of) if worst_of else None,
                "met": sum(slack >= 0 for slack in worst_of),
                "under_margin": sum(0 <= slack < 0.1 for slack in worst_of),
                "failing": sum(slack < 0 for slack in worst_of),
                "skew_paths": len(skews), "same_leaf": same_leaf, "same_head": same_head,
                "skew_median": statistics.median(skews) if skews else None,
                "skew_max": max(skews) if skews else None,
            })
    return summary


def print_stages(end_names, stage_names, by_stage, width):
    print()
    print("by end pin and stage (cells / um2)")
    print(f"{'class':{width}} " + " ".join(f"{name:>17}" for name in stage_names))
    for name in end_names + ["all"]:
        row = []
        for stage in stage_names:
            members = [m for (c, s), v in by_stage.items() if s == stage and name in (c, "all") for m in v]
            row.append(f"{len(members):6d} {sum(m['area'] for m in members):10.1f}")
        print(f"{name:{width}} " + " ".join(row))


def number(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=None, help="LEFs with the cells' sizes (default: the kit's)")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="an earlier stage's DEF or instance list, in flow order")
    parser.add_argument("--final-stage", default="final", help="stage of the cells in no --stage file")
    parser.add_argument("--ends", help="write each hold cell's end pins here (TSV)")
    parser.add_argument("--slack", action="append", default=[], metavar="TSV",
                        help="slack tables of the timing script, for the slack before repair")
    parser.add_argument("--max-area", type=float, help="goal: fail when the hold cells' area exceeds this (um2)")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"--stage '{item}' is not NAME=FILE")
        stages.append((name, read_instances(path)))
    slack_rows = read_slacks(args.slack) if args.slack else {}

    sizes = read_sizes(args.lef or default_lefs())
    masters, nets = read_def(args.def_file)
    if SRAM not in masters.values():
        fail(f"{args.def_file} holds no {SRAM}")

    # Output net of each instance that a chain may pass
    output_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "Y") and inst != "PIN":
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
    end_count = collections.Counter()
    end_area = collections.Counter()
    end_shared = 0
    other_pins = collections.Counter()
    stage_names = [name for name, _ in stages] + [args.final_stage]
    by_stage = collections.defaultdict(list)
    end_rows = []
    for inst in holds:
        master = masters[inst]
        if master not in sizes:
            fail(f"{inst}: master {master} has no size in the LEFs")
        found = ends(inst)
        classes = {pin_class(m, pin) for _, pin, m in found}
        chosen = next((name for name in CLASSES if name in classes), "other")
        if len(classes - {"other"}) > 1 or (chosen != "other" and "other" in classes):
            shared += 1
        count[chosen] += 1
        area[chosen] += sizes[master]
        masters_by_class[chosen][master] += 1

        # End classes and stage
        labelled = [(end_class(load, pin, m), load, pin) for load, pin, m in found]
        names = {label for (label, _), _, _ in labelled}
        end = min(names, key=end_rank) if names else "other"
        if len(names) > 1:
            end_shared += 1
        if not names:
            other_pins["no load"] += 1
        for (label, detail), _, _ in labelled:
            if label == "other" and end == "other":
                other_pins[detail] += 1
        end_count[end] += 1
        end_area[end] += sizes[master]
        stage = stage_of(inst, stages, args.final_stage)
        pins = sorted(pin if load == "PIN" else f"{load}/{pin}" for (_, _), load, pin in labelled)
        by_stage[(end, stage)].append({"name": inst, "area": sizes[master], "ends": pins})
        for pin in pins:
            end_rows.append((stage, inst, end, master, pin))

    print(f"hold buffers in {args.def_file}: {len(holds)} cells, {sum(area.values()):.1f} um2")
    print(f"{'class':8} {'cells':>6} {'area um2':>10}  masters")
    for name in CLASSES:
        kinds = ", ".join(f"{m.replace('sg13g2_', '')} {n}" for m, n in masters_by_class[name].most_common())
        print(f"{name:8} {count[name]:6d} {area[name]:10.1f}  {kinds}")
    port_a = sum(count[name] for name in CLASSES if name.startswith("A_"))
    print(f"port A   {port_a:6d} {sum(area[n] for n in CLASSES if n.startswith('A_')):10.1f}")
    print(f"shared   {shared:6d} cells reach pins of more than one class")

    # End classes
    end_names = sorted(end_count, key=end_rank)
    width = max(len(name) for name in end_names + ["class"])
    print()
    print("by end pin")
    print(f"{'class':{width}} {'cells':>6} {'area um2':>10}")
    for name in end_names:
        print(f"{name:{width}} {end_count[name]:6d} {end_area[name]:10.1f}")
    print(f"shared: {end_shared} cells reach pins of more than one end class, counted in the first")
    if other_pins:
        print("other pins: " + ", ".join(f"{pin} {n}" for pin, n in other_pins.most_common()))

    # Class by stage
    if stages:
        print_stages(end_names, stage_names, by_stage, width)
        missing = sum(1 for _, instances in stages for name in instances
                      if HOLD.fullmatch(name) and name not in masters)
        print(f"hold cells of earlier stages that the layout no longer holds: {missing}")

    # Slack before repair
    summary = slack_summary(by_stage, slack_rows) if slack_rows else []
    if summary:
        print()
        print("slack before repair of each cell's worst end pin, ns (met: >= 0, of them under the 0.1 ns margin);")
        print("skew: capture less launch clock, late arrivals; leaf, head: paths whose registers share the clock leaf,")
        print("or the clock gate or port at the head of their tree")
        print(f"{'class':{width}} {'stage':13} {'mode':5} {'corner':6} {'cells':>5} {'um2':>8} {'worst':>7} "
              f"{'median':>7} {'met':>5} {'<0.1':>5} {'fail':>5} {'none':>5} {'skew med':>8} {'max':>7} "
              f"{'leaf':>9} {'head':>9}")
        for row in summary:
            leaf = f"{row['same_leaf']}/{row['skew_paths']}" if row["skew_paths"] else "-"
            head = f"{row['same_head']}/{row['skew_paths']}" if row["skew_paths"] else "-"
            print(f"{row['class']:{width}} {row['stage']:13} {row['mode']:5} {row['corner']:6} {row['cells']:5d} "
                  f"{row['area_um2']:8.1f} {number(row['worst']):>7} {number(row['median']):>7} {row['met']:5d} "
                  f"{row['under_margin']:5d} {row['failing']:5d} {row['untimed']:5d} "
                  f"{number(row['skew_median']):>8} {number(row['skew_max']):>7} {leaf:>9} {head:>9}")

    if args.ends:
        with open(args.ends, "w") as handle:
            handle.write(f"# hold cell end pins of {args.def_file}, written by scripts/hold_buffers.py\n")
            handle.write("stage\tcell\tclass\tmaster\tpin\n")
            for row in end_rows:
                handle.write("\t".join(row) + "\n")
    if args.json:
        figures = {
            "generator": "scripts/hold_buffers.py", "def": args.def_file,
            "cells": len(holds), "area_um2": round(sum(area.values()), 2),
            "classes": {name: {"cells": count[name], "area_um2": round(area[name], 2)} for name in CLASSES},
            "shared": shared,
            "end_classes": {name: {"cells": end_count[name], "area_um2": round(end_area[name], 2)}
                            for name in end_names},
            "end_shared": end_shared,
            "other_pins": dict(other_pins.most_common()),
            "stages": stage_names,
            "by_stage": [{"class": name, "stage": stage, "cells": len(members),
                          "area_um2": round(sum(member["area"] for member in members), 2)}
                         for (name, stage), members in sorted(by_stage.items(), key=lambda item: (end_rank(item[0][0]), item[0][1]))],
            "slack_before_repair": summary,
        }
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)

    if args.max_area is not None:
        total = sum(area.values())
        if total > args.max_area:
            print(f"FAIL hold buffers: {total:.1f} um2 of hold cells, over the goal of {args.max_area:.1f} um2")
            sys.exit(1)
        print(f"hold cells {total:.1f} um2, within the goal of {args.max_area:.1f} um2")


if __name__ == "__main__":
    main()
