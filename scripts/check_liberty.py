#!/usr/bin/env python3
"""Hand-off timing models read in OpenSTA and compared with the flat block at their corners."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

FIGURES = ["src_soft0_setup", "src_soft0_hold", "out_valid_max", "out_valid_min",
           "ring_in_setup", "ring_in_hold", "ring_out_max", "ring_out_min"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "arc_timing.tcl")


def wrapper(netlist, path):
    """A top that holds the block once, with the block's own ports."""
    text = open(netlist).read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)(?=^\s*(?:wire|reg|\w+\s+\S+\s*\())", text, re.S | re.M)
    if not header:
        raise ValueError(f"{netlist}: no module header")
    name, ports, declarations = header.groups()
    ports = [port.strip() for port in ports.split(",")]
    lines = [f"module arc_top ({', '.join(ports)});"]
    lines += [line.strip() for line in declarations.splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    lines.append(f"  {name} u_block (" + ", ".join(f".{port}({port})" for port in ports) + ");")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def start(libraries, netlist, top, spef, log):
    environment = dict(os.environ, ARC_LIBRARIES=" ".join(libraries), ARC_NETLIST=netlist, ARC_TOP=top,
                       ARC_SPEF=spef or "")
    return subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment,
                            stdout=open(log, "w"), stderr=subprocess.STDOUT)


def figures(log):
    text = open(log).read()
    problems = [line for line in text.splitlines() if re.match(r"(Error|Warning)\b", line) or line.startswith("ARC none")]
    return {name: float(value) for name, value in re.findall(r"^ARC (\w+) (-?[\d.]+)$", text, re.M)}, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="bangkok_bss_CORNER.lib or bangkok_bss_GRADE_CORNER.lib")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    parser.add_argument("--optimism", type=float, default=0.005, help="ns the model may be optimistic by")
    parser.add_argument("--pessimism", type=float, default=0.2, help="ns the model may be pessimistic by")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--jobs", type=int, default=3, help="OpenSTA sessions at a time")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    try:
        wrapper(args.netlist, os.path.join(args.out, "arc_top.v"))
    except (OSError, ValueError) as error:
        print(f"FAIL liberty: {error}")
        return 1

    # One flat run per corner serves the models of every grade at that corner
    runs, flats, jobs = {}, {}, []
    for model in args.models:
        name = re.search(r"bangkok_bss_((?:\d+mhz_)?((?:slow|typ|fast)_\w+))\.lib$", model)
        if not name:
            print(f"FAIL liberty: {model} names no corner")
            return 1
        label, corner = name.groups()
        cells = [os.path.join(args.kit, f"sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib")]
        cells += glob.glob(os.path.join(args.kit, f"sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_{corner.split('_')[0]}_*.lib"))
        missing = [path for path in [model] + cells if not os.path.exists(path)]
        if missing or len(cells) != 2:
            print(f"FAIL liberty {label}: missing {missing or 'the SRAM view'}")
            failures.append(label)
            continue
        if corner not in flats:
            flats[corner] = os.path.join(args.out, f"flat_{corner}.log")
            jobs.append(([cells, args.netlist, "bangkok_bss", args.spef], flats[corner]))
        runs[label] = {"model": os.path.join(args.out, f"model_{label}.log"), "flat": flats[corner]}
        jobs.append(([[model], os.path.join(args.out, "arc_top.v"), "arc_top", None], runs[label]["model"]))

    def finish(job):
        inputs, log = job
        process = start(*inputs, log)
        try:
            return process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            return None

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        codes = dict(zip([log for _, log in jobs], pool.map(finish, jobs)))

    print(f"{'model':<24} {'figure':<16} {'model':>8} {'flat':>8} {'pessimism':>10}")
    for label, logs in runs.items():
        if any(codes[log] is None for log in logs.values()):
            print(f"FAIL liberty {label}: sta ran past {args.timeout} s")
            failures.append(label)
            continue
        codes_of_label = [codes[logs["model"]], codes[logs["flat"]]]
        model, model_problems = figures(logs["model"])
        flat, flat_problems = figures(logs["flat"])
        if any(codes_of_label) or model_problems or flat_problems:
            print(f"FAIL liberty {label}: sta exit {codes_of_label}, model log {model_problems[:3]}, flat log {flat_problems[:3]}")
            failures.append(label)
            continue
        for name in FIGURES:
            if name not in model or name not in flat:
                print(f"FAIL liberty {label}: no figure {name}")
                failures.append(label)
                continue
            # Pessimism: a larger setup, hold or latest output, or an earlier first output change
            difference = model[name] - flat[name]
            pessimism = -difference if name.endswith("_min") else difference
            passed = -args.optimism <= pessimism <= args.pessimism
            print(f"{label:<24} {name:<16} {model[name]:8.3f} {flat[name]:8.3f} {pessimism:+10.3f}"
                  f"{'' if passed else '  FAIL'}")
            if not passed:
                failures.append(f"{label} {name}")

    print(f"liberty: {'FAIL ' + ', '.join(failures) if failures else 'PASS'} "
          f"({len(args.models)} models, optimism at most {args.optimism} ns, pessimism at most {args.pessimism} ns)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
