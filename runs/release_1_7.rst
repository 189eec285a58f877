Release 1.7: spare cells and a metal-only ECO stage
===================================================

Release 1.7 puts a spare-cell plan into the routed layout of release 1.6
without changing its function, signs it off at both grades, and tries the
metal-only ECO stage that will use it (specification, section Spare cells).
The RTL, the testbench and its twelve runs are release 1.5's and 1.6's.

Locks and base
--------------

The locked bench files, runs and both limits files equal their locked copies
(``signoff lock``: LOCK PASS). The project has no ``tb/pending``.

The base is release 1.6's routed layout, ``build/flow_frozen`` (release
1.5's layout built again from synthesis in release 1.4's floorplan, which
release 1.6 signed off at both grades unchanged). ``make check-same-layout``
holds its DEF to release 1.5's, rebuilt from commit a19cfc3, byte for byte.

Measure of the base (``make spare-measure``; committed excerpt
runs/release_1_7/base_measure.txt, map runs/release_1_7/base_density.png):

=========================================  ===============  ==========
item                                       um2              share
=========================================  ===============  ==========
rows (915, none under the SRAMs)           2,182,164
logic cells (45,348 with buffers, ties)    763,249          35.0%
fillers (118,502) and empty sites (0)      1,418,893        65.0%
free inside the units' boxes               862,945          54.7% of
                                                            their rows
free in the channels beside the SRAMs      327,922          97.5%
free in the other channels                 228,027          84.9%
=========================================  ===============  ==========

The units' boxes are the middle 90% of their named cells. The densest is the
tracker's (0.61 of its rows), then the search unit, rejoin count and
combiner (0.57 to 0.59); the densest 50 um tile holds 0.96. Every unit
that gets spares has free sites in its own box, from 21,214 um2 (buffer 1's
read side) up; the combiner's has 29,424 um2.

Choice: the spares go into the routed layout of release 1.6 by ECO, into
filler sites with every other cell locked. Two thirds of the rows are free
and every unit's box has room, so nothing called for a new implementation.

Spare cells in the layout
-------------------------

``make spares`` (scripts/spare_plan.py, then flow/spares.tcl on the routed
base; 13 s for the stage on 8 threads, 51 s with the plan and the GDS):

- The plan shares 36 groups over the units (specification, section Spare
  cells, Placement) and places each unit's share by k-means over its named
  cells.
