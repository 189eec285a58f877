Releases
========

Release 1.11
------------

Release 1.11 of bangkok-bss mends two faults of release 1.10's RTL that
one legal input reaches, a source that stops and restarts with its path
delay moved so that the offset dated from its kept lead lies thousands of
bits from its delay:

- The full search stepped over the spread around that dated position and
  never met the delay. Every full search is now centred on the head of the
  tracked source that the base is taken from, when it starts and each time
  its candidates go round (specification, section ACQUIRE).
- A rejoin try dated more than about 5,120 bits ahead of the reference
  tripped the assertion on a waiting try's depth. A try whose candidate
  lies beyond the reach of the reference's head now misses without a read,
  and the depth is read unsigned below 12,288 bits (specification, section
  Rejoin count).

A source that leaves SEARCH for ACQUIRE is now found after about
``2 |L| / LAGS`` windows, ``L`` its lead over that tracked source, where
it took a few windows from its old delay, inside the same worst case of 221
to 227 windows. Runs ``lead``, ``search``, ``overrun`` and ``reach`` were
made again with the model, and ``lead`` and ``search`` wait longer for
their full searches. The new run ``far`` takes both inputs and holds each
restart to the requirement's search time. Its first case fails one part on
30 outputs, so it is a listed miss, out of the sign-off's extra bench and
with no fault patch yet (test plan, section Run for restarts dated far from
their delay).

The layout is built again from synthesis in the floorplan of releases 1.2
to 1.10, with the spare cells put in; ports, pins, pin order and outline are
unchanged. Sign-off: make signoff of both grades with --record, side by side (runs so111 and so111_127, commit aa7c0ce): SIGNOFF OPEN at both grades, 30 passed each, open only the mutant score and the goals; setup +0.862 / +0.092 ns, hold +0.060 ns, power 27.87 / 30.66 mW, cell area 824,242 um2; DRC, LVS, antenna, routing and faults (6 of 6) pass. The record check does not compare with --record. The own checks (int build) passed but power-groups, which needs a sign-off report in build/signoff, was not run. The target table below and signoff/pending still give release 1.10's figures and were not renewed.

What is open:

- ``far`` is not part of the sign-off's extra bench of runs so111 and
  so111_127 (test plan, section Run for restarts dated far from their
  delay).
- ``lead``'s bound band restarts before its full search has found the move
  to 1,775 bits ahead, so the rejoin goal no longer measures a held rejoin
  at 1,800 bits ahead.
- The mutant score, the rejoin goal and the cell area, metal fill and the
  TopMetal2 grid, as in release 1.10.
- The full search is run at LAGS 36 only; a change of the base's source in
  the middle of a search can take a second pass (specification, section
  Throughput and search time).

Release 1.10
------------

Release 1.10 of bangkok-bss mends two faults of release 1.9's search unit
that legal input reaches:

- Windows of a full search that its late candidates had held back could
  read buffer words that their source had already overwritten, once the
  source was found far on the early side (paths 3,700 to 3,960 bits
  apart): counts fell short, a join was lost and a reference choice looked
  up a block that the history no longer held. A candidate more than the
  spread from a tracked source now counts as tried without a wait, the
  schedule is moved on when it trails the tracked sources too far, a
  searching lane that would read beyond its buffer while another waits is
  left out, and a rejoin try whose reference bits have left the buffer
  misses (specification, section Reads within the buffer). The rejoin
  count reads that depth unsigned up to 10,240 bits, since a try can be set
  up more than 8,192 bits behind (specification, section Rejoin count).
- A lead taken in the core cycle after its source's dating kept the
  source's offset from before its restart, so a second restart or a
  hand-over dated sources thousands of bits off and they did not rejoin
  within 2,048 bits. A dating now holds the leads until the heads have
  settled (specification, section Leads).

Runs ``history`` (now at paths of 3,700 to 3,960 bits), ``dating`` and
``reach`` fail on the RTL before their mends and pass now, and the
sign-off's faults check holds each to a patch that puts the old RTL back
(tests/faults). ``reach`` takes each buffer rule in a part of its own, and
found the rejoin count's depth read by its sign in the first layout of this
release. The bench checks every buffer read of the output path, the windows
and the rejoin count, and finds none overwritten in any run. Run
``overrun``, the fault's own case, passes too; its model runs every
combination of its catch-up choices within each part (test plan).
``overrun`` and ``reach`` join the sign-off's extra bench. The full search
takes up to about 62,000 bit times at LAGS 36 with the catch-up's waits,
inside the requirement's 232,448. The specification also gives the rejoin
count's join from one point, ``LAGS + 3`` core cycles after the try's last
step.

The layout is built again from synthesis in the floorplan of releases 1.2
to 1.9, with the spare cells put in, so it holds no ECO; ports, pins, pin
order and outline are unchanged (``[frozen]`` against release 1.2). It is
**not signed off**: at both grades the sign-off ends on the mutant score
(row "tool:": its proofs again end undecided) and the rejoin goal, and at
115.2 MHz also on release 1.2's cell-area goal, all in ``signoff/pending``.

Figures from ``make signoff SIGNOFF_FLAGS=--record`` of both grades (runs
``so110b`` and ``so110_127b``, run record "Release 1.10"), which renewed
runs/signoff.csv: setup +0.887 ns and +0.117 ns, hold +0.078 ns, power
27.73 mW and 30.50 mW, static drop 0.054% and 0.060%, cell area 806,494
um2, hold cells 2,395 um2, core_clk insertion 2.19 ns and skew 0.43 ns, the
ring handshake's paths 4.2 ns inside their bound. The whole sign-off of the
committed tree that followed (runs ``so110c`` and ``so110_127c``) passed 31
checks at each grade, ``record`` among them.

What is open:

