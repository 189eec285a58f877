Release 1.8: the fix of review case T5
======================================

Release 1.8 closes review case T5 (design review, third round): in select
mode a provisional source is no longer sent while a confirmed source is
combined, and the output takes a confirmation at the window's effect index
(specification, sections Output and Combining). The change was meant for a
metal-only ECO on release 1.7's spare cells. It does not fit them, so it
was made as an ECO on the base layers that keeps every placed cell of
release 1.7 in place, and it is signed off at both grades below.

The run that fails first
------------------------

Run ``select`` got its new expectations, from the model with the new select
rule, before any change of the RTL (commits 2f80084 and 5f47299). The
bench's mismatch counts, from a copy of the bench that prints every
mismatch:

========================  ===================  ===================  =======
part of ``select``        release 1.7's RTL    scratch RTL (flag    release
                                               clears at the        1.8
                                               window's result)
========================  ===================  ===================  =======
T5, one bit off           234 (3,038-3,271)    37 (3,235-3,271)     0
false short peak          290 (5,478-5,767)    44 (5,724-5,767)     0
MODE writes and a stop    13 and 116           8                    0
core reset                167                  39                   0
hysteresis, last part     0                    0                    0
total                     820                  128                  0
========================  ===================  ===================  =======

The scratch RTL is release 1.7's ``tests/t5/t5_select.diff``, which takes
the search unit's flag; every one of its 128 mismatches lies between a
window's result and its effect index, the stretch that only the flag
carried through the tracker's pending changes covers. The test plan
(section Parts for the select rule) gives each part. With release 1.8's
RTL all thirteen runs pass (``make bench``).

Review
------

A review of the specification change and the RTL diff, against the cases of
the change and the earlier rounds, found two serious findings and five minor
ones (design review, eighth round). Both serious ones are fixed: the model
and the cases had not been made again when it read the change (Z1), and the
specification's early apply of pending changes did not match the tracker's
(Z2, now sections Pacing and Output). The model's early join was corrected
with it; the cases made again are unchanged.

The change
----------

Cells by unit, release 1.7's RTL against release 1.8's, each synthesized
with its units kept apart (``make cells-by-unit``): the tracker gains 149
cells and 36 registers (28 marks in the seven pending entries, the four
output flags and their copy for the combiner), the search unit 34 and one
register, the combiner 23 and one. The other units move by -20 to +10 cells
with synthesis alone. The flat synthesis has 38,354 cells, 6,434 of them
registers (release 1.7: 38,012 and 6,396).

The spares
----------

