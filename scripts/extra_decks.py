#!/usr/bin/env python3
"""The kit's density deck and a stricter copy of its antenna deck on a GDS, with a summary of both."""

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DESCRIPTION = """\
Runs the kit's density rules (run_drc.py --density_only) and a run-time copy
of the kit's antenna.drc whose diode handling is made stricter, so that a
driver or diode joined only on a higher metal does not protect the lower
ones. Both decks write into OUT, which also gets summary.txt and
summary.json.

Exit status:
  0  every deck that ran is clean and every density figure is within its rule
  2  the antenna deck is clean (or was not asked for) and the only density
     findings are minimum coverages (global or per window), which the block
     leaves to the chip's fill; each is written as "unmet, left to the chip"
  1  FAIL: a deck could not run or timed out, a report, log section or run
     record is missing, a line could not be read, the log and the report
     disagree, the antenna deck reports any marker, or a density maximum or
     slit rule is broken

Status 2 is not 0 on purpose, so that a caller who reads only the status
never takes the block's density for met."""

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
MAX_THREADS = 8

# Antenna deck copy
# Each rule must match exactly one line of the kit's deck. A kit whose deck
# no longer matches stops the run rather than giving a softer copy.
STRICT_RULES = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR_LINE = re.compile(r"^ *script_dir = .*$")

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
ANTENNA_CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
                      + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
                      + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])

# Density layers and their global rules (minimum, maximum)
DENSITY_LAYERS = {
    "Activ": ("AFil.g", "AFil.g1"),
    "GatPoly": ("GFil.g", None),
    "Metal1": ("M1.j", "M1.k"),
    "Metal2": ("M2.j", "M2.k"),
    "Metal3": ("M3.j", "M3.k"),
    "Metal4": ("M4.j", "M4.k"),
    "Metal5": ("M5.j", "M5.k"),
    "TopMetal1": ("TM1.c", "TM1.d"),
    "TopMetal2": ("TM2.c", "TM2.d"),
    "LBE": (None, "LBE.i"),
}
# Minimum coverages that metal and active fill would mend
LEFT_TO_CHIP = re.compile(r"^(AFil\.g|AFil\.g2|GFil\.g|M[1-5]\.j|M[1-5]Fil\.h|TM[12]\.c)$")
WINDOW_RULE = re.compile(r"^(AFil\.g2|M[1-5]Fil\.h)$")

DENSITY_LINE = re.compile(r"(\w+) +Density % = +([\d.]+)%(?:  (\[.*\]))?\s*$")
AREA_LINE = re.compile(r"(\w+) +Area += +([\d.]+) ")
TOTAL_LINE = re.compile(r"Total Area += +([\d.]+) um\^2")
LIMITS = re.compile(r"^\[(?:Min = ([\d.]+)%)?(?:,  )?(?:Max = ([\d.]+)%)?\]$")