- The mutant score (the sign-off's proofs again end undecided) and the
  rejoin goal; the cell area over release 1.2's goal.
- Metal fill and the TopMetal2 grid, as before.
- A lock fall that races a buffer write, and the cases of the reach and
  left-out rules that no run takes (test plan, section Known weaknesses).
- Releases 1.4 to 1.8 no longer rebuild from their commits with the
  installed equivalence checker (tool notes).

Release 1.9
-----------

Release 1.9 of bangkok-bss mends three faults of release 1.8 that legal
input reaches and tightens one crossing bound:

- A hand-over whose jump of the output index passed a queued window result
  left that entry in the queue for good; the queue filled and no window
  started again. The output path now retires every entry whose effect index
  the output index has reached or passed (specification, section No tracked
  source left).
- A lock that fell just after a block ended cleared the held block sum
  before the core read it, so SRC_QUALITY read 0x10. The sum and its toggle
  are now cleared by ``rst_n`` alone, through a second reset synchronizer
  in each source domain, and the toggle passes four flops against the
  lock's two; a block whose last bit comes less than two source cycles
  before the fall may be lost, and no other sum is ever recorded
  (interface specification, section Registers).
- The quality history held eight blocks a source, one short of the
  buffer's reach. It holds nine (specification, section Quality).
- The ring's read request and acknowledge toggles have a bound of 5 ns each,
  which meets word 1's ring edge at both grades, in place of one core
  period each.

Each fault has a run in the extra bench (``handover``, ``lockfall``,
``history``) that fails on release 1.8's RTL and passes on release 1.9's,
and the sign-off's faults check holds each run to that with a patch that
puts release 1.8's RTL back (tests/faults). ``lockfall`` also checks that
``rst_n`` clears every source's held block sum, which catches two mutants of
the new reset synchronizers. The reference model's send times after a
pacing source's stop were mended on the way (test plan), which narrows
``handover``'s checks. The specification and the interface specification
also say, in the places where a reader looks, what the design does where
they were silent or said it two ways (run record, section Specification
and interface).

The layout is built again from synthesis in the floorplan of releases 1.2
to 1.8, with the spare cells put into the routed database, so it holds no
ECO and every mask of its cells and wiring changes; ports, pins, pin order
and outline are unchanged (``[frozen]`` against release 1.2, which every
release since kept). The scripts of release 1.8's ECO and spare fit stay in
the tree, outside the build; their rules are those of commit 10a8732. It is
**not signed off**: at both grades the sign-off ends on the mutant score
(row "tool:": its proofs again end undecided) and the rejoin goal, and at
115.2 MHz also on release 1.2's cell-area goal, all in ``signoff/pending``.
It is commit 1fe7f17. In a fresh clone of that commit, ``make signoff
SIGNOFF_FLAGS=--record`` ran both grades one after the other: SIGNOFF OPEN
at each, 29 checks passed each, the figures of the working tree's runs, the
layout and every view byte for byte the working tree's, the recorded
figures committed, and the project's own checks passed. One ``signoff run
--release`` of each grade in that clone fails on the mutant score (21 of
30, the twelve runs alone) and the goals alone.

Figures from the working tree's whole sign-off (runs ``so19a`` and
``so19_127a``, run record "Release 1.9"): setup +0.871 ns and +0.101 ns,
hold +0.060 ns, power 27.80 mW and 30.58 mW, static drop 0.037% and 0.041%,
cell area 787,339 um2, hold cells 2,905 um2, core_clk insertion 2.37 ns and
skew 0.52 ns, the ring handshake's paths 4.2 ns inside their bound.

What is open:

- The mutant score (the sign-off's proofs again end undecided) and the
  rejoin goal; the cell area over release 1.2's goal.
- Metal fill and the TopMetal2 grid, as before; the thin margin at
  126.72 MHz (+0.101 ns).
- Found while this release was made: windows that trail a source by more
  than the buffer after a far ACQUIRE search, and a lock fall that races a
  buffer write (test plan, section Known weaknesses).
- Releases 1.4 to 1.8 no longer rebuild from their commits with the
  installed equivalence checker, whose compare names one difference a run
  (tool notes).

Release 1.8
-----------

Release 1.8 of bangkok-bss fixes review case T5: in select mode a
provisional source is sent only while no confirmed source is combined, and
the output takes a confirmation at the window's effect index, together with
any slip that the confirming window found (specification, sections Output
and Combining; design review, eighth round). Combine mode is unchanged. The
fix adds 38 registers and 227 gates. It was meant for release 1.7's spare
cells, but needs more ``a21oi``, ``o21ai`` and ``nand2`` spares than the
layout holds and 38 spare flops where 30 lie in reach, so it is an ECO on
the base layers of release 1.7's routed layout: every placed cell stays in
place, and the new gates, registers, clock leaves and repair buffers go into
free sites (``[frozen]``: ports, pins, pin order, outline, placement and the
clock tree, with the ECO's cells excepted). It changes every mask up to
Metal5 and Via4; TopVia1 and TopMetal1 are unchanged, and all 612 spares
stay free. It is **not signed off**: at both grades the sign-off ends on
the mutant score (row "tool:": its proofs again end undecided) and the
rejoin goal, and at 115.2 MHz also on release 1.2's cell-area goal, all in
``signoff/pending``, as in release 1.7. It is commit 91262e2. Its figures
come from ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of that
commit, both grades one after the other: SIGNOFF OPEN at each, 29 checks
passed each, the same figures as the working tree's runs before it, and the
ECO's DEF and every view byte for byte the working tree's (run record
"Release 1.8: the fix of review case T5"). The target then exited with
status 2 on two of the project's own checks, which looked for release
1.4's floorplan where only the working tree held it; commit 6d0e4b7 fixes
the path (run record, section Release). The one ``signoff run --release``
of each grade in that clone fails on the mutant score (22 of 30, the twelve
runs alone) and the goals alone.

What is closed:

- T5, with run ``select``'s new parts: the one-bit case (source 2 not sent
  at the 234 indices before its confirming window's effect index), a false
  short peak (290 indices), a confirmation under hysteresis, MODE written
  mid-stream, a provisional source's stop, a core reset at the predicted
  cycle of a confirmation, and the last confirmed source's stop. On release
  1.7's RTL the run has 820 mismatches, on a scratch RTL that clears the
  flag at the window's result 128, and on release 1.8's none.
- The specification's early apply of pending changes now says what the
  tracker does: the changes up to the first join apply at once, the rest at
  their own effect indices (design review, Z2).
- Mutant 5's reason in the test plan: the clock gates' test input is
  ``scan_en``, not ``test_mode``, and no run can catch it.
- Both grades keep their slacks within a picosecond: setup +0.899 ns and
  +0.129 ns; hold rises to +0.064 ns, since the ECO's repair buffered
  release 1.7's worst hold path. Power 28.04 mW at 115.2 MHz (+0.32 mW for
  the new registers and clock leaves), static drop 0.034%, cell area
  781,585 um2 (+5,120 um2), hold cells 4,407 um2.
- The ECO gives a new register a copy of a near leaf buffer where no leaf
  near it has room under the fanout limit; release 1.8 needed 8.
- The exit run record has release 1.8's ``workload`` figures (longest
  rejoin 501 bits, 6.00 cycles a bit) and its gate-level runs from the
  release's fresh clone.

What is open:

