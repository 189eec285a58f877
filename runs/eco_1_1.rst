Release 1.1 on the layout of release 1.0
========================================

Release 1.1 changes two units. The search hands the reference over to a
searching or acquiring source when no tracked source is left, keeps the
base of its datings in one register per source (``lead_base``) in place of
the two precomputed forms of e(i), and follows a stopped reference through
its frozen lead. The tracker takes the hand-over and applies pending joins at
once when no combined source is left (``skip`` and ``early``). The ports of
the block do not change, so the chip expects the pins, their order on each
edge and the outline of release 1.0.

The start is the routed layout of release 1.0, built again from its own
commit by ``make release-1.0`` (git archive of f1b52b2 into
``build/release_1.0/src``, then that tree's ``make final``). Its synthesized
netlist, routed DEF, final netlist and scan chain report were byte for byte
those of a separate build of the same commit.

Method
------

No tool here computes a functional patch, so we wrote one. The new RTL is
synthesized by the project's own script with the release's settings
(registers keep their names). Both netlists are then written with every
register, clock gate and macro cut out, so that each register input, macro
input and output port is a compare point with the same name on both sides.
A first idea was to hash each input cone structurally. It does not work
here: synthesis maps the whole flat design anew, and our temporary test
change (one register added in the tracker, four removed) left 4,905 of
20,106 endpoints with a different structure, down to the source ports'
reset muxes. So the points are compared by the equivalence checker instead,
in rounds: the points it finds different are taken out and it runs again
until what is left passes, so every point that is kept has been proved. Each
net of the new netlist whose values under random leaves equal those of a
gate that survives in the routed database is a compare point too, and a
proved one may be reused.

For each point that differs, the patch takes the cone from the new netlist,
gate by gate, down to registers, ports, macros and any gate of the release
that is proved or structurally equal. New registers get their scan twin,
the clock leaf of a near register of the same clock that has room under the
fanout limit of 8, and the place just ahead of that register in its scan
chain. Removed registers hand their scan input on to the next flop of the
chain, and every gate left without loads goes, back to the registers. In the
routed database the fillers go, every cell of the release is locked, the new
cells are legalized into free sites beside their logic, the wires of every
net whose pins changed are destroyed, and global and detailed routing run
incrementally. The ECO stage of the flow (``flow/eco.tcl``) then repairs
timing and hold with the release's cells still locked, and writes the final
views.

We chose this over swapping a whole resynthesized unit in. Synthesis
flattens the design, so only registers carry their unit's name and the
gates of a unit cannot be told from the rest. A swap would also remove and
place again every cell of the search and tracker, which hold 2,295 of the
5,850 registers, and with them their clock leaves and the scan chains, which
run by place across the units. The cone method touches only logic whose
function changed, and the proof says which that is.

The patch
---------

Runs: ``make eco`` and ``make eco ECO_MAX_CELLS=8000 ECO=build/eco_large``
on the worktree with the RTL patch of release 1.1 applied to commit 88959a8
(uncommitted), in that worktree's build. Both gave the same points and
patch; the rounds below are the second run's (the first took 5).

====================================  =========================================
item                                  value
====================================  =========================================
compare points (common to both)       13,987
points that differ                    818: search 511, tracker 255, the four
                                      buffers' read address 44, read arbiters 8
compare rounds                        4 (1,024, 724 and 83 differences, then a
                                      pass), about 3 s each
candidate nets for reuse              12,254, of which 1,013 differ
registers added / removed             78 / 126
gates to add                          5,789 (a22oi 1,030, nand2 757, inv 703,
                                      o21ai 682, nor2 471 and others)
drivers of the release reused         2,165 (445 of them by proof)
====================================  =========================================

The registers that differ are those the RTL patch names: the search's
``offset``, ``expected``, ``delta``, ``head``, ``lead``, ``date_head``,
``state`` and the stream and move registers, and the tracker's ``position``,
``n``, ``entry_action``, counters and ``issued`` registers. The buffers' read
addresses differ because the tracker's send condition takes ``skip``,
``early`` and the hand-over.

5,789 gates and 78 registers are about a fifth of the 30,802 logic cells of
release 1.0, and over the ECO's limit of 3,000 cells (``ECO_MAX_CELLS``,
about a tenth). An estimate that also reuses gates of the release through an
added inverter where a net is proved to be the complement of one gave 4,469
gates and 596 inverters, which is still over the limit; it was measured by
a script of ours and is not in the flow.

