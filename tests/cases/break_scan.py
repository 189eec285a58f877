"""A copy of a scan netlist with two scan inputs swapped and one flop bypassed

The flops are named by the chain report, which must describe this netlist:
each of its chains is traced there first (scripts/scan_chains.py), and a
report that names other ends, such as the tree stage's report beside the
stitched netlist, fails before any edit.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import check_pairing  # noqa: E402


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

    chains = check_pairing(arguments.report, arguments.netlist)
    first = {chain: name for chain, (_, name, _) in enumerate(chains)}
    last = {chain: name for chain, (_, _, name) in enumerate(chains)}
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
