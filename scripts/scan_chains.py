"""Chain lengths and flop delays for the scan shift bench, from the flow's chain report

The report is first held against the netlist that it must describe: each
chain is traced there from its scan_in bit through the scan flops to its
scan_out bit, and its length, first flop and last flop must be the report's.
A stage that rewires the chains rewrites its folder's report, so a report
read beside the netlist of an earlier stage fails here.
"""

import argparse
import re
import sys

CLOCKS = ["core_clk"] * 8 + ["src_clk0", "src_clk1", "src_clk2", "src_clk3", "ring_clk"]

# Cells that a scan link may run through: buffers, inverters (counted for
# parity) and delay cells, each with input A and one output
FOLLOWER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


def read_report(path):
    """Length, first flop and last flop of each chain, in chain order"""
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"chain (\d+) (\w+) (\d+) (\S+) (\S+)", line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, clock, length = int(match[1]), match[2], int(match[3])
            if chain in chains:
                fail(f"{path}:{number}: chain {chain} twice")
            if chain >= len(CLOCKS) or clock != CLOCKS[chain]:
                fail(f"{path}:{number}: chain {chain} on {clock}, the interface puts it on "
                     f"{CLOCKS[chain] if chain < len(CLOCKS) else 'no clock'}")
            if length < 1:
                fail(f"{path}:{number}: chain {chain} is empty")
            # The flow writes database names, with their brackets escaped
            chains[chain] = (length, match[4].replace("\\", ""), match[5].replace("\\", ""))
    missing = [chain for chain in range(len(CLOCKS)) if chain not in chains]
    if missing:
        fail(f"{path}: no line for chains {missing}")
    return [chains[chain] for chain in range(len(CLOCKS))]


SPARE = re.compile(r"spare_g\d+_")
SPARES = []

def count_flops(path):
    flops = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(sg13g2_sdf\w+)\s", line)
            if match:
                flops[match[1]] = flops.get(match[1], 0) + 1
    return flops


# Netlist connections
# A flat structural netlist: one module, port and wire declarations, assigns
# of one net to another or to a constant, and cell instances with named pins.
# Any other statement fails the read.
def net_name(text):
    """A net's name without Verilog's escape, or None for a constant or nothing"""
    text = text.strip()
    if not text or re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", text):
        return None
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", text):
        return text
    return "?" + text


def read_netlist(path):
    """Scan flops (SCD and Q nets), loads of each net on followers and flops,
    assigns, and the input and output port bits"""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"can't read the netlist: {error}")
    text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
    if "/*" in text:
        fail(f"{path}: block comments are not read")
    statements = text.split(";")
    if statements and re.fullmatch(r"\s*endmodule\s*", statements[-1]):
        statements.pop()
    else:
        fail(f"{path}: no endmodule at the end")

    flops = {}
    loads = {}
    ports = {"input": set(), "output": set()}
    modules = 0
    instance = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for number, statement in enumerate(statements, 1):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            fail(f"{path}: more than one module")
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [name.strip() for name in match[4].split(",")]
            if word in ports:
                for name in names:
                    if match[1]:
                        high, low = sorted((int(match[2]), int(match[3])), reverse=True)
                        ports[word].update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        ports[word].add(name)
            continue
        if word == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                fail(f"{path}: unparsed assign: {statement[:120]}")
            target, source = net_name(match[1]), net_name(match[2])
            if target is None or target.startswith("?") or (source or "").startswith("?"):
                fail(f"{path}: unparsed assign: {statement[:120]}")
            if source is not None:
                loads.setdefault(source, []).append(("assign", target))
            continue
        match = instance.fullmatch(statement)
        if not match:
            fail(f"{path}: unparsed statement (number {number}): {statement[:120]}")
        cell, name, body = match[1], net_name(match[2]), match[3]
        if SCAN_FLOP.fullmatch(cell):
            pins = {pin_name: net_name(net) for pin_name, net in pin.findall(body)}
            # A spare flop (specification, section Spare cells) has its Q
            # open and sits on no chain until an ECO takes it
            if SPARE.match(name or "") and pins.get("Q") is None:
                SPARES.append(name)
                continue
            if pins.get("SCD") is None or pins.get("Q") is None:
                fail(f"{path}: scan flop {name} without a net on SCD or Q")
            if pins["SCD"].startswith("?") or pins["Q"].startswith("?"):
                fail(f"{path}: unparsed net on SCD or Q of {name}")
            if name in flops:
                fail(f"{path}: instance {name} twice")
            flops[name] = pins
            loads.setdefault(pins["SCD"], []).append(("flop", name))
        elif FOLLOWER.fullmatch(cell):
            pins = {pin_name: net_name(net) for pin_name, net in pin.findall(body)}
            output = pins.get("Y" if "_inv_" in cell else "X")
            if (pins.get("A") or "").startswith("?") or (output or "").startswith("?"):
                fail(f"{path}: unparsed net on {cell} {name}")
            if pins.get("A") is not None and output is not None:
                loads.setdefault(pins["A"], []).append(("inv" if "_inv_" in cell else "buf", output))
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has one")
    return flops, loads, ports