class Failure(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_deck(command, folder, timeout):
    # The deck runs in its own process group, so that a time-out also stops
    # the klayout that run_drc.py starts below it. The group is outside the
    # terminal's, so an interrupt must stop it here.
    start = time.monotonic()
    record = {"command": command, "timeout_s": timeout}
    with open(folder / "deck.out", "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            record["status"] = process.wait(timeout=timeout)
            record["timed_out"] = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            record["status"] = None
            record["timed_out"] = True
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    record["wall_s"] = round(time.monotonic() - start, 1)
    (folder / "run.json").write_text(json.dumps(record, indent=1) + "\n")
    return record


def fresh(folder):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    return folder


def strict_antenna_deck(target):
    kit_deck = KIT_DRC / "rule_decks/antenna.drc"
    if not kit_deck.is_file():
        raise Failure(f"antenna: no kit deck {kit_deck}")
    lines = kit_deck.read_text().split("\n")
    matches = [0] * (len(STRICT_RULES) + 1)
    for number, line in enumerate(lines):
        for rule, (pattern, replacement) in enumerate(STRICT_RULES):
            if pattern in line:
                line = line.replace(pattern, replacement, 1)
                matches[rule] += 1
        if SCRIPT_DIR_LINE.match(line):
            line = f"script_dir = '{kit_deck.parent}'"
            matches[-1] += 1
        lines[number] = line
    if matches != [1] * len(matches):
        raise Failure(f"antenna: the kit's antenna.drc no longer takes the stricter changes (lines matched {matches})")
    target.write_text("\n".join(lines))


def threads_of(command):
    return next((int(part.split("=")[-1]) for part in command if part.startswith(("--density_thr=", "threads="))), None)


def read_run(folder, name):
    path = folder / "run.json"
    if not path.is_file():
        raise Failure(f"{name}: no run record {path}")
    record = json.loads(path.read_text())
    if record.get("timed_out"):
        raise Failure(f"{name}: deck stopped after its time-out of {record['timeout_s']} s")
    return record


def read_report(path, name):
    # Category names come quoted in items ('Ant.b_Metal2') and plain in the list
    if not path.is_file():
        raise Failure(f"{name}: no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{name}: report {path} unreadable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        raise Failure(f"{name}: report {path} has no categories or items section")
    counts = {}
    for category in categories.findall("category"):
        label = category.findtext("name")
        if not label:
            raise Failure(f"{name}: a category without a name in {path}")
        counts[label.strip("'")] = 0
    for item in items.findall("item"):
        label = (item.findtext("category") or "").strip("'")
        if label not in counts:
            raise Failure(f"{name}: a marker of unknown category '{label}' in {path}")
        multiplicity = item.findtext("multiplicity") or "1"
        if not multiplicity.isdigit():
            raise Failure(f"{name}: multiplicity '{multiplicity}' unreadable in {path}")
        counts[label] += int(multiplicity)
    return counts


def read_density_log(path):
    if not path.is_file():
        raise Failure(f"density: no log {path}")
    text = path.read_text(errors="replace").split("\n")
    start = next((number for number, line in enumerate(text) if "Density Report" in line), None)
    end = next((number for number, line in enumerate(text) if "run for density table completed" in line), None)
    if start is None or end is None or end < start:
        raise Failure(f"density: the log {path} has no whole Density Report section")
    total = None
    layers = {}
    for line in text[start + 1:end]:
        # Logger lines read "time: Memory Usage (...) : message"
        message = line.split(" : ", 1)[1] if " : " in line else ""
        message = message.strip()
        if not message or set(message) <= set("#-") or message.startswith("Layer areas"):
            continue
        if match := TOTAL_LINE.fullmatch(message):
            total = float(match.group(1))
        elif match := AREA_LINE.match(message):
            layers.setdefault(match.group(1), {})["area_um2"] = float(match.group(2))
        elif match := DENSITY_LINE.fullmatch(message):
            limits = LIMITS.match(match.group(3) or "[]")
            if not limits:
                raise Failure(f"density: limits unreadable in '{message}'")
            layer = layers.setdefault(match.group(1), {})
            layer["density_percent"] = float(match.group(2))
            layer["min_percent"] = float(limits.group(1)) if limits.group(1) else None
            layer["max_percent"] = float(limits.group(2)) if limits.group(2) else None
        else:
            raise Failure(f"density: log line unreadable: '{message}'")
    if total is None:
        raise Failure(f"density: no total area in the log {path}")
    for name in DENSITY_LAYERS:
        if "density_percent" not in layers.get(name, {}) or "area_um2" not in layers[name]:
            raise Failure(f"density: no area or density for {name} in the log {path}")
    unknown = sorted(set(layers) - set(DENSITY_LAYERS))
    if unknown:
        raise Failure(f"density: the log {path} has layers without a known rule: {', '.join(unknown)}")
    return total, layers


def rule_range(layer):
    low, high = layer["min_percent"], layer["max_percent"]
    if low is not None and high is not None:
        return f"{low:g}% to {high:g}%"
    return f"at least {low:g}%" if low is not None else f"at most {high:g}%"


def judge_density(folder, gds, top):
    # run_drc.py names its log and report after the GDS and top cell
    if gds is None:
        raise Failure("density: no GDS given or recorded, so the report's name is unknown")
    record = read_run(folder, "density")
    total, layers = read_density_log(folder / f"{gds.stem}_{top}_density.log")
    counts = read_report(folder / f"{gds.stem}_{top}_density.lyrdb", "density")
    fails = []

    # Each layer from the log, checked against the deck's own global markers.
    # A figure within 0.01 point of its limit follows the report, since the
    # log rounds to two places.
    for name, (low_rule, high_rule) in DENSITY_LAYERS.items():
        layer = layers[name]
        value = layer["density_percent"]
        below = layer["min_percent"] is not None and value < layer["min_percent"]
        above = layer["max_percent"] is not None and value > layer["max_percent"]
        for rule, seen, limit in ((low_rule, below, layer["min_percent"]), (high_rule, above, layer["max_percent"])):
            if rule is None:
                continue
            marked = counts.get(rule, 0) > 0
            if marked != seen and abs(value - limit) > 0.01:
                fails.append(f"density: {name} at {value:.2f}% against {rule} ({limit:g}%) in the log, "
                             f"but the report {'has a' if marked else 'has no'} marker of {rule}")
            if rule == low_rule:
                below = marked
            else:
                above = marked
        layer["rule"] = rule_range(layer)
        layer["status"] = "unmet, left to the chip" if below else "FAIL above maximum" if above else "met"

    broken = {rule: count for rule, count in counts.items() if count and not LEFT_TO_CHIP.match(rule)}
    for rule, count in sorted(broken.items()):
        fails.append(f"density: {rule} has {plural(count, 'marker')}, which fill cannot mend")
    unmet = {rule: count for rule, count in counts.items() if count and LEFT_TO_CHIP.match(rule)}
    if record["status"] not in (0, 1) or (record["status"] == 1) != bool(unmet or broken):
        fails.append(f"density: run_drc.py ended with status {record['status']} for "
                     f"{sum(counts.values())} markers (see deck.out)")
    return {
        "status": "fail" if fails else "unmet" if unmet else "met",
        "wall_s": record["wall_s"],
        "threads": threads_of(record["command"]),
        "command": record["command"],
        "chip_area_um2": total,
        "layers": layers,
        "categories": counts,
        "unmet_rules": unmet,
    }, fails


def judge_antenna(folder):
    record = read_run(folder, "antenna")
    if record["status"] != 0:
        raise Failure(f"antenna: klayout ended with status {record['status']} (see deck.out)")
    log = folder / "antenna.log"
    if not log.is_file() or "Executing rule Ant.i" not in log.read_text(errors="replace"):
        raise Failure(f"antenna: the log {log} does not reach the last rule, Ant.i")
    counts = read_report(folder / "antenna.lyrdb", "antenna")
    missing = [name for name in ANTENNA_CATEGORIES if name not in counts]
    if missing:
        raise Failure(f"antenna: report without the categories {', '.join(missing)}")
    markers = sum(counts.values())
    fails = []
    if markers:
        found = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
        fails.append(f"antenna: {plural(markers, 'marker')} ({found})")
    return {
        "status": "fail" if fails else "clean",
        "wall_s": record["wall_s"],
        "threads": threads_of(record["command"]),
        "command": record["command"],
        "deck": str(folder / "strict_antenna.drc"),
        "categories": counts,
        "markers": markers,
    }, fails


def write_summary(out, summary, fails):
    lines = [f"Extra rule decks on {summary['gds']} (top cell {summary['top']}, sha256 {summary['sha256']})"]
    density = summary.get("density")
    if isinstance(density, dict):
        lines += ["", f"Density: run_drc.py --density_only, {density['threads']} threads, {density['wall_s']:.0f} s, "
                  f"area {density['chip_area_um2']:.0f} um2", "",
                  f"  {'layer':<10} {'density':>8}  {'rule':<13} status"]
        for name, layer in density["layers"].items():
            lines.append(f"  {name:<10} {layer['density_percent']:>7.2f}%  {layer['rule']:<13} {layer['status']}")
        marked = [f"{rule} {count}" for rule, count in sorted(density["categories"].items()) if count]
        lines += ["", "  markers: " + (", ".join(marked) if marked else "none")]
    else:
        lines += ["", f"Density: {density}"]
    antenna = summary.get("antenna")
    if isinstance(antenna, dict):
        lines += ["", f"Antenna, stricter copy of antenna.drc: {antenna['threads']} threads, {antenna['wall_s']:.0f} s, "
                  f"{len(antenna['categories'])} categories, {plural(antenna['markers'], 'marker')}"]
        lines += [f"  {name} {count}" for name, count in antenna["categories"].items() if count]
    else:
        lines += ["", f"Antenna: {antenna}"]
    lines.append("")
    if isinstance(density, dict) and density["unmet_rules"]:
        below = [name for name, layer in density["layers"].items() if layer["status"].startswith("unmet")]
        windows = sum(count for rule, count in density["unmet_rules"].items() if WINDOW_RULE.match(rule))
        lines.append(f"UNMET density: {', '.join(below)} below the global minimum and {plural(windows, 'window')} "
                     f"under their minimum coverage, left to the chip")
    if isinstance(antenna, dict) and not antenna["markers"]:
        lines.append(f"PASS antenna: {len(antenna['categories'])} categories, no marker")
    lines += [f"FAIL {fail}" for fail in fails]
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")


def recorded_gds(out):
    # For --parse-only without --gds: the layout that the decks were given
    for deck, prefix in (("density", "--path="), ("antenna", "input=")):
        path = out / deck / "run.json"
        if path.is_file():
            command = json.loads(path.read_text()).get("command", [])
            found = next((part[len(prefix):] for part in command if part.startswith(prefix)), None)
            if found:
                return Path(found)
    return None


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", help="layout; needed unless --parse-only")
    parser.add_argument("--top", default="bangkok_bss")
    parser.add_argument("--out", required=True, help="output folder; each deck's subfolder is emptied first")
    parser.add_argument("--threads", type=int, default=MAX_THREADS,
                        help=f"for each deck, at most {MAX_THREADS}; the decks run one after the other")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each deck")
    parser.add_argument("--only", choices=["density", "antenna"])
    parser.add_argument("--parse-only", action="store_true", help="read the reports already in OUT")
    args = parser.parse_args()
    if not 1 <= args.threads <= MAX_THREADS:
        parser.error(f"--threads must lie between 1 and {MAX_THREADS}")
    if not args.parse_only and not args.gds:
        parser.error("--gds is needed to run the decks")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    decks = [args.only] if args.only else ["density", "antenna"]
    gds = Path(args.gds).resolve() if args.gds else recorded_gds(out)
    summary = {"gds": str(gds) if gds else "(not given)", "top": args.top,
               "sha256": sha256(gds) if gds and gds.is_file() else "(unread)", "decks": decks}
    fails = []
    blocked = set()

    # Decks
    if not args.parse_only:
        if not gds.is_file():
            fails.append(f"no GDS {gds}")
        elif shutil.which("klayout") is None:
            fails.append("no klayout on the PATH")
        elif not (KIT_DRC / "run_drc.py").is_file():
            fails.append(f"no kit DRC folder {KIT_DRC}")
        if fails:
            blocked.update(decks)
        else:
            if "density" in decks:
                folder = fresh(out / "density")
                run_deck([sys.executable, str(KIT_DRC / "run_drc.py"), f"--path={gds}", f"--topcell={args.top}",
                          f"--run_dir={folder}", "--density_only", "--mp=1", f"--density_thr={args.threads}"],
                         folder, args.timeout)
            if "antenna" in decks:
                folder = fresh(out / "antenna")
                try:
                    strict_antenna_deck(folder / "strict_antenna.drc")
                    run_deck(["klayout", "-b", "-r", str(folder / "strict_antenna.drc"), "-rd", f"input={gds}",
                              "-rd", f"topcell={args.top}", "-rd", f"report={folder / 'antenna.lyrdb'}",
                              "-rd", f"log={folder / 'antenna.log'}", "-rd", f"threads={args.threads}",
                              "-rd", "run_mode=deep"], folder, args.timeout)
                except Failure as error:
                    fails.append(str(error))
                    blocked.add("antenna")

    # Reports
    for deck in ("density", "antenna"):
        if deck not in decks:
            summary[deck] = f"not run (--only {args.only})"
            continue
        if deck in blocked:
            summary[deck] = "not run, see the FAIL line"
            continue
        try:
            if deck == "density":
                summary[deck], found = judge_density(out / "density", gds, args.top)
            else:
                summary[deck], found = judge_antenna(out / "antenna")
            fails += found
        except (Failure, OSError, KeyError, ValueError) as error:
            summary[deck] = "not judged, see the FAIL line"
            fails.append(str(error))

    density = summary.get("density")
    if fails:
        status = 1
    elif isinstance(density, dict) and density["status"] == "unmet":
        status = 2
    else:
        status = 0
    summary["fails"] = fails
    summary["exit_status"] = status
    write_summary(out, summary, fails)
    sys.exit(status)


if __name__ == "__main__":
    main()
