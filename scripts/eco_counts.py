"""Cells and nets that an ECO changed, from the start and final DEF, and the frozen check's exceptions"""

import argparse
import hashlib
import json
import re
import sys

FILL = re.compile(r"^sg13g2_fill_")
REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_LEAF = re.compile(r"^eco\d*_clkbuf_\d+$")
BEGIN = "# Frozen exceptions, written by scripts/eco_counts.py (make eco-frozen)"
END = "# End of frozen exceptions"


def fail(message):
    print(f"FAIL eco counts: {message}")
    sys.exit(1)


def read_def(path):
    cells = {}
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    section = None
    current = None
    text = []
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                if current is not None:
                    nets[current] = hashlib.sha1("".join(text).encode()).hexdigest()
                    current = None
                section = None
                continue
            if section == "cells":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    cells[match[1]] = (match[2], int(match[4]), int(match[5]), match[6])
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    if current is not None:
                        nets[current] = hashlib.sha1("".join(text).encode()).hexdigest()
                    current = match[1]
                    text = []
                elif current is not None and ("ROUTED" in line or "NEW" in line or text):
                    text.append(line.strip())
    if not cells:
        fail(f"{path}: no placed cells")
    return cells, nets


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def pattern(name):
    """A glob for an added cell: the ECO's prefix, the name itself, or a register's name up to its index"""
    match = re.match(r"(eco\d*_)", name)
    if match:
        return match[1] + "*"
    if not re.search(r"[][$*?\\]", name):
        return name
    return re.split(r"[\[$]", name)[0] + "*"


def counts(start, final):
    start_cells, start_nets = read_def(start)
    final_cells, final_nets = read_def(final)
    logic = lambda cells: {n: c for n, c in cells.items() if not FILL.match(c[0])}
    before = logic(start_cells)
    after = logic(final_cells)
    added = sorted(n for n in after if n not in before)
    removed = sorted(n for n in before if n not in after)
    both = [n for n in before if n in after]
    resized = sorted(n for n in both if before[n][0] != after[n][0])
    moved = sorted(n for n in both if before[n][1:] != after[n][1:])
    rerouted = sorted(n for n in final_nets if start_nets.get(n) != final_nets[n])
    return {
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "nets_rerouted": len(rerouted),
        "registers_added": [plain(n) for n in added if REGISTER.match(after[n][0])],
        "registers_removed": [plain(n) for n in removed if REGISTER.match(before[n][0])],
        "gates_removed": [plain(n) for n in removed if not REGISTER.match(before[n][0])],
        "clock_leaves_added": [plain(n) for n in added if CLOCK_LEAF.search(n)],
        "added_patterns": sorted({pattern(plain(n)) for n in added}),
        "moved": [plain(n) for n in moved],
        "added_by_master": tally(after[n][0] for n in added),
        "removed_by_master": tally(before[n][0] for n in removed),
    }


def tally(masters):
    result = {}
    for master in masters:
        result[master] = result.get(master, 0) + 1
    return dict(sorted(result.items()))


def block(figures):
    lines = [BEGIN, "except = ["]
    groups = [
        ("registers_added", "added registers: new logic, hung on a leaf of their clock's tree"),
        ("clock_leaves_added", "added clock leaves: copies of a near leaf buffer, where no near leaf had room"),
        ("registers_removed", "removed registers: gone from the RTL, their chains mended"),
        ("gates_removed", "removed gates: the old cones of changed registers, left without loads"),
        ("moved", "moved cells"),
    ]
    for key, reason in groups:
        if not figures[key]:
            continue
        lines.append(f"  # {reason}")
        lines.extend(f'  "{name}",' for name in figures[key])
    lines.extend(["]", END])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF of the release")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--json", help="figures")
    parser.add_argument("--config", help="sign-off configuration whose frozen exceptions are checked")
    parser.add_argument("--write", action="store_true", help="write the exceptions into the configuration")
    parser.add_argument("--added", help="file for the globs of the added cells, one a line")
    arguments = parser.parse_args()

    figures = counts(arguments.start, arguments.final)
    print(" ".join(f"{key} {figures[key]}" for key in
                   ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")))
    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump(figures, out, indent=1)
    if arguments.added:
        with open(arguments.added, "w") as out:
            out.write("".join(line + "\n" for line in figures["added_patterns"]))
    if arguments.config:
        text = open(arguments.config).read()
        if BEGIN not in text or END not in text:
            fail(f"{arguments.config} has no block of frozen exceptions")
        head, rest = text.split(BEGIN, 1)
        _, tail = rest.split(END + "\n", 1)
        new = head + block(figures) + tail
        if arguments.write:
            with open(arguments.config, "w") as out:
                out.write(new)
            print(f"frozen exceptions written to {arguments.config}")
        elif new != text:
            fail(f"the frozen exceptions in {arguments.config} are not those of this ECO: make eco-frozen")
        else:
            print("frozen exceptions match this ECO")


if __name__ == "__main__":
    main()