- The mutant score (the sign-off's proofs again end undecided) and the
  rejoin goal, as in release 1.7; the cell area over release 1.2's goal.
- Metal fill and the TopMetal2 grid, as before; the thin margin at
  126.72 MHz.

Release 1.7
-----------

Release 1.7 of bangkok-bss carries spare cells, so that a late fix costs
the chip metal masks and not a new base, and a metal-only ECO stage that
uses them (specification, section Spare cells). Its layout is release 1.6's
routed layout, unchanged in every cell and place (``[frozen]``: ports,
pins, pin order, outline, netlist, logic, clock tree and placement, with
``spare_*`` excepted), with 36 spare groups put into its filler sites and
their tie nets routed. The function, RTL, bench and both grades are
release 1.6's. It is **not signed off**: at both grades the sign-off ends on
the mutant score (row "tool:": its proofs again end undecided) and the
rejoin goal, and at 115.2 MHz also on release 1.2's cell-area goal, all in
``signoff/pending``. It is commit fcdeb61. Its figures come from ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone of that commit, both
grades one after the other: SIGNOFF OPEN at each, 29 checks passed each, the
project's own checks passed, and the same figures as the working tree's
runs before it (run record "Release 1.7: spare cells and a metal-only ECO
stage"). The one ``signoff run --release`` of each grade in that clone
fails on the mutant score (22 of 30, the twelve runs alone) and the goals
alone, 30 checks passed each. ``make signoff`` ran whole for the first time
since its exit-status fix of release 1.6 and ended with status 0.

What is closed:

- Spare cells: 36 groups of 17 (two ``nand2``, two ``nor2``, one each of
  ``and2``, ``or2``, ``xnor2``, ``mux2``, ``a21oi``, ``o21ai``, ``inv_1``,
  ``inv_2``, ``buf_1``, ``buf_4``, three scan flops with asynchronous
  reset), 612 in all, 1.7% of the 36,772 logic cells, with 216 tie cells,
  13,194 um2. They are shared out by the units' likelihood of change (three
  at the combiner for T5, three each at the tracker, search unit and rejoin
  count, two along each buffer's read side, one on each source's write
  side) and spread by density; no logic cell is more than 341 um from a
  spare of each kind. Their list is ``handoff/bangkok_bss_spares.csv``
  (integration notes, section Spare cells for chip-level ECOs), and the
  layout picture shows the groups.
- Both grades keep release 1.6's slacks: setup +0.900 ns and +0.130 ns,
  hold +0.041 ns; power 27.72 mW at 115.2 MHz; static drop 0.034%. Cell area
  776,465 um2, 763,271 um2 without the spares.
- The metal-only ECO stage (``make eco-stage``): each gate of a patch takes
  the nearest free spare of its cell by query on the routed database, and
  only the touched nets are routed again, on Metal2 to Metal4. Its trial,
  two spare inverters in series on the combiner's ``selected_valid``, took
  11 s, passed its own sign-off at both grades (frozen base layers and grid
  layers, equivalence, timing, routing, antennas, DRC, LVS), and changed
  shapes on Metal1 to Metal4 and Via1 to Via3 alone, read from the two GDS
  files. The stage fails on a gate with no free spare of its cell in
  reach.
- The integration notes no longer say that each SRAM's ``B_CLK`` is clocked
  0.2 to 0.4 ns before its read registers, which release 1.6's measure
  showed is not so.

What is open:

- The mutant score, the rejoin goal and the cell area over release 1.2's
  goal (now also by the spares' 13,194 um2), as in release 1.6.
- T5 (minor): a scratch synthesis of the fix adds 22 cells and one register
  to the combiner. The 51 spares within 200 um of the change cover that in
  count but not in the kinds synthesis chose; mapped onto the spares'
  kinds it needs the groups within about 300 um (run record, section T5 and
  the spares near it). The fix and its ECO are the next release's.
- The spares stage moved wires of 183 other nets and added one Metal5 wire
  on its way to the new pins; only the ECO stage holds the grid layers.
- Metal fill and the TopMetal2 grid, as before; the thin margin at
  126.72 MHz (+0.130 ns).

Release 1.6
-----------

Release 1.6 of bangkok-bss adds a second speed grade: the core clock at
126.72 MHz (7.89 ns, 1.1 times 115.2 MHz), so one combined bit per 6 core
cycles gives 21.12 Mb/s, with the source clocks from 1 to 21.12 MHz
(specification, section Speed grades). It is one routed layout for both
grades, as a binned part: release 1.5's layout, built again from synthesis
in release 1.4's floorplan, byte for byte (``make check-same-layout``
against release 1.5 rebuilt from its commit, ``make release-1.5``). Timed at
7.89 ns before any change (``make grade-measure``), release 1.5's layout met
every class of path, the SRAM read into its read register the closest at
+0.130 ns, so release 1.6 changes no RTL and no layout, and the 115.2 MHz
grade keeps every figure of release 1.5. It is commit 1e29c90. It is **not
signed off**: at both grades the sign-off ends on the mutant score (row
"tool:": its proofs end undecided) and the rejoin goal (2,189 bits at 1,800
bits ahead), and at 115.2 MHz also on release 1.2's cell-area goal, all in
``signoff/pending`` with their causes (run record "Release 1.6: the
126.72 MHz grade"). Its figures come from ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of that commit, both grades one
after the other: SIGNOFF OPEN at each, 29 checks passed each, the project's
own checks passed, the recorded figures unchanged, the routed DEF and the
hand-off views equal to the working tree's byte for byte (the GDS differs
only in its date records). The one ``signoff run --release`` of each grade
in that clone fails on the mutant score (22 of 30, the twelve runs alone)
and the goals alone, 30 checks passed each. ``make signoff`` there ended
with status 1 although both runs ended SIGNOFF OPEN: the target's line that
keeps each run's status gave the shell "exit: Illegal number"; commit
c526d62 mends it.

What is closed:

- The 126.72 MHz grade: its own limits, configuration
  (signoff/bangkok_bss_127mhz.toml) and functional SDC
  (flow/constraints/func_127mhz.sdc; scan shift is the same at both
  grades), signed off by ``make signoff`` beside the 115.2 MHz grade. At
  7.89 ns: setup +0.130 ns, hold +0.041 ns, recovery +1.877 ns, removal
  +0.261 ns; power 30.49 mW at the grade's own workload (goal 31.1 mW, the
  115.2 MHz goal scaled by the clock); static drop 0.040%. The timing
  limits, uncertainties, OCV and budgets of the limits all hold; no path is
  excepted to meet the grade.
- The SRAM read's budget at 7.89 ns is derived from the SRAM's Liberty in
  the specification (6.905 ns clock to output derated, 0.282 ns bank mux,
  0.324 ns setup, 0.24 ns uncertainty, 0.010 ns lost to the clocks), with
  the fastest core clock it allows: 7.754 ns, 129.0 MHz.
- Mutant 29 of release 1.5's draw: its patch was the wrong fault (all 16
  lags of a group, where the sign-off's mutant inverts one compare, lane 0
  at lag 11); the patch is now that fault, and a new run, ``moves``, catches
  it (23 of 30 with ``moves``).
- Hand-off views per grade: an SDC for each grade and mode, and a timing
  model per corner and grade (the grades' models differ only in their
  minimum-period arcs); integration notes, section Speed grades.
- CI back near its aim of 20 minutes with nothing dropped: the case
  generator is about seven times faster with the same cases (``make
  check-cases`` 4 min 29 s, about 35 min before); a fresh-clone CI run of
  the release commit took 11 min 8 s (42 min 45 s for release 1.5), and
  20 min 37 s held to four cores, 14 min 26 s of that the sign-off's mutant
  check (run records "CI time: the case generator" and "Release 1.6").

What is open:

