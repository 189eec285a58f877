"""Gates of the ECO's base netlist against the routed netlist of the layout that the ECO edits"""

import argparse
import sys

import eco_patch


def fail(message):
    print(f"FAIL eco base: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist that the ECO takes as the layout's logic")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--scan-out", required=True, help="output port at the end of the scan chains, tied low in the base")
    parser.add_argument("--show", type=int, default=10, help="differing gates to list")
    arguments = parser.parse_args()

    for path in (arguments.base, arguments.layout, arguments.lib):
        try:
            open(path).close()
        except OSError as error:
            fail(f"can't read {path}: {error.strerror}")
    base = eco_patch.Netlist(arguments.base)
    layout = eco_patch.Netlist(arguments.layout)
    functions = eco_patch.read_functions(arguments.lib)
    if not functions:
        fail(f"no cell functions in {arguments.lib}")

    # Both netlists are simulated with the same random words on registers,
    # macros, clock gates and input ports, which keep their names in the layout
    base_values = eco_patch.Signatures(base, eco_patch.Hashes(base), functions)
    layout_values = eco_patch.Signatures(layout, eco_patch.Hashes(layout), functions)

    gates = [name for name, (master, _) in base.instances.items()
             if not eco_patch.is_cut(master) and master not in eco_patch.TIE]
    matched = 0
    scan_ends = []
    other_type = []
    differing = []
    for name in gates:
        if name not in layout.instances:
            continue
        base_master, base_pins = base.instances[name]
        layout_master, layout_pins = layout.instances[name]
        if eco_patch.base(base_master) != eco_patch.base(layout_master):
            other_type.append(f"{name} ({base_master} in the base, {layout_master} in the layout)")
            continue
        # The base ties the scan outputs low, as synthesis does
        if any(net is not None and net.split("[")[0] == arguments.scan_out and base.port_of(net) == "output"
               for net in base_pins.values()):
            scan_ends.append(name)
            continue
        matched += 1
        for pin, net in base_pins.items():
            if net is None or not eco_patch.output_pin(base_master, pin):
                continue
            layout_net = layout_pins.get(pin)
            if layout_net is None:
                differing.append(f"{name}/{pin} (unconnected in the layout)")
            elif base_values.of(net) != layout_values.of(layout_net):
                differing.append(f"{name}/{pin}")

    # Register, clock gate and macro inputs and output ports, but for the
    # layout's scan connections
    layout_points = eco_patch.endpoints(layout)
    points = 0
    differing_points = []
    for point, net in eco_patch.endpoints(base).items():
        if point[1] in ("SCD", "SCE") and point[0] != "port" and eco_patch.SEQUENTIAL.match(base.instances[point[0]][0]):
            continue
        if point[0] == "port" and point[1].split("[")[0] == arguments.scan_out:
            continue
        points += 1
        layout_net = layout_points.get(point)
        if point not in layout_points:
            differing_points.append(f"{point[0]}/{point[1]} (not in the layout)")
        elif (net is None) != (layout_net is None) or (net is not None and base_values.of(net) != layout_values.of(layout_net)):
            differing_points.append(f"{point[0]}/{point[1]}")

    print(f"eco base: {len(gates)} gates in {arguments.base}, {matched} of them in the layout by name and type, "
          f"{len(other_type)} by name with another type, {len(differing)} outputs computing another function; "
          f"{len(scan_ends)} drivers of {arguments.scan_out} left out")
    print(f"eco base: {points} register, clock gate and macro inputs and output ports, "
          f"{len(differing_points)} computing another function in the layout")
    for line in differing_points[:arguments.show]:
        print(f"  another function: {line}")
    for line in other_type[:arguments.show]:
        print(f"  other type: {line}")
    for line in differing[:arguments.show]:
        print(f"  another function: {line}")
    if matched == 0:
        fail("no gate of the base is in the layout")
    if other_type or differing or differing_points:
        fail(f"{len(differing)} gates compute another function in the layout, {len(other_type)} have another type "
             f"and {len(differing_points)} endpoints differ")
    print("eco base: every gate that the layout holds by name, and every endpoint, computes the same function")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
