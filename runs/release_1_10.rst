Release 1.10: the windows' reach within the buffer, the leads after a dating
=============================================================================

Release 1.10 mends two faults of release 1.9's search unit that legal input
reaches, and one in the rejoin count's buffer rule of its own first layout,
which the new run ``reach`` found. All change the RTL of the laid-out block,
so the final layout is built again from synthesis in the floorplan of
releases 1.2 to 1.9 with the spare cells put in, and signed off at both
grades.

The runs that fail first
------------------------

==============  ============================================  ============================================
run             release 1.9's search unit                     release 1.10's RTL
==============  ============================================  ============================================
``dating``      fails, 7,561 mismatches: after a dating        passes: the same 7 meetings, restarts after
                that meets the base's new word, the source's   the pulses rejoin in 437 bits, the
                lead is its offset before the restart; the     hand-overs' sources 0 and 3 in 393 to 505
                pulsed restarts and the hand-overs' sources    bits, gaps 162, 179 and 94 bits (limits
                stay in SEARCH past 2,048 bits                 244, 217 and 246)
``history``     fails: the search unit's assertion that a     passes, 0 mismatches, 0 faulty reads of
(paths 3,700    reference choice finds its block held          132,236; source 1 found by its full search
to 3,960 bits)  (tests/faults/window_reach.patch)              58,243 bits after its lock
``overrun``     fails: 2,210 window reads of overwritten       passes: 481,143 reads, none overwritten,
                words, the lookup assertion in parts 1 and     0 mismatches with the case of 56e0871
                2, source 1's join lost in parts 3 and 4       (run record "Run overrun and the catch-up
                                                               choices")
``reach``       on the first layout's rejoin count (commit     passes: 651,195 reads, none overwritten,
                d32f8ee): fails, three reads of overwritten    0 mismatches; all three of source 1's
                words by source 1's third count try in part    tries in part 5 miss with their reference
                5, set up 8,202 bits behind                    bits gone
==============  ============================================  ============================================

The first column of ``dating`` is from ``make bench BENCH_RUNS=+test=dating``
with tests/faults/dating_settle.patch applied, that of ``history`` with
tests/faults/window_reach.patch, which puts back release 1.9's window
schedule and rejoin count with the dating's mend kept, and that of
``overrun`` from the case of commit 635699b on release 1.9's search unit
with the dating's mend (test plan, section Run for windows that trail a
source). That of ``reach`` is from ``make bench BENCH_RUNS=+test=reach``
with tests/faults/reference_depth.patch, which puts the first layout's
rejoin count back. The sign-off's faults check holds ``dating``,
``history`` and ``reach`` to their patches, six of six with release 1.9's
three.

The mends
---------

A lead taken in the cycle after a dating. The search unit registers each
head a cycle behind its offset or expected offset, and takes the leads when
the base shows a new word. A join, hand-over, new frame, window start or
window effect armed the settle count, which holds the leads for three
cycles, but a dating did not, so a base word in the next cycle took the
dated source's lead from its head at its offset of the last episode,
thousands of bits off. A second restart, or a hand-over that took every
lead over that source, then dated sources far from their offsets, and the
rejoin count missed them. A dating now arms the settle count too (commit
1d00a21). All 16 runs of the bench passed unchanged.

Windows beyond the buffer. A window waits for every lane's data, so a full
search's late candidates held the schedule back, and a source found far on
the early side was then read up to ``W + LAGS/2`` plus twice the spread
behind its writes. Three rules now keep every stream a window starts within
8,128 bits of its source's count (specification, section Reads within the
buffer): a candidate more than the spread (plus ``LAGS/2`` and 16 bits)
from a tracked head counts as tried without a wait, the schedule is moved on
while it trails every tracked head by more than 3,916 bits, and a searching
lane that would leave its buffer while another waits is left out. The
rejoin count's try misses without a read once its first reference bit has
left the buffer. Moving the schedule on after each far late candidate
only as far as 3,916 bits, rather than to the normal 1,216, keeps a search's
waits from adding up with every step: in a first form that caught up to
1,216 bits each late candidate waited again from the normal lag, and the
generator's check that ``spread``'s sources are all found within 20,000
bits of a reset failed, with a source 1,300 bits behind still searching. The model follows the same rules and was run on every case:
only ``history`` and ``late`` changed, ``history`` now drawing paths of
3,700 to 3,960 bits (3,785 in its case) where release 1.9 kept it at 3,300
to 3,500, and ``late``'s first source stopping 2,000 bits later so that its
slower search still joins it first.

