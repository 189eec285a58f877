"""Functional ECO: the points that differ between two synthesized netlists, and their cones as edits of a routed database"""

import argparse
import hashlib
import json
import math
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}

# Input pins that may trade places without changing the function
SYMMETRIC = [
    (re.compile(r"^sg13g2_(n?and|n?or|xn?or)\d_\d+$"), [["A", "B", "C", "D"]]),
    (re.compile(r"^sg13g2_(a21oi?|o21ai?)_\d+$"), [["A1", "A2"]]),
    (re.compile(r"^sg13g2_(a22oi|a221oi|o22ai?)_\d+$"), [["A1", "A2"], ["B1", "B2"]]),
]


def fail(message):
    print(f"FAIL eco patch: {message}")
    sys.exit(1)


def base(master):
    return re.sub(r"_\d+$", "", master)


def output_pin(master, pin):
    if MACRO.match(master):
        return re.match(r"[AB]_DOUT", pin) is not None
    if re.match(r"sg13g2_[fh]a_", master):
        return pin in ("CO", "S", "SUM", "COUT")
    return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


# Netlist reader for the flat gate-level Verilog that synthesis and the router write
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parse(list(tokens(open(path).read())))
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if output_pin(master, pin.split("[")[0]):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def parse(self, stream):
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else ("end", "")

        while peek()[1] != "module":
            take()
        while take()[1] != ";":
            pass
        while True:
            kind, word = take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    bits = (high, low)
                while True:
                    name = take()[1]
                    if word != "wire":
                        self.ports[name] = word
                    if bits:
                        self.ranges[name] = bits
                    if take()[1] == ";":
                        break
                continue
            if word == "assign":
                fail(f"{self.path}: assign statements are not handled")
            master = word
            name = take()[1]
            if take()[1] != "(":
                fail(f"{self.path}: instance {name} unparsed")
            pins = {}
            while peek()[1] != ")":
                if take()[1] != ".":
                    fail(f"{self.path}: instance {name}: named pins expected")
                pin = take()[1]
                take()
                nets = self.expression(take, peek)
                take()
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                if peek()[1] == ",":
                    take()
            take()
            take()
            self.instances[database_name(name)] = (master, pins)

    def expression(self, take, peek):
        kind, word = peek()
        if word == ")":
            return [None]
        if word == "{":
            take()
            nets = []
            while True:
                nets.extend(self.expression(take, peek))
                if take()[1] == "}":
                    return nets
        take()
        if kind == "const":
            value = word.split("'")[1][1:]
            return [f"const{int(bit) if bit in '01' else 0}" for bit in value]
        if peek()[1] == "[":
            take()
            index = take()[1]
            take()
            return [f"{word}[{index}]"]
        if word in self.ranges:
            high, low = self.ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
        return [word]

    def port_of(self, net):
        name = net.split("[")[0]
        return self.ports.get(name) if net == name or net.startswith(name + "[") else None


# Structural hashes
class Hashes:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net is None or net.startswith("const"):
            return ("const", 0 if net is None else int(net[5:]))
        if self.netlist.port_of(net) == "input":
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.netlist.instances[name][0]
        if master in TIE:
            return ("const", TIE[master])
        if SEQUENTIAL.match(master) or MACRO.match(master) or CLOCK_GATE.match(master):
            return ("cell", name, pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = digest(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[top]
            master, pins = self.netlist.instances[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if not output_pin(master, p)]
            waiting = [n for _, n in inputs if n not in self.memo and n is not None and self.leaf(n) is None]
            waiting = [n for n in waiting if n != top]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.memo[n] if n in self.memo else digest(self.leaf(n)) for p, n in inputs}
            if BUFFER.match(master):
                self.memo[top] = values["A"]
            else:
                for pattern, groups in SYMMETRIC:
                    if pattern.match(master):
                        for group in groups:
                            present = [p for p in group if p in values]
                            for p, value in zip(present, sorted(values[p] for p in present)):
                                values[p] = value
                self.memo[top] = digest((base(master), pin, sorted(values.items())))
            stack.pop()
        return self.memo[net]


def digest(value):
    return hashlib.sha1(repr(value).encode()).hexdigest()


def read_function_text(path):
    """Output functions of the library's combinational cells as Liberty writes them"""
    functions = {}
    cell = pin = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    for line in handle:
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match[1]
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match[1]
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and "IQ" not in match[1]:
            functions[(cell, pin)] = match[1].strip()
    return functions


def read_functions(path):
    """Output functions of the library's combinational cells, as Python expressions on bit masks"""
    functions = {}
    for key, text in read_function_text(path).items():
        text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "-1", text))
        functions[key] = eval(f"lambda v: {text}")
    return functions