``make spare-fit`` takes the changed cones against release 1.7's layout,
maps them onto the spare kinds alone, proves the mapping and the patched
layout's logic equal to the new synthesis (eqcheck, 15,431 endpoints), and
gives each gate and register the free spare of its kind nearest its own
connections (runs/release_1_8/spare_fit.txt; the method and the scratch
change's trial in the run record "Spare fit of the T5 change"). The six
changed endpoints and 38 new registers come to 227 gates in synthesis's
kinds and 263 to 428 in the spares' kinds. The smallest mapping needs:

===========  ======  ===========  ============  ============
kind         needed  in the       within        within
                     layout       200 um        300 um
===========  ======  ===========  ============  ============
a21oi        56      36           12            15
o21ai        58      36           11            13
nand2        74      72           20            30
nor2         19      72           17            28
inv_1        29      36           11            13
mux2         13      36           4             8
and2, or2    8, 6    36, 36       7, 6          13, 8
flops        38      108          30            38
===========  ======  ===========  ============  ============

Three kinds need more spares than the whole layout holds, and 21 of the 183
nets that the patch touches have wire on Via4 or Metal5, which the stage
would route again below Metal5. Even the scratch change, 44 spares, did not
fit at 200 um, and at 500 um its stage run routed clean but missed setup by
2.19 ns through a chain of 13 spares on about 2 mm of wire and changed
Metal5. So the fix is an ECO on the base layers, as release 1.3's and 1.4's
were.

The ECO
-------

``make eco`` on release 1.7's routed layout, rebuilt from its commit
(``make release-1.7``): the compare (eqcheck, one round) finds six changed
endpoints and 38 new registers, the patch rebuilds their cones from the new
synthesis with 178 drivers of the layout reused, and the stage places the
new cells into free sites with every other cell locked, routes the touched
nets again and repairs. From the compare to the routed layout it took
2 min 4 s, and its DEF came out byte for byte the same in three runs (two
working trees, and one after the spare-fit work was merged).

=================================  =======================================
item                               count
=================================  =======================================
cells added                        434: 227 gates, 38 registers, 8 clock
                                   leaf buffers, 94 hold buffers, 37
                                   fanout buffers, 30 tie cells
cells removed                      72, the old cones left without loads
cells moved or resized             0
nets routed again                  923
=================================  =======================================

A new register takes a clock leaf near it with room under the fanout limit
of 8. Near the tracker no leaf had room (the first run put 37 registers on
full leaves, up to 17 loads each, and failed the fanout check), so the stage
now copies the nearest leaf's buffer onto that buffer's input net beside the
register; 8 such leaves carry the 38 registers at the tree's own depth. Each
new register joins the scan chain of its nearest register on the same clock,
ahead of it. The stage's repair found 32 nets over the fanout limit after
the patch and buffered them (37 buffers), and padded 109 endpoints that met
hold by too little (94 hold buffers); the worst hold slack rose from +0.041
to +0.064 ns with them.

``[frozen]`` against release 1.7's routed layout keeps ports, pins, pin
order, outline, placement and the clock tree, with the 38 added registers,
the 8 added leaves and the 72 removed gates excepted (``make eco-frozen``;
``check-frozen`` fails when they are not this ECO's). Netlist and logic are
not kept, since the new cones are logic that release 1.7 lacks; the
sign-off's equivalence check holds the routed netlist to the new RTL.

Layers
------

``make check-held-layers`` on the GDS files of release 1.7 and 1.8
(runs/release_1_8/gds_layers.txt, 410 s): every layer from the wells and
Activ up to Metal5 and Via4 changed; TopVia1 and TopMetal1, the grid, are
unchanged. The check fails, as it must for this ECO, on Via4 (XOR 22 um2)
and Metal5 (XOR 2,989 um2, signal wires of the touched nets). A chip takes
release 1.8 as a new base: every mask up to Metal5.

No spare was used. All 612 spares and their 216 tie cells are in release
1.7's places, and ``handoff/bangkok_bss_spares.csv`` lists each as free.

Sign-off
--------

Both grades' whole sign-offs of the working tree (runs ``so18b`` at
115.2 MHz and ``so18_127b`` at 126.72 MHz, side by side, 49 and 38 min): 29
checks passed each, open on the mutant score and the goals as in release
1.7, and ``record`` failed only on the excepted endpoints (13,838 against
the recorded 13,762, two more for each of the 38 new registers), which the
release's fresh-clone run records. ``[frozen]``
passes 7 of 7, ``equiv`` holds the routed netlist to the new RTL, the
bench passes 20 of 20 items (13 runs), coverage is 99.1% of lines and 98.0%
of branches as before, and DRC, LVS, antennas and routing are clean.

Slack by mode and corner, 115.2 MHz (run ``so18b``; release 1.7 in
runs/release_1_7.rst):

======  ================  ========  ========  ========  ========  ============  ===========
mode    corner            setup     hold      recovery  removal   output_setup  output_hold
======  ================  ========  ========  ========  ========  ============  ===========
func    slow_1p08V_125C   +0.899    +0.218    +2.642    +0.800    +2.922        +0.461
func    typ_1p20V_25C     +2.438    +0.140    +4.883    +0.448    +3.390        +0.265
func    fast_1p32V_m40C   +2.721    +0.064    +6.161    +0.261    +3.650        +0.157
shift   slow_1p08V_125C   +1.899    +0.218    +31.960   none      +16.715       +0.461
shift   typ_1p20V_25C     +2.438    +0.140    +35.069   none      +17.565       +0.265
shift   fast_1p32V_m40C   +2.721    +0.064    +36.851   none      +18.035       +0.157
======  ================  ========  ========  ========  ========  ============  ===========

126.72 MHz (run ``so18_127b``):

======  ================  ========  ========  ========  ========  ============  ===========
mode    corner            setup     hold      recovery  removal   output_setup  output_hold
======  ================  ========  ========  ========  ========  ============  ===========
func    slow_1p08V_125C   +0.129    +0.218    +1.872    +0.800    +2.547        +0.461
func    typ_1p20V_25C     +2.438    +0.140    +4.113    +0.448    +3.015        +0.265
func    fast_1p32V_m40C   +2.721    +0.064    +5.391    +0.261    +3.275        +0.157
shift   slow_1p08V_125C   +1.899    +0.218    +31.960   none      +16.715       +0.461
shift   typ_1p20V_25C     +2.438    +0.140    +35.069   none      +17.565       +0.265
shift   fast_1p32V_m40C   +2.721    +0.064    +36.851   none      +18.035       +0.157
======  ================  ========  ========  ========  ========  ============  ===========

Each figure against release 1.7, with its cause:

===============================  ==================  ==================  ==========================================
figure                           release 1.7         release 1.8         cause
===============================  ==================  ==================  ==========================================
setup, 115.2 / 126.72 MHz        +0.900 / +0.130 ns  +0.899 / +0.129 ns  the same path (SRAM 2's read into
                                                                         ``u_buffer2.read_data[7]``); the new
                                                                         leaves load the clock trunk by 0.3 to
                                                                         0.5 fF, and the read clock's gate by
                                                                         0.3 fF of rerouted wire, which delays
                                                                         the SRAM's clock about 1 ps more than
                                                                         the register's
hold, worst (fast)               +0.041 ns           +0.064 ns           the same path (``u_buffer0.address_q[2]``
                                                                         into SRAM 0's address); the ECO's repair
                                                                         put a hold buffer on it (``hold10738``,
                                                                         +24 ps) among its 94
recovery, 115.2 / 126.72 MHz     +2.647 / +1.877 ns  +2.642 / +1.872 ns  the core reset's tree drives 38 more
                                                                         flops
removal                          +0.261 ns           +0.261 ns
core_clk insertion / skew, slow  2.272 / 0.395 ns    2.282 / 0.410 ns    38 more sinks on 8 new leaves and the
                                                                         trunk's extra load; the latest sinks
                                                                         move by a few ps, the earliest stay
                                                                         (own check, 6,046 sinks)
Gray bus skew, worst             0.402 ns            0.403 ns
power, 115.2 / 126.72 MHz        27.72 / 30.49 mW    28.04 / 30.84 mW    the tracker's 36 new registers clocked
                                                                         every cycle (+0.17 mW) and the clock
                                                                         network's new leaves and pins
                                                                         (+0.14 mW), by ``make power-groups``
IR drop, 115.2 / 126.72 MHz      0.034 / 0.038%      0.034 / 0.038%      the same worst point
hold cells (own check)           385, 3,725 um2      479, 4,407 um2      the ECO's 94 hold buffers
cell area                        776,465 um2         781,585 um2         the ECO's 434 cells, 5,120 um2
wire length                      2,223,470 um        2,264,230 um        923 nets routed again
===============================  ==================  ==================  ==========================================

The mutant check drew as in release 1.7 (the same 30 mutants and
survivors): 23 of 30 over all modules, 22 by the twelve runs, 16 of 20 in
control logic; its proofs again end undecided, 0 proved, at both grades, so
the two rows of ``signoff/pending`` whose reason starts with "tool:" stay.

The project's own checks passed on the working tree (``make own-checks
POWER_RUN=build/so18b``, 8 min 21 s): floorplan and scan chains (13 chains,
the 38 new registers among them), the frozen exceptions, the ECO's base
against release 1.7's layout, clocks, layout, feed points, views, ring
reads, hold cells, power groups and the scan and reset simulations.

Release
-------

Release 1.8 is commit 91262e2. In a fresh clone of it with an empty home,
``make signoff SIGNOFF_FLAGS=--record`` built release 1.7's layout from its
commit (with the releases that it rebuilds in turn), the ECO and the views,
and ran both grades' whole sign-offs one after the other, in 99 min 46 s.
Both grades ended SIGNOFF OPEN, 29 checks passed each (the record check is
not applicable while it records), open on the mutants and the goals, with
the figures and slack tables of the working tree's runs. The ECO's DEF and
every hand-off view equal the working tree's byte for byte. The recorded
figures of runs/signoff.csv changed with the fix (cell area 781,585 um2,
hold +0.064 ns, power, wire length and the excepted endpoints), and the
clone's file is committed.

The target then exited with status 2: of the project's own checks,
``check-layout`` and ``check-views`` could not read release 1.4's
floorplan, which the Makefile looked for at a path that only the working
tree held (its build of release 1.4 from earlier releases), not in release
1.7's own build where a fresh clone has it. Commit 6d0e4b7 points them
there. In the same clone at 6d0e4b7, ``make own-checks`` (empty home)
passed whole in 8 min 46 s: it first ran the ECO again, since an aborted
earlier try had touched its base check's marker, and the ECO's DEF came out
byte for byte as before.

One ``signoff run --release`` of each configuration in that clone:
``bangkok_bss`` SIGNOFF FAIL on the mutant score (22 of 30, the twelve runs
alone) and the goals alone, 30 passed (15 min 51 s);
``bangkok_bss_127mhz`` the same, 30 passed (13 min 49 s). A first ``--release`` run of the 115.2 MHz
configuration, started while the recording run was still under way, also
failed the record check on the excepted endpoints (13,838 against the
13,762 of release 1.7), and was run again once the figures were recorded.

A fresh-clone CI run of the release commit (``.ci/run``, empty home, beside
the release runs) took 12 min 22 s and exited 0, its mutant check 361 s.

Not run
-------

- A metal-only ECO of the fix: it does not fit the spares (above).
- The stage's hold padding and fanout buffers were not tried without the
  repair, so the share of them that the patch alone needs is not known.
- The new registers' scan order was read from the stage's log and the
  sign-off's scan checks, not traced by hand.
