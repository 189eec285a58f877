#!/usr/bin/env python3
"""Hand-off SDC read in OpenSTA with the routed netlist and SPEF alone."""

import argparse
import glob
import os
import re
import subprocess
import sys

import sdc_exceptions

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_read.tcl")
# Budgets of the integration notes' grade table, by column and the ports they cover
BUDGETS = {"source inputs": ("input", r"src_(soft|valid)\d"), "outputs": ("output", r"out_"),
           "ring in": ("input", r"ring_in_"), "ring out": ("output", r"ring_out_")}


SPARE_CLOCK = re.compile(r"^spare_g\d+_sdfrbpq_\d+_\d+/CLK$")

def grade_rows(notes):
    """Clock periods and port budgets of each hand-off SDC, by file name."""
    rows = {}
    for table in sdc_exceptions.tables(open(notes).read(), "Speed grades"):
        for row in table:
            if "SDC" in row:
                rows[sdc_exceptions.unquote(row["SDC"])] = row
    if not rows:
        raise sdc_exceptions.Unreadable(f"{notes}: no table of the grades' SDCs")
    return rows


def grade_problems(text, row, exceptions):
    """Where an SDC's clocks, port budgets and exception bounds differ from its grade's row."""
    problems = []
    periods = {name: float(value) for name, value in re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M)}
    wanted = {"core_clk": row["core_clk"], "ring_clk": row["ring_clk"]}
    wanted.update({f"src_clk{source}": row["src_clkN"] for source in range(4)})
    for clock, value in wanted.items():
        if clock not in periods or abs(periods[clock] - float(value)) > 0.0005:
            problems.append(f"{clock} period {periods.get(clock)} ns, not {value}")

    delays = re.findall(r"^set_(input|output)_delay ([\d.]+) -clock \S+ \S+ -max .*\[get_ports \{([^}]+)\}\]$", text, re.M)
    for column, (direction, ports) in BUDGETS.items():
        values = {float(value) for kind, value, port in delays if kind == direction and re.match(ports, port)}
        if not values:
            problems.append(f"no {direction} delay on {ports}")
        elif any(abs(value - float(row[column])) > 0.005 for value in values):
            problems.append(f"{column} budget {sorted(values)} ns, not {row[column]}")

    # Each set_max_delay at its bound in the exceptions table, P being the core period
    lines, found = sdc_exceptions.commands(text)
    for _, _, command in found:
        exception = sdc_exceptions.exception(command)
        if not exception or exception["kind"] != "set_max_delay":
            continue
        chosen = sdc_exceptions.explain(exception, exceptions, None) or []
        bounds = {row["core_clk"] if choice["value"] == "P" else choice["value"] for choice in chosen}
        value = float(command.split()[-1])
        if len(bounds) != 1 or abs(value - float(bounds.pop())) > 0.0005:
            problems.append(f"set_max_delay {value} from {exception['objects'][:1]} not at its table bound")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--notes", default="doc/integration.rst")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    libraries = [os.path.join(args.kit, f"sg13g2_stdcell/lib/sg13g2_stdcell_{args.corner}.lib")]
    libraries += glob.glob(os.path.join(args.kit, f"sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_{args.corner.split('_')[0]}_*.lib"))
    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} sdc {name}: {detail}")
        if not passed:
            failures.append(name)

    try:
        grades = grade_rows(args.notes)
        exceptions = sdc_exceptions.reasons(args.notes)
    except (OSError, sdc_exceptions.Unreadable) as error:
        check("grades", False, str(error))
        grades, exceptions = {}, []
    names = [os.path.basename(path) for path in args.sdc]
    unchecked = sorted(set(grades) - set(names))
    if grades:
        check("grades", not unchecked, f"{len(grades)} SDCs in the grade table, not given: {unchecked or 'none'}")

    for path in args.sdc:
        name = os.path.basename(path)
        missing = [file for file in [path, args.netlist, args.spef] + libraries if not os.path.exists(file)]
        if missing or len(libraries) != 2:
            check(name, False, f"missing {missing or 'the SRAM view'}")
            continue

        # Self-contained, and a reason above every exception
        text = open(path).read()
        outside = re.findall(r"^\s*source\b.*$|/opt/signoff|flow/constraints", text, re.M)
        lines, found = sdc_exceptions.commands(text)
        bare = [command.split()[0] for first, _, command in found
                if sdc_exceptions.exception(command) and not (first > 0 and lines[first - 1].startswith("#"))]
        check(f"{name} stands alone", not outside, f"{len(outside)} references to other files {outside[:2]}")
        check(f"{name} reasons", not bare and any(sdc_exceptions.exception(c) for _, _, c in found),
              f"{len(bare)} exceptions without a comment above them")

        # Clocks, budgets and bounds of its grade and mode
        if name not in grades:
            check(f"{name} grade", False, "no row in the speed grades table")
        else:
            problems = grade_problems(text, grades[name], exceptions)
            check(f"{name} grade", not problems,
                  "; ".join(problems[:3]) or f"{grades[name]['grade']} {grades[name]['mode']}: clocks, budgets and bounds as listed")

        # Read by OpenSTA
        log = os.path.join(args.out, name.replace(".sdc", ".log"))
        environment = dict(os.environ, SDC_LIBRARIES=" ".join(libraries), SDC_NETLIST=args.netlist,
                           SDC_SPEF=args.spef, SDC_FILE=path)
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment,
                                  stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            check(f"{name} read", False, f"sta ran past {args.timeout} s")
            continue
        output = open(log).read()
        # The spare flops' clocks are tied low (specification, section Spare
        # cells): check_setup lists them as unclocked, and passes here only
        # when every pin of that list is a spare flop's clock.
        spares = 0
        unclocked = re.search(r"^Warning: There are (\d+) unclocked register/latch pins\.\n((?:  \S+\n)*)", output, re.M)
        if unclocked:
            pins = unclocked.group(2).split()
            if len(pins) == int(unclocked.group(1)) and pins and all(SPARE_CLOCK.match(pin) for pin in pins):
                spares = len(pins)
                output = output.replace(unclocked.group(0), "")
        problems = [line for line in output.splitlines() if re.match(r"(Error|Warning)\b", line)]
        setup = re.search(r"CHECK_SETUP begin\n(.*?)CHECK_SETUP end", output, re.S)
        slack = dict(re.findall(r"^SLACK (\w+) (-?[\d.]+)$", output, re.M))
        check(f"{name} read", code == 0 and not problems and setup is not None and len(slack) == 2,
              f"exit {code}, {len(problems)} errors and warnings {problems[:3]}")
        check(f"{name} check_setup", setup is not None and not setup.group(1).strip(),
              (setup.group(1).strip().splitlines() or ["clean"])[0] if setup else "no report")
        if spares:
            print(f"sdc {name}: {spares} spare flops unclocked, their clocks tied low")
        if len(slack) == 2:
            print(f"sdc {name}: worst setup slack {slack['setup']} ns, hold {slack['hold']} ns at {args.corner}")

    print(f"sdc: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
