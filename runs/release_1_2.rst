Release 1.2: power, area and hold cells
=======================================

Release 1.2 recovers power and area that no function of release 1.1 asks
for, with the function, the bench and its cases unchanged. Each class was
measured on the release 1.1 layout first, and each change below answers a
cause found there.

Release 1.1 is rebuilt from its own commit inside the build (``make
release-1.1``, 2 min 29 s; its routed DEF equals, byte for byte, the layout
of record of release 1.1). It is the start of the sign-off's frozen check and
the floorplan of the release 1.2 layout (``make frozen``).

Before: release 1.1
-------------------

Power by group, from the flow's own power report (``make power-groups
LAYOUT=build/release_1.1/src/build/flow_frozen POWER_RUN=<the sign-off run of
that layout>``: typical corner, the workload's activity and the typical
parasitics of release 1.1's whole sign-off from a fresh clone). The stage's
total is 29.90 mW against that sign-off's 29.81 mW (+0.29%); its own groups
lie within 0.4% of the sign-off's.

=================  ======  ========  =========  ========  ======
group              cells   internal  switching  total mW  share
=================  ======  ========  =========  ========  ======
clock network      1,090   4.558     4.682      9.241     30.9%
registers          5,802   18.777    0.316      19.097    63.9%
hold cells         2,002   0.026     0.013      0.040     0.1%
SRAM macros        8       0.540     0.000      0.542     1.8%
combinational      34,617  0.315     0.661      0.980     3.3%
total                      24.216    5.672      29.899
=================  ======  ========  =========  ========  ======

By unit (registers, with the clock tree below them shared out among their
clock pins): u_search 6.14 mW (tree 2.65), u_correlator 4.57 (1.87),
u_tracker 3.46 (1.51), u_quality 2.05 (0.77), u_combiner 0.66; the clock
network and the flat logic 10.21 mW. The registers' clock pins carry most of
the power while the logic carries 1 mW: in the workload 3,752 of the 5,802
registers change on fewer than 1% of the core clock's edges. The hold cells
take 0.04 mW, so removing them saves area, not power.

Cell area by class (the same run; the classes add up to the sign-off's
``cell_area_um2`` of 704,709 um2 with the three antenna diodes): logic
272,478 um2, registers 368,563, buffers 26,663, clock tree 21,167, hold
cells 15,823.

Hold cells (``make hold-stages`` on the same layout; each cell is counted at
the first end pin class it reaches and at the stage whose layout first holds
it, and its slack before repair is the worst of its end pins, func mode,
fast corner; shift mode reads the same within 1 ps):

===============  =====  ======  ===  ===  =====  ======  ==========================
end pin          cells  um2     cts  GR   ECO    before  cause
===============  =====  ======  ===  ===  =====  ======  ==========================
SRAM A_DIN       256    2,734   159  29   67     -0.213  port A's hold time
SRAM A_ADDR      36     352     20   0    14     -0.110  port A's hold time
SRAM B_ADDR/oth  50     370     0    14   36     +0.053  margin only
scan input SCD   1,423  10,640  229  78   1,116  -0.027  chain neighbours on
                                                         different trees; margin
ring snapshot D  168    1,227   0    14   154    +0.094  margin only
other D, ports   69     508     1    12   56     +0.060  margin only
total            2,002  15,823  409  147  1,443
===============  =====  ======  ===  ===  =====  ======  ==========================

GR is the repair on the global routes, ECO the repair on the routed wires
(three more cells, on port A, come from detailed placement);
"before" is the worst slack before the stage's repair (the clock trees'
cells on the trees before their padding). The causes, as measured:

- Port A: the ``pack`` registers launch into ``A_DIN`` on the same source
  clock, and ``A_CLK``, already on its own leaf 0.17 to 0.23 ns early at the
  fast corner, does not cover the SRAM's hold time. These were the only
  paths that missed hold before repair (155 of 159 at the tree stage).
- Scan inputs: the chains were stitched by place after global placement,
  so a flop's neighbour sat on another clock leaf, often below another clock
  gate. None of the 226 SCD paths that got cells at the tree stage shared a
  leaf, and their capture clock came up to 70 ps late. After routing, links
  across trees kept little common path and sat at +0.08 to +0.14 ns.
- The routed repair: 1,375 of its 1,443 cells went on paths already at
  +0.1 ns or more. Two faults in the stage ran it at all: it compared the
  timer's slack in seconds with a bound in ns, so it always ran, and it timed
  the extraction before reading it back, so its first reading (-0.49 ns) was
  of unwired nets, where the extracted wires gave +0.051 ns. It then padded
  every end to 0.1 ns beyond the specification's 50 ps hold uncertainty.
- Ring snapshot, port B, other D pins: paths that met hold, padded for the
  margin only.

