"""Logic cells by unit, before and after a change, from two cell-usage reports by module.

python3 scripts/cells_by_unit.py BEFORE.rpt AFTER.rpt
A report lists each module under a line '=== NAME ===' and then one line per
cell type: count, area, name. Logic cells are all cells but the SRAM macros,
buffers and ties; registers are the flops. Fails on a report without modules.
"""
import re
import sys


def units(path):
    found = {}
    name = None
    for line in open(path):
        m = re.match(r"=== (.*) ===", line)
        if m:
            name = m.group(1)
            continue
        m = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if not m or name is None or name == "design hierarchy":
            continue
        count, cell = int(m.group(1)), m.group(2)
        if not cell.startswith(("sg13g2", "RM_")):
            continue
        key = re.sub(r"\$\d+$", "", name)
        key = "top level" if key == "bangkok_bss" else key
        entry = found.setdefault(key, [0, 0])
        if cell.startswith("RM_") or re.match(r"sg13g2_(buf|tie)", cell):
            continue
        entry[0] += count
        if re.match(r"sg13g2_(dfrbp|sdf|dll)", cell):
            entry[1] += count
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        before, after = units(sys.argv[1]), units(sys.argv[2])
    except OSError as error:
        print("FAIL cells by unit: %s" % error)
        return 1
    if not before or not after:
        print("FAIL cells by unit: a report holds no module")
        return 1
    print("%-20s %8s %8s %8s %14s" % ("unit", "before", "after", "change", "registers"))
    total = [0, 0]
    for key in sorted(set(before) | set(after)):
        b = before.get(key, [0, 0])
        a = after.get(key, [0, 0])
        total[0] += b[0]
        total[1] += a[0]
        print("%-20s %8d %8d %+8d %6d/%-6d" % (key, b[0], a[0], a[0] - b[0], b[1], a[1]))
    print("%-20s %8d %8d %+8d" % ("total", total[0], total[1], total[1] - total[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