- The stage takes the fillers out, locks every other cell, legalizes the
  groups (17 spares and 6 tie cells each, 828 cells) at their centres, and
  puts back with its name and place each filler whose sites stayed free:
  1,271 of 118,502 fillers gave way, and the gaps got new ones (prefix
  ``SPARE_FILL_``). The legalizer moved 52 cells over 12 rows (the most,
  133 um, a flop of the group at source 2's write side), and no spare lies
  more than 142 um from its group's centre.
- The 216 tie nets were routed on the routed database: 259 violations in
  the router's first pass, none after its fourth. To reach the new pins the
  router moved wires of 183 other nets (1,215 wire lines on Metal2, 222 on
  Metal3, 30 on Metal4, 18 on Metal1 and 2 on Metal5 in the DEF), 10 of them
  clock nets. The GDS shows one new Metal5 wire, 22.4 um long, with its two
  Via4 cuts; the grid is unchanged (``make check-held-layers`` on release
  1.6's GDS against the spares layout's, which fails on that wire as the
  held-layer check must).

``make check-spares``: 612 spares in 36 groups (11,627 um2), 216 tie cells
(1,568 um2), every spare output open, at most 8 loads on a tie cell. Largest
Manhattan distance from a logic cell to the nearest spare of each kind:

=======  =====  ===========  =======  =====  ===========
kind     cells  distance um  kind     cells  distance um
=======  =====  ===========  =======  =====  ===========
nand2    72     323.7        mux2     36     340.7
nor2     72     320.5        a21oi    36     339.1
and2     36     336.6        o21ai    36     319.7
or2      36     334.8        inv      72     325.7
xnor2    36     330.4        buf      72     338.2
sdfrbpq  108    327.0        any      612    309.2
=======  =====  ===========  =======  =====  ===========

The farthest cells lie in the west channel between source 0's and source
2's buffers (x 290 um) and at the SRAMs' tie cells along buffer 0's
channel.

Sign-off of the spares layout
-----------------------------

Whole sign-off of each grade on the working tree: ``so17a`` (115.2 MHz,
52 min 52 s) and ``so17_127b`` (126.72 MHz, 33 min 57 s, alone). Both ended
SIGNOFF OPEN, 30 passed each, open on the mutants and the goals (the rejoin
goal at both, the cell-area goal at 115.2 MHz). A first run at 126.72 MHz
(``so17_127a``), started beside ``so17a``, was killed by the kernel for
memory in its DRC step, with four sign-offs and a GDS comparison running at
once; everything it had finished had passed.

``[frozen]`` against release 1.6's routed DEF keeps ports, pins, pin order,
outline, netlist, logic, clock tree and placement: all 9 items pass, with
``except = ["spare_*"]`` for the 828 new cells (108 flops in logic and clock
tree). The fillers that gave way need no entry: the placement item does not
count fillers. Nothing is left out. Equivalence with the unchanged RTL's
synthesis (equiv) and with the RTL (rtl) pass, the bench passes 20 of 20
items, coverage is 99.1% of lines and 98.0% of branches, as in release 1.6,
and DRC, LVS, antennas and routing are clean. The scan chains are release
1.6's (the frozen netlist item; the spare flops are on none).

Against release 1.6 (its fresh-clone sign-off of 1e29c90):

===============================  ==================  ==================  ===================================
figure                           release 1.6         release 1.7         why
===============================  ==================  ==================  ===================================
setup, 115.2 / 126.72 MHz        +0.900 / +0.130 ns  +0.900 / +0.130 ns  no timed path through a spare
hold, both grades                +0.041 ns           +0.041 ns
recovery, 115.2 / 126.72 MHz     +2.647 / +1.877 ns  +2.647 / +1.877 ns
removal                          +0.261 ns           +0.261 ns
power, 115.2 / 126.72 MHz        27.72 / 30.49 mW    27.72 / 30.49 mW    the spares do not switch
IR drop, 115.2 / 126.72 MHz      0.036 / 0.040%      0.034 / 0.038%      not analysed
core_clk insertion / skew, slow  2.271 / 0.395 ns    2.272 / 0.395 ns    10 clock nets rerouted
other clocks' skew, slow         within limits       0.45 to 0.70 ns     the same trees
                                                     (sources), 0.08 ns
                                                     (ring)
Gray bus skew, worst             0.402 ns            0.402 ns
hold cells (own check)           385, 3,725 um2      385, 3,725 um2      none added
cell area                        763,271 um2         776,465 um2         spares 11,627 um2, tie cells
                                                                         1,568 um2
cell area without spares         763,271 um2         763,271 um2
utilization of the rows          35.0%               35.6%
logic cells                      36,772              36,772              spares given apart
===============================  ==================  ==================  ===================================

Slack by mode and corner, 115.2 MHz (scripts/slack_table.py on run
``so17a``):

======  ================  ========  ========  ========  ========  ============  ===========
mode    corner            setup     hold      recovery  removal   output_setup  output_hold
======  ================  ========  ========  ========  ========  ============  ===========
func    slow_1p08V_125C   +0.900    +0.139    +2.647    +0.800    +2.922        +0.461
func    typ_1p20V_25C     +2.438    +0.105    +4.883    +0.449    +3.390        +0.265
func    fast_1p32V_m40C   +2.721    +0.041    +6.161    +0.261    +3.650        +0.157
shift   slow_1p08V_125C   +1.899    +0.139    +31.963   none      +16.725       +0.461
shift   typ_1p20V_25C     +2.438    +0.105    +35.070   none      +17.570       +0.265
shift   fast_1p32V_m40C   +2.721    +0.041    +36.852   none      +18.038       +0.157
======  ================  ========  ========  ========  ========  ============  ===========

126.72 MHz (run ``so17_127b``):

======  ================  ========  ========  ========  ========  ============  ===========
mode    corner            setup     hold      recovery  removal   output_setup  output_hold
======  ================  ========  ========  ========  ========  ============  ===========
func    slow_1p08V_125C   +0.130    +0.139    +1.877    +0.800    +2.547        +0.461
func    typ_1p20V_25C     +2.438    +0.105    +4.113    +0.449    +3.015        +0.265
func    fast_1p32V_m40C   +2.721    +0.041    +5.391    +0.261    +3.275        +0.157
shift   slow_1p08V_125C   +1.899    +0.139    +31.963   none      +16.725       +0.461
shift   typ_1p20V_25C     +2.438    +0.105    +35.070   none      +17.570       +0.265
shift   fast_1p32V_m40C   +2.721    +0.041    +36.852   none      +18.038       +0.157
======  ================  ========  ========  ========  ========  ============  ===========

The mutant check drew anew and its proofs again ended undecided (0 proved):
23 of 30 caught with the extra run ``moves`` at each grade, the same
survivors as the pending rows list (0, 3, 5, 18, 19, 21 and 22; in control
logic 94, 98, 99 and 106). The 'tool:' rows stay.

ECO trial
---------

The patch (flow/patches/trial.txt) changes no function: the combiner's
``selected_valid`` register drives its two loads (an inverter and the next
scan flop's ``SCD``) through two spare inverters in series, where the T5 fix
would take its spares. ``make trial`` runs the stage (flow/spare_eco.tcl) on
the spares layout into ``build/flow_trial``: 11 s on 8 threads.

- Spares used: ``spare_g02_inv_1_0`` for the first inverter, 83.1 um from
  the change (the centre of the cells on ``selected_valid``, at 1385.0,
  315.6 um), and ``spare_g00_inv_1_0`` for the second, 98.0 um away. Each
  group has one ``inv_1``, so the second came from the next group.
- Nets routed again: 5 by the stage (``selected_valid``, the two new nets and
  the tie nets ``spare_g00_lo_2`` and ``spare_g02_lo_2`` that the two
  inputs left), on Metal2 to Metal4; the router also moved one neighbour,
  ``net9087``. The sign-off counts 6 nets rerouted, no cell added, removed,
  resized or moved.
- Layers whose shapes changed, read from the two GDS files (``make
  check-trial``, scripts/gds_layers.py): Metal1, Via1, Metal2, Via2, Metal3,
  Via3 and Metal4 (XOR 5.7 um2 on Metal4, 56.6 on Metal3). Via4, Metal5,
  TopVia1, TopMetal1 and every base layer (Activ, GatPoly, Cont, the wells
  and implants, the cells' boundaries) are unchanged: PASS.
- Sign-off (``make signoff-trial``: ``signoff/bangkok_bss_trial.toml`` and
  ``signoff/bangkok_bss_127mhz_trial.toml``, each with ``--only frozen,
  equiv, slack, corners, parasitics, clocks, electrical, placement, routing,
  antenna, drc, lvs`` and its own ``--out``; 36 min for both side by side):
  both SIGNOFF PARTIAL with all 12 checks passed. ``[frozen]`` against the
  spares layout keeps base_layers, ports, pins, pin order and outline, with
  Via4, Metal5, TopVia1 and TopMetal1 in ``layers``: 9 of 9 items pass.
  Setup +0.900 ns and +0.130 ns, hold +0.041 ns at both, the same slack
  tables as the spares layout.
- The stage fails on a bad input (``make check-trial-bad``): a gate of
  ``sg13g2_nand3_1``, which no group holds ("no free spare of its cell
  within 200 um of the change"), and the trial with a reach of 10 um; and
  the held-layer check fails on the spares GDS with one Metal5 square added.

The trial is not the layout of record.

T5 and the spares near it
-------------------------

``make t5-gates`` (runs/release_1_7/t5_gates.txt) synthesizes the RTL with
and without a scratch T5 change (tests/t5/t5_select.diff, not the design's
RTL). The combiner gains 22 cells and one register: 97 added and 75 removed
by kind, the added mostly ``o21ai`` (19), ``nor2`` (16), ``nor2b`` (13),
``a21oi`` (11), ``and4`` (9) and ``xnor2`` (8). Every other module came out
different as well, by -31 to +33 cells, since synthesis does not keep a
small change local; the combiner alone gains 24 cells, and 9 with relaxed
clocks. The per-kind counts are a resynthesis, not an ECO's gate list. The
scratch change leaves the one-bit case open for 37 outputs of run
``select``; carrying the provisional flag through the tracker's pending
changes would take about 16 registers more.

Free spares near the change (``handoff/bangkok_bss_spares.csv``, Manhattan
from 1385.0, 315.6 um):

======  ======  =========================================================
reach   spares  by kind
======  ======  =========================================================
100 um  29      groups g00, g02: 4 nand2, 4 nor2, 2 and2, 2 or2, 2 xnor2,
                2 mux2, 1 a21oi, 2 o21ai, 4 inv, 4 buf, 2 flops
200 um  51      g00, g02, g31: 6 nand2, 6 nor2, 3 each of and2, or2,
                xnor2, mux2, a21oi, o21ai, 6 inv, 6 buf, 9 flops
300 um  117     seven groups: 14 nand2, 14 nor2, 7 of each other gate,
                14 inv, 14 buf, 19 flops
======  ======  =========================================================

Within 200 um the 42 spare gates and 9 flops cover the scratch change's
+22 cells and one register in count, but not as synthesis mapped it (19
``o21ai`` against 3): mapped onto the spares' kinds (``nand2`` and ``nor2``
for the rest), it needs the groups within about 300 um. The fuller fix's
17 registers need the 19 flops within 300 um. This is a count, not a
mapped patch.

Release
-------

Release 1.7 is commit fcdeb61. In a fresh clone of it with an empty home,
``make signoff SIGNOFF_FLAGS=--record`` built releases 1.4 and 1.5 from
their commits, release 1.6's layout from synthesis in release 1.4's
floorplan (equal to release 1.5's, ``check-same-layout``), the spares
layout, the ECO trial and the views, ran both grades' whole sign-offs one
after the other and the project's own checks, in 118 min 1 s, and exited
with status 0 (the first whole run since the target's exit-status fix of
release 1.6). Both grades ended SIGNOFF OPEN, 29 checks passed each (the
record check is not applicable while it records), open on the mutants and
the goals; the own checks passed. The spares layout's DEF, the base's DEF,
the hand-off views and the layout picture equal the working tree's byte for
byte. The recorded
figures of runs/signoff.csv changed with the spares (cell area 776,465 um2,
wire length, and setup and power in their last digits), and the clone's
file is committed.

One ``signoff run --release`` of each configuration in that clone, beside
its ``make signoff``: ``bangkok_bss`` SIGNOFF FAIL on the mutant score
(22 of 30, the twelve runs alone) and the goals alone, 30 passed
(17 min 53 s); ``bangkok_bss_127mhz`` the same, 30 passed (22 min 37 s).

After the release commit, commit 91e50cb gave the spares and ECO stages one
shared end (flow/routed_final.tcl) and the plan the shared DEF reader: the
plan and both DEFs came out byte for byte as before. ``make own-checks-bad``
on the working tree then passed whole: every own check, the new ones with
them (check-spares, the ECO stage, the held layers, the SDC check's spare
case), fails on its bad input (13 min 58 s). A fresh-clone CI run of
fcdeb61 (``.ci/run``, empty home, unpinned, beside the release runs) took
13 min 45 s and exited 0, its mutant check 443 s.

Not run
-------

- A mapped ECO patch of the T5 change itself, which is the next release's.
- The spares layout's held layers against release 1.6's are not kept: the
  spares stage rerouted 183 nets and added one Metal5 wire. Only the ECO
  stage holds layers.