- The mutant score. At a release only design.json's twelve runs count:
  22 of 30 (the bench takes twelve runs at most, so ``moves`` stands as an
  extra bench, which counts for the mutant and coverage checks but not at a
  release). The sign-off's proofs of the survivors end undecided within its
  CPU limit (row "tool:"). Mutant 5, bit 8 of one rejoin counter inverted,
  can be caught by no run of the testbench: a try clocks its counter 291
  times, an odd number, so the inversion cancels before the count is read,
  and only ``test_mode`` high, which the locked testbench ties low, would
  show it (row ``block:mutants:gap``; test plan, section Mutants).
- The rejoin goal, 2,189 bits at 1,800 bits ahead, and the cell area over
  release 1.2's goal, as in release 1.5.
- T5 (minor), metal fill and the TopMetal2 grid, as in release 1.5.
- The margin at the faster grade is thin on the SRAM read (+0.130 ns, 1.6%
  of the period); the specification says how an earlier SRAM clock would
  widen it, which this release does not do.

What changed since 1.5:

- Sign-off: signoff/bangkok_bss.common.toml holds what both grades share
  (layout, frozen check, crossings, feed points, extra bench); each grade's
  file adds its limits, goals and SDCs. The frozen check now starts from
  release 1.5's routed netlist (ports, netlist, clock tree and logic): it
  refuses release 1.5's DEF as a start, since that equals the final layout.
- Bench: run ``moves`` (an extra bench) and run ``workload_127mhz`` (the
  workload at the faster grade's times, for its power); the twelve locked
  runs are unchanged.
- RTL, layout: none.

Release 1.5
-----------

Release 1.5 of bangkok-bss adds the rejoin count, a count outside the
window schedule that tries a restarted source against the reference as soon
as both have written their bits and joins it at the next output index not
yet sent (specification, section Rejoin count). It is commit a19cfc3,
built again from synthesis in the floorplan of release 1.4 (``make
frozen``), since the change
is 3,977 logic cells, over the ECO's limit; the ports, their pins and order
and the outline are release 1.4's, and the sign-off's frozen check holds
them against 1.4's routed layout, rebuilt from its commit (``make
release-1.4``). It is **not signed off**: the sign-off ends on the mutant
score (22 of 30 over all modules against a bar of 26), the rejoin goal (2,189
bits, a source 1,800 bits ahead) and the cell-area goal of release 1.2,
all in ``signoff/pending`` with their causes (run record "Release 1.5: the
rejoin count"). Its figures come from the whole sign-off of a fresh clone of
that commit (49 min 19 s, SIGNOFF OPEN, 29 checks passed, the project's own
checks passed), whose layout, rebuilt release 1.4 and hand-off views equal
the working tree's byte for byte, and the one ``signoff run --release`` that
followed, which fails on the mutant score and the goals alone (30 checks
passed).

What is closed:

- Review case X1: after an outage of every source soon after a dating
  moved the schedule on, restarts 60 and 250 bits after the new reference
  rejoin in 428 and 534 bits (``late``; release 1.4: 3,436 and 3,660).
- The leader band: a source leading the latest combined source by ``L``
  bits rejoins in about ``L + 335 .. 361`` bits with its delay unchanged and
  about ``L + 390 .. 445`` moved, so the design meets 2,048 bits up to about
  1,690 and 1,600 bits of lead (1,340 and 960 in release 1.4). ``lead``'s
  leader band is held to the limit and passes: 1,344 to 2,001 bits (release
  1.4: 1,689 to 2,182, four listed misses).
- Outages: restarts 257 to 1,364 bits after the new reference rejoin in 476
  to 732 bits (``search``; release 1.4: 668 to 1,180).
- The seventh review round's faults: a found join given up behind the output
  (Y1), a 14-bit test near a reference's bit 8,192 (Y2), a count that waited
  for one source's data while another's were written (Y3), a window not
  discarded when its reference's lock rose again inside it (Y4), and a
  second lock pulse during a search that sent the source to the full search
  (Y9), each with a run.

What is open:

- Restarts between the design's limits and the bound for any design (1,828
  to 1,945 bits): ``lead`` holds two, 1,800 bits ahead, as listed misses
  (2,151 bits unchanged, 2,189 moved), which fail the rejoin goal.
- The cell area, 763,271 um2, over release 1.2's goal of 704,709 um2: the
  count's 556 registers and their logic (specification, section Size).
- The mutant score, whose proof the sign-off ends undecided within its CPU
  limit (row "tool:"); the stand-in check's results are in the run record.
- T5 (minor), metal fill and the TopMetal2 grid, as in release 1.4.

What changed since 1.4:

- The rejoin count (a new unit, ``bss_rejoin``: two read streams at the
  lowest priority of each buffer's port, 36 9-bit counters behind a clock
  gate, a sequential peak search). CONTROL bit 1, COUNT, 1 from reset, turns
  it off; a restart is then found by the windows alone, as in release 1.4.
- A source that stops while it searches is searched again at its next
  restart (it went to the full search), and one that stops before its
  dating keeps what its stop before decided.
- A window whose reference's lock rises again while it runs changes nothing
  (the specification said so; the RTL of release 1.4 did not).
- The layout is placed and routed again: setup +0.900 ns (1.4: +0.543 ns,
  whose worst path is gone with the new synthesis), hold +0.041 ns (+0.071),
  power 27.72 mW (25.53), cell area 763,271 um2 (688,851), hold cells 3,725
  um2 and 385 cells (3,222, 307), 36,772 logic cells (32,795), core_clk
  insertion 2.27 ns and skew 0.40 ns (2.30, 0.47), utilization 56.1% as the
  sign-off counts it (the plan's 52% sized release 1.0's outline).
- The testbench holds X1 and the leader band to the limit, adds two
  restarts 1,800 bits ahead as listed misses and parts for the seventh review
  round, and all twelve cases are made again; the run record lists every
  change against release 1.4.

Release 1.4
-----------

Release 1.4 of bangkok-bss closes the rejoin after an outage of every
source, built from commit 40b9f54 as an ECO on the routed layout of release
1.3. Its ports, pins, pin order, outline, clock tree and placement
are release 1.3's, and the sign-off's frozen check holds them against 1.3's
routed layout, with the ECO's removed gates and two new registers listed. It
is **not signed off**: the sign-off ends OPEN on the mutant score (24 of 30
over all modules against a bar of 26) and on the rejoin goal, which the
leader band misses (2,182 bits at 1,650 bits ahead), both in
``signoff/pending`` with their causes (run record "Release 1.4: rejoin
closure"). ``signoff run --release`` fails on those items.

Its figures (README, section Targets and results) come from the whole
sign-off of a fresh clone of that commit and the one ``signoff run
--release`` that followed. There ``make signoff`` rebuilds release 1.3 from
its own commit, with 1.2, 1.1 and 1.0 inside it, and applies release 1.4's
ECO to 1.3's routed layout. The patches of the survivors of the 1.4 RTL's
mutant draw, run on all twelve runs, leave every output and ring read as
the RTL's, one of them failing a design
assertion (``make mutant-equivalence``, a simulation, not a proof), and the
sign-off's own proof decides none on this design (row "tool:" of
``signoff/pending``). The rejoin goal fails on the leader band, a source
leading the latest combined source by more than about 1,340 bits (960 with a
moved delay), which the bench holds to 2,048 bits as listed misses. DRC
(with the extra rules), LVS, timing in both modes at every corner, the
frozen ports, pins, outline, clock tree and placement of release 1.3,
gate-level runs, coverage, the rebuilt hand-off views and every project
check under ``make signoff`` pass.

