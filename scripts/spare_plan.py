"""Spare-cell plan: where each spare group goes in a routed layout.

python3 scripts/spare_plan.py --def BASE.def --lef LEF... --tcl OUT.tcl [--report OUT.txt]

The groups are shared out over the units by their likelihood of change
(specification, section Spare cells): each unit's share is placed by
k-means over the places of its named cells, and the last groups go to the
logic that lies farthest from every group placed so far. The plan names the
group's centre; the layout stage puts the group's cells on the nearest free
sites there. Coordinates are in um.
"""
import argparse
import re
import sys

from def_lef import LayoutError, read_def, read_lefs

# Unit, pattern of its cells' names, groups
SHARES = [
    ("combiner", r"u_combiner\.", 3),
    ("tracker", r"u_tracker\.", 3),
    ("search", r"u_search\.", 3),
    ("rejoin", r"u_rejoin\.", 3),
    ("quality", r"u_quality\.", 1),
    ("correlator", r"u_correlator\.", 5),
    ("ring", r"u_ring\.", 2),
    ("buffer0_read", r"u_buffer0\.(read|address|u_read)", 2),
    ("buffer1_read", r"u_buffer1\.(read|address|u_read)", 2),
    ("buffer2_read", r"u_buffer2\.(read|address|u_read)", 2),
    ("buffer3_read", r"u_buffer3\.(read|address|u_read)", 2),
    ("src0_write", r"u_src_port0\.", 1),
    ("src1_write", r"u_src_port1\.", 1),
    ("src2_write", r"u_src_port2\.", 1),
    ("src3_write", r"u_src_port3\.", 1),
]
SPREAD = 4

# One group: cell, count
GROUP = [
    ("sg13g2_nand2_1", 2),
    ("sg13g2_nor2_1", 2),
    ("sg13g2_and2_1", 1),
    ("sg13g2_or2_1", 1),
    ("sg13g2_xnor2_1", 1),
    ("sg13g2_mux2_1", 1),
    ("sg13g2_a21oi_1", 1),
    ("sg13g2_o21ai_1", 1),
    ("sg13g2_inv_1", 1),
    ("sg13g2_inv_2", 1),
    ("sg13g2_buf_1", 1),
    ("sg13g2_buf_4", 1),
    ("sg13g2_sdfrbpq_1", 3),
]

NOT_LOGIC = re.compile(r"^(sg13g2_fill_|sg13g2_antennanp|RM_IHPSG13)")


def fail(message):
    print(f"FAIL spare plan: {message}")
    sys.exit(1)


def read_cells(path, lefs):
    """Name, master and lower-left corner in um of each placed cell"""
    try:
        layout = read_def(path, read_lefs(lefs)[0])
    except LayoutError as error:
        fail(str(error))
    if not layout.components:
        fail(f"{path}: no placed components")
    return [(cell.name.replace("\\", ""), cell.master, cell.x, cell.y) for cell in layout.components]


def kmeans(points, k):
    # Deterministic start: points spread along the sorted order
    ordered = sorted(points)
    centres = [ordered[(2 * i + 1) * len(ordered) // (2 * k)] for i in range(k)]
    for _ in range(50):
        sums = [[0.0, 0.0, 0] for _ in range(k)]
        for x, y in points:
            best = min(range(k), key=lambda i: (x - centres[i][0]) ** 2 + (y - centres[i][1]) ** 2)
            sums[best][0] += x
            sums[best][1] += y
            sums[best][2] += 1
        moved = [(s[0] / s[2], s[1] / s[2]) if s[2] else centres[i] for i, s in enumerate(sums)]
        if moved == centres:
            break
        centres = moved
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    cells = read_cells(args.def_file, args.lef)
    logic = [(x, y) for name, master, x, y in cells if not NOT_LOGIC.match(master)]
    if any(name.startswith("spare_") for name, _, _, _ in cells):
        fail(f"{args.def_file} already holds spare cells")
    groups = []
    for unit, pattern, count in SHARES:
        rule = re.compile(pattern)
        points = [(x, y) for name, master, x, y in cells if rule.match(name) and not NOT_LOGIC.match(master)]
        if len(points) < count:
            fail(f"unit {unit}: {len(points)} named cells for {count} groups")
        for x, y in kmeans(points, count):
            groups.append((unit, x, y))
    for _ in range(SPREAD):
        far = max(logic, key=lambda p: min(abs(p[0] - g[1]) + abs(p[1] - g[2]) for g in groups))
        groups.append(("spread", far[0], far[1]))
    lines = [
        "# Spare groups, written by scripts/spare_plan.py from the base layout; do not edit",
        "set spare_cells {%s}" % " ".join(f"{{{cell} {count}}}" for cell, count in GROUP),
        "set spare_groups {",
    ]
    for index, (unit, x, y) in enumerate(groups):
        lines.append(f"  {{g{index:02d} {unit} {x:.2f} {y:.2f}}}")
    lines.append("}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    worst = 0.0
    for x, y in logic:
        worst = max(worst, min(abs(x - g[1]) + abs(y - g[2]) for g in groups))
    summary = [
        f"groups {len(groups)}, cells a group {sum(c for _, c in GROUP)}, spares {len(groups) * sum(c for _, c in GROUP)}",
        f"logic cells {len(logic)}",
        f"largest distance from a logic cell to a group centre (Manhattan) {worst:.1f} um",
    ] + [f"g{i:02d} {u} {x:.1f} {y:.1f}" for i, (u, x, y) in enumerate(groups)]
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(summary) + "\n")
    print("\n".join(summary[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
