"""Exceptions of a written SDC, and their reasons from the integration notes."""

import fnmatch
import re
import textwrap

COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
            "set_case_analysis", "set_disable_timing")


class Unreadable(Exception):
    pass


def commands(text):
    """Each command of an SDC as (first line index, last line index, joined text)."""
    lines = text.split("\n")
    found, start = [], None
    for index, line in enumerate(lines):
        if start is None:
            start = index
        if not line.endswith("\\"):
            found.append((start, index, " ".join(part.rstrip("\\").strip() for part in lines[start:index + 1])))
            start = None
    return lines, found


def exception(command):
    """Kind, objects and clock of one exception, or None for any other command."""
    words = command.split()
    if not words or words[0] not in COMMANDS:
        return None
    kind = words[0]
    if kind == "set_case_analysis":
        return {"kind": f"{kind} {words[1]}", "objects": re.findall(r"get_ports \{([^}]*)\}", command), "to": None}
    if "-hold" in words:
        kind += " -hold"
    elif "-setup" in words:
        kind += " -setup"
    to = re.search(r"-to\s+\[get_clocks \{([^}]*)\}\]", command)
    source = command.split("-to")[0]
    objects = [re.sub(r"\$.*$", "", name) for name in re.findall(r"get_(?:cells|ports|pins) \{([^}]*)\}", source)]
    return {"kind": kind, "objects": objects, "to": to.group(1) if to else "any"}


def tables(text, section):
    """Rows of every simple table in one section of a reStructuredText file."""
    match = re.search(r"^" + re.escape(section) + r"\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no section {section}")
    found = []
    for border, head, body in re.findall(r"^(=[= ]+)\n(.*?)\n\1\n(.*?)\n\1$", match.group(1), re.S | re.M):
        columns = [m.span() for m in re.finditer(r"=+", border)]

        def cells(line):
            return [line[start:columns[i + 1][0] if i + 1 < len(columns) else None].strip()
                    for i, (start, _) in enumerate(columns)]

        names = cells(head)
        rows = []
        for line in body.split("\n"):
            values = cells(line)
            if values[0] or not rows:
                rows.append(values)
            else:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], values)]
        found.append([dict(zip(names, row)) for row in rows])
    return found


def unquote(value):
    return value.replace("``", "").strip()


def reasons(notes, section="Timing exceptions"):
    """Path exceptions and case analysis, each with its patterns and reason."""
    rows = []
    for table in tables(open(notes).read(), section):
        for row in table:
            if "command" in row:
                words = unquote(row["command"]).split()
                kind = words[0] + (" -hold" if "-hold" in words else " -setup" if "-setup" in words else "")
                rows.append({"kind": kind, "value": words[1] if len(words) > 1 else None,
                             "patterns": [unquote(p) for p in row["from"].split(",")],
                             "to": unquote(row["to"]), "reason": row["reason"]})
            elif "port" in row:
                for mode in ("func", "shift"):
                    rows.append({"kind": f"set_case_analysis {row[mode]}", "mode": mode,
                                 "patterns": [unquote(row["port"])], "to": None, "reason": row["reason"]})
    if not rows:
        raise Unreadable(f"{notes}: no table of exceptions")
    return rows


def explain(found, rows, mode):
    """Rows that give the reason of one exception, or None where an object has no reason."""
    chosen = []
    for row in rows:
        if row["kind"] != found["kind"] or row.get("mode", mode) != mode:
            continue
        if found["to"] is not None and row["to"] != found["to"]:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for name in found["objects"] for pattern in row["patterns"]):
            chosen.append(row)
    covered = all(any(fnmatch.fnmatchcase(name, pattern) for row in chosen for pattern in row["patterns"])
                  for name in found["objects"])
    return chosen if chosen and covered else None


def comment(rows):
    lines = []
    for row in rows:
        lines += textwrap.wrap(row["reason"], 76, initial_indent="# ", subsequent_indent="# ")
    return lines