What changed since 1.3:

- After an outage of every source, a new frame's reference has its bit 392
  at the frame's first output index (1024 before), the frame's first windows
  begin before its bit 0, and a window whose reference is not wholly
  written takes part only through short counts. Sources that restart a few
  hundred bits after the new reference rejoin within about 1,200 bits, where
  release 1.3 took up to 2,772. In ``search``, restarts 257 to 1,364 bits
  after the new reference rejoin in 668 to 1,180 bits. The leader band keeps
  its figures. The first reference after a chip reset keeps bit 1024. A new
  frame's output therefore starts 632 bits sooner after its reference's
  lock, and its first 632 outputs carry no quality for the reference (weight
  1 in a sum).
- The clock gates' test enable is ``scan_en`` alone: capture in test mode
  now observes the gates' enables, and ``test_mode`` selects only the
  resets from ``test_rst_n``. A chip's test program that relied on
  ``test_mode`` holding the gates open in capture must raise ``scan_en``
  for that.
- The layout is release 1.3's, rebuilt from commit 0d06f93, with a
  functional ECO (``make eco``) on a base netlist written from 1.3's routed
  layout and checked against it (``make check-eco-base``). The ECO rebuilt
  103 registers' cones in the search unit (435 gates and 2 registers in
  place of 236 gates, within the ECO's limit of 3,000 cells), and the routed
  repair sized the new cells and added buffers and tie cells. 496 cells were
  added and 265 removed in all, and no cell of release 1.3 moved.
- The testbench has outage parts, the leader band with its listed misses,
  parts for the sixth review's cases, and an output trace for the mutant
  check's stand-in.
- The hand-off views under ``handoff/`` are those of the 1.4 layout.

Main figures (fresh clone of 40b9f54): setup +0.543 ns, hold +0.071 ns,
power 25.53 mW at the workload, cell area 688,851 um2, 32,795 logic cells,
DRC and LVS clean. Against 1.3, setup slack falls from +0.919 ns, its worst
path now the new reference's offset (``X`` or 1024 less the output index),
power rises from 25.50 mW, cell area grows by 2,244 um2 and the logic by 132
cells.

Closed in this release: the rejoin after an outage of every source (parts
*outage, close* and *outage, spread* of ``search``, which fail on release
1.3 with up to 2,772 bits and pass with 668 to 1,180); the sixth review
round, on this change, with runs for its cases X2, X3 and X8; review case
V2 (the clock gates' test enable is ``scan_en`` alone); the mutant check's
stand-in (``make mutant-equivalence``); and the restarts at the design's
own lead limits, held and met.

Open, with figure and cause: the mutant bar (24 of 30 against 26, undecided
by the sign-off's proof, every survivor's outputs equal to the RTL's in the
twelve runs); the leader's rejoin between the design's limits and the bound
(2,182 bits at 1,650 bits ahead), which the window schedule sets; the rejoin
after an outage that follows a move of the schedule (X1, probe only); review
case T5, minor; the port A hold cells; no metal fill.

The open items in full, most of them rows of ``signoff/pending``:

- Mutants over all modules: 24 of 30 caught against 26 on the draw of the
  1.4 RTL. The sign-off's proof, which would replace a survivor that changes
  no output, decides none in its fixed 20-second CPU limit (a limit of the
  sign-off command, row "tool:"). In its place ``make mutant-equivalence``
  runs the twelve runs on each survivor's patch and compares every output
  port in every core cycle and every ring read with the RTL's. The
  survivors leave them unchanged, and mutant 18 also fails one of the
  design's assertions (Mutant patches, and the test plan, section
  Mutants). That is a simulation, not a proof.
- Rejoin of a leader between the design's lead limits and the bound for any
  design (Notes on the targets, below), and the rejoin after an outage that
  follows a move of the window schedule (design review, X1).
- Review case T5 (minor): the specification lets select mode send a
  provisional source that joined one bit off, and run ``select`` shows it.
- Known weaknesses of the bench and model are listed in the test plan. The
  model accepts the union of phase-dependent variants per output index, the
  bench cannot see which sources make up a weighted sum, and only ``resets``
  starts from a random state in Verilator.
- The chip's TopMetal2 grid pitch is assumed (integration notes, section
  Supplies and feed points). The drop must be judged again with the real
  one.
- The block carries no metal fill. The kit's density rules fail without it,
  and fill is left to the chip (run record "Extra rule decks").
- The hold cells that remain on the SRAMs' port A serve the SRAM's hold
  time on paths from registers of the same source clock. Their cause is in
  the SRAM, and clocking ``A_CLK`` earlier is bounded by the source trees'
  skew (run record "SRAM write-port hold").

Known limits added or changed in 1.4:

- An outage soon after the window schedule was moved on ahead of the output
  (a late source held it back) can rejoin later than 2,048 bits (design
  review, X1; 3,430 bits in a probe).
- A new frame's reference that stops before its frame's first output leaves
  a longer gap than ``G``, bounded in the specification (section No tracked
  source left).
- The restart after a new-frame dating within about 1,000 bits, listed in
  1.3, is closed.

Notes on the targets
~~~~~~~~~~~~~~~~~~~~

These notes explain rows of the targets table in the README (section
Targets and results), whose figures are release 1.4's.

Release 1.3 keeps 1.0's outline, in which release 1.2's netlist takes
52.43% as the plan defines utilization (53.94% as the sign-off counts after
repair). The plan's 52% target sizes only a new outline. The planned size
was corrected from 31,000 to 33,660 logic cells, the count of release 1.1 at
36 lags, whose hand-over and leads added about 2,860 cells. 32 and 34 lags
would not reach 31,000 either (the specification, section Size, and run
record "Sizing by LAGS", section Release 1.2). Release 1.2's clock gates
replace the load enables of 810 register bits, which brings the count to
32,609, release 1.3's ECO adds 54 (32,663), and release 1.4's adds 132
(32,795). The planned size stands.

The rejoin rows follow from the requirement, which holds a restarted source
to 2,048 bits whenever its delay moved less than the lag window, and sets
no limit on how far it leads. No design can rejoin a source that leads by
more than about 2,048 bits less the larger of ``M`` and the least evidence
for a peak, which is 1,945 bits for clean sources and 1,838 at quality 48
(the specification derives it in Restart and rejoin). This design meets the
limit up to about 1,340 bits of lead for an unchanged delay (``lead``: 800,
1,300 and 1,340 bits ahead rejoin in 1,491, 1,870 and 1,936 bits) and up to
about 960 bits for a delay moved by less than the lag window (``lead``: 830
and 960 bits ahead, moved 30 and 25 bits, 1,673 and 1,689 bits). Leads
between those figures and the bound are missed. ``lead``'s leader band
holds four of them to the limit as listed misses (1,450 and 1,100 bits
ahead pass where the window grid falls, 1,650 and 1,400 miss with 2,182 and
2,105 bits), which fail the sign-off's rejoin goal. The short count's place
in its window and the window grid set these figures, and meeting the bound
would need a count outside the window schedule. A source 1,960 bits ahead,
beyond the bound, rejoins in 2,523 bits (``lead``, printed as a ``REJOIN``
line, not held to the limit).

