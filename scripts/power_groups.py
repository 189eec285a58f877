#!/usr/bin/env python3
"""Power of the routed layout by group and by unit, and cell area by class.

The instance table of flow/power_groups.tcl is sorted with the layout's DEF,
the first match winning:

* physical: fill, tap, decap and antenna cells;
* SRAM macros: the RM_IHPSG13 memories;
* registers: sg13g2_sdf*, sg13g2_dfr* and the latches sg13g2_dlh*, dll*;
* clock network: the clock gates (sg13g2_slgcp, lgcp) and every cell that
  drives a net marked USE CLOCK. The router marks each net of a tree from the
  root buffer's output down to the register and SRAM clock pins, so the root,
  trunk, pad and tree buffers all count. The port nets up to the root buffers
  are plain signal nets. Any load of a clock net that is not a clock pin is
  listed;
* hold cells: named holdN by the repair;
* combinational: everything else, tie cells included.

A unit is the first part of an instance name (u_search). Flat names, which
most of the synthesized logic and the clock trees have, count under "(top)".
The unit table's clock tree column shares each clock network cell among the
units of the register and SRAM clock pins below it. For area, buffers
(sg13g2_buf_*, dlygate*) that are neither clock nor hold cells form a class
of their own, and inverters stay with the logic.

    python3 scripts/power_groups.py --tsv OUT/instances.tsv --def LAYOUT/6_final.def \\
        --report SIGNOFF/report.json [--json OUT/power_groups.json]

It exits 1 when the total is more than 2 % from the sign-off's power_mw, when
an input is missing or a line can't be parsed, when the table, the DEF and the
sign-off's inputs are not of one layout, when the instances don't add up to
the stage's design total, and when over 1 % of the pins or of the activity
entries are unmatched.
"""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402

POWER_LIMIT_PCT = 2.0
SUM_LIMIT_PCT = 0.1
UNMATCHED_LIMIT = 0.01

GROUPS = ["clock network", "registers", "hold cells", "SRAM macros", "combinational", "physical"]
AREA_CLASSES = ["logic", "buffers", "hold cells", "clock tree", "registers", "SRAM macros", "physical"]
TOOL_GROUPS = ["sequential", "combinational", "clock", "macro", "pad"]

PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna)\w*$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")
REGISTER = re.compile(r"sg13g2_(sdf|dfr|dlh|dll)\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
HOLD = re.compile(r"hold\d+$")
COLUMNS = ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w"]
TITLE = "# Power of every leaf instance"


def fail(message):
    print(f"FAIL power groups: {message}")
    sys.exit(1)


hold_buffers.fail = fail


def unescape(name):
    return name.replace("\\", "")


def readable(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    try:
        with open(path, "rb") as handle:
            handle.read(1)
    except OSError as error:
        fail(f"{what} {path} is unreadable: {error}")


def pairs(words, line_number, path):
    """{key: int} from 'key value key value ...'."""
    if len(words) % 2:
        fail(f"{path}:{line_number}: odd count of words in a count line")
    try:
        return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    except ValueError:
        fail(f"{path}:{line_number}: count that is not a whole number")


def read_table(path):
    """Header figures and {instance: (master, internal, switching, leakage, total)} in W."""
    readable(path, "power table")
    header = {"groups": {}}
    rows = {}
    columns_seen = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1:
                if not line.startswith(TITLE):
                    fail(f"{path}:1: not a table of flow/power_groups.tcl")
                continue
            if line.startswith("# "):
                words = line[2:].split()
                key = words[0] if words else ""
                if key in ("def", "spef", "activity", "liberty") and len(words) > 1:
                    header[key] = words[1:]
                elif key in ("entries", "pins"):
                    header[key] = pairs(words, number, path)
                elif key == "ports":
                    header[key] = pairs(words[1:], number, path)
                elif key == "group" and len(words) == 6:
                    try:
                        header["groups"][words[1]] = [float(value) for value in words[2:]]
                    except ValueError:
                        fail(f"{path}:{number}: unreadable group line")
                else:
                    fail(f"{path}:{number}: unknown header line: {line}")
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                columns_seen = True
                continue
            if not columns_seen or len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: unreadable line: {line[:120]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable number: {line[:120]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power that is not finite: {line[:120]}")
            name = unescape(fields[0])
            if name in rows:
                fail(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (fields[1], *values)
    for key, names in (("entries", ["entries", "other_lines", "unmatched"]),
                       ("pins", ["pins", "annotated", "unannotated"]),
                       ("ports", ["input", "clock", "output", "supply", "unannotated"])):
        if key not in header or any(name not in header[key] for name in names):
            fail(f"{path}: header line '{key}' is missing or incomplete")
    for group in ["total"] + TOOL_GROUPS:
        if group not in header["groups"]:
            fail(f"{path}: header line 'group {group}' is missing")
    if not rows:
        fail(f"{path}: no instance")
    return header, rows


def read_def(path):
    """Components {name: master} and nets {name: (use, [(instance, pin)])}; ports are instance 'PIN'."""
    readable(path, "DEF")
    components = {}
    nets = {}
    section = None
    ended = set()
    declared = {}
    net = None
    in_head = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    if len(words) < 2 or not words[1].isdigit():
                        fail(f"{path}: unreadable header: {line.strip()}")
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        fail(f"{path}: unreadable component line: {line.strip()}")
                    components[unescape(words[1])] = words[2]
                continue
            # Connections and USE come before the wiring
            if words[0] == "-":
                net = unescape(words[1])
                nets[net] = ["SIGNAL", []]
                in_head = True
                words = words[2:]
            if not in_head:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    nets[net][1].append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                    continue
                if word == "+" and index + 1 < len(words):
                    keyword = words[index + 1]
                    if keyword == "USE" and index + 2 < len(words):
                        nets[net][0] = words[index + 2]
                        index += 3
                        continue
                    if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET", "VPIN", "SUBNET"):
                        in_head = False
                        break
                if word == ";":
                    in_head = False
                    break
                index += 1
    if ended != {"COMPONENTS", "NETS"} or not components or not nets:
        fail(f"{path}: no complete COMPONENTS and NETS sections")
    if (len(components), len(nets)) != (declared["COMPONENTS"], declared["NETS"]):
        fail(f"{path}: {len(components)} components and {len(nets)} nets read, "
             f"{declared['COMPONENTS']} and {declared['NETS']} declared")
    return components, nets


def read_outputs(paths):
    """{master: set of output pins} from the LEFs' PIN and DIRECTION lines."""
    outputs = collections.defaultdict(set)
    for path in paths:
        readable(path, "LEF")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = unescape(words[1])
                elif words[0] == "DIRECTION" and pin and words[1].rstrip(";") == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    if not outputs:
        fail(f"no output pin in {', '.join(paths)}")
    return outputs


def read_report(path):
    readable(path, "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} is unreadable: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or isinstance(power, bool) or not power > 0:
        fail(f"{path} has no power_mw")
    return report, figures


def classify(components, nets, outputs):
    """{instance: power group} and the loads of clock nets that are no clock pin."""
    clock_drivers = set()
    for use, connections in nets.values():
        if use != "CLOCK":
            continue
        for instance, pin in connections:
            if instance != "PIN" and pin in outputs.get(components.get(instance, ""), ()):
                clock_drivers.add(instance)
    if not clock_drivers:
        fail("the DEF holds no net marked USE CLOCK")

    group = {}
    for instance, master in components.items():
        if PHYSICAL.match(master):
            group[instance] = "physical"
        elif SRAM.match(master):
            group[instance] = "SRAM macros"
        elif REGISTER.match(master):
            group[instance] = "registers"
        elif instance in clock_drivers or CLOCK_GATE.match(master):
            group[instance] = "clock network"
        elif HOLD.fullmatch(instance):
            group[instance] = "hold cells"
        else:
            group[instance] = "combinational"

    strays = []
    for name, (use, connections) in nets.items():
        if use != "CLOCK":
            continue
        for instance, pin in connections:
            if instance == "PIN" or pin in outputs.get(components.get(instance, ""), ()):
                continue
            kind = group.get(instance)
            if kind == "clock network" or (kind == "registers" and pin == "CLK") \
                    or (kind == "SRAM macros" and pin.endswith("_CLK")):
                continue
            strays.append(f"{instance}/{pin} on {name}")
    return group, strays


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "(top)"


def sink_shares(components, nets, outputs, group):
    """{clock network cell: {unit: share}} by the register and SRAM clock pins below it."""
    below = collections.defaultdict(list)
    for use, connections in nets.values():
        if use != "CLOCK":
            continue
        drivers = [instance for instance, pin in connections
                   if instance != "PIN" and pin in outputs.get(components.get(instance, ""), ())]
        loads = [instance for instance, pin in connections
                 if instance != "PIN" and pin not in outputs.get(components.get(instance, ""), ())]
        for driver in drivers:
            below[driver].extend(loads)

    counts = {}

    def count(cell, seen):
        if cell in counts:
            return counts[cell]
        total = collections.Counter()
        seen.add(cell)
        for load in below.get(cell, ()):
            if group.get(load) in ("registers", "SRAM macros"):
                total[unit_of(load)] += 1
            elif group.get(load) == "clock network" and load not in seen:
                total += count(load, seen)
        counts[cell] = total
        return total

    shares = {}
    for cell in below:
        if group[cell] != "clock network":
            continue
        total = count(cell, set())
        sinks = sum(total.values())
        shares[cell] = {unit: number / sinks for unit, number in total.items()} if sinks else {"(top)": 1.0}
    return shares


def mw(value):
    """Rounded for print, without a negative zero."""
    return round(value, 4) + 0.0


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--tsv", required=True, help="instance table of flow/power_groups.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--report", required=True, help="report.json of the sign-off of that layout")
    parser.add_argument("--lef", nargs="*", default=None, help="LEFs of the cells (default: the kit's)")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    lefs = args.lef or hold_buffers.default_lefs()
    for path in lefs:
        readable(path, "LEF")
    report, figures = read_report(args.report)
    header, rows = read_table(args.tsv)
    components, nets = read_def(args.def_file)
    sizes = hold_buffers.read_sizes(lefs)
    outputs = read_outputs(lefs)
    failures = []

    # Same layout everywhere
    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    signed = [path for path, value in (report.get("inputs") or {}).items() if value == digest]
    if not signed:
        failures.append(f"{args.def_file} is not among the inputs of {args.report}")
    missing = sorted(set(components) - set(rows))
    extra = sorted(set(rows) - set(components))
    if missing or extra:
        fail(f"the table and the DEF differ: {len(missing)} instances without power "
             f"({', '.join(missing[:3])}), {len(extra)} not in the DEF ({', '.join(extra[:3])})")
    for instance, master in components.items():
        if rows[instance][0] != master:
            fail(f"{instance} is {rows[instance][0]} in the table and {master} in the DEF")
        if master not in sizes:
            fail(f"{instance}: master {master} has no size in the LEFs")

    # Activity
    pins = header["pins"]
    ports = header["ports"]
    entries = header["entries"]
    signal_ports = ports["input"] + ports["clock"] + ports["output"] + ports["unannotated"]
    unannotated = pins["unannotated"] + ports["unannotated"]
    if pins["pins"] == 0 or percent(unannotated, pins["pins"] + signal_ports) > 100 * UNMATCHED_LIMIT:
        failures.append(f"{unannotated} of {pins['pins']} pins and {signal_ports} ports have no activity from the file")
    if entries["entries"] == 0 or percent(entries["unmatched"], entries["entries"]) > 100 * UNMATCHED_LIMIT:
        failures.append(f"{entries['unmatched']} of {entries['entries']} activity entries name no pin or port")

    group, strays = classify(components, nets, outputs)
    shares = sink_shares(components, nets, outputs, group)

    # Power by group and unit, in mW
    by_group = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    by_unit = collections.defaultdict(lambda: collections.Counter())
    unit_cells = collections.Counter()
    tree_by_unit = collections.Counter()
    for instance, (master, internal, switching, leakage, total) in rows.items():
        kind = group[instance]
        entry = by_group[kind]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total * 1e3
        if kind != "physical":
            unit = unit_of(instance)
            by_unit[unit][kind] += total * 1e3
            unit_cells[unit] += 1
        for unit, share in shares.get(instance, {}).items():
            tree_by_unit[unit] += share * total * 1e3
    total_mw = sum(entry[4] for entry in by_group.values())
    design_mw = header["groups"]["total"][3] * 1e3
    if abs(percent(total_mw - design_mw, design_mw)) > SUM_LIMIT_PCT:
        failures.append(f"the instances add up to {total_mw:.4f} mW, the stage's design total is {design_mw:.4f} mW")

    # Area by class, in um2
    area = {name: [0, 0.0] for name in AREA_CLASSES}
    antenna = 0.0
    for instance, master in components.items():
        kind = group[instance]
        name = {"clock network": "clock tree", "combinational": "logic"}.get(kind, kind)
        if name == "logic" and BUFFER.match(master):
            name = "buffers"
        area[name][0] += 1
        area[name][1] += sizes[master]
        if master.startswith("sg13g2_antenna"):
            antenna += sizes[master]
    standard = sum(area[name][1] for name in AREA_CLASSES if name not in ("SRAM macros", "physical"))
    signoff_area = figures.get("cell_area_um2")

    # Text tables
    print(f"power by group: {args.tsv}, layout {args.def_file}, typical corner, workload activity")
    print(f"{'group':16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")
    for name in GROUPS:
        cells, internal, switching, leakage, total = by_group[name]
        print(f"{name:16} {cells:7d} {mw(internal):9.4f} {mw(switching):9.4f} {mw(leakage):9.4f} {mw(total):9.4f} "
              f"{percent(total, total_mw):5.1f}%")
    print(f"{'total':16} {len(rows):7d} {sum(e[1] for e in by_group.values()):9.4f} "
          f"{sum(e[2] for e in by_group.values()):9.4f} {sum(e[3] for e in by_group.values()):9.4f} {total_mw:9.4f}")

    print()
    print("power by unit, mW (flat names under (top); the clock tree column shares each clock network cell")
    print("among the units of the register and SRAM clock pins below it)")
    print(f"{'unit':14} {'cells':>6} {'registers':>9} {'clock':>8} {'hold':>8} {'SRAM':>8} {'logic':>8} {'total':>8} "
          f"{'share':>6} {'clock tree':>10}")
    units = sorted(set(by_unit) | set(tree_by_unit), key=lambda unit: -sum(by_unit[unit].values()))
    for unit in units:
        powers = by_unit[unit]
        total = sum(powers.values())
        print(f"{unit:14} {unit_cells[unit]:6d} {powers['registers']:9.4f} {powers['clock network']:8.4f} "
              f"{powers['hold cells']:8.4f} {powers['SRAM macros']:8.4f} {powers['combinational']:8.4f} "
              f"{total:8.4f} {percent(total, total_mw):5.1f}% {tree_by_unit[unit]:10.4f}")

    print()
    print("cell area by class")
    print(f"{'class':16} {'cells':>7} {'area um2':>13} {'share':>6}")
    whole = sum(entry[1] for entry in area.values())
    for name in AREA_CLASSES:
        cells, size = area[name]
        print(f"{name:16} {cells:7d} {size:13,.2f} {percent(size, whole):5.1f}%")
    print(f"standard cells without fill, tap, antenna and SRAM: {standard:,.2f} um2")
    if isinstance(signoff_area, (int, float)):
        print(f"sign-off cell_area_um2 {signoff_area:,.2f} um2; with the antenna cells ({antenna:,.2f} um2) "
              f"ours is {standard + antenna:,.2f} um2, {round(standard + antenna - signoff_area, 2) + 0.0:+.2f} um2 from it")
    else:
        print("sign-off report has no cell_area_um2")

    print()
    print(f"activity: {pins['annotated']} of {pins['pins']} instance pins from the file, {pins['unannotated']} without; "
          f"{ports['input']} input ports set, {ports['clock']} clock ports keep their clock's activity, "
          f"{ports['output']} outputs follow their drivers, {ports['unannotated']} signal ports without; "
          f"{entries['unmatched']} of {entries['entries']} entries name nothing")
    print(f"clock nets: {sum(1 for use, _ in nets.values() if use == 'CLOCK')}, "
          f"driven by {by_group['clock network'][0]} cells; {len(strays)} other loads on them"
          + (f" ({', '.join(strays[:5])})" if strays else ""))

    print()
    print("the stage's own groups against the sign-off's, mW")
    compare = [("total", "power_mw", 3)] + [(name, f"{name}_power_mw", 3) for name in TOOL_GROUPS]
    for name, key, index in compare:
        ours = header["groups"][name][index] * 1e3
        theirs = figures.get(key)
        text = f"{theirs:9.4f} {percent(ours - theirs, theirs):+7.2f}%" if isinstance(theirs, (int, float)) else "   not in report"
        print(f"  {name:14} {ours:9.4f} {text}")
    for index, name in enumerate(["internal", "switching", "leakage"]):
        ours = header["groups"]["total"][index] * 1e3
        theirs = figures.get(f"{name}_power_mw")
        text = f"{theirs:9.4f} {percent(ours - theirs, theirs):+7.2f}%" if isinstance(theirs, (int, float)) else "   not in report"
        print(f"  {name:14} {ours:9.4f} {text}")
    print(f"  clock network {by_group['clock network'][4]:9.4f} against the stage's clock group "
          f"{header['groups']['clock'][3] * 1e3:.4f}; registers {by_group['registers'][4]:.4f} against its "
          f"sequential group {header['groups']['sequential'][3] * 1e3:.4f}")

    signoff_mw = figures["power_mw"]
    difference = percent(total_mw - signoff_mw, signoff_mw)
    print()
    print(f"total {total_mw:.4f} mW, sign-off power_mw {signoff_mw:.4f} mW, difference {difference:+.2f}% "
          f"(at most {POWER_LIMIT_PCT:g}%)")
    if abs(difference) > POWER_LIMIT_PCT:
        failures.append(f"total {total_mw:.4f} mW is {difference:+.2f}% from the sign-off's {signoff_mw:.4f} mW")

    if args.json:
        result = {
            "generator": "scripts/power_groups.py",
            "inputs": {"tsv": args.tsv, "def": args.def_file, "report": args.report,
                       "activity": " ".join(header.get("activity", [])), "spef": " ".join(header.get("spef", [])),
                       "liberty": header.get("liberty", [])},
            "groups": {name: {"cells": e[0], "internal_mw": round(e[1], 6), "switching_mw": round(e[2], 6),
                              "leakage_mw": round(e[3], 9), "total_mw": round(e[4], 6)}
                       for name, e in by_group.items()},
            "units": {unit: {"cells": unit_cells[unit],
                             **{name: round(by_unit[unit][name], 6) for name in GROUPS if name != "physical"},
                             "total_mw": round(sum(by_unit[unit].values()), 6),
                             "clock_tree_by_sinks_mw": round(tree_by_unit[unit], 6)} for unit in units},
            "area_um2": {name: {"cells": cells, "area_um2": round(size, 4)} for name, (cells, size) in area.items()},
            "standard_cell_area_um2": round(standard, 4),
            "antenna_area_um2": round(antenna, 4),
            "signoff_cell_area_um2": signoff_area,
            "activity": {"pins": pins, "ports": ports, "entries": entries},
            "clock_loads_other": len(strays),
            "stage_groups_mw": {name: round(values[3] * 1e3, 6) for name, values in header["groups"].items()},
            "total_mw": round(total_mw, 6),
            "signoff_power_mw": signoff_mw,
            "difference_pct": round(difference, 4),
            "failures": failures,
        }
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)

    for failure in failures:
        print(f"FAIL power groups: {failure}")
    if failures:
        sys.exit(1)
    print("power groups: total within the limit of the sign-off's figure")


if __name__ == "__main__":
    main()
