# Layout of record: the current RTL from synthesis in release 1.2's
# floorplan, with the spare cells put into the routed database (make spares).
# -D flow=build/flow_frozen reads that layout without the spares, -D
# flow=build/flow the layout from scratch; -D layout=NAME picks an earlier
# stage.
[vars]
flow = "build/flow_spares"
layout = "6_final"

[files]
synth = "build/synth/bangkok_bss.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"

# Release 1.9 against the routed layout of release 1.2
# The layout is built again from synthesis, so its cells, places, nets and
# clock tree are new. The chip sees the block through its ports, pins, pin
# order and outline. Those are release 1.2's, which every release since has
# kept (each release's frozen check held them to the release before), and
# release 1.2 rebuilds from its commit (make release-1.2).
[frozen]
start = "build/release_1.2/src/build/flow_frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.9 is laid out again from synthesis in the floorplan of releases 1.2 to 1.8, so only the block's boundary is kept"
