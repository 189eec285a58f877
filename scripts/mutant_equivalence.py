#!/usr/bin/env python3
"""Output traces of the bench's runs on patched copies of the RTL against the RTL's own."""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

BUILD_SECONDS = 900


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_name(name):
    return re.sub(r"[^a-z0-9=]", "_", name)


# jobs, each in a worker process
def build(folder, patch):
    start = time.time()
    folder = Path(folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree("rtl", folder / "rtl")
    if patch:
        names = re.findall(r"^\+\+\+ b/(\S+)", Path(patch).read_text(), re.M)
        if not names or any(not name.startswith("rtl/") for name in names):
            return False, f"the patch changes {names or 'no file'}, not only rtl/", 0.0
        with open(patch) as handle, open(folder / "patch.log", "w") as log:
            applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder)], stdin=handle,
                                     stdout=log, stderr=subprocess.STDOUT)
        if applied.returncode != 0 or list(folder.rglob("*.rej")):
            return False, f"the patch does not apply (see {folder}/patch.log)", time.time() - start
    try:
        made = subprocess.run(["make", "-s", "mutant-bench", f"MUTANT_DIR={folder}", "MUTANT_JOBS=1"],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        return False, f"the build took over {BUILD_SECONDS} s", time.time() - start
    if made.returncode != 0 or not (folder / "obj" / "tb").exists():
        return False, f"the build failed (see {folder}/build.log)", time.time() - start
    return True, "", time.time() - start


def simulate(folder, name, plusargs, period, extra, timeout, base_trace):
    """Run once with the trace on; keep the trace (base) or compare it with the base's."""
    folder = Path(folder)
    log = folder / "runs" / f"{file_name(name)}.log"
    log.parent.mkdir(exist_ok=True)
    command = [str(folder / "obj" / "tb")] + plusargs.split() + extra.split() + [f"+period_ns={period}", "+trace"]
    start = time.time()
    try:
        with open(log, "wb") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return {"name": name, "status": f"hangs (no end within {timeout:.0f} s)", "seconds": time.time() - start}
    seconds = time.time() - start
    other = []
    with open(log, "rb") as handle:
        for line in handle:
            if not line.startswith(b"TRACE ") and not line.startswith(b"- "):
                other.append(line.decode(errors="replace").rstrip())
    errors = [line for line in other if "%Error" in line or "Assertion failed" in line or line == "BENCH FAIL"]
    if code == 0 and other and other[-1] == "BENCH PASS" and not errors:
        status = "pass"
    elif errors:
        status = f"fails ({len(errors)} errors, the first '{errors[0]}')"
    else:
        status = f"fails (exit {code}, last line '{other[-1] if other else ''}')"
    result = {"name": name, "seconds": seconds, "status": status}
    if base_trace is None:
        trace = folder / "traces" / f"{file_name(name)}.trace"
        trace.parent.mkdir(exist_ok=True)
        cycles = reads = 0
        with open(log, "rb") as source, open(trace, "wb") as target:
            for line in source:
                if line.startswith(b"TRACE "):
                    target.write(line)
                    cycles += line.startswith(b"TRACE C ")
                    reads += line.startswith(b"TRACE R ")
        result.update(cycles=cycles, reads=reads)
    else:
        result.update(compare(base_trace, log))
        if result["equal"] and status == "pass":
            log.unlink()
    return result


def compare(base_trace, log):
    """First line where the run's trace leaves the base's, as cycle and ports."""
    names = {}
    cycle = "before the first"
    cycles = reads = 0
    with open(base_trace, "rb") as base, open(log, "rb") as run:
        mine = (line for line in run if line.startswith(b"TRACE "))
        for expected in base:
            seen = next(mine, None)
            if seen != expected:
                return {"equal": False, "difference": describe(names, cycle, expected, seen)}
            fields = expected.split()
            if fields[1] == b"H":
                names[fields[2]] = [word.decode() for word in fields[3:]]
            elif fields[1] == b"C":
                cycle = fields[2].decode()
                cycles += 1
            else:
                reads += 1
        seen = next(mine, None)
        if seen is not None:
            return {"equal": False, "difference": describe(names, cycle, None, seen)}
    return {"equal": True, "cycles": cycles, "reads": reads}


def describe(names, cycle, expected, seen):
    if seen is None:
        return f"trace ends after cycle {cycle}, where the RTL's goes on"
    if expected is None:
        return f"trace goes on after cycle {cycle}, where the RTL's ends"
    want = expected.decode().split()
    got = seen.decode().split()
    if want[1] == got[1] == "C" and want[2] == got[2]:
        ports = [f"{port} {a} (RTL {b})" for port, a, b in zip(names[b"C"][1:], got[3:], want[3:]) if a != b]
        return f"cycle {want[2]}, port {', '.join(ports)}"
    if want[1] == got[1] == "R":
        fields = [f"{field} {a} (RTL {b})" for field, a, b in zip(names[b"R"], got[2:], want[2:]) if a != b]
        return f"after cycle {cycle}, ring read of op {want[2]}: {', '.join(fields)}"
    return f"after cycle {cycle}: '{' '.join(got[1:])}' where the RTL has '{' '.join(want[1:])}'"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", nargs="+", help="patches of the RTL, one mutant each (NUMBER.patch)")
    parser.add_argument("--out", default="build/mutants", help="scratch folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run-args", default="", help="plusargs added to every run, ahead of the trace's")
    parser.add_argument("--config", default="signoff/bangkok_bss.common.toml",
                        help="sign-off configuration whose [[extra_bench]] runs are added")
    args = parser.parse_args()

    config = json.loads(Path("design.json").read_text())
    runs = [(run_name(plusargs), plusargs) for plusargs in config["bench"]["plusargs"]]
    # extra benches of the sign-off's configuration, on the same top and files
    extra = tomllib.loads(Path(args.config).read_text()).get("extra_bench", [])
    for bench in extra:
        if bench.get("top") != config["bench"]["top"] or bench.get("files") != config["bench"]["files"]:
            print(f"FAIL {args.config}: an extra bench with top {bench.get('top')} and files {bench.get('files')}, "
                  f"which this check cannot build")
            return 2
        runs += [(run_name(plusargs), plusargs) for plusargs in bench.get("plusargs", [])]
    period = config["clocks"][0]["period_ns"]
    out = Path(args.out)
    mutants = {}
    for patch in sorted(args.patches, key=lambda path: (len(Path(path).stem), Path(path).stem)):
        number = Path(patch).stem
        if not Path(patch).is_file() or number in mutants or number == "base":
            print(f"FAIL {patch}: no such patch, a second patch for mutant {number} or a reserved name")
            return 2
        mutants[number] = patch
    start = time.time()
    results = {number: {} for number in mutants}
    problems = {}
    builds = {}
    base = {}

    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        # builds, the RTL's own first
        pending = {pool.submit(build, out / "base", None): ("build", "base")}
        for number, patch in mutants.items():
            pending[pool.submit(build, out / number, str(Path(patch).resolve()))] = ("build", number)
        waiting = []
        while pending:
            done, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                kind, number = pending.pop(future)
                result = future.result()
                if kind == "build":
                    ok, problem, seconds = result
                    builds[number] = seconds
                    if not ok:
                        problems[number] = problem
                    elif number == "base":
                        for name, plusargs in runs:
                            pending[pool.submit(simulate, out / "base", name, plusargs, period, args.run_args, 1800, None)] = \
                                ("base", name)
                    else:
                        waiting.append(number)
                elif kind == "base":
                    base[result["name"]] = result
                else:
                    results[number][result["name"]] = result
            if "base" in problems:
                print(f"FAIL the RTL's own bench: {problems['base']}")
                pool.shutdown(cancel_futures=True)
                return 2
            # mutant runs once every base run has its trace, longest first
            if len(base) == len(runs) and waiting:
                failed = [name for name, result in base.items() if result["status"] != "pass"]
                if failed:
                    listed = ", ".join(f"{name} {base[name]['status']}" for name in failed)
                    print(f"FAIL the RTL's own runs: {listed}")
                    pool.shutdown(cancel_futures=True)
                    return 2
                order = sorted(runs, key=lambda run: -base[run[0]]["seconds"])
                for number in waiting:
                    for name, plusargs in order:
                        timeout = max(60.0, 5 * base[name]["seconds"])
                        trace = out / "base" / "traces" / f"{file_name(name)}.trace"
                        pending[pool.submit(simulate, out / number, name, plusargs, period, args.run_args, timeout, trace)] = \
                            ("run", number)
                waiting = []

    # report
    cycles = sum(result["cycles"] for result in base.values())
    reads = sum(result["reads"] for result in base.values())
    print(f"RTL: {len(runs)} runs pass, {cycles} core cycles and {reads} ring reads traced "
          f"(build {builds['base']:.0f} s, runs {sum(r['seconds'] for r in base.values()):.0f} s)")
    equal, differ, failed, broken = [], [], [], []
    for number in mutants:
        timing = f"build {builds.get(number, 0):.0f} s"
        if number in problems:
            print(f"MUTANT {number} NOT RUN: {problems[number]} ({timing})")
            broken.append(number)
            continue
        found = [results[number][name] for name, _ in runs]
        timing += f", runs {sum(result['seconds'] for result in found):.0f} s"
        unequal = [result for result in found if not result.get("equal")]
        failing = [result for result in found if result["status"] != "pass"]
        if unequal:
            first = unequal[0]
            text = first.get("difference", f"the run {first['status']}")
            names = ", ".join(result["name"] for result in unequal)
            print(f"MUTANT {number} DIFFERS run {first['name']}, {text}; {len(unequal)} of {len(runs)} runs differ "
                  f"({names}), {len(failing)} fail ({timing})")
            differ.append(number)
        elif failing:
            names = ", ".join(result["name"] for result in failing)
            print(f"MUTANT {number} FAILS: outputs and ring reads equal over {len(runs)} runs, but {len(failing)} runs "
                  f"fail ({names}), the first {failing[0]['status']} ({timing})")
            failed.append(number)
        else:
            print(f"MUTANT {number} equal over {len(runs)} runs, {cycles} cycles and {reads} ring reads ({timing})")
            equal.append(number)
    print(f"mutant equivalence: {len(equal)} of {len(mutants)} equal to the RTL in every output and ring read "
          f"over the {len(runs)} runs; differ: {', '.join(differ) or 'none'}; equal but a run fails: "
          f"{', '.join(failed) or 'none'}; not run: {', '.join(broken) or 'none'} ({time.time() - start:.0f} s)")
    return 0 if not differ and not failed and not broken else 1


if __name__ == "__main__":
    sys.exit(main())
