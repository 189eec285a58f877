Release 1.1 sign-off
====================

Command: a fresh clone of commit aa29255 (the hand-over, the leads following
the reference, the bench parts for review cases T1, T2 and T6 and for
mutants 4 and 29, the layout in the floorplan of release 1.0, the committed
views of that layout), its build folder empty, then ``make signoff
SIGNOFF_FLAGS=--record`` in an environment holding only ``PATH``, an empty
``HOME``, ``PDK_ROOT`` and ``FLOW_HOME``. That builds release 1.0 from its
own commit (``make release-1.0``), synthesizes the current RTL, places and
routes it in 1.0's floorplan (``make frozen``), merges the GDS, writes the
views, runs the whole ``signoff run signoff/bangkok_bss.toml`` with the
frozen check against 1.0's routed DEF, and the project's own checks. Router
and placer at 8 threads. Wall time 32 min 56 s, 26 min of it in the DRC
deck. Exit 0.

Verdict: ``SIGNOFF OPEN bangkok_bss (not signed off): 30 passed; open:
mutants; not applicable: levels, faults, record``. Own checks: all passed
(floorplan and scan on the stages from scratch and on the 1.1 layout, clocks
and Gray buses, layout, feed points, hand-off views, ring reads, scan and
reset simulations). ``--record`` wrote runs/signoff.csv.

A first run of the same command from commit 591a39f gave the same sign-off
verdict and figures but failed one own check: the floorplan check held the
1.1 netlist in 1.0's outline to the 52% utilization target that sizes a new
outline (52.71%). Commit aa29255 reports that target as skipped for a frozen
outline and changes nothing else that the build reads.

Excerpt of the sign-off's summary lines:

::

  PASS  rebuilt      6 of 6 items passed
  PASS  bench        20 of 20 items passed
  PASS  slack        39 of 39 items passed
  PASS  frozen       3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF OPEN bangkok_bss (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Figures of this run, with release 1.0's from the record "Release sign-off":

=====================================  ====================  ====================
item                                   release 1.0           release 1.1
=====================================  ====================  ====================
setup, worst (core_clk, slow, func)    +0.941 ns             +0.868 ns, TNS 0
setup, typical / fast (func)           +2.488 / +2.761 ns    +2.514 / +2.780 ns
setup, shift, slow                     +1.971 ns             +2.007 ns
hold, worst (fast)                     +0.125 ns             +0.123 ns
recovery, core reset (slow)            +2.72 ns              +3.09 ns
frozen: pins, pin order, outline       (start)               pass against 1.0
frozen figures                         \-                    13,079 cells added,
                                                             9,993 removed,
                                                             19,381 resized,
                                                             30,425 moved,
                                                             47,287 nets rerouted
bench                                  12 runs               12 runs; output gaps
                                                             6 to 175 bits
                                                             (bound 217 to 222);
                                                             longest held rejoin
                                                             1,870 bits
coverage, lines / branches             99.3% / 97.6%         99.0% / 97.6%
mutants, all / control                 23 / 16 of 30 / 20    22 / 15 of 30 / 20
                                                             (1.1's draw)
IR drop, worst rail                    0.032%                0.033% (VSS)
power (workload, typical)              29.92 mW              29.81 mW
clock insertion / skew, core_clk       2.317 / 0.437 ns      2.237 / 0.499 ns
(own check, slow, func)
source clocks, skew (own check)        0.466 to 0.735 ns     0.559 to 0.617 ns
ring_clk insertion / skew              0.415 / 0.054 ns      0.398 / 0.051 ns
Gray pointer bus skew (own check)      0.089 to 0.315 ns     0.042 to 0.310 ns
utilization, sign-off's count          \-                    54.47%
utilization as the plan defines it     52.00%                52.71% in 1.0's core
                                                             (target skipped)
outline                                3,564,229 um2         3,564,229 um2, same
                                                             die and core
size                                   32,077 cells, 30,802  34,984 cells, 33,660
                                       logic                 logic
cell area / wire length                678,720 um2 /         704,709 um2 /
                                       1,855,100 um          2,004,328 um
hold cells (scripts/hold_buffers.py)   2,142 (16,732 um2)    2,002 (15,823 um2):
                                                             292 on port A, 50 on
                                                             port B, 1,660 on
                                                             other pins
DRC (with extra rules) and LVS         clean                 clean
=====================================  ====================  ====================

Setup lost 0.07 ns against release 1.0, in the search unit's new logic, and
the core clock's skew rose from 0.44 to 0.50 ns, within 0.6 ns. The frozen
figures count every cell placed anew: 1.1 is built again from synthesis in
1.0's floorplan, so only the pins, their order and the outline are held
(run record "Release 1.1 on the layout of release 1.0"). The one open item
is the mutant score over all modules (signoff/pending).

Release bars
------------

``signoff run signoff/bangkok_bss.toml --release --out
build/signoff_release`` in the same clone, once (10 min 48 s). At the release bars nothing may
stay open, so the pending mutant row no longer holds, and the run ends
``SIGNOFF FAIL bangkok_bss (not signed off): 31 passed; failed: mutants;
not applicable: levels, faults``. Every other check passes, the frozen
check and ``record`` (18 of 18 figures equal those just recorded) too. The
DRC ran the kit's deck without its extra rules, as the sign-off does for a
release of over 10,000 cells; the whole run above ran them, clean.

::

  FAIL  mutants      1 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF FAIL bangkok_bss (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

CI
--

A clone of commit aa29255 run by ``.ci/run`` with an environment of ``PATH``
and an empty ``HOME`` alone: 9 min 13 s, exit 0. The function checks end
PARTIAL with the mutant row open (bench 20 of 20, coverage, design and
lock pass), the cases regenerate equal, and the flow through global
placement and scan stitch, its equivalence with the RTL, the floorplan check
and its negative test and the early sign-off pass.
