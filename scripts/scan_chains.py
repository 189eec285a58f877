"""Chain lengths and flop delays for the scan shift bench, from the stitch's chain report"""

import argparse
import re
import sys

CLOCKS = ["core_clk"] * 8 + ["src_clk0", "src_clk1", "src_clk2", "src_clk3", "ring_clk"]


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


def read_report(path):
    lengths = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"chain (\d+) (\w+) (\d+) (\S+) (\S+)", line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, clock, length = int(match[1]), match[2], int(match[3])
            if chain in lengths:
                fail(f"{path}:{number}: chain {chain} twice")
            if chain >= len(CLOCKS) or clock != CLOCKS[chain]:
                fail(f"{path}:{number}: chain {chain} on {clock}, the interface puts it on "
                     f"{CLOCKS[chain] if chain < len(CLOCKS) else 'no clock'}")
            if length < 1:
                fail(f"{path}:{number}: chain {chain} is empty")
            lengths[chain] = length
    missing = [chain for chain in range(len(CLOCKS)) if chain not in lengths]
    if missing:
        fail(f"{path}: no line for chains {missing}")
    return [lengths[chain] for chain in range(len(CLOCKS))]


def count_flops(path):
    flops = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(sg13g2_sdf\w+)\s", line)
            if match:
                flops[match[1]] = flops.get(match[1], 0) + 1
    return flops


def write_delays(path, cells, delay):
    with open(path, "w") as out:
        out.write('(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "bangkok_bss")\n(TIMESCALE 1ns)\n')
        for cell in sorted(cells):
            out.write(f'(CELL (CELLTYPE "{cell}") (INSTANCE *)\n'
                      f'  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({delay}) ({delay})))))\n')
        out.write(")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--delay", type=float, default=0.2)
    arguments = parser.parse_args()

    lengths = read_report(arguments.report)
    cells = count_flops(arguments.netlist)
    flops = sum(cells.values())

    # Every scan flop of the netlist sits on exactly one chain
    if flops != sum(lengths):
        fail(f"the netlist has {flops} scan flops, the chains hold {sum(lengths)}")

    with open(arguments.plusargs, "w") as out:
        for chain, length in enumerate(lengths):
            out.write(f"+length{chain}={length}\n")
    write_delays(arguments.sdf, cells, arguments.delay)
    print(f"scan chains: {len(lengths)} chains, {flops} flops, lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