We ran the ECO past its limit once to see what it gives (``make eco
ECO_MAX_CELLS=8000 ECO=build/eco_large``). The edits removed 4,383 cells and
added 5,993, 8,304 nets were routed again, and 20 of the 78 new registers
found no clock leaf with room near them, so they went on full leaves.
Before repair, the ECO stage read setup at -0.24 ns and hold at -0.32 ns.
The repair found 158 nets over their fanout limit, because the patch hangs
all the loads of a synthesized buffer tree on its driver, inserted 330
buffers and 105 hold
cells, and ended at -4.85 ns setup (TNS -687 ns). The sign-off read the
same (``--only slack,electrical -D flow=build/eco_large --out
build/signoff_eco_large_timing``):

::

  FAIL  electrical   13 of 19 items passed, 103 s
        fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_leaf_224_core_clk_centre/X 15 (at most 8), ...
  FAIL  slack        38 of 39 items passed, 104 s
        fail setup/func/slow_1p08V_125C: -5.2057 ns (at least 0), u_tracker.head[1]$_DFFE_PP0P_/Q to
        u_tracker.position[41]$_DFFE_PP0P_/D; 564 of 12051 endpoints miss, by 936.7 ns in all

We did not chase this further: the patch is too large for an ECO, and its
new logic would have to be placed and its leaves rebuilt, which is what the
flow from synthesis does anyway.

Release 1.1 from synthesis in the floorplan of 1.0
--------------------------------------------------

So release 1.1 is built from synthesis with the release's own stages, in
the outline, SRAM places, keep-out and pins of release 1.0: ``make frozen``
runs the Makefile's stages in ``build/flow_frozen`` with ``FLOORPLAN_FROM``
set to the release's flow folder, which copies its generated floorplan, pin
and JSON files in place of ``flow/floorplan.py``. The Makefile's ``LAYOUT``
names that folder as the layout of record, and the GDS, the views and our
own checks read it. The stages from scratch in ``build/flow`` stay for CI,
and the ECO stays for a later change within its limit.

The sign-off's frozen check compares the result with the routed DEF of
release 1.0 and keeps the pins, their order and the outline. The clock trees
and the placement are built anew, so ``clock_tree`` and ``placement`` are
left out of ``keep``, as the configuration says.

Results
-------

Development runs on the worktree above (RTL patch applied, uncommitted),
each ``signoff run signoff/bangkok_bss.toml --only ... --out ...`` with its
own folder, and one whole run below. None of them is a run of record.

::

  --only frozen,equiv,rtl,structure --out build/signoff_eco_logic
  PASS  structure    6 of 6 items passed, 25 s
  PASS  equiv        6 of 6 items passed, 46 s
  PASS  frozen       3 of 3 items passed, 92 s
  PASS  rtl          6 of 6 items passed, 110 s

  --only slack,electrical,clocks --out build/signoff_eco_timing
  PASS  electrical   19 of 19 items passed, 120 s
  PASS  slack        39 of 39 items passed, 120 s
  PASS  clocks       40 of 40 items passed, 239 s
  figures: period_ns=8.68 setup_slack_ns=1.0895 hold_slack_ns=0.13204

The equivalence check proved 5,806 registers' next states, 26 outputs and
2,496 macro inputs of the final netlist against the new synthesized netlist
(``files.synth``), and the RTL check the same against the RTL.

