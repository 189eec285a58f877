#!/usr/bin/env python3
"""Hand-off timing models read in OpenSTA and compared with the flat block at their corners."""

import argparse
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
    parser.add_argument("--models", nargs="+", required=True, help="bangkok_bss_CORNER.lib")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    parser.add_argument("--optimism", type=float, default=0.005, help="ns the model may be optimistic by")
    parser.add_argument("--pessimism", type=float, default=0.2, help="ns the model may be pessimistic by")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    try:
        wrapper(args.netlist, os.path.join(args.out, "arc_top.v"))
    except (OSError, ValueError) as error:
        print(f"FAIL liberty: {error}")
        return 1

    runs = {}
    for model in args.models:
        corner = re.search(r"bangkok_bss_(\w+)\.lib$", model)
        if not corner:
            print(f"FAIL liberty: {model} names no corner")
            return 1
        corner = corner.group(1)
        cells = [os.path.join(args.kit, f"sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib")]
        cells += glob.glob(os.path.join(args.kit, f"sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_{corner.split('_')[0]}_*.lib"))
        missing = [path for path in [model] + cells if not os.path.exists(path)]
        if missing or len(cells) != 2:
            print(f"FAIL liberty {corner}: missing {missing or 'the SRAM view'}")
            failures.append(corner)
            continue
        logs = {kind: os.path.join(args.out, f"{kind}_{corner}.log") for kind in ("model", "flat")}
        runs[corner] = (logs, [
            start([model], os.path.join(args.out, "arc_top.v"), "arc_top", None, logs["model"]),
            start(cells, args.netlist, "bangkok_bss", args.spef, logs["flat"])])

    print(f"{'corner':<18} {'figure':<16} {'model':>8} {'flat':>8} {'pessimism':>10}")
    for corner, (logs, processes) in runs.items():
        try:
            codes = [process.wait(timeout=args.timeout) for process in processes]
        except subprocess.TimeoutExpired:
            for process in processes:
                process.kill()
            print(f"FAIL liberty {corner}: sta ran past {args.timeout} s")
            failures.append(corner)
            continue
        model, model_problems = figures(logs["model"])
        flat, flat_problems = figures(logs["flat"])
        if any(codes) or model_problems or flat_problems:
            print(f"FAIL liberty {corner}: sta exit {codes}, model log {model_problems[:3]}, flat log {flat_problems[:3]}")
            failures.append(corner)
            continue
        for name in FIGURES:
            if name not in model or name not in flat:
                print(f"FAIL liberty {corner}: no figure {name}")
                failures.append(corner)
                continue
            # Pessimism: a larger setup, hold or latest output, or an earlier first output change
            difference = model[name] - flat[name]
            pessimism = -difference if name.endswith("_min") else difference
            passed = -args.optimism <= pessimism <= args.pessimism
            print(f"{corner:<18} {name:<16} {model[name]:8.3f} {flat[name]:8.3f} {pessimism:+10.3f}"
                  f"{'' if passed else '  FAIL'}")
            if not passed:
                failures.append(f"{corner} {name}")

    print(f"liberty: {'FAIL ' + ', '.join(failures) if failures else 'PASS'} "
          f"({len(args.models)} models, optimism at most {args.optimism} ns, pessimism at most {args.pessimism} ns)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
