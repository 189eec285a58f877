"""Cells that a change adds and removes by module, from two cell-usage reports.

python3 scripts/t5_gates.py BEFORE.rpt AFTER.rpt --out GATES.txt [--commit ID]
"""
import argparse
import re
import sys

MODULE = "bss_combiner"
HIERARCHY = "design hierarchy"

HEADER = re.compile(r"=== (.+) ===$")
TOTAL = re.compile(r"(\d+)\s+([\d.]+) cells$")
CELL = re.compile(r"(\d+)\s+([\d.]+)\s+(\S+)$")
COUNTED = re.compile(r"(\d+)\s+- (ports|port bits|submodules)$")
SUBMODULE = re.compile(r"(\d+)\s+-\s+(\S+)$")
AREA = re.compile(r"Chip area for (top )?module '\\(.+)': ([\d.]+)$")
SEQUENTIAL = re.compile(r"of which used for sequential elements: ([\d.]+) \([\d.]+%\)$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError("cannot read %s: %s" % (path, error.strerror))

    modules = {}
    name = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = HEADER.match(text)
        if match:
            name = match.group(1)
            if name in modules:
                raise ReportError("%s:%d: module %s appears twice" % (path, number, name))
            modules[name] = {"cells": {}, "total": None, "area": None}
            continue
        if name is None:
            raise ReportError("%s:%d: line before the first module: %s" % (path, number, text))
        module = modules[name]
        match = TOTAL.match(text)
        if match:
            module["total"] = int(match.group(1))
            continue
        if COUNTED.match(text) or SUBMODULE.match(text) or SEQUENTIAL.match(text):
            continue
        match = AREA.match(text)
        if match:
            module["area"] = float(match.group(3))
            continue
        match = CELL.match(text)
        if match and match.group(3).startswith(("sg13g2_", "RM_")):
            module["cells"][match.group(3)] = int(match.group(1))
            continue
        raise ReportError("%s:%d: unparsed line: %s" % (path, number, text))

    if not modules:
        raise ReportError("%s: no module" % path)
    for name, module in modules.items():
        if module["total"] is None or module["area"] is None:
            raise ReportError("%s: module %s has no cell total or no area" % (path, name))
        if sum(module["cells"].values()) != module["total"]:
            raise ReportError("%s: module %s lists %d cells against its total of %d"
                              % (path, name, sum(module["cells"].values()), module["total"]))
    if MODULE not in modules:
        raise ReportError("%s: no module %s" % (path, MODULE))
    return modules


def is_register(kind):
    return re.match(r"sg13g2_(dfrbp|sdf|dll)", kind) is not None


def module_table(name, before, after):
    empty = {"cells": {}, "total": 0, "area": 0.0}
    old = before.get(name, empty)
    new = after.get(name, empty)
    lines = ["%s%s" % (name, "" if name in before and name in after else
                       " (before only)" if name in before else " (after only)"),
             "  %-34s %10s %10s %10s" % ("cell", "before", "after", "change")]
    added = removed = 0
    for kind in sorted(set(old["cells"]) | set(new["cells"])):
        count_old = old["cells"].get(kind, 0)
        count_new = new["cells"].get(kind, 0)
        change = count_new - count_old
        added += max(change, 0)
        removed += max(-change, 0)
        mark = "" if change == 0 else "  *"
        lines.append("  %-34s %10d %10d %+10d%s" % (kind, count_old, count_new, change, mark))
    registers_old = sum(n for kind, n in old["cells"].items() if is_register(kind))
    registers_new = sum(n for kind, n in new["cells"].items() if is_register(kind))
    rows = [("total cells", old["total"], new["total"]),
            ("registers", registers_old, registers_new)]
    for label, value_old, value_new in rows:
        lines.append("  %-34s %10d %10d %+10d" % (label, value_old, value_new, value_new - value_old))
    lines.append("  %-34s %10.1f %10.1f %+10.1f" % ("area, um2", old["area"], new["area"],
                                                   new["area"] - old["area"]))
    lines.append("  cells added %d, removed %d, by kind" % (added, removed))
    return lines, added, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", default="")
    args = parser.parse_args()

    try:
        before = read_report(args.before)
        after = read_report(args.after)
    except ReportError as error:
        print("FAIL t5 gates: %s" % error)
        return 1

    names = sorted((set(before) | set(after)) - {HIERARCHY})
    changed = [name for name in names
               if before.get(name, {}).get("cells") != after.get(name, {}).get("cells")]
    shown = [MODULE] + [name for name in changed if name != MODULE]

    lines = ["Cells by module, before and after the change" +
             (" (commit %s)" % args.commit if args.commit else ""),
             "before: %s" % args.before,
             "after:  %s" % args.after,
             "modules with changed cells: %s" % (", ".join(changed) or "none"),
             ""]
    summary = []
    for name in shown:
        table, added, removed = module_table(name, before, after)
        lines += table + [""]
        summary.append((name, added, removed))
    if HIERARCHY in before and HIERARCHY in after:
        table, added, removed = module_table(HIERARCHY, before, after)
        lines += table + [""]
    lines.append("%-24s %8s %8s %8s" % ("module", "added", "removed", "net"))
    for name, added, removed in summary:
        lines.append("%-24s %8d %8d %+8d" % (name, added, removed, added - removed))
    lines.append("%-24s %8d %8d %+8d" % ("modules shown", sum(s[1] for s in summary),
                                          sum(s[2] for s in summary),
                                          sum(s[1] - s[2] for s in summary)))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