Release 1.0 is read from ``build/release_1.0`` by the same commands with
``-D flow=build/release_1.0/src/build/flow``; its slack figures equal those
of the release sign-off (runs/release_signoff.rst) to the last digit.

=====================================  ============  ============
item (worst, ns unless named)          release 1.0   release 1.1
=====================================  ============  ============
setup, func, slow                      +0.941        +1.089
setup, func, typical                   +2.488        +2.393
setup, func, fast                      +2.761        +2.718
setup, shift, slow                     +1.971        +1.811
hold, func and shift, slow             +0.336        +0.355
hold, func and shift, typical          +0.212        +0.219
hold, func and shift, fast             +0.125        +0.132
electrical, clocks                     pass          pass
hold cells (scripts/hold_buffers.py)   2,142         1,505
hold cell area                         16,732 um2    11,808 um2
hold cells on SRAM port A              276           287
power (workload, typical)              29.92 mW      29.59 mW
logic cells of synthesis               30,802        32,138
cell area (placement check)            678,720 um2   683,680 um2
wire length                            1,855,100 um  1,885,200 um
=====================================  ============  ============

Power is the sign-off's power check alone (``--only power``) on each
layout, with the bench's workload on the final netlist; 1.0's figure equals
the release sign-off's. Cell area and wire length are the figures of
``--only placement,routing,antenna --out build/signoff_eco_layout`` for
1.1, where all three checks passed, and of the release sign-off for 1.0.
The hold cells on other pins than the SRAMs', most of them scan inputs, fell
from 1,793 to 1,210.

``make own-checks`` passed on the layout of record: the floorplan and scan
check on the stages from scratch and on ``build/flow_frozen`` (52.31% in
1.0's core), the clock check (core_clk insertion 2.093 ns and skew 0.526 ns
at the slow corner), the layout, feed point, LEF, Liberty and SDC checks on
views written from it, the ring reads, scan-sim (13 chains of
``build/flow_frozen/6_final.v``) and reset-sim. ``make own-checks-bad``
failed each check on its spoilt input, as it must. The new ``check-frozen``
(the exceptions in the configuration against the ECO's own count) belongs to
an ECO layout of record, so it ran only on the small change below, where
``make check-frozen-bad`` showed it failing on a configuration without one
exception and on a missing DEF. The flow from scratch sizes a larger
outline for the new netlist (die 2,237.28 x 1,602.72 um against 1.0's
2,229.12 x 1,598.94 um), which is why 1.1 is not simply built from scratch.

One ``make signoff SIGNOFF_OUT=build/signoff_whole_dev`` on the worktree,
as a development run (36 min, most of it in DRC), ended:

::

  FAIL  rebuilt      0 of 6 items passed, 0 s
        fail handoff/bangkok_bss.lef: differs from build/views/handoff/bangkok_bss.lef
  OPEN  mutants      0 of 2 items passed, 634 s
        fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent); ...
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); ...
  PASS  drc          3 of 3 items passed, 1914 s
  FAIL  record       15 of 17 items passed, 0 s
        fail excepted_endpoints: 12548, recorded as 12644 (within 0.02)
        fail synth_cells: 33520, recorded as 32077 (within 642)
  SIGNOFF FAIL bangkok_bss (not signed off): 29 passed; failed: rebuilt, record; open: mutants; not applicable: levels, faults

and the own checks passed. The 29 checks that passed include DRC, LVS, IR
drop, the bench, gate-level runs, coverage and crossings. rebuilt fails
because the committed hand-off views are still 1.0's (``make handoff`` copies
the new ones in), and record because runs/signoff.csv holds 1.0's figures
(a whole run with ``SIGNOFF_FLAGS=--record`` renews it). The mutant draw
moved with the new RTL: 20 of 30 over all modules and 13 of 20 in control
logic, where 1.0 had 23 and 16; the control figure is now under its bar of
14, and the pending entry still speaks of 1.0's draw.