The rejoin count's depth. The run ``reach`` (test plan, section Run for the
buffer-reach rules) takes each of the three rules and the rejoin count's
miss in a part of its own. Its part 5 dates source 1 7,888 bits behind the
reference through a lead taken before a restart moved the delays. The first
two tries missed with their first reference bit 8,134 and 8,130 bits
behind, but the third, one try step deeper, was set up 8,202 bits behind:
the depth was read as a signed 14-bit difference, so 8,192 bits or more
read as a bit ahead of the count, and the try read three words its buffer
no longer held (the bench's read check; every output and register read
still matched the model). The count now reads the depth unsigned below
10,240 bits and as a bit ahead above it, since a try's first bit never
lies more than about 4,100 bits ahead, and asserts that every waiting
try's depth lies outside 9,216 to 11,264 (commit d5e42a0, specification,
section Rejoin count). The fault patch window_reach.patch, which also puts back release
1.9's rejoin count, was made again against the mended file.

The bench's new read check (test plan, section Buffer read check) holds
every read of the output path, a window stream and the rejoin count to the
buffer. On the final RTL it finds no faulty read in any of the nineteen
runs (``make bench`` at commit d5e42a0).

``overrun`` is the fault's own case, at paths 3,725, 3,839, 3,939 and 3,953
bits apart. On the first layout's RTL it failed on 384 output mismatches
with no faulty read, because the design took two later catch-up targets in
one part, which the model's variants, varied one at a time, did not. Its
model now runs every combination within each part, and the run passes (run
record "Run overrun and the catch-up choices"). It joins the extra bench
with ``reach``.

The rejoin count's join
-----------------------