After an outage of every source the first to restart becomes the reference
of a new frame. Up to release 1.3 its first window needed that reference's
bit 2,047, and sources that restarted a few hundred bits after it rejoined
in up to 2,772 bits. From release 1.4 the frame's first windows count the
reference's first bits, and in ``search`` restarts 257 to 1,364 bits after
the new reference rejoin in 668 to 1,180 bits. The specification gives the
figure. It holds while a source trails the new reference by at most its
restart time plus about 720 bits (moved delay) or 1,100 (unchanged). The
outage after a move of the window schedule (X1) stays open, as listed
above.

The full-search row: the requirement's 128 windows of 1,024 bits are stated
at 64 lags and scale as ``1 / LAGS``, so at 36 lags they allow about 227
windows. A full search of +-3,968 bits takes 221, up to 225 when it starts
in a new frame's first windows, and up to 227 when its true candidate was
tried before the source's lane was written (the specification, section
Throughput and search time; design review, sixth round, X2). These are
figures of the analysis, and no run holds a full search to its bound.

Release 1.3
-----------

Release 1.3 of bangkok-bss is the verification closure after release 1.2
and corrects the reset of release 1.2's newest clock gates, built from
commit 0d06f93 as an ECO on the routed layout of release 1.2. Its ports,
pins, pin order, outline, clock tree and placement are release 1.2's, and
the sign-off's frozen check holds them against 1.2's routed layout. It is
**not signed off**: the sign-off ends OPEN on the mutant score alone (24 of
30 over all modules against a bar of 26), whose six survivors change no
output by our analysis and which the sign-off's proof does not decide on
this design (run record "Release 1.3: verification closure").
``signoff run --release`` fails on that one item. Its figures come from the
whole sign-off of a fresh clone of that commit and the one ``signoff run
--release`` that followed.

What changed since 1.2:

- The clock gates of the quality history and of the tracker's pending
  entries are also open while the core reset is asserted, as the read
  side's and the ring's gates are. In a two-state simulation from a random
  start SRC_QUALITY could read non-zero after a reset without it (design
  review, fifth round, V1). The reset run from a random start state found
  the fault: behind a gate shut through the reset, the quality history kept
  its start value in a two-state simulation. Silicon and the 1.2 netlist
  reset those flops on the level, so a chip that took release 1.2 is not
  affected. Its RTL simulations are.
- The layout is release 1.2's, rebuilt from commit b12f6a1, with a
  functional ECO (``make eco``). The reset term of eleven clock gates'
  enables came to 15 gates, within the ECO's limit of 3,000 cells, and the
  routed repair added 2 buffers, 9 hold buffers and 35 tie cells. That is
  61 cells added by the ECO, and no cell moved.
- The testbench has runs for review cases U4, U5 and U12 (and T5, whose
  behaviour the specification gives), four parts that catch survivors of
  the mutant draw (four more mutant answers), and a reset run from a random
  start state.
- The hand-off views under ``handoff/`` are those of the 1.3 layout. The
  LEF and the constraints are unchanged, and the timing models move in the
  last digits.

Main figures (fresh clone of 0d06f93): setup +0.919 ns, hold +0.070 ns,
power 25.50 mW at the workload, cell area 686,607 um2, hold cells 305 with
3,208 um2, 32,663 logic cells, DRC and LVS clean. Against 1.2, setup slack
and power stay, hold rises from +0.055 ns, cell area grows by 455 um2 and
the hold cells by 9 (65 um2).

Closed in this release: review cases U4, U5 and U12, each with a run that
fails on the RTL with its fault put back; the fifth review round, on
release 1.2's clock gates, and its serious case V1 (run ``resets`` from a
random start, fixed in the RTL); four survivors of release 1.2's mutant draw
(105, 23, 101 and 100, run ``ring``) and a written answer for every other;
the scan check's negative test in a folder whose chains were reordered
without a routed netlist, which now fails as it should.

Open, with figure and cause: the mutant bar (24 of 30 against 26, six
survivors with no effect at the ports by our analysis, undecided by the
sign-off's proof); the leader's rejoin between the design's limits and the
bound; the rejoin after a restart soon after a new-frame dating (2,542 bits
in a probe); review cases T5 and V2, both minor; the port A hold cells; no
metal fill.

Known limits added or changed in 1.3:

- A source that restarts within about 1,000 bits of a new-frame dating
  (after every source stopped) can rejoin later than 2,048 bits (2,542 in a
  probe). Release 1.4 closes it (Release 1.4, Notes on the targets).
- Scan capture does not observe the clock gates' enables, since
  ``test_mode`` holds every gate open (integration notes, Known limits).

Release 1.2
-----------

Release 1.2 of bangkok-bss recovers power and area on release 1.1 without a
change of function, built from commit b12f6a1. Its ports, their order on
each edge, the outline, the SRAM places and the keep-out are those of
release 1.1, and the sign-off's frozen check holds the pins, pin order and
outline against the routed layout of 1.1, which ``make release-1.1`` builds
again from commit aa29255. It is **not signed off**: the sign-off ends OPEN
on the mutant score alone (23 of 30 over all modules against a bar of 26, on
the draw of the 1.2 RTL). Every other check passes, and so do the project's
own checks (run record "Release 1.2: power, area and hold cells").
``signoff run --release`` fails on that one item, since nothing may stay
open at a release. Its figures come from the whole sign-off of a fresh clone
of that commit and the one ``signoff run --release`` that followed. It
changes no function, and the bench and its cases are held equal to their
locked copies.

What changed since 1.1:

- Clock gates stop each source's quality history and latest quality, and
  each of the tracker's seven pending entries, outside their write cycle
  (specification, section Clocks and crossings). They are open while
  ``test_mode`` or ``scan_en`` is high, as the gates of 1.0 are, so in a
  capture with ``test_mode`` high these registers load every cycle.
- The scan chains keep their ports, clocks and lengths, but their order
  within each chain now follows the clock leaves. The flops of a chain are
  those of 1.1's stitch.
- The layout is built again from synthesis in the floorplan of 1.1, with
  far fewer hold cells (296 against 2,002).
- The specification's planned size is the measured 33,660 logic cells of
  release 1.1, and release 1.2 has 32,609.
- The hand-off views under ``handoff/`` are those of the 1.2 layout.

Each change answers a cause measured on the release 1.1 layout (the run
record has the tables):

- Power: the registers' clock pins took 19.1 of 29.9 mW while the logic took
  1.0, and 3,752 of 5,802 registers changed on fewer than 1% of the core
  clock's edges. Clock gates now stop each source's quality history and each
  of the tracker's seven pending entries outside their write cycle (810
  bits). u_tracker fell from 3.46 to 1.42 mW and u_quality from 2.05 to
  0.55 mW, and the whole block to 25.50 mW.