The frozen check's own figures against release 1.0: 8,812 cells added,
7,957 removed, 20,463 resized, 32,461 moved and 45,001 nets routed again.
Our own count from the two DEFs (``scripts/eco_counts.py``, fill aside)
gives 8,814, 7,957, 20,463, 32,463 and 41,592; the two differ in how they
count a net and two cells at the die's edge, which we did not trace.

Run of record
-------------

The figures above are development runs on the first form of the 1.1 RTL.
The RTL then changed twice (commits 1142f0e and de701ec). ``make eco`` on
the final RTL (commit aa29255, in the working tree's build) stopped at the
same point with the same figure: ``FAIL eco patch: 5789 gates and 78
registers to add, more than 3000``, after four compare rounds on 13,987
points. The layout of record is therefore again the build in 1.0's floorplan,
and its whole sign-off from a fresh clone of aa29255 is the record "Release
1.1 sign-off". Its before-and-after figures:

=====================================  ============  ============
item (worst, ns unless named)          release 1.0   release 1.1
=====================================  ============  ============
setup, func, slow                      +0.941        +0.868
setup, func, typical                   +2.488        +2.514
setup, func, fast                      +2.761        +2.780
setup, shift, slow                     +1.971        +2.007
hold, func, slow                       +0.336        +0.353
hold, func, typical                    +0.212        +0.237
hold, func, fast                       +0.125        +0.123
hold cells (scripts/hold_buffers.py)   2,142         2,002
hold cell area                         16,732 um2    15,823 um2
hold cells on SRAM port A              276           292
power (workload, typical)              29.92 mW      29.81 mW
logic cells of synthesis               30,802        33,660
cell area (placement check)            678,720 um2   704,709 um2
wire length                            1,855,100 um  2,004,328 um
=====================================  ============  ============

The sign-off's frozen check passed on pins, pin order and outline, and gave
13,079 cells added, 9,993 removed, 19,381 resized and 30,425 moved, and
47,287 nets routed again against the routed layout of 1.0: every cell is
placed anew, as expected of a layout built again from synthesis.

The ECO path on a small change
------------------------------

Before the RTL patch arrived we tried the ECO on a temporary change of our
own in the tracker of release 1.0, which is not kept: a new register
``ready_q`` behind ``ready`` that ``apply`` also waits for, and
``issued_exists`` removed, with the lookups taking ``issued_sources`` in its
place. The last run used the scripts as they stand (``make eco
SYNTH=build/synth_test ECO=build/eco_test`` with the change in the worktree,
then the sign-off with a copy of the configuration that reads
``build/eco_test`` and ``build/synth_test``, keeps ``clock_tree`` and
``placement`` and holds the exceptions that ``scripts/eco_counts.py``
wrote).

=====================================  ==========================================
item                                   value
=====================================  ==========================================
points that differ                     33: ``apply`` and the 32 ``bit_quality``
                                       bits, whose quality lookups changed
compare rounds                         5, the last a pass
patch                                  99 gates and 1 register added, 4
                                       registers removed, 113 drivers of the
                                       release reused (87 nets by proof)
edits in the layout                    48 gates and 4 registers removed, 104
                                       cells added (4 ties hold the inputs of
                                       reused gates that read a removed
                                       register), 232 nets routed again
new register                           on leaf
                                       ``clknet_leaf_256_core_clk_centre``,
                                       ahead of ``u_search.result_offset[20]``
                                       in that register's chain; core chains
                                       of 682, 682, 682, 682, 681, 680, 682 and
                                       680 flops (release 1.0: seven of 682,
                                       one of 680)
ECO stage                              before repair: setup +0.99 ns,
                                       hold -0.32 ns; 92 hold cells and 6
                                       buffers added; after: +0.94 / +0.12 ns
frozen (pins, pin order, outline,      pass, with 5 clock tree and 52 placement
clock tree, placement)                 changes allowed by the exceptions
frozen figures                         254 cells added, 104 removed, 0
                                       resized, 0 moved, 694 nets rerouted
equiv, rtl, structure                  pass
slack, electrical, clocks              pass (setup +0.940 ns, hold +0.125 ns)
scan-sim on the ECO's netlist          pass, 13 chains (``make scan-sim
                                       LAYOUT=build/eco_test ...``)