class Signatures:
    """Values of every net under the same random values at the leaves of both netlists"""

    def __init__(self, netlist, hashes, functions, width=2048):
        self.netlist = netlist
        self.hashes = hashes
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}

    def leaf(self, net):
        leaf = self.hashes.leaf(net)
        if leaf is None:
            return None
        if leaf[0] == "const":
            return self.mask if leaf[1] else 0
        return int(hashlib.sha512(repr(leaf).encode()).hexdigest() * (self.width // 512 + 1), 16) & self.mask

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            value = self.leaf(top)
            if value is not None:
                self.memo[top] = value
                stack.pop()
                continue
            name, pin = self.netlist.drivers[top]
            master, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if not output_pin(master, p)}
            waiting = [n for n in inputs.values() if n not in self.memo and self.leaf(n) is None]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.memo[n] if n in self.memo else self.leaf(n) for p, n in inputs.items()}
            function = self.functions.get((master, pin))
            if function is None:
                fail(f"no function for {master}/{pin}")
            self.memo[top] = function(values) & self.mask
            stack.pop()
        return self.memo[net]


def is_cut(master):
    return bool(SEQUENTIAL.match(master) or MACRO.match(master) or CLOCK_GATE.match(master))


def endpoints(netlist):
    """Input pins of registers, clock gates and macros, and output port bits"""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not is_cut(master):
            continue
        for pin, net in pins.items():
            if not output_pin(master, pin.split("[")[0]) and pin not in CLOCK_PINS:
                points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        bits = netlist.ranges.get(port)
        names = [port] if bits is None else [f"{port}[{b}]" for b in range(min(bits), max(bits) + 1)]
        for bit in names:
            points[("port", bit)] = bit
    return points


# Placement of the routed database
def read_def(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match[1]] = (match[2], int(match[3]), int(match[4]))
    return places


