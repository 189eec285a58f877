#!/usr/bin/env python3
"""Clock insertion delay, clock skew and Gray bus skew of the routed layout."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCKS = ["core_clk", "src_clk0", "src_clk1", "src_clk2", "src_clk3", "ring_clk"]

# Limits of the specification, judged at the slow corner
INSERTION_NS = 2.7
SKEW_NS = {"core_clk": 0.6}
OTHER_SKEW_NS = 0.8
GRAY_SKEW_NS = 4.0
JUDGED = "slow_1p08V_125C"


def run(mode, corner, args):
    out = os.path.join(args.out, f"{mode}_{corner}.txt")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    env = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_DEF=args.def_file,
               CHECK_SPEF=args.spef, CHECK_OUT=out)
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["openroad", "-no_splash", "-exit", "scripts/clock_figures.tcl"], env=env,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"timed out, see {log}"
    if code or not os.path.exists(out):
        return mode, corner, None, f"openroad exited with {code}, see {log}"
    return mode, corner, open(out).read(), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = [pool.submit(run, mode, corner, args) for mode in MODES for corner in CORNERS]
        results = [job.result() for job in jobs]

    for mode, corner, text, error in results:
        if text is None:
            failures.append(f"{mode}/{corner}: {error}")
            continue
        lines = text.splitlines()
        if not lines or lines[-1] != "end":
            failures.append(f"{mode}/{corner}: the figures end early")
            continue
        seen = set()
        for line in lines[:-1]:
            clock = re.fullmatch(r"clock (\S+) sinks (\d+) insertion ([-\d.]+) skew ([-\d.]+)", line)
            gray = re.fullmatch(r"gray (\d) bits (\d+) skew ([-\d.]+)", line)
            limit = re.fullmatch(r"clock_path_limit ([01])", line)
            if clock:
                name, sinks, insertion, skew = clock.group(1), int(clock.group(2)), float(clock.group(3)), float(clock.group(4))
                seen.add(name)
                skew_limit = SKEW_NS.get(name, OTHER_SKEW_NS)
                rows.append(f"{mode:5} {corner:16} {name:9} {sinks:5} sinks  insertion {insertion:6.3f}  skew {skew:6.3f}")
                if corner == JUDGED and insertion > INSERTION_NS:
                    failures.append(f"{mode}/{corner}: {name} insertion {insertion:.3f} ns over {INSERTION_NS} ns")
                if corner == JUDGED and skew > skew_limit:
                    failures.append(f"{mode}/{corner}: {name} skew {skew:.3f} ns over {skew_limit} ns")
            elif gray:
                rows.append(f"{mode:5} {corner:16} gray bus {gray.group(1)}, {gray.group(2)} bits, skew {float(gray.group(3)):6.3f}")
                seen.add(f"gray{gray.group(1)}")
                if float(gray.group(3)) > GRAY_SKEW_NS:
                    failures.append(f"{mode}/{corner}: Gray bus {gray.group(1)} skew {gray.group(3)} ns over {GRAY_SKEW_NS} ns")
            elif limit:
                seen.add("limit")
                if limit.group(1) == "1":
                    failures.append(f"{mode}/{corner}: the SDC sets a clock-path transition limit, which this check does not measure")
            else:
                failures.append(f"{mode}/{corner}: unparsed line '{line}'")
        wanted = set(CLOCKS) | {"limit"} | ({f"gray{source}" for source in range(4)} if mode == "func" else set())
        if seen != wanted:
            failures.append(f"{mode}/{corner}: figures missing for {sorted(wanted - seen)}")
        zero = [row for row in rows if f"{mode:5} {corner:16}" in row and " 0 sinks" in row]
        failures += [f"{mode}/{corner}: no sinks: {row.split()[2]}" for row in zero]

    print("\n".join(rows))
    for failure in failures:
        print(f"FAIL clocks: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS clocks: insertion at most {INSERTION_NS} ns, skew within limits at {JUDGED}, Gray bus skew under {GRAY_SKEW_NS} ns")


if __name__ == "__main__":
    main()
