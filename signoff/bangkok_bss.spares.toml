# Layout of record: release 1.6's routed layout with the spare cells
# (specification, section Spare cells). -D flow=build/flow_frozen reads
# release 1.6's layout without them, -D flow=build/flow the layout from
# scratch; -D layout=NAME picks an earlier stage.
[vars]
flow = "build/flow_spares"
layout = "6_final"

[files]
synth = "build/synth/bangkok_bss.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"

# The spares went into free sites of release 1.6's routed layout with every
# other cell locked, and only their tie nets were added (run record Release
# 1.7). The start is that layout (make check-same-layout holds it byte for
# byte to release 1.5's, which release 1.6 signed off). The router moved
# some wires of other nets on Metal2 and Metal3 to reach the new pins, so
# routing is not kept; the layers are the ECO stage's to hold.
[frozen]
start = "build/flow_frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "logic", "clock_tree", "placement"]
# The spare gates, flops and tie cells (spare_*) and their tie nets are new;
# every other cell keeps its name, place and connections.
except = ["spare_*"]
reason = "release 1.7 adds spare cells, tie cells and tie nets to release 1.6's routed layout and changes no function"