def database_name(name):
    """Instance name as the database holds it, with its brackets escaped"""
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_word(text):
    if re.search(r"[{}\s]|\\$", text):
        fail(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def verilog_name(netlist, net):
    if net is None:
        return None
    if net.startswith("const"):
        return f"1'b{net[5:]}"
    match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if match and match[1] in netlist.ranges:
        return net
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return f"\\{net} "


class Design:
    """Both netlists, their hashes and signatures, the compare points and the routed placement"""

    def __init__(self, arguments):
        self.old = Netlist(arguments.old)
        self.new = Netlist(arguments.new)
        self.places = read_def(arguments.def_path)
        self.old_hashes = Hashes(self.old)
        self.new_hashes = Hashes(self.new)
        self.old_points = endpoints(self.old)
        self.new_points = endpoints(self.new)
        registers = lambda netlist: {n for n, (m, _) in netlist.instances.items() if SEQUENTIAL.match(m)}
        self.old_registers = registers(self.old)
        self.new_registers = registers(self.new)
        self.added = sorted(self.new_registers - self.old_registers)
        self.removed = sorted(self.old_registers - self.new_registers)
        for netlist, other, label in ((self.old, self.new, "1.0"), (self.new, self.old, "new")):
            for name, (master, _) in netlist.instances.items():
                if (MACRO.match(master) or CLOCK_GATE.match(master)) and name not in other.instances:
                    fail(f"{name} ({master}) is only in the {label} netlist")
        missing = [name for name in self.old_registers & self.new_registers if name not in self.places]
        if missing and not getattr(arguments, "proof", False):
            fail(f"{len(missing)} registers of both netlists are not in the routed database, such as {missing[:3]}")
        for name in self.old_registers & self.new_registers:
            if self.old_hashes.of(self.old.instances[name][1]["CLK"]) != self.new_hashes.of(self.new.instances[name][1]["CLK"]):
                fail(f"register {name} changed its clock, which the ECO does not handle")
        self.common = sorted(point for point in self.new_points if point in self.old_points)
        for point in self.new_points:
            if point not in self.old_points and point[0] not in self.added:
                fail(f"endpoint {point} is new and not on an added register")

        # Drivers of the release that survive in the routed database, by hash
        self.reusable = {}
        self.surviving = {}
        for net, (name, pin) in self.old.drivers.items():
            master = self.old.instances[name][0]
            placed = self.places.get(name)
            if master in TIE or placed is None or is_cut(master):
                continue
            if base(placed[0]) != base(master):
                continue
            self.surviving[net] = (name, pin)
            value = self.old_hashes.of(net)
            if value not in self.reusable or BUFFER.match(self.reusable[value][2]):
                self.reusable[value] = (name, pin, master)

    def leaves(self):
        keys = set()
        for netlist in (self.old, self.new):
            for net, (name, pin) in netlist.drivers.items():
                if is_cut(netlist.instances[name][0]):
                    keys.add((name, pin))
        return sorted(keys)


def compare(arguments):
    design = Design(arguments)
    functions = read_functions(arguments.lib)
    old_values = Signatures(design.old, design.old_hashes, functions)
    new_values = Signatures(design.new, design.new_hashes, functions)

    points = {}
    for index, point in enumerate(design.common):
        points[f"eco_e_{index}"] = {"kind": "endpoint", "inst": point[0], "pin": point[1]}

    # Candidate reuse: a net of the new netlist whose values equal those of a
    # surviving driver of the release, where the structure differs
    by_value = {}
    for net in design.surviving:
        by_value.setdefault(old_values.of(net), net)
    pairs = 0
    for net, (name, pin) in ([] if arguments.proof else sorted(design.new.drivers.items())):
        master = design.new.instances[name][0]
        if is_cut(master) or master in TIE or BUFFER.match(master):
            continue
        if design.new_hashes.of(net) in design.reusable:
            continue
        value = new_values.of(net)
        if value in (0, new_values.mask) or value not in by_value:
            continue
        old_net = by_value[value]
        points[f"eco_p_{pairs}"] = {"kind": "pair", "new": net, "old": old_net,
                                    "inst": design.surviving[old_net][0], "pin": design.surviving[old_net][1]}
        pairs += 1

    leaves = {key: f"eco_q_{index}" for index, key in enumerate(design.leaves())}
    if arguments.exclude:
        excluded = {line.strip() for line in open(arguments.exclude) if line.strip()}
        points = {port: point for port, point in points.items() if port not in excluded}
    for label, netlist in (("old", design.old), ("new", design.new)):
        write_cut(netlist, leaves, points, label, f"{arguments.out}/in/{label}.v")
    if not arguments.exclude:
        with open(f"{arguments.out}/points.json", "w") as out:
            json.dump(points, out, indent=0, sort_keys=True)
    print(f"eco compare: {len(design.common)} endpoints, {pairs} candidate nets to reuse, "
          f"{len(design.added)} registers added, {len(design.removed)} removed")


def write_cut(netlist, leaves, points, label, path):
    """The netlist with registers, clock gates and macros cut out: their outputs become inputs, their inputs outputs"""
    lines = []
    ports = []
    declarations = []
    for port, direction in netlist.ports.items():
        ports.append(port)
        bits = netlist.ranges.get(port)
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        declarations.append(f"  {direction}{width} {port};")
    for key, port in leaves.items():
        ports.append(port)
        declarations.append(f"  input {port};")
    for port in points:
        ports.append(port)
        declarations.append(f"  output {port};")
    wires = set()
    body = []
    for name, (master, pins) in netlist.instances.items():
        if is_cut(master):
            continue
        connections = []
        for pin, net in pins.items():
            if net is None:
                continue
            connections.append(f".{pin}({verilog_name(netlist, net)})")
            if not net.startswith("const") and netlist.port_of(net) is None:
                wires.add(net)
        instance = name.replace("\\[", "[").replace("\\]", "]")
        body.append(f"  {master} \\{instance} ({', '.join(connections)});")
    for (name, pin), port in leaves.items():
        if name not in netlist.instances:
            continue
        net = netlist.instances[name][1].get(pin)
        if net is None:
            continue
        if netlist.port_of(net) is None:
            wires.add(net)
        body.append(f"  assign {verilog_name(netlist, net)} = {port};")
    for port, point in points.items():
        if point["kind"] == "endpoint":
            net = netlist.instances[point["inst"]][1][point["pin"]] if point["inst"] != "port" else point["pin"]
        else:
            net = point["old" if label == "old" else "new"]
        if net is None:
            net = "const0"
        body.append(f"  assign {port} = {verilog_name(netlist, net)};")
    lines.append(f"module bangkok_bss({', '.join(ports)});")
    lines.extend(declarations)
    for net in sorted(wires):
        lines.append(f"  wire {verilog_name(netlist, net)};")
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def cones(design, arguments, only=None, wanted=(), avoid=frozenset()):
    """Gates, added registers and reconnected endpoints that rebuild the changed cones from the new netlist

    With only, just those endpoints are reconnected, and the nets of the new
    netlist in wanted are built as well. Drivers in avoid are not reused."""
    new = design.new
    points = json.load(open(arguments.points))
    unproved = {line.strip() for line in open(arguments.open) if line.strip()}
    unknown = unproved - set(points)
    if unknown:
        fail(f"{len(unknown)} points are not ours, such as {sorted(unknown)[:3]}")
    index = {(point["inst"], point["pin"]): port for port, point in points.items() if point["kind"] == "endpoint"}
    for point in design.common:
        if point not in index:
            fail(f"endpoint {point} was not compared")
    changed = [point for point in design.common if index[point] in unproved]
    proved_pairs = {point["new"]: (point["inst"], point["pin"]) for port, point in points.items()
                    if point["kind"] == "pair" and port not in unproved}
    added = design.added
    taken = sorted(name for name in design.places if name.startswith(f"{arguments.prefix}_"))
    if taken:
        fail(f"{len(taken)} cells of the release are named {arguments.prefix}_*, such as {taken[:3]}: "
             "give this ECO a prefix of its own")

    # Cones to build
    cells = {}
    sources = {}

    def source(net):
        """Tcl source word for a net of the new netlist"""
        if net in sources:
            return sources[net]
        if net is None or net.startswith("const"):
            return ["tie", 0 if net is None else int(net[5:])]
        leaf = design.new_hashes.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return ["tie", leaf[1]]
            if leaf[0] == "port":
                result = ["port", net]
            elif leaf[0] == "cell":
                result = ["new" if leaf[1] in added else "pin", leaf[1], leaf[2]]
            else:
                fail(f"net {net} of the new netlist has no driver")
            sources[net] = result
            return result
        value = design.new_hashes.of(net)
        if value in design.reusable and design.reusable[value][0] not in avoid:
            name, pin, _ = design.reusable[value]
            sources[net] = ["pin", name, pin]
            return sources[net]
        if net in proved_pairs and proved_pairs[net][0] not in avoid:
            sources[net] = ["pin", *proved_pairs[net]]
            return sources[net]
        name, pin = new.drivers[net]
        master, pins = new.instances[name]
        if BUFFER.match(master):
            sources[net] = source(pins["A"])
            return sources[net]
        cell = f"{arguments.prefix}_{len(cells)}"
        result = ["new", cell, pin]
        sources[net] = result
        cells[cell] = {"master": master, "inputs": {}}
        for input_pin, input_net in sorted(pins.items()):
            if not output_pin(master, input_pin):
                cells[cell]["inputs"][input_pin] = source(input_net)
        return result

    registers = {}
    for name in added:
        master, pins = new.instances[name]
        if master not in SCAN_TWIN:
            fail(f"added register {name} is a {master}, which has no scan twin")
        registers[name] = {"master": SCAN_TWIN[master], "inputs": {}}
    for name in added:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if not output_pin(master, pin) and pin not in CLOCK_PINS:
                registers[name]["inputs"][pin] = source(net)
    built = {net: source(net) for net in wanted}
    reconnects = []
    for inst, pin in (changed if only is None else only):
        if inst == "port":
            reconnects.append((["port", pin], source(pin)))
        else:
            reconnects.append((["pin", inst, pin], source(new.instances[inst][1][pin])))
    return {"cells": cells, "registers": registers, "reconnects": reconnects, "sources": sources,
            "changed": changed, "proved_pairs": proved_pairs, "built": built}


def patch(arguments):
    design = Design(arguments)
    new = design.new
    added = design.added
    found = cones(design, arguments)
    cells, registers, reconnects = found["cells"], found["registers"], found["reconnects"]
    sources, changed, proved_pairs = found["sources"], found["changed"], found["proved_pairs"]

    if len(cells) + len(added) > arguments.max_cells:
        fail(f"{len(cells)} gates and {len(added)} registers to add, more than {arguments.max_cells}: "
             "too large for an ECO, implement again from the frozen pins and outline")

    # Places: each new cell at the mean of what it connects to, relaxed
    places = {name: (x, y) for name, (_, x, y) in design.places.items()}
    neighbours = {name: [] for name in list(cells) + added}
    for name, cell in list(cells.items()) + list(registers.items()):
        for word in cell["inputs"].values():
            if word[0] in ("pin", "new"):
                neighbours[name].append(word[1])
                if word[1] in neighbours:
                    neighbours[word[1]].append(name)
    for target, word in reconnects:
        if word[0] in ("pin", "new") and word[1] in neighbours and target[0] == "pin":
            neighbours[word[1]].append(target[1])
    for name in added:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if output_pin(master, pin):
                neighbours[name].extend(load for load, _ in new.loads.get(net, []) if load in places)
    centre = (sum(x for x, _ in places.values()) / len(places), sum(y for _, y in places.values()) / len(places))
    estimate = {}
    for name in neighbours:
        known = [places[n] for n in neighbours[name] if n in places]
        estimate[name] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known)) if known else centre
    for _ in range(30):
        for name in neighbours:
            found = [places.get(n) or estimate.get(n) for n in neighbours[name]]
            found = [p for p in found if p]
            if found:
                estimate[name] = (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))

    # A new register takes the clock leaf and the chain place of a near
    # register on the same clock
    by_clock = {}
    for name in design.old_registers & design.new_registers:
        by_clock.setdefault(design.new_hashes.of(new.instances[name][1]["CLK"]), []).append(name)
    for name in added:
        clock = design.new_hashes.of(new.instances[name][1]["CLK"])
        if clock not in by_clock:
            fail(f"added register {name} is on a clock that no register of the release has")
        x, y = estimate[name]
        nearest = sorted(by_clock[clock], key=lambda other: math.hypot(places[other][0] - x, places[other][1] - y))
        registers[name]["neighbours"] = nearest[:400]

    # Edits for the layout session
    def word(items):
        return "[list " + " ".join(tcl_word(str(item)) for item in items) + "]"

    lines = ["# Generated by scripts/eco_patch.py: the changed cones as database edits",
             f"set leaving {word(design.removed)}"]
    for name, cell in cells.items():
        x, y = estimate[name]
        lines.append(f"eco_add_cell {tcl_word(name)} {cell['master']} {x:.0f} {y:.0f}")
    for name, register in registers.items():
        x, y = estimate[name]
        lines.append(f"eco_add_register {tcl_word(name)} {register['master']} {x:.0f} {y:.0f} "
                     f"{word(register['neighbours'])}")
    for name, cell in list(cells.items()) + list(registers.items()):
        for pin, value in cell["inputs"].items():
            lines.append(f"eco_connect {tcl_word(name)} {pin} {word(value)}")
    for target, value in reconnects:
        lines.append(f"eco_reconnect {word(target)} {word(value)}")
    for name in design.removed:
        lines.append(f"eco_remove_register {tcl_word(name)}")
    with open(arguments.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    masters = {}
    for cell in cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    summary = {
        "endpoints_compared": len(design.common),
        "endpoints_changed": len(changed),
        "registers_changed": sorted({p[0] for p in changed if p[0] != "port"}),
        "ports_changed": sorted(p[1] for p in changed if p[0] == "port"),
        "registers_added": added,
        "registers_removed": design.removed,
        "gates_added": len(cells),
        "gates_added_by_master": masters,
        "drivers_reused": len({tuple(v) for v in sources.values() if v[0] == "pin"}),
        "nets_reused_by_proof": len([n for n in sources if n in proved_pairs]),
    }
    with open(arguments.json, "w") as out:
        json.dump(summary, out, indent=1, sort_keys=True)
    print(f"eco patch: {len(changed)} endpoints changed, {len(added)} registers added, {len(design.removed)} removed, "
          f"{len(cells)} gates to add, {summary['drivers_reused']} drivers reused")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("compare", "patch"):
        command = commands.add_parser(name)
        command.add_argument("--old", required=True, help="netlist of the routed release's logic")
        command.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
        command.add_argument("--def", dest="def_path", required=True, help="routed DEF of the release")
    commands.choices["compare"].add_argument("--lib", required=True)
    commands.choices["compare"].add_argument("--out", required=True)
    commands.choices["compare"].add_argument("--exclude", help="compare points to leave out, one a line")
    commands.choices["compare"].add_argument("--proof", action="store_true",
                                             help="endpoints only, for a patched netlist that must equal the new one")
    commands.choices["patch"].add_argument("--points", required=True)
    commands.choices["patch"].add_argument("--open", required=True, help="compare points not proved equal, one a line")
    commands.choices["patch"].add_argument("--tcl", required=True)
    commands.choices["patch"].add_argument("--json", required=True)
    commands.choices["patch"].add_argument("--max-cells", type=int, default=3000)
    commands.choices["patch"].add_argument("--prefix", required=True, help="name prefix of this ECO's cells")
    arguments = parser.parse_args()
    {"compare": compare, "patch": patch}[arguments.command](arguments)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