No hold cell sat on a path between clocks: every crossing has a false path
for hold in the constraints (flow/constraints/common.sdc), with its reason.

Changes
-------

Each change is justified by the measurements above; each was judged on a
trial layout at the clock trees and global route and then routed.

1. Clock gates on idle registers (RTL, commits a888385 and af8b12f). Each
   source's quality history and latest quality (80 bits) now runs only in
   the cycle of that source's table write, and each of the tracker's seven
   pending entries (effect index and positions, 70 bits) only in the cycle
   its window result is written, through the project's gate wrapper, open
   in test. The gates take the place of those registers' load enables.
   The locked bench passes in both simulators, and equivalence, the
   sign-off's RTL comparison and scan shift pass. Synthesis's own clock
   gating, tried first, put in no gate on the flat design (tools/README.rst,
   section Clock gates). The core clock's gate branches now start in groups
   of eight, the kit's fanout limit, which the new gates had passed (17).
2. Scan chains reordered after the clock trees (flow/scan_reorder.tcl, in
   the tree stage before repair): within each chain, flops of one clock leaf
   stand together, and a change of leaf runs from a later leaf to an earlier
   one where the order allows. Chain count, lengths and the rule on
   synchronizer stages are kept; the stage traces every chain before and
   after and stops on any break. Leaf changes fell from 3,962 to 965, and
   scan wire from 233,739 to 144,419 um.
3. Routed repair at its cause (flow/eco.tcl): the extraction is read back
   through its SPEF before the stage's figures, the slacks are compared in
   ns, and the margin on routed wires is 0.03 ns, set from the measured
   difference between the flow's routed hold slack and the sign-off's at the
   fast corner (0.010 ns on release 1.1, 0.022 ns on two trial layouts). The
   stages before keep 0.1 ns, which covers their estimates' change to routed
   wires (up to 0.065 ns measured between global route and routing).

Not changed: the SRAM port A hold cells. Their cause is the SRAM's hold time
on paths from registers on the same source clock; clocking ``A_CLK`` earlier
is bounded by the source trees' skew (runs/sram_hold.rst).

After: release 1.2
------------------

Command: a fresh clone of commit b12f6a1, its build folder empty, then
``make signoff SIGNOFF_FLAGS=--record`` in an environment holding only
``PATH``, an empty ``HOME``, ``PDK_ROOT`` and ``FLOW_HOME``. That builds
release 1.1 from its own commit (``make release-1.1``, which builds 1.0 from
its commit inside it), synthesizes the current RTL, places and routes it in
1.1's floorplan (``make frozen``), merges the GDS, writes the views, runs the
whole ``signoff run signoff/bangkok_bss.toml`` with the frozen check against
1.1's routed DEF, and the project's own checks, the power stage and the
hold-cell goal among them. Router and placer at 8 threads. Wall time 32 min
49 s, 23 min 38 s of it in the DRC deck. Exit 0.

Verdict: ``SIGNOFF OPEN bangkok_bss (not signed off): 30 passed; open:
mutants; not applicable: levels, faults, record``. Own checks: all passed.
``--record`` wrote runs/signoff.csv equal to the committed one. The same
command on the working tree of b12f6a1 before the clone (27 min 26 s) gave
the same routed DEF, byte for byte, and the same 126 sign-off figures but
the RTL simulation's run time.

Excerpt of the sign-off's summary lines:

