#!/usr/bin/env python3
"""Registers of the interface's map that the bench's ring accesses read."""

import argparse
import glob
import os
import re
import sys

READ_KINDS = ("READ", "OUT_COUNT", "WINDOWS")


def registers(path):
    """Address and name of every register in the interface's register table."""
    text = open(path).read()
    section = re.search(r"^Registers\n~+\n(.*?)\n(?=\S[^\n]*\n[-~]+\n)", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no section Registers")
    found = {}
    for address, name in re.findall(r"^(0x[0-9A-Fa-f]+(?:\+i)?)\s+(\w+)\s", section.group(1), re.M):
        base = int(address.split("+")[0], 16)
        if address.endswith("+i"):
            for index in range(4):
                found[base + index] = f"{name}{index}"
        else:
            found[base] = name
    if not found:
        raise ValueError(f"{path}: no register rows")
    return found


def kinds(bench):
    codes = dict((name, int(value)) for name, value in
                 re.findall(r"localparam\s+int\s+RING_(\w+)\s*=\s*(\d+)\s*;", open(bench).read()))
    missing = [kind for kind in READ_KINDS if kind not in codes]
    if missing:
        raise ValueError(f"{bench}: no ring op codes for {missing}")
    return {codes[kind] for kind in READ_KINDS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--bench", default="tb/bangkok_bss_tb.sv")
    parser.add_argument("--cases", default="tests/cases")
    args = parser.parse_args()

    try:
        names = registers(args.interface)
        read_kinds = kinds(args.bench)
        files = sorted(glob.glob(os.path.join(args.cases, "*", "ring.hex")))
        if not files:
            raise ValueError(f"no ring.hex under {args.cases}")
        reads = {address: set() for address in names}
        compared = {address: 0 for address in names}
        for path in files:
            run = os.path.basename(os.path.dirname(path))
            words = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
            if len(words) % 3:
                raise ValueError(f"{path}: {len(words)} words, not three an access")
            for first in range(0, len(words), 3):
                head, _, tail = words[first:first + 3]
                if not re.fullmatch(r"[0-9a-fA-F]{16}", head) or not re.fullmatch(r"[0-9a-fA-F]{16}", tail):
                    raise ValueError(f"{path}: unreadable access at word {first}: {head} {tail}")
                kind, hop, alternatives = int(head[8:10], 16), int(head[10], 16), int(head[11], 16)
                address = int(tail[4:6], 16)
                if kind & 0x3F not in read_kinds or hop != 0 or address not in names:
                    continue
                reads[address].add(run)
                if not kind & 0x40 and (alternatives or kind & 0x3F != min(read_kinds)):
                    compared[address] += 1
    except (OSError, ValueError) as error:
        print(f"FAIL ring reads: {error}")
        return 1

    print(f"{'address':<8} {'register':<14} {'runs':>4} {'compared':>8}")
    for address in sorted(names):
        print(f"0x{address:02X}     {names[address]:<14} {len(reads[address]):>4} {compared[address]:>8}")
    never = [names[address] for address in sorted(names) if not reads[address]]
    print(f"ring reads: {'FAIL never read: ' + ', '.join(never) if never else 'PASS'} "
          f"({len(names)} registers, {len(files)} runs)")
    return 1 if never else 0


if __name__ == "__main__":
    sys.exit(main())
