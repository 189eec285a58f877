Releases
========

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

What changed since 1.3:

- After an outage of every source, a new frame's reference has its bit 392
  at the frame's first output index (1024 before), the frame's first windows
  begin before its bit 0, and a window whose reference is not wholly
  written takes part only through short counts. Sources that restart a few
  hundred bits after the new reference rejoin within about 1,200 bits, where
  release 1.3 took up to 2,772. The first reference after a chip reset keeps
  bit 1024. A new frame's output therefore starts 632 bits sooner after its
  reference's lock, and its first 632 outputs carry no quality for the
  reference (weight 1 in a sum).
- The clock gates' test enable is ``scan_en`` alone: capture in test mode
  now observes the gates' enables, and ``test_mode`` selects only the
  resets from ``test_rst_n``. A chip's test program that relied on
  ``test_mode`` holding the gates open in capture must raise ``scan_en``
  for that.
- The ECO rebuilt 103 registers' cones in the search unit (435 gates and 2
  registers in place of 236 gates); 496 cells added and 265 removed in all,
  no cell of release 1.3 moved.
- The testbench has outage parts, the leader band with its listed misses,
  parts for the sixth review's cases, and an output trace for the mutant
  check's stand-in.
- The hand-off views under ``handoff/`` are those of the 1.4 layout.

Main figures (fresh clone of 40b9f54): setup +0.543 ns, hold +0.071 ns,
power 25.53 mW at the workload, cell area 688,851 um2, 32,795 logic cells,
DRC and LVS clean.

Known limits added or changed in 1.4:

- An outage soon after the window schedule was moved on ahead of the output
  (a late source held it back) can rejoin later than 2,048 bits (design
  review, X1; 3,430 bits in a probe).
- A new frame's reference that stops before its frame's first output leaves
  a longer gap than ``G``, bounded in the specification (section No tracked
  source left).
- The restart after a new-frame dating within about 1,000 bits, listed in
  1.3, is closed.

Release 1.3
-----------