::

  PASS  rebuilt      6 of 6 items passed
  PASS  bench        20 of 20 items passed
  PASS  slack        39 of 39 items passed
  PASS  frozen       3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        8 of 8 items passed
  PASS  rtl          6 of 6 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF OPEN bangkok_bss (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Figures of this run, with ``make hold-stages`` and the power stage on the
same layout, against release 1.1's whole sign-off:

=====================================  ====================  ====================
item                                   release 1.1           release 1.2
=====================================  ====================  ====================
power (workload, typical), sign-off    29.81 mW              25.50 mW (-14.5%)
power by group, flow's report          clock network 9.24,   clock network 8.54,
                                       registers 19.10,      registers 15.53,
                                       logic 0.98, SRAMs     logic 0.97, SRAMs
                                       0.54, hold 0.04 mW    0.54, hold 0.01 mW
power of u_tracker / u_quality         3.46 / 2.05 mW        1.42 / 0.55 mW
cell area (sign-off)                   704,709 um2           686,152 um2 (-2.6%)
cell area: logic / buffers / hold /    272,478 / 26,663 /    263,761 / 25,182 /
clock tree / registers                 15,823 / 21,167 /     3,143 / 25,481 /
                                       368,563 um2           368,563 um2
hold cells                             2,002 (15,823 um2)    296 (3,143 um2)
  port A (A_DIN, A_ADDR)               292 (3,086 um2)       227 (2,604 um2)
  port B                               50 (370 um2)          21 (191 um2)
  scan inputs                          1,423 (10,640 um2)    40 (290 um2)
  ring snapshot D                      168 (1,227 um2)       1 (7 um2)
  other D pins and ports               69 (500 um2)          7 (51 um2)
  by stage: tree / global route / ECO  409 / 147 / 1,443     228 / 67 / 0
setup, worst (core_clk, slow, func)    +0.868 ns             +0.919 ns, TNS 0
setup, typical / fast (func)           +2.514 / +2.780 ns    +2.408 / +2.717 ns
setup, shift, slow                     +2.007 ns             +1.853 ns
hold, worst (fast)                     +0.123 ns             +0.055 ns
recovery, core reset (slow)            +3.09 ns              +2.43 ns
clock insertion / skew, core_clk       2.237 / 0.499 ns      2.273 / 0.456 ns
(own check, slow, func)
source clocks, skew (own check)        0.559 to 0.617 ns     0.583 to 0.617 ns
Gray pointer bus skew (own check)      0.042 to 0.310 ns     0.179 to 0.440 ns
IR drop, worst rail                    0.033%                0.040% (VDD)
frozen against release 1.1             (against 1.0)         pins, pin order,
                                                             outline pass;
                                                             8,987 cells added,
                                                             11,828 removed,
                                                             21,545 resized,
                                                             31,670 moved,
                                                             48,376 nets rerouted
size                                   34,984 cells, 33,660  33,723 cells, 32,609
                                       logic                 logic
wire length                            2,004,328 um          1,931,005 um
DRC (with extra rules), LVS            clean                 clean
mutants, all / control                 22 / 15 (1.1's draw)  23 / 15 (1.2's draw)
=====================================  ====================  ====================

The sign-off's hold slack of +0.055 ns is 0.018 ns under the flow's routed
reading (+0.073 ns), inside the difference that set the margin. The frozen
figures count every cell placed anew: release 1.2 is built again from
synthesis in 1.1's floorplan, so only the pins, their order and the outline
are held; its netlist is not 1.1's apart from sizes and buffers (the gates
replace load enables), which leaves logic, clock tree and placement out of
the frozen check, each with its reason in the sign-off configuration.

Hold cells that remain, with their cause: port A (227 cells, 2,604 um2),
whose SRAM hold time the paths miss before repair (171 of 181 at the tree
stage, worst -0.219 ns fast); port B (21), padded to the global route's
0.1 ns margin; scan inputs (40), of which one missed at the tree stage and
the rest sit at leaf changes that the order could not avoid; single cells on
a ring snapshot D pin, a source port register and three output ports, all
for the margin.

Targets of release 1.2
----------------------

======================================  ================  ===================  ====
target                                  goal              release 1.2          met
======================================  ================  ===================  ====
hold-cell area (own check)              <= 7,900 um2      3,143 um2            yes
power at the workload (sign-off goal)   <= 28.3 mW        25.50 mW             yes
cell area (sign-off goal)               < 704,709 um2     686,152 um2          yes
every sign-off figure and own check     met               met, but mutants     yes
======================================  ================  ===================  ====

The hold-cell goal is the own check ``make check-hold-cells``, run by ``make
signoff``; it fails on release 1.1's layout. The mutant row stays open as in
release 1.1: the bench is held to its locked
copy, and the new draw catches 23 of 30 over all modules and 15 of 20 in
control logic (tb/README.rst, section Mutants).

Release bars
------------

``signoff run signoff/bangkok_bss.toml --release --out
build/signoff_release`` in the same clone, once (9 min 3 s). At the release
bars nothing may stay open, so the pending mutant row no longer holds, and
the run ends ``SIGNOFF FAIL bangkok_bss (not signed off): 31 passed;
failed: mutants; not applicable: levels, faults``. Every other check passes,
the frozen check, the goals and ``record`` (18 of 18 figures equal those
just recorded) too. The DRC ran the kit's deck without its extra rules, as
the sign-off does for a release of over 10,000 cells; the whole run above
ran them, clean.

::

  FAIL  mutants      1 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF FAIL bangkok_bss (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Extra decks
-----------

``make extra-decks`` on the same layout: the stricter antenna deck is clean
and the density minimums are unmet, left to the chip (record "Extra rule
decks", section Release 1.2 layout).

CI
--

A clone of commit b3e0868 (b12f6a1 with the tools notes and these records)
run by ``.ci/run`` with an environment of ``PATH`` and an empty ``HOME``
alone: 7 min 41 s, exit 0. The function checks end PARTIAL with the mutant
row open (lock, design, bench 20 of 20 and coverage pass), the cases
regenerate equal, and the flow through global placement and scan stitch,
its equivalence with the RTL, the floorplan check and its negative test and
the early sign-off pass.