- Hold cells on scan inputs (1,423): the chains, stitched by place, crossed
  clock leaves and trees at most links. They are now ordered by clock leaf
  after the trees are built (leaf changes 3,962 to 965), which leaves 40.
- Hold cells of the routed repair (1,443): the stage timed the extraction
  before reading it and compared slacks in different units, so it always
  ran, and it padded every end to 0.1 ns. It now reads the extraction back
  and runs only for a miss, a limit or a hold slack under 0.03 ns (the
  flow's routed hold reads 0.010 to 0.022 ns above the sign-off's). It
  added none.

Synthesis was built the same way, and the layout again from synthesis in
1.1's floorplan, since the clock gates change the netlist. The frozen check
holds the pins, pin order and outline, and leaves logic, clock tree and
placement out with that reason.

Main figures (fresh clone of b12f6a1): setup +0.919 ns, hold +0.055 ns,
recovery +2.43 ns, power 25.50 mW at the workload (1.1: 29.81), cell area
686,152 um2 (1.1: 704,709), hold cells 296 with 3,143 um2 (1.1: 2,002 with
15,823), IR drop 0.040%, 32,609 logic cells, DRC and LVS clean.

Closed in this release: the power, cell area and hold-cell goals, the
specification's planned size corrected to the measured figure, and the hold
cells of the routed repair. Open, with figure and cause: the mutant bar (23
of 30 against 26, bench locked); the leader's rejoin between the design's
limits and the bound; review cases T5, U4, U5 and U12 without a run; the
port A hold cells, whose cause is the SRAM's hold time; no metal fill.

Known limits added or changed in 1.2:

- Mutant score over all modules 23 of 30 (bar 26). The bench was held to
  its locked copy, and the survivors and the analysis are in the test plan
  (section Mutants).
- Hold at the fast corner is +0.055 ns, against +0.123 ns in 1.1, because
  the routed repair now pads only to 0.03 ns beyond the 50 ps hold
  uncertainty.
- The layout was built again, so the chip must take the new views. Pins,
  pin order, outline, SRAM places and keep-out are unchanged, the timing
  models, antenna figures and netlist are not.

Release 1.1
-----------

Release 1.1 of bangkok-bss is a functional change of release 1.0 for review
cases T6 and T2 (design review, third and fourth rounds), built from commit
aa29255. It changes the search and the tracker. Its ports, their order on
each edge, the outline, the SRAM places and the keep-out are those of
release 1.0, and the sign-off's frozen check holds the pins, pin order and
outline against the routed layout of 1.0, which release 1.1's own Makefile
builds again from commit f1b52b2 (``make release-1.0`` at aa29255). It is
**not signed off**: the sign-off ends OPEN on the mutant score alone (22 of
30 over all modules against a bar of 26, on the draw of the 1.1 RTL). Every
other check passes, and so do the project's own checks (run record "Release
1.1 sign-off"). ``signoff run --release`` fails on that one item, since
nothing may stay open at a release, and its 31 other checks pass. Its
figures come from the whole sign-off of a fresh clone of that commit and the
one ``signoff run --release`` that followed.

What changed since 1.0:

- With no tracked source left, a searching or else acquiring source with
  lock becomes the reference between windows (the hand-over), so the output
  resumes within the specification's bound (specification, section No
  tracked source left). On 1.0 the output stopped until another source
  restarted.
- With no combined source left, pending joins are applied at once.
- Stored leads are kept against a base and taken over each new reference,
  so a restart after a change of reference is dated correctly (section
  Leads). On 1.0 it could fall to the full search, about 3,800 bits.
- Datings take the word count of their own cycle, and wait for a hand-over.
- The layout is built again from synthesis in the floorplan of 1.0 (see
  below).
- The density deck and a stricter antenna deck run by ``make extra-decks``
  (antenna clean, density left to the chip).
- The hand-off views under ``handoff/`` are those of the 1.1 layout.

We first tried a functional ECO on the routed release (``make eco``). It
rebuilds only the register cones that a proof shows to have changed. For
this change the patch came to 5,789 gates and 78 registers, about a fifth of
the logic, which is over the ECO's limit of 3,000 cells. Run past the limit
it ended 5.2 ns short of setup. Release 1.1 is therefore placed and routed
again from synthesis inside the outline, macros and pins of 1.0 (``make
frozen``), and that is the layout of record (``LAYOUT`` in the Makefile).
The run record "Release 1.1 on the layout of release 1.0" has the method
and the figures.

Main figures (fresh clone of aa29255): setup +0.868 ns, hold +0.123 ns,
output gaps 6 to 175 bits against the bound of 217 to 222, rejoins after a
change of reference 540 to 707 bits, longest held rejoin 1,870 bits, IR drop
0.033%, power 29.81 mW, 33,660 logic cells, DRC and LVS clean.

Closed in this release: review cases T6 (gaps 6 to 175 bits against the
bound of 217 to 222, where 1.0 never resumed) and T2 (rejoins 540 to 707
bits after a change of reference, where 1.0 took 2,524 to 4,547), the
fourth round's serious cases U1 to U3, U11 and U13, the stop inside a short
count (T1, run ``rate1m``), and the density and stricter antenna decks on
the release layout.

Open, with figure and cause: the mutant bar (22 of 30 against 26,
survivors with no effect at the ports by our analysis); the leader's rejoin
between the design's limits and the bound; size 2,660 cells over the plan
at 36 lags; review cases T5, U4, U5 and U12 without a run; no metal fill.

Known limits added or changed in 1.1:

- Mutant score over all modules 22 of 30 (bar 26). The survivors and the
  analysis are in the test plan (section Mutants).
- Size 33,660 logic cells at 36 lags, 2,660 over the plan. ``LAGS`` was kept
  for this change to a released block (run record "Sizing by LAGS").
- Review cases T5, U4, U5 and U12 have no run (design review), and a
  hand-over to a source with 8,192 bits or more written is not run.
- Where the output resumes after a hand-over, up to the new reference's
  dating error (16 bits for an unchanged delay) may be repeated or left out
  (interface specification, section Output).
- The layout was built again, so the chip must take the new views. Pins,
  pin order, outline, SRAM places and keep-out are unchanged, the timing
  models, antenna figures and netlist are not.

Release 1.0
-----------

Release 1.0 of bangkok-bss is the flat block ``bangkok_bss`` in IHP SG13G2,
built from commit f1b52b2. Commits after it up to 88959a8 change documents
and run records only. It is **not signed off**: the sign-off ends OPEN on
the mutant score alone (23 of 30 over all modules against a bar of 26).
Every other check passes, and so do the project's own checks. Its figures
come from the whole sign-off of a fresh clone of that commit and the one
``signoff run --release`` that followed (run record "Release sign-off").
That run fails on the same item, since nothing may stay open at a release.
Its 30 other checks pass there, with the kit's DRC deck run without its
extra rules as the sign-off does above 10,000 cells (the whole run ran them,
clean).

