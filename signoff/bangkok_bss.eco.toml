# Layout of record: release 1.8's ECO on release 1.7's routed layout (make
# eco). -D flow=build/release_1.7/src/build/flow_spares reads release 1.7's
# layout; -D layout=NAME picks an earlier stage.
[vars]
flow = "build/eco"
layout = "6_final"

[files]
synth = "build/synth/bangkok_bss.v"
def = "$flow/$layout.def"
gds = "$flow/$layout.gds"

# Release 1.8 against the routed layout of release 1.7
# The fix of review case T5 does not fit the spare cells (run record Release
# 1.8), so it is an ECO on the base layers that keeps every placed cell of
# release 1.7 in place: its new gates, registers and clock leaves go into
# free sites with every other cell locked, and only the touched nets are
# routed again. Ports, pins, outline and placement stay, and so does the
# clock tree bar the new registers and the leaf buffers added for them.
# Netlist and logic stay out, since the new cones are logic that release 1.7
# lacks. The exceptions below are the cells that the ECO adds to the tree or
# leaves without loads (make eco-frozen writes them).
[frozen]
start = "build/release_1.7/src/build/flow_spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Frozen exceptions, written by scripts/eco_counts.py (make eco-frozen)
except = [
  # added registers: new logic, hung on a leaf of their clock's tree
  "u_combiner.keepable1$_DFFE_PP0P_",
  "u_search.chosen_provisional$_DFFE_PP0P_",
  "u_tracker.entry_mark[0][0]$_DFFE_PP0P_",
  "u_tracker.entry_mark[0][1]$_DFFE_PP0P_",
  "u_tracker.entry_mark[0][2]$_DFFE_PP0P_",
  "u_tracker.entry_mark[0][3]$_DFFE_PP0P_",
  "u_tracker.entry_mark[1][0]$_DFFE_PP0P_",
  "u_tracker.entry_mark[1][1]$_DFFE_PP0P_",
  "u_tracker.entry_mark[1][2]$_DFFE_PP0P_",
  "u_tracker.entry_mark[1][3]$_DFFE_PP0P_",
  "u_tracker.entry_mark[2][0]$_DFFE_PP0P_",
  "u_tracker.entry_mark[2][1]$_DFFE_PP0P_",
  "u_tracker.entry_mark[2][2]$_DFFE_PP0P_",
  "u_tracker.entry_mark[2][3]$_DFFE_PP0P_",
  "u_tracker.entry_mark[3][0]$_DFFE_PP0P_",
  "u_tracker.entry_mark[3][1]$_DFFE_PP0P_",
  "u_tracker.entry_mark[3][2]$_DFFE_PP0P_",
  "u_tracker.entry_mark[3][3]$_DFFE_PP0P_",
  "u_tracker.entry_mark[4][0]$_DFFE_PP0P_",
  "u_tracker.entry_mark[4][1]$_DFFE_PP0P_",
  "u_tracker.entry_mark[4][2]$_DFFE_PP0P_",
  "u_tracker.entry_mark[4][3]$_DFFE_PP0P_",
  "u_tracker.entry_mark[5][0]$_DFFE_PP0P_",
  "u_tracker.entry_mark[5][1]$_DFFE_PP0P_",
  "u_tracker.entry_mark[5][2]$_DFFE_PP0P_",
  "u_tracker.entry_mark[5][3]$_DFFE_PP0P_",
  "u_tracker.entry_mark[6][0]$_DFFE_PP0P_",
  "u_tracker.entry_mark[6][1]$_DFFE_PP0P_",
  "u_tracker.entry_mark[6][2]$_DFFE_PP0P_",
  "u_tracker.entry_mark[6][3]$_DFFE_PP0P_",
  "u_tracker.issued_provisional[0]$_DFF_PP0_",
  "u_tracker.issued_provisional[1]$_DFF_PP0_",
  "u_tracker.issued_provisional[2]$_DFF_PP0_",
  "u_tracker.issued_provisional[3]$_DFF_PP0_",
  "u_tracker.provisional[0]$_DFFE_PP0P_",
  "u_tracker.provisional[1]$_DFFE_PP0P_",
  "u_tracker.provisional[2]$_DFFE_PP0P_",
  "u_tracker.provisional[3]$_DFFE_PP0P_",
  # added clock leaves: copies of a near leaf buffer, where no near leaf had room
  "eco18_clkbuf_0",
  "eco18_clkbuf_1",
  "eco18_clkbuf_2",
  "eco18_clkbuf_3",
  "eco18_clkbuf_4",
  "eco18_clkbuf_5",
  "eco18_clkbuf_6",
  "eco18_clkbuf_7",
  # removed gates: the old cones of changed registers, left without loads
  "_50793_",
  "_50795_",
  "_50796_",
  "_50798_",
  "_50800_",
  "_50801_",
  "_50803_",
  "_50805_",
  "_50806_",
  "_50807_",
  "_50808_",
  "_50810_",
  "_51238_",
  "_51239_",
  "_51240_",
  "_51241_",
  "_51242_",
  "_51265_",
  "_51266_",
  "_51268_",
  "_51269_",
  "_51270_",
  "_51292_",
  "_51293_",
  "_51294_",
  "_51297_",
  "_51298_",
  "_51299_",
  "_51300_",
  "_51301_",
  "_51302_",
  "_51303_",
  "_51304_",
  "_51305_",
  "_51306_",
  "_51307_",
  "_51308_",
  "_51309_",
  "_51310_",
  "_51311_",
  "_51312_",
  "_51313_",
  "_51314_",
  "_51315_",
  "_51316_",
  "_51317_",
  "_51318_",
  "_51319_",
  "_51320_",
  "_51321_",
  "_51322_",
  "_51323_",
  "_51324_",
  "_51325_",
  "_51326_",
  "_51327_",
  "_51328_",
  "_51329_",
  "_51330_",
  "_51331_",
  "_51332_",
  "_51333_",
  "_51334_",
  "_51335_",
  "_51336_",
  "_51338_",
  "_51340_",
  "fanout10512",
  "rebuffer3978",
  "rebuffer3979",
  "rebuffer3980",
  "remap9527",
]
# End of frozen exceptions
reason = "release 1.8 fixes review case T5 by an ECO on release 1.7's routed layout that keeps every placed cell in place"