Release 1.3 of bangkok-bss corrects the reset of release 1.2's newest clock
gates, built from commit 0d06f93 as an ECO on the routed layout of release
1.2. Its ports, pins, pin order, outline, clock tree and placement are
release 1.2's, and the sign-off's frozen check holds them against 1.2's
routed layout. It is **not signed off**: the sign-off ends OPEN on the
mutant score alone (24 of 30 over all modules against a bar of 26), whose
six survivors change no output by our analysis and which the sign-off's
proof does not decide on this design (run record "Release 1.3: verification
closure"). ``signoff run --release`` fails on that one item.

What changed since 1.2:

- The clock gates of the quality history and of the tracker's pending
  entries are also open while the core reset is asserted, as the read
  side's and the ring's gates are. In a two-state simulation from a random
  start SRC_QUALITY could read non-zero after a reset without it (design
  review, fifth round, V1). Silicon and the 1.2 netlist reset those flops on
  the level, so a chip that took release 1.2 is not affected; its RTL
  simulations are.
- 61 cells added by the ECO (15 gates, 2 buffers, 9 hold buffers, 35 tie
  cells); no cell moved.
- The testbench has runs for review cases U4, U5, U12 and T5, four more
  mutant answers, and a reset run from a random start state.
- The hand-off views under ``handoff/`` are those of the 1.3 layout; the
  LEF and the constraints are unchanged, and the timing models move in the
  last digits.

Main figures (fresh clone of 0d06f93): setup +0.919 ns, hold +0.070 ns,
power 25.50 mW at the workload, cell area 686,607 um2, hold cells 305 with
3,208 um2, 32,663 logic cells, DRC and LVS clean.

Known limits added or changed in 1.3:

- A source that restarts within about 1,000 bits of a new-frame dating
  (after every source stopped) can rejoin later than 2,048 bits (2,542 in a
  probe); README, section Targets and results.
- Scan capture does not observe the clock gates' enables, since
  ``test_mode`` holds every gate open (integration notes, Known limits).

Release 1.2
-----------

Release 1.2 of bangkok-bss recovers power and area on release 1.1 without a
change of function, built from commit b12f6a1. Its ports, their order on
each edge, the outline, the SRAM places and the keep-out are those of
release 1.1, and the sign-off's frozen check holds the pins, pin order and
outline against the routed layout of 1.1. It is **not signed off**: the
sign-off ends OPEN on the mutant score alone (23 of 30 over all modules
against a bar of 26, on the draw of the 1.2 RTL). Every other check passes,
and so do the project's own checks (run record "Release 1.2: power, area
and hold cells"). ``signoff run --release`` fails on that one item, since
nothing may stay open at a release.

What changed since 1.1:

- Clock gates stop each source's quality history and latest quality, and
  each of the tracker's seven pending entries, outside their write cycle
  (specification, section Clocks and crossings). They are open while
  ``test_mode`` or ``scan_en`` is high, as the gates of 1.0 are, so in a
  capture with ``test_mode`` high these registers load every cycle.
- The scan chains keep their ports, clocks and lengths, but their order
  within each chain now follows the clock leaves; the flops of a chain are
  those of 1.1's stitch.
- The layout is built again from synthesis in the floorplan of 1.1, with
  far fewer hold cells (296 against 2,002).
- The specification's planned size is the measured 33,660 logic cells of
  release 1.1; release 1.2 has 32,609.
- The hand-off views under ``handoff/`` are those of the 1.2 layout.

Main figures (fresh clone of b12f6a1): setup +0.919 ns, hold +0.055 ns,
recovery +2.43 ns, power 25.50 mW at the workload (1.1: 29.81), cell area
686,152 um2 (1.1: 704,709), hold cells 296 with 3,143 um2 (1.1: 2,002 with
15,823), IR drop 0.040%, 32,609 logic cells, DRC and LVS clean.

Known limits added or changed in 1.2:

- Mutant score over all modules 23 of 30 (bar 26); the bench was held to
  its locked copy, and the survivors and the analysis are in the test plan
  (tb/README.rst, section Mutants).
- Hold at the fast corner is +0.055 ns, against +0.123 ns in 1.1: the
  routed repair now pads only to 0.03 ns beyond the 50 ps hold uncertainty.
- The layout was built again, so the chip must take the new views: pins,
  pin order, outline, SRAM places and keep-out are unchanged, the timing
  models, antenna figures and netlist are not.

Release 1.1
-----------

Release 1.1 of bangkok-bss is a functional change of release 1.0 for review
cases T6 and T2 (doc/design_review.rst, third and fourth rounds), built from
commit aa29255. Its ports, their order on each edge, the outline, the SRAM
places and the keep-out are those of release 1.0, and the sign-off's frozen
check holds the pins, pin order and outline against the routed layout of
1.0. It is **not signed off**: the sign-off
ends OPEN on the mutant score alone (22 of 30 over all modules against a bar
of 26, on the draw of the 1.1 RTL). Every other check passes, and so do the
project's own checks (run record "Release 1.1 sign-off").
``signoff run --release`` fails on that one item, since nothing may stay
open at a release; its 31 other checks pass.

What changed since 1.0:

- With no tracked source left, a searching or else acquiring source with
  lock becomes the reference between windows, so the output resumes within
  the specification's bound (specification, section No tracked source left).
  On 1.0 the output stopped until another source restarted.
- With no combined source left, pending joins are applied at once.
- Stored leads are kept against a base and taken over each new reference,
  so a restart after a change of reference is dated correctly (section
  Leads). On 1.0 it could fall to the full search, about 3,800 bits.
- Datings take the word count of their own cycle, and wait for a hand-over.
- The layout is built again from synthesis in the floorplan of 1.0: a
  functional ECO on the routed 1.0 database needed 5,789 gates and 78
  registers, over its limit (run record "Release 1.1 on the layout of
  release 1.0").
- The density deck and a stricter antenna deck run by ``make extra-decks``
  (antenna clean; density left to the chip).
- The hand-off views under ``handoff/`` are those of the 1.1 layout.

Main figures (fresh clone of aa29255): setup +0.868 ns, hold +0.123 ns,
output gaps 6 to 175 bits against the bound of 217 to 222, rejoins after a
change of reference 540 to 707 bits, longest held rejoin 1,870 bits, IR drop
0.033%, power 29.81 mW, 33,660 logic cells, DRC and LVS clean.

Known limits added or changed in 1.1:

- Mutant score over all modules 22 of 30 (bar 26); the survivors and the
  analysis are in the test plan (tb/README.rst, section Mutants).
- Size 33,660 logic cells at 36 lags, 2,660 over the plan; ``LAGS`` was kept
  for this change to a released block (run record "Sizing by LAGS").
- Review cases T5, U4, U5 and U12 have no run (doc/design_review.rst); a
  hand-over to a source with 8,192 bits or more written is not run.
- Where the output resumes after a hand-over, up to the new reference's
  dating error (16 bits for an unchanged delay) may be repeated or left out
  (interface specification, section Output).
- The layout was built again, so the chip must take the new views: pins,
  pin order, outline, SRAM places and keep-out are unchanged, the timing
  models, antenna figures and netlist are not.

Release 1.0
-----------

Release 1.0 of bangkok-bss is the flat block ``bangkok_bss`` in IHP SG13G2,
built from commit f1b52b2. It is **not signed off**: the sign-off
ends OPEN on the mutant score alone (23 of 30 over all modules against a bar
of 26). Every other check passes, and so do the project's own checks (run
record "Release sign-off"). ``signoff run --release`` fails on that one item,
since nothing may stay open at a release; its 30 other checks pass.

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
(``handoff/`` now holds release 1.2's):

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
  analysis are in the test plan (tb/README.rst, section Mutants).
- A restarted source that leads the latest combined source rejoins within
  2,048 bits up to about 1,340 bits of lead with an unchanged delay and about
  960 bits with a delay moved by less than the lag window. Beyond about 1,840 to
  1,940 bits no design can (the specification, section Restart and rejoin);
  leads between are missed.
- Review cases T2, T5 and T6 of the short count are open
  (doc/design_review.rst).
- No metal fill; the kit's density rules fail without it, and fill is left
  to the chip (doc/integration.rst, section Fill and density).
- The static drop was judged against an assumed TopMetal2 grid of 200 um a
  net (doc/integration.rst, section Supplies and feed points).
- The SRAMs have no view of their inside for LVS (black boxes), as the
  sign-off treats them.
