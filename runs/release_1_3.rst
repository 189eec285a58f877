Release 1.3: verification closure
=================================

Release 1.3 gives the bench what it lacked after release 1.2: runs for the
review cases that had none, answers to the surviving mutants, a review of
release 1.2's clock gates and a fix of the scan check's negative test. One
new run showed a fault, in release 1.2's clock gates, and the RTL changed
for it alone. Its layout is an ECO on release 1.2's routed layout.

Release 1.2's layout is rebuilt from its own commit inside the build (``make
release-1.2``, 5 min 19 s, which builds release 1.1 and 1.0 inside it); its
routed DEF equals release 1.2's layout of record byte for byte. It is the
start of the ECO and of the sign-off's frozen check.

Changes to the bench
--------------------

Against release 1.2 (commit b12f6a1), every check of the bench stays. What
was added and changed, by file:

=========================  ====================================================
file                       change
=========================  ====================================================
tb/bangkok_bss_tb.sv       added: a ``NOTE`` line where ``out_src`` changes from
                           one source to another (prints only); a run given
                           ``+verilator+rand+reset+2`` starts from a random
                           state, and then the design's assertions are held
                           off until the run's second core edge, ``out_valid``
                           is not judged at its first core edge, and
                           ``ring_clk`` gets one idle edge during the first
                           reset (reasons below)
design.json                run ``resets`` starts from a random state, seed 7
model/gen_cases.py         parts added to six runs (table below); the two model
                           previews share one model run
model/bss_model.py         a window that waits for data starts no earlier than
                           the last lock fall plus its set-up (12 core cycles
                           at most; the design took 8). Without it, a stop that
                           left the window all its data gave it a start before
                           the stop. A model test fails with the rule taken
                           out
