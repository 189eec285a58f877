# Trial of the metal-only ECO stage: two spare inverters in series on the
# combiner's selected_valid, on the layout of record with its spares (run
# record Release 1.7, section ECO trial). Not the layout of record.
[vars]
flow = "build/flow_trial"
layout = "6_final"

[files]
synth = "build/synth/bangkok_bss.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"

# A metal-only change: the same cells in the same places, fill too, and the
# layers that carry the grid (Via4, Metal5, TopVia1 and TopMetal1) as they
# were. The logic, netlist and clock tree are left out, since the trial
# connects two spares; equivalence with the RTL stands for them.
[frozen]
start = "build/flow_spares/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "the ECO stage may change Metal1 to Metal4 and Via1 to Via3 alone, on the spares layout of record"
