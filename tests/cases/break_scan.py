"""A copy of a stitched netlist with two scan inputs swapped and one flop bypassed"""

import argparse
import re
import sys


def flop_names(report):
    first, last = {}, {}
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "chain":
                first[int(fields[1])] = fields[4].replace("\\", "")
                last[int(fields[1])] = fields[5].replace("\\", "")
    return first, last


def find_pin(text, instance, pin):
    start = text.find(f" \\{instance} ")
    if start < 0:
        start = text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"break_scan: no instance {instance}")
    end = text.index(";", start)
    match = re.compile(rf"\.{pin}\(\s*([^()]*?)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"break_scan: {instance} has no pin {pin}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--swap", nargs=2, type=int, required=True, metavar="CHAIN")
    parser.add_argument("--bypass", type=int, required=True, metavar="CHAIN")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    first, last = flop_names(arguments.report)
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Swap
    # The first flops of two chains trade their scan inputs, so each chain
    # returns the other's bits after its own length.
    one, two = (find_pin(text, first[chain], "SCD") for chain in arguments.swap)
    edits = [(one.span(1), two[1]), (two.span(1), one[1])]

    # Bypass
    # The last flop of a chain loses its output net, which takes the flop's
    # scan input instead: the chain returns the right bits one cycle early.
    flop = last[arguments.bypass]
    output = find_pin(text, flop, "Q")
    scan_input = find_pin(text, flop, "SCD")
    edits.append((output.span(1), "bypassed_q"))
    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    cells = text.index("\n sg13g2_") + 1
    wiring = f" wire bypassed_q;\n assign {output[1]} = {scan_input[1]} ;\n"
    text = text[:cells] + wiring + text[cells:]

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"break_scan: SCD of {first[arguments.swap[0]]} and {first[arguments.swap[1]]} swapped, "
          f"{flop} bypassed")


if __name__ == "__main__":
    main()