A probe (a scratch copy of the tree at commit 64ecc95, not part of the
project, whose rejoin count prints the cycle of each try's last step and of
the search unit's take of its join) ran the sixteen runs of the bench then: 120 of the
123 joins came 39 core cycles after the try's last step, ``LAGS + 3``; one
in ``lockstep`` came at 42, waiting for a join slot, and two in ``spread``
waited 3,355 and 6,507 cycles for the output to reach the source's first
bit. Release 1.9's record counts its 43 to 46 cycles from the try's start,
after its 291 steps. The specification (section Rejoin count) now gives
``LAGS + 3`` from the last step.

The layout
----------

The first layout (commit d32f8ee) and the final one (commit d5e42a0, with
the rejoin count's depth mend) were each built by ``make gds``: synthesis,
release 1.2's floorplan, every stage, the spare plan and the spares, with
no ECO, in 2 min 45 s and 2 min 9 s on 8 threads. The flow's own report of
the final layout gives setup +0.88 ns and hold +0.07 ns at 115.2 MHz.
Synthesis counts 40,620 cells (38,592 in release 1.9) and the sign-off
39,298 logic cells. ``make cells-by-unit`` at commit d5e42a0 puts 1,739
more cells in the search unit and 35 in the rejoin count than release 1.8,
against release 1.9's own growth in the quality history and at the top
level.

Sign-off
--------

The first layout's whole sign-off of both grades (``make signoff``, side by
side, 80 min) passed 30 checks at each grade and was open on the mutant
score and the goals. Its ``record`` check failed on the figures that the
mends moved. A ``--record`` run of that layout was stopped when ``reach``
found the rejoin count's fault, and the layout was built again.

On the final layout, ``make signoff SIGNOFF_FLAGS=--record`` ran both
grades one after the other (runs ``so110b`` and ``so110_127b``, 116 min
with the own checks) and renewed runs/signoff.csv. The 126.72 MHz grade
ended SIGNOFF OPEN, 30 passed, open on the mutant score and the goals. The
115.2 MHz grade ended SIGNOFF FAIL on two checks whose inputs the change
had left stale: ``rebuilt``, because the committed hand-off views were the
first layout's, and ``faults``, because window_reach.patch no longer
applied to the mended rejoin count. Both were put right (commits db0763e
and 2382304) before the 126.72 MHz run reached those checks, and that run
passed them. The whole ``make signoff`` of the
committed tree that followed (runs ``so110c`` and ``so110_127c``, side by
side, 80 min beside a CI run) ended SIGNOFF OPEN at both grades, 31 passed
each, ``record`` among them (18 of 18 figures within their bounds of
runs/signoff.csv), ``rebuilt`` 12 of 12 and ``faults`` 6 of 6, open on the
mutant score and the goals alone, with the same figures.

Slack by mode and corner, 115.2 MHz (run ``so110b``):

======  ================  ========  ========  ========  ========  ============  ===========
mode    corner            setup     hold      recovery  removal   output_setup  output_hold
======  ================  ========  ========  ========  ========  ============  ===========
func    slow_1p08V_125C   +0.887    +0.188    +2.004    +0.671    +2.157        +0.670
func    typ_1p20V_25C     +2.267    +0.128    +4.496    +0.388    +2.929        +0.395
func    fast_1p32V_m40C   +2.638    +0.078    +5.923    +0.237    +3.367        +0.242
shift   slow_1p08V_125C   +1.620    +0.188    +33.726   none      +16.782       +0.671
shift   typ_1p20V_25C     +2.267    +0.128    +36.161   none      +17.608       +0.395
shift   fast_1p32V_m40C   +2.638    +0.078    +37.545   none      +18.071       +0.242
======  ================  ========  ========  ========  ========  ============  ===========

At 126.72 MHz (run ``so110_127b``) only the functional slow corner's setup
(+0.117 ns), recovery (+1.234 ns) and output setup (+1.782 ns), and the
typical and fast recovery (+3.726 and +5.153 ns) and output setup (+2.554
and +2.992 ns), differ.

===============================  ==================  ==================  ==================
figure                           release 1.9         first layout        release 1.10
===============================  ==================  ==================  ==================
setup, 115.2 / 126.72 MHz        +0.871 / +0.101 ns  +0.912 / +0.142 ns  +0.887 / +0.117 ns
hold, worst (fast)               +0.060 ns           +0.077 ns           +0.078 ns
recovery, 115.2 / 126.72 MHz     +2.803 / +2.033 ns  +2.424 / +1.654 ns  +2.004 / +1.234 ns
core_clk insertion / skew, slow  2.367 / 0.519 ns    2.377 / 0.468 ns    2.188 / 0.429 ns
source clock skew, worst         0.71 ns             0.61 ns             0.77 ns
Gray bus skew, worst             0.477 ns            0.518 ns            0.579 ns
power, 115.2 / 126.72 MHz        27.80 / 30.58 mW    28.07 / 30.87 mW    27.73 / 30.50 mW
IR drop, 115.2 / 126.72 MHz      0.037 / 0.041%      0.047 / 0.052%      0.054 / 0.060%
hold cells (own check)           289, 2,905 um2      347, 3,442 um2      237, 2,395 um2
cell area                        787,339 um2         807,030 um2         806,494 um2
logic cells                      37,280              39,234              39,298
ring handshake slack             +4.212 / +4.228 ns  +4.219 / +4.197 ns  +4.211 / +4.237 ns
===============================  ==================  ==================  ==================

The source clock skew (limit 0.8 ns) and the Gray bus skew (limit 4 ns)
are the own check's figures at the slow corner. Coverage is 99.3% of lines
and 98.0% of branches; the rejoin count's miss of a try whose reference bit
left the buffer is now covered by ``reach``.

The mutant check drew the same set as on the first layout, whose survivors
are release 1.9's under new numbers: 23 of 30 over all modules with the
extra bench (21 by the twelve runs), 17 of 20 in control logic (16), at
both grades. ``overrun`` and ``reach`` in the extra bench catch no further
mutant. Its proofs again end undecided, so the rows of ``signoff/pending``
whose reason starts with "tool:" stay. ``make mutant-equivalence`` (615 s,
nineteen runs, commit 438d33f) finds every survivor's outputs and ring
reads equal to the RTL's, 17 failing the tracker's lookup assertion in nine
runs (test plan, section Mutants, Release 1.10).

The project's own checks of the record run passed whole: the spare list
(612 spares, all free, 394 um at most from a logic cell to any spare, 394
to 426 um to one of each kind, the farthest cell an output buffer on the
south edge), clocks (core_clk 6,110 sinks), hold cells, views, ring reads
and the scan and reset simulations. ``make ring-paths
RING_RUN=build/so110b`` gives the two ring handshake paths slack of +4.211
and +4.237 ns at both grades (excerpt in runs/release_1_10/ring_paths.txt).