def scan_loads(net, loads, outputs):
    """Scan inputs and scan_out bits that a net reaches through followers and
    assigns, each with its parity"""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if (current, parity) in seen:
            continue
        seen.add((current, parity))
        if current in outputs and current.startswith("scan_out["):
            found.append(("port", current, parity))
        for kind, target in loads.get(current, []):
            if kind == "flop":
                found.append(("flop", target, parity))
            else:
                queue.append((target, parity ^ (kind == "inv")))
    return sorted(found)


def trace_chain(chain, flops, loads, ports):
    """The flops of a chain from scan_in to scan_out, or the reason it breaks"""
    start = f"scan_in[{chain}]"
    if start not in ports["input"]:
        return None, f"the netlist has no input {start}"
    order = []
    placed = set()
    found = scan_loads(start, loads, ports["output"])
    while True:
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found[:4]) or "nothing"
            return order, f"after {len(order)} flops the chain reaches {len(found)} scan inputs or outputs ({names})"
        kind, name, parity = found[0]
        if parity:
            return order, f"the chain inverts after {len(order)} flops"
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return order, f"the chain ends on {name} after {len(order)} flops"
            return order, None
        if name in placed:
            return order, f"the chain loops back to {name}"
        placed.add(name)
        order.append(name)
        found = scan_loads(flops[name]["Q"], loads, ports["output"])


def check_pairing(report_path, netlist_path):
    """Fail unless every chain of the report runs so in the netlist: each
    flop's SCD fed from the Q before it, the first from scan_in, the last Q
    reaching scan_out, with the report's length, first and last flop"""
    chains = read_report(report_path)
    flops, loads, ports = read_netlist(netlist_path)
    broken_chains = []
    other_ends = []
    on_chains = {}
    for chain, (length, first, last) in enumerate(chains):
        order, broken = trace_chain(chain, flops, loads, ports)
        if broken:
            broken_chains.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]: {broken}")
            continue
        for flop in order:
            if flop in on_chains:
                broken_chains.append(f"{flop} sits on chains {on_chains[flop]} and {chain}")
            on_chains[flop] = chain
        if (len(order), order[0], order[-1]) != (length, first, last):
            other_ends.append(f"chain {chain} runs {order[0]} to {order[-1]} ({len(order)} flops) in the netlist, "
                              f"the report names {first} to {last} ({length} flops)")
    if len(on_chains) != len(flops) and not broken_chains:
        broken_chains.append(f"the chains hold {len(on_chains)} of the netlist's {len(flops)} scan flops")
    for problem in broken_chains + other_ends:
        print(f"FAIL scan chains: {problem}")
    if broken_chains:
        fail(f"{netlist_path}: {len(broken_chains)} faults in its scan chains")
    if other_ends:
        fail(f"{report_path} does not describe {netlist_path}: {len(other_ends)} of {len(chains)} chains differ. "
             "A chain report holds only for the netlist of the stage that wrote it, and the tree stage "
             "rewrites its folder's report for the reordered chains, which the stitched netlist does not have")
    print(f"scan chains: {len(chains)} chains of {report_path} traced in {netlist_path} from scan_in to "
          f"scan_out, {len(on_chains)} flops, each chain's length, first and last flop as reported")
    return chains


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
    parser.add_argument("--netlist", required=True, help="the netlist to simulate")
    parser.add_argument("--report-netlist",
                        help="the netlist that the report must describe, where each chain is traced "
                             "(by default --netlist; the negative test simulates a broken copy of it)")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--delay", type=float, default=0.2)
    arguments = parser.parse_args()

    chains = check_pairing(arguments.report, arguments.report_netlist or arguments.netlist)
    lengths = [length for length, _, _ in chains]
    cells = count_flops(arguments.netlist)
    SPARES.clear()
    read_netlist(arguments.netlist)
    flops = sum(cells.values()) - len(SPARES)
    if SPARES:
        print(f"scan chains: {len(SPARES)} spare flops with Q open, on no chain")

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