Closed in this release: the rejoin of a leader up to about 1,340 bits ahead
with an unchanged delay and 960 with a moved one (short counts, run
``lead``), the outline goal, the hand-off views with their own checks and
the constraints with the reasons of every exception, the exit run record
("Exit run"), and port A's hold cells on the SRAMs (384 to 276, run record
"SRAM write-port hold").

Open at 1.0, with figure and cause: the mutant bar (23 of 30, seven
survivors with no effect at the ports by our analysis); the leader's rejoin
between the design's limits (about 1,340 bits unchanged, 960 moved) and the
bound for any design (1,838 to 1,945 bits); review cases T2, T5 and T6; no
metal fill (density left to the chip).

Contents
~~~~~~~~

============================  =====================================================
item                          where
============================  =====================================================
RTL                           rtl/, one module per file, ``LAGS`` = 36
testbench and model           tb/, model/, tests/cases/ (twelve runs)
constraints by mode           flow/constraints/ (func, shift)
flow scripts                  flow/, tools/ (synthesis, floorplan, grid, scan,
                              placement, clock trees, routing, ECO, views)
sign-off configuration        signoff/ (limits copied unchanged, pending list)
specification and notes       doc/spec.rst, doc/interface.rst,
                              doc/integration.rst, doc/design_review.rst
run records                   runs/
============================  =====================================================

Views
~~~~~

Committed under ``handoff/`` at commit f1b52b2 by ``make handoff`` and
compared with the ones just built by the sign-off's ``rebuilt`` check
(``handoff/`` now holds release 1.4's):

- ``bangkok_bss.lef``: the abstract, die 2,229.12 x 1,598.94 um, pins on
  Metal2 (south) and Metal3 (west and east), supplies on the TopMetal1 straps,
  nothing on TopVia2 or TopMetal2, the keep-out left open;
- ``bangkok_bss_slow_1p08V_125C.lib``, ``bangkok_bss_typ_1p20V_25C.lib`` and
  ``bangkok_bss_fast_1p32V_m40C.lib``: timing models, one corner per session;
- ``bangkok_bss_func.sdc`` and ``bangkok_bss_shift.sdc``: the hand-off
  constraints, each exception with its reason.

``make views`` also builds the GDS, the netlist and the SPEF under
``build/views``. They are not committed.

Known limits
~~~~~~~~~~~~

- Mutant score over all modules 23 of 30 (bar 26); the survivors and the
  analysis are in the test plan (section Mutants).
- A restarted source that leads the latest combined source rejoins within
  2,048 bits up to about 1,340 bits of lead with an unchanged delay and about
  960 bits with a delay moved by less than the lag window. Beyond about 1,840 to
  1,940 bits no design can (the specification, section Restart and rejoin);
  leads between are missed.
- Review cases T2, T5 and T6 of the short count are open (design
  review).
- No metal fill; the kit's density rules fail without it, and fill is left
  to the chip (integration notes, section Fill and density).
- The static drop was judged against an assumed TopMetal2 grid of 200 um a
  net (integration notes, section Supplies and feed points).
- The SRAMs have no view of their inside for LVS (black boxes), as the
  sign-off treats them.

Rebuilding a release
--------------------

Each release rebuilds from its own commit with one command, in a fresh
clone with an empty ``build/``:

==========  ==========  =======================================================
release     commit      command
==========  ==========  =======================================================
1.0         f1b52b2     ``git checkout f1b52b2``, then ``make signoff``
1.1         aa29255     ``git checkout aa29255``, then ``make signoff``; or,
                        from any later commit, ``make release-1.1``, which
                        builds its layout under build/release_1.1/ (and 1.0's
                        inside it)
1.2         b12f6a1     ``git checkout b12f6a1``, then ``make signoff``; or,
                        from any later commit, ``make release-1.2``, which
                        builds its layout under build/release_1.2/ (and 1.1's
                        and 1.0's inside it)
1.3         0d06f93     ``git checkout 0d06f93``, then ``make signoff``; or,
                        from any later commit, ``make release-1.3``, which
                        builds its layout under build/release_1.3/ (and
                        1.2's, 1.1's and 1.0's inside it)
1.4         40b9f54     ``make signoff``: release 1.3's layout from its own
                        commit, the ECO of the 1.4 RTL on it, the views, the
                        whole sign-off with the frozen check against 1.3,
                        and the project's own checks
1.5         a19cfc3     ``git checkout a19cfc3``, then ``make signoff``; or,
                        from any later commit, ``make release-1.5``, which
                        builds its layout under build/release_1.5/ (and
                        1.4's to 1.0's inside it)
1.6         1e29c90     ``make signoff``: releases 1.4 and 1.5 from their
                        commits, the layout from synthesis in release 1.4's
                        floorplan (equal to release 1.5's), the views of both
                        grades, the whole sign-off of each grade and the
                        project's own checks
1.7         fcdeb61     ``make signoff``: release 1.6's layout rebuilt and
                        the spares put into it, both grades
1.8         91262e2     ``make signoff``: release 1.7 rebuilt from its commit
                        and the ECO on its routed layout, both grades
1.9         1fe7f17     ``make signoff``: release 1.2 rebuilt from its
                        commit, the layout from synthesis in its floorplan,
                        the spares, the views, both grades
==========  ==========  =======================================================

With the equivalence checker installed since (``checker=44eafcd0906e`` in
its version line), releases 1.4 to 1.8 no longer rebuild from their
commits: release 1.4's ECO compare, which each of them builds or takes its
floorplan from, names one difference a round and stops after six rounds.

RTL changes after freeze
------------------------

The RTL was frozen at commit 3acde03 and changed after it for the short
count (53e97a7), for its tries at the neighbouring lags (e48366d) and for
36 lags (0d57c14), the reasons being the failing ``lead`` run, the second
review's case 4 and the third review's case T7. Release 1.1 changed it for
the hand-over and the leads (1142f0e, de701ec), the reasons being the third
review's cases T6 and T2, the failing runs ``slips``, ``resets``, ``ring``,
``spread`` and ``rate1m``, and the fourth review round. Release 1.2 changed
it for clock gates on the quality history and the tracker's pending entries
(a888385, af8b12f), the reason being the power report of release 1.1.
Release 1.3 opened those gates during reset (382a091), the reason being the
failing ``resets`` run from a random start and the fifth review's case V1.
Release 1.4 changed it for the rejoin after an outage of every source
(62f3572, 759869f), the reasons being the failing parts *outage, close* of
``search`` and the sixth review's case X2, and took ``test_mode`` out of the
clock gates' test enable (32c50e6), the reason being the fifth review's case
V2. Release 1.9 changed it for three faults that legal input reaches: the
tracker's queue past a hand-over's jump (cb2c7a5), the block sums under a
source reset (717bace) and the quality history's depth (3765c9e), the
reasons being the runs ``handover``, ``lockfall`` and ``history`` that fail
on release 1.8's RTL; no review round read those changes. Every review of
a change is entered in the design review.