tests/cases/*              ``late``, ``spread``, ``ring``, ``resets``,
                           ``search`` and ``select`` made again; the other six
                           runs' cases are byte for byte as before
=========================  ====================================================

The three conditions of a random-start run are changes of checks, each with
its reason. A two-state simulator applies an asynchronous reset only on an
edge. The core's reset then acts at the first core edge, so ``out_valid``
may still hold its start value there and the assertions read registers that
no reset has defined yet. ``ring_clk`` is idle through the first reset, so
the ring domain would never be cleared. None of the three can fail a run
that starts from zeros, and only ``resets`` starts from a random state.

Parts added, each after the run's earlier parts, which stand as they were:

==========  ======================================================  ===========================
run         part                                                    answers
==========  ======================================================  ===========================
``resets``  SRC_QUALITY0 to 3, CONTROL, HYST and THRESHOLD read     fifth review V1, W1, W2
            right after the power-up reset, from a random start
``late``    a lane's source stops while its window waits for its    fourth review U5
            data; the output goes on (a listed stop)
``select``  a provisional source joined one bit off after a         third review T5
            reference slip, sent by select mode until its
            confirming window
``spread``  a hand-over to a source with over 8,192 bits written,   fourth review U12
            and a pending join of such a source applied at once
``search``  three restarts after a new-frame dating, with leads     fourth review U4
            held over the old reference
``ring``    four parts for mutants 105, 23, 101 and 100 of release  test plan, section Mutants
            1.2's draw
==========  ======================================================  ===========================

Checks added: the listed stops of ``late`` and ``spread`` (two) with the gap
bound G, a second listed stop in ``ring``, restarts held to 2,048 bits
(source 2 in ``select``, source 1 twice in ``spread``, sources 0, 1 and 3 in
``search``, sources 0 and 1 in ``ring``), register reads against the model
every 100 to 150 bits in each new part, and the model's expected outputs of
each new segment. The test plan (tb/README.rst) gives each part with its
figures.

The twelve runs took 24 s together in Verilator in ``make bench`` at the
release commit, on a loaded machine (``rate1m`` 15 s of it).

Review cases
------------

Each part was run once in Verilator on a scratch copy of the RTL with the
fault put back, not committed, and fails there:

====  =======================================  ===================================  ==========================
case  fault put back                           fails with                           release RTL
====  =======================================  ===================================  ==========================
U4    the new reference's lead cleared at a    sources 0, 1 and 3 not combined      rejoins 1,638, 1,338 and
      new-frame dating, the others left over   from index 1,325 of the new          1,036 bits
      the old reference                        segment, in ACQUIRE at the end
U5    a lock change no longer sets a waiting   no output after the stop; 1,928      gap 17 bits against 217
      window up again                          outputs where at least 3,260 are
                                               due
U12   the join at ``max(n, -e(i))`` on the     output stops at index 7,847 (gap     joins at ``n``; gaps 12
      signed difference, at the hand-over and  2,977 bits); the pending join        and 155 bits
      at a pending join applied at once        skips to index 8,072
====  =======================================  ===================================  ==========================

T5 has no fix: the specification lets select mode pick a provisional
source, and its offset is one bit off until its confirming window when the
reference slipped before its short count. ``select`` shows 234 outputs sent
one transmitted bit ahead, as the specification gives them, and the design
matches the model at each. The row stays open (design review, third round).

A probe of ``search``'s last part (not committed) restarted the three
sources 300, 600 and 900 bits after the new-frame dating, in place of 1,200
to 1,800. They waited for the new frame's first window, which needs the new
reference's bit 2,047, and rejoined in 2,542, 2,240 and 1,940 bits, so two
missed the 2,048-bit limit. Design and model agree; the specification's
rejoin figures take the window schedule as running. It is open, as a row of
``signoff/pending``.

Review of release 1.2's clock gates
-----------------------------------

The fifth review round (doc/design_review.rst) found one serious case, V1.
In a two-state simulation from a random start in which the core reset
synchronizer's output starts low, the core reset never falls, and the
quality history's gate stays shut through the reset, so its registers keep
their start values. ``resets`` from a random start now reads SRC_QUALITY0
to 3 right after the power-up reset, and on release 1.2's RTL it fails:

::

  MISMATCH at 280000 ps: ring read of address 14 gave 0070, allowed 0000 0000 0000 0000 (of 1) under mask ffff
  MISMATCH at 760000 ps: ring read of address 15 gave 00ed, allowed 0000 0000 0000 0000 (of 1) under mask ffff

The run went in failing first (commit 8f14bbb, with the bench's row in the
pending list). The fix opens the gates of the quality history and of the
pending entries while the core reset is asserted, as the read side's and
the ring's gates already were (commit 382a091). Over seeds 1 to 20 the run
fails 8 on release 1.2's RTL and none on release 1.3's, which also passes
seeds 1 to 40 with the reads of CONTROL, HYST and THRESHOLD added.

The fix's own review (rows W1 to W4) found one more case of the same kind,
outside the RTL: the ring domain, idle through the first reset, was never
cleared from a random start, and a random pending write then loaded CONTROL
or THRESHOLD (seeds 8 and 14). Silicon and the netlists clear it on the
level, and release 1.1 behaves the same, so the bench gives ``ring_clk``
one idle edge during that reset, as the interface allows.

V2 (minor) is open: with ``test_mode`` high the gates are open, so scan
capture does not observe their enables. It is left to the chip's test plan
(integration notes, Known limits).

ECO
---

The change is the reset term of eleven gates' enables. ``make eco`` on
release 1.2's routed layout compared the two syntheses, found 11 changed
endpoints (the gates' enable pins) and no register added or removed, and
placed 15 gates beside them (10 ``nand2``, 2 ``nand2b``, 2 ``nand3``, 1
``nor2b``), within its limit of 3,000 cells. Its routed repair then added 2
buffers for the new nets, 9 hold buffers on 15 ends that met hold too
narrowly, and 35 tie cells, and rerouted 114 nets; no cell moved or changed
size. 1 min 28 s.

[frozen] starts from release 1.2's routed DEF rebuilt from its commit and
keeps ports, pins, pin order, outline, clock tree and placement; logic stays
out, since the new gates are logic that release 1.2 lacks.

Scan check
----------

The scan check's listed weakness is closed: ``scripts/scan_chains.py`` and
``tests/cases/break_scan.py`` now trace every chain of the report in the
netlist before any simulation. In a folder whose tree stage reordered the
chains but which has no routed netlist, ``make scan-sim-bad`` had swapped
flops inside the stitched chains and ended with status 0 saying the check
fails "as it must"; it now ends with status 2 and a line for each of the 13
chains. On the layout of record both targets pass as before (test plan,
Scan shift and reset checks).

Mutants
-------

The RTL change moved the control draw by one place; the 30 over all modules
are release 1.2's. With the new parts the check catches 24 of 30 over all
modules (23 on release 1.2) and 18 of 20 in control logic (15). The six
survivors over all modules and two in control change no output and no
register that the ring reads by the test plan's analysis (section Mutants),
mutant 2 among them: a dating waits at most one window for a hand-over,
about 180 bits at the fastest station clock, so it never reaches the 32
words that bit 8 needs.

``patience = 30`` was then set once in the sign-off configuration, for the
proofs that replace a survivor with no effect. In ``signoff run --only
lock,design,bench,coverage,mutants --out build/so_func13`` the proofs still
ran under a CPU limit of 20 seconds (``prlimit --cpu=20`` in each proof's
command), every proof's log is empty, and none was decided: 0 proved, no
mutant drawn in a survivor's place. The mutant check took 224 s, against 441
s in a run without it, so it cost nothing. The mutant row of the pending list
now starts with "tool:" for that reason.

After: release 1.3
------------------

Command: a fresh clone of the release commit, its build folder empty, then
``make signoff SIGNOFF_FLAGS=--record`` in an environment holding only
``PATH``, an empty ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``.
That builds release 1.2 from its own commit (with 1.1 and 1.0 inside it),
synthesizes the current RTL, runs the ECO on 1.2's routed layout, merges the
GDS, writes the views, runs the whole ``signoff run
signoff/bangkok_bss.toml`` with the frozen check against 1.2's routed DEF,
and the project's own checks. Router and placer at 8 threads.

The first such run, from a clone of 4935191 (39 min 19 s, 27 min 49 s of it
in the DRC deck), ended SIGNOFF OPEN with 30 checks passed and only mutants
open, but two own checks failed in the clean build: ``check-layout`` and
``check-views`` read the floorplan of release 1.1's build, which the working
tree still held and a clean build no longer makes, since the ECO starts from
release 1.2. They now read the floorplan of release 1.2's build, which is
1.1's copied, and the release commit has that fix. The sign-off's 126
figures of that run equal those of the run recorded below.

The run of the release commit, 0d06f93, took 35 min 40 s (25 min 33 s of it
in the DRC deck) and ended with exit 0. Verdict: ``SIGNOFF OPEN bangkok_bss
(not signed off): 30 passed; open: mutants; not applicable: levels, faults,
record``. Own checks: all passed. ``--record`` wrote runs/signoff.csv equal
to the committed one, the routed DEF equals the working tree's byte for
byte, and the 126 sign-off figures equal those of the run of 4935191 but the
RTL simulation's run time. Excerpt of the summary lines:

::

  PASS  rebuilt      6 of 6 items passed
  PASS  bench        20 of 20 items passed
  PASS  slack        39 of 39 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  frozen       6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        8 of 8 items passed
  PASS  rtl          6 of 6 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF OPEN bangkok_bss (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

``signoff run signoff/bangkok_bss.toml --release`` then ran once in that
clone (8 min 52 s, exit 1): ``SIGNOFF FAIL bangkok_bss (not signed off): 31
passed; failed: mutants; not applicable: levels, faults``, with the record
18 of 18 and the goals 5 of 5. At a release nothing may stay open, so the
mutant score (24 of 30) fails there.

The CI script (``.ci/run``) on a fresh clone of bd76d55, the records'
commit after the release, in an environment holding only ``PATH`` and an
empty ``HOME``: 7 min 39 s, exit 0 (function checks PARTIAL with the mutant
row open, the flow to global placement, equivalence, the floorplan check and
the early sign-off).

Figures of this run against release 1.2's whole sign-off (fresh clone of
b12f6a1):

=====================================  ====================  ====================
item                                   release 1.2           release 1.3
=====================================  ====================  ====================
setup slack (core_clk, slow, func)     +0.919 ns             +0.919 ns
hold slack (fast)                      +0.055 ns             +0.070 ns
power (workload, typical)              25.50 mW              25.50 mW (+0.003)
cell area                              686,152 um2           686,607 um2 (+455)
hold cells (own check)                 296, 3,143 um2        305, 3,208 um2
logic cells                            32,609                32,663
core_clk insertion / skew (own)        2.27 / 0.46 ns        2.27 / 0.46 ns
IR drop, worst rail                    0.040%                0.040%
frozen against the release before      1.1: pins, pin        1.2: ports, pins, pin
                                       order, outline        order, outline, clock
                                                             tree, placement
frozen figures (sign-off)              8,987 added, 11,828   61 added, 35 removed,
                                       removed, 31,670       0 moved, 0 resized,
                                       moved                 149 nets rerouted
coverage, lines / branches             99.0% / 97.6%         99.2% / 97.8%
mutants, all / control                 23 of 30 / 15 of 20   24 of 30 / 18 of 20
bench output gap (first printed)       167 bits (spread)     17 bits (late)
DRC, LVS                               clean                 clean
=====================================  ====================  ====================

The ECO's own count (``make eco-frozen``) has 61 cells added, none removed
and 114 nets rerouted; it leaves filler cells out. The cells that the
sign-off counts as removed are fillers whose rows the new cells took (72
filler instances of the start are gone from the final layout), and its 149
rerouted nets come from its own comparison of the routes, which we did not
break down. No start cell other than fillers moved or was removed, and the
frozen items all pass.

``make bench-4state`` on the release RTL and cases, after the release
commit: all twelve runs pass in the four-state simulator from a random start
state (seed 1), 9.6 s in all.

Not run for this release: a whole sign-off of the full resynthesis (``make
frozen``) of the 1.3 RTL, and a review round of the new bench parts
themselves.