=====================================  ==========================================

Our own count gives 254 cells added, 52 removed, none resized or moved and
594 nets routed again; the sign-off counts 104 removed, twice ours, which we
did not trace. Earlier runs on the same change showed three faults that are
now mended: exceptions written as patterns with brackets matched nothing
(they are plain names now), a new register hung on a full leaf broke the
fanout limit of 8 (it now takes the nearest leaf with room, counting the
registers the ECO removes), and the inputs of reused gates that read a
removed register were left undriven (they are tied low). The hold that the
ECO stage reads before repair, -0.32 ns on the SRAMs' B_ADDR pins, is there
on release 1.0 read afresh too, where the sign-off reads +0.125 ns, so the
ECO stage repairs hold every time.

Commands
--------

::

  make release-1.0        # release 1.0 from commit f1b52b2 under build/release_1.0
  make eco                # stops at the patch for release 1.1 (over ECO_MAX_CELLS)
  make eco ECO_MAX_CELLS=8000 ECO=build/eco_large
  make frozen             # the layout of record, build/flow_frozen
  signoff run signoff/bangkok_bss.toml --only frozen,equiv,rtl,structure --out build/signoff_eco_logic
  signoff run signoff/bangkok_bss.toml --only slack,electrical,clocks --out build/signoff_eco_timing
  signoff run signoff/bangkok_bss.toml --only placement,routing,antenna --out build/signoff_eco_layout
  signoff run signoff/bangkok_bss.toml --only power --out build/signoff_eco_power
  signoff run signoff/bangkok_bss.toml --only slack -D flow=build/release_1.0/src/build/flow --out build/signoff_release_timing
  signoff run signoff/bangkok_bss.toml --only power -D flow=build/release_1.0/src/build/flow --out build/signoff_release_power
  signoff run signoff/bangkok_bss.toml --only slack,electrical -D flow=build/eco_large --out build/signoff_eco_large_timing
  python3 scripts/hold_buffers.py --def build/flow_frozen/6_final.def
  python3 scripts/eco_counts.py --start build/release_1.0/src/build/flow/6_final.def --final build/flow_frozen/6_final.def
  make own-checks
  make own-checks-bad
  make signoff SIGNOFF_OUT=build/signoff_whole_dev

Not run
-------

- No sign-off was run from a fresh clone, and none of our runs is a run of
  record. The hand-off views under ``handoff/`` were not written anew, and
  doc/integration.rst, doc/release.rst and runs/signoff.csv keep 1.0's
  figures.
- ``make ci`` was not run. The early sign-off that CI runs was tried once
  with the frozen check's start file missing, as in a fresh clone, and
  passed (``--early build/flow_frozen/3_scan_stitch.def``).
- The retry that destroys the wires of untouched nets when the router stops
  with DRT-1231 is not written; none of our ECO runs met that error.
- The ECO's rule for clock leaves with room, its ties for removed
  registers' loads and the plain-name exceptions were tried on the small
  change only, and the fallback of a full leaf on the large run only.

We know of these weaknesses of the ECO:

- The patch hangs all loads of a synthesized buffer tree on its driver and
  leaves the fanout to the repair (158 nets on the large run).
- It reuses no gate whose output is proved to be the complement of a new
  net.
- A register whose clock changed stops it.
- It finds no room on a full clock leaf other than by overloading it.
- The hold that the layout tool reads on a database read afresh makes the
  ECO stage add about 90 hold cells even for a small change.
