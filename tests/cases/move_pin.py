#!/usr/bin/env python3
"""Writes a copy of a DEF with one pin moved to the middle of another die edge."""

import re
import sys

source, pin, edge, target = sys.argv[1:5]
text = open(source).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
place = {"north": ((die[0] + die[2]) // 2, die[3], "S"), "south": ((die[0] + die[2]) // 2, die[1], "N"),
         "west": (die[0], (die[1] + die[3]) // 2, "E"), "east": (die[2], (die[1] + die[3]) // 2, "W")}[edge]
entry = re.compile(r"(-\s+%s\s+\+\s+NET\b.*?\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+\s+-?\d+\s*(\)\s+)\S+" % re.escape(pin), re.S)
text, count = entry.subn(lambda m: f"{m.group(1)} {place[0]} {place[1]} {m.group(2)}{place[2]}", text, count=1)
if count != 1:
    sys.exit(f"move_pin: no placed pin {pin} in {source}")
open(target, "w").write(text)
