#!/usr/bin/env python3
"""Copies a flat netlist with some ports of its top turned into plain wires."""

import re
import sys

source, top, names, target = sys.argv[1], sys.argv[2], sys.argv[3].split(","), sys.argv[4]
text = open(source).read()
start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
if not start:
    sys.exit(f"remove_ports: no module {top} in {source}")
header_end = text.index(";", start.end())
header = text[start.start():header_end]
for name in names:
    if not re.search(r"\b%s\b" % re.escape(name), header):
        sys.exit(f"remove_ports: {name} is no port of {top}")
    header = re.sub(r",\s*\b%s\b" % re.escape(name), "", header)
    header = re.sub(r"\b%s\b\s*,\s*" % re.escape(name), "", header)
body = text[header_end:]
for name in names:
    body, count = re.subn(r"\b(output|input|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(name),
                          r"wire\2%s;" % name, body, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no declaration of {name}")
open(target, "w").write(text[:start.start()] + header + body)
