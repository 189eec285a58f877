Release 1.9: three function faults, the ring handshake's bound, a new layout
=============================================================================

Release 1.9 mends three faults of release 1.8 that legal input reaches and
gives the ring's read handshake a bound as tight as its deadline. All four
change the RTL or the constraints of a laid-out block, so they go into one
layout, built again from synthesis in the floorplan that releases 1.2 to
1.8 kept, with the spare cells put in, and signed off at both grades.

The runs that fail first
------------------------

Each fault has a run of its own in the extra bench (test plan, sections Run
for the hand-over's jump and Run for a lock fall at a block's end, and the
runs table). Each was run on release 1.8's RTL (commit 91262e2) before its
mend and on the mended RTL after it:

============  ==========================================  ==========================================
run           release 1.8's RTL                           release 1.9's RTL
============  ==========================================  ==========================================
``handover``  fails, 3 mismatches: WINDOWS reads 17, 16   passes, 0 mismatches, 18,999 outputs, gaps
              and 16 where the model allows 23 to 24, 22  of 122, 21 and 59 bits (limits 217, 295
              to 23 and 22 to 23, the window engine       and 295)
              stopped by a full queue; 15,971 outputs
``lockfall``  fails, 18 mismatches: SRC_QUALITY0 reads    passes; a fall 1.02 to 1.42 source cycles
              0x10 after each of the nine falls at 1.10   after the bit keeps the previous quality,
              to 1.42 source cycles after a block's last  one from 1.46 on gives the block's own
              bit
``history``   fails: the search unit's assertion that a   passes, 0 mismatches, 45,853 outputs
              reference choice finds its block held
              fires (7 times with the error limit
              raised), and STATUS reads the wrong
              reference 4 times
============  ==========================================  ==========================================

``handover``'s figures are those after the model's mend below; before it,
the run gave 16,144 outputs on release 1.8's RTL and 19,187 on release
1.9's, with the same verdicts. ``lockfall``'s are before its reset part,
which passes on both RTLs.

The sign-off's faults check holds each run to that: each patch of
tests/faults puts release 1.8's RTL of one fault back in a copy of the
project, and its run must fail there while it passes on the tree.

The mends
---------

Hand-over. The tracker retired the head of its queue of pending window
results only when the output index equalled its effect index, and the
hand-over's jump of ``n`` to the new reference's first bit could pass it.
Nothing retired the entry, each later window added one, and with seven
taken ``queue_full`` held every window back. The tracker now retires the
head whenever its effect index is at or before ``n``, with its positions
moved on to ``n``; the skip to a pending join's effect index and the early
apply now wait until no entry is due. Every other move of ``n`` was read
in the RTL: the skip lands on the head's own effect index, the early join
applies the head at ``n``, a new frame and the rejoin count's join leave
``n`` where it is, a send steps it by one, and a reset clears it with the
queue. Several entries passed at once retire one every two cycles, and no
bit is sent until the last has gone (read from the RTL; no run passes more
than one entry in a jump).

Block sum. The lock's reset cleared the held block sum and its toggle, so a
lock that fell between the core's capture of the toggle and of the sum gave
the core a sum of 0 (quality 0x10), and a toggle at 1 cleared by the reset
was itself a change that only the lock's synchronizer, unordered against
it, kept out. Each source domain now has a second reset synchronizer,
``u_src_reset_sumN``, whose clear is ``rst_n`` alone; the sum and the
toggle are held through a stop, and the toggle passes four flops against
the lock's two, so a lock fall that races a block's end is always seen
first and the block dropped (specification, section Clocks and crossings).
The Gray pointer's three stages against the lock's two hold with nothing
to spare under the same bounds; the lock's reset also clears the write
enable and address at once, a race with a write edge that no run and no
check looks at (test plan, section Known weaknesses).

Quality history. It held eight blocks a source (slot ``b mod 8``, tag bit
3), and the block in use can lie eight behind the newest, so a lookup of
block 1 with blocks 0 to 9 received found slot 1 holding block 9. A write
now moves the entry it replaces to a ninth entry with its whole block
number, cleared by a restart like the others (specification, section
Quality, which derives the nine).

The model. A draft of ``handover`` that restarted the reference itself
failed on both RTLs ("segment 2 ended after 3032 outputs, the model wants at
least 3034"). Traced with probes in a scratch copy, the fault was the
model's: when a source that sets the pace stopped, it let the output go on
without it before the core had seen the stop, so its send times after the
stop came out early and the next source's leave window too late. The
specification (section Output, Pacing and Leaving) and the RTL hold such an
index until the synchronized lock falls. The model now does too, a unit
check fails on the old model, and of all the cases only ``handover``
changed (its second segment narrowed from 2,832 to 2,873 outputs to 2,832
to 2,860, and its third part's draw moved). The draft, made again, passes
on release 1.9's RTL with 3,032 outputs against 3,023 to 3,047 allowed; it
is not among the bench's runs.

Cells by unit, release 1.8's RTL against release 1.9's, each synthesized
with its units kept apart (``make cells-by-unit``):

=============  =======  =======  ======  ===========
unit           1.8      1.9      change  registers
=============  =======  =======  ======  ===========
bss_quality    2,003    2,432    +429    442 to 494
bss_tracker    4,475    4,412    -63     840
top level      2,166    2,188    +22     760 to 776
others         28,602   28,564   -38     unchanged
total          37,246   37,596   +350
=============  =======  =======  ======  ===========

The top level's 16 registers are the four sum reset synchronizers and the
two more toggle stages of each source. The other units move with synthesis
alone.

The ring read handshake
-----------------------

The request toggle and the acknowledge toggle were bounded at one core
period each, with clock latency left out, which allowed a round trip of
43.4 ns at 115.2 MHz against the 40 ns to word 1's ring edge. Each now has
a bound of 5 ns of its own (flow/constraints/common.sdc, integration notes,
specification, section Clocks and crossings): 36.04 ns at 115.2 MHz and
33.67 ns at 126.72 MHz, 3.96 ns or more left for skew, setup and settling.
On the layout of record, at the slow corner on the sign-off's extraction
(``make ring-paths RING_RUN=build/so19a``, excerpt in
runs/release_1_9/ring_paths.txt):

=============  ======================  ==============  ==========
path           into                    slack           of 5 ns
=============  ======================  ==============  ==========
request        ``u_request_sync``,     +4.212 ns       0.788 ns
               core_clk
acknowledge    ``u_ack_sync``,         +4.228 ns       0.772 ns
               ring_clk
=============  ======================  ==============  ==========

The figures are the same at both grades, whose SDCs give the two paths the
same bound. With three core periods between them the round trip is 27.6 ns
at 115.2 MHz.

The layout
----------

The layout is built again from synthesis (``make spares``: synthesis,
release 1.2's floorplan, every stage, the spare plan and the spares), in
2 min 30 s on 8 threads, and holds no ECO. A first run's quick sign-off of
both grades (timing and electrical, runs ``so19_t115`` and ``so19_t127``)
failed the electrical check at both: ``src_lock0`` reached its AND gate
and lock synchronizer with no buffer, since the setup repair had rebuilt
that cone with the port's buffer in it. Each setup repair of the flow is
now followed by ``buffer_ports``, which buffers only the ports that lost
theirs (one, in a trial on that layout's placement), and the second run
passed both (runs ``so19_t115b`` and ``so19_t127b``: setup +0.871 and
+0.101 ns, hold +0.060 ns).

Releases 1.3 to 1.8 can't be the frozen check's start: release 1.4's
rebuild from its commit stopped in its ECO compare, whose six rounds each
named one point with the equivalence checker now installed (tools notes,
section Compare of a layout's logic), and releases 1.5 to 1.8 build on it.
The frozen check holds ports, pins, pin order and outline to release 1.2's
layout, rebuilt from its commit, which every release since kept (each
frozen check held them to the release before), and the floorplan comes
from the same build.

Sign-off
--------

Both grades' whole sign-offs of the working tree (``make signoff
SIGNOFF_OUT=build/so19a SIGNOFF_OUT_127=build/so19_127a``, side by side,
about 64 min each with the DRC decks the longest): 29 checks passed each,
open on the mutant score and the goals as in release 1.8, ``rebuilt``
failed because the hand-off views were not yet copied (``make handoff``,
committed after), and ``record`` failed on the figures that the new layout
moves (the excepted endpoints, 13,998 against 13,838, the exceptions, 18
against 14, with the ring handshake's two bounds of their own, and the sum
of the bounds), which the release's fresh-clone run records. ``[frozen]``
passes 4 of 4, ``faults`` 3 of 3, the bench 20 of 20 items, coverage is
99.3% of lines and 98.2% of branches, and DRC, LVS, antennas and routing
are clean.

Slack by mode and corner, 115.2 MHz (run ``so19a``):

======  ================  ========  ========  ========  ========  ============  ===========
mode    corner            setup     hold      recovery  removal   output_setup  output_hold
======  ================  ========  ========  ========  ========  ============  ===========
func    slow_1p08V_125C   +0.871    +0.132    +2.803    +0.737    +2.411        +0.692
func    typ_1p20V_25C     +2.390    +0.100    +4.987    +0.426    +3.082        +0.407
func    fast_1p32V_m40C   +2.708    +0.060    +6.247    +0.260    +3.459        +0.248
shift   slow_1p08V_125C   +1.820    +0.132    +32.131   none      +16.314       +0.692
shift   typ_1p20V_25C     +2.390    +0.100    +35.168   none      +17.314       +0.407
shift   fast_1p32V_m40C   +2.708    +0.060    +36.904   none      +17.881       +0.248
======  ================  ========  ========  ========  ========  ============  ===========

At 126.72 MHz (run ``so19_127a``) only the functional slow corner's setup
(+0.101 ns), recovery (+2.033 ns) and output setup (+2.036 ns), and the
typical and fast recovery (+4.217 and +5.477 ns) and output setup (+2.707
and +3.084 ns), differ from the table.

===============================  ==================  ==================  ==========================================
figure                           release 1.8         release 1.9         cause
===============================  ==================  ==================  ==========================================
setup, 115.2 / 126.72 MHz        +0.899 / +0.129 ns  +0.871 / +0.101 ns  the same class of path, an SRAM's read
                                                                         into its read register (now
                                                                         ``u_buffer2.read_data[15]``), in a new
                                                                         tree and placement
hold, worst (fast)               +0.064 ns           +0.060 ns           a new layout's repair
recovery, 115.2 / 126.72 MHz     +2.642 / +1.872 ns  +2.803 / +2.033 ns  a new reset tree
core_clk insertion / skew, slow  2.282 / 0.410 ns    2.367 / 0.519 ns    a new tree, 6,106 sinks (own check)
source clock skew, worst         0.70 ns             0.71 ns             src_clk3, 91 sinks, the sum's reset
                                                                         synchronizer and toggle among them
Gray bus skew, worst             0.403 ns            0.477 ns            bus 3
power, 115.2 / 126.72 MHz        28.04 / 30.84 mW    27.80 / 30.58 mW    the ECO's repair buffers gone with the
                                                                         new layout
IR drop, 115.2 / 126.72 MHz      0.034 / 0.038%      0.037 / 0.041%
hold cells (own check)           479, 4,407 um2      289, 2,905 um2      no ECO repair on top of the flow's
cell area                        781,585 um2         787,339 um2         the new unit logic and the repair of a
                                                                         new layout
wire length                      2,264,230 um        2,243,117 um
===============================  ==================  ==================  ==========================================

The mutant check drew a partly new set (the new reset synchronizers moved
the numbering): 22 of 30 over all modules with the extra bench, 21 by the
twelve runs, 15 of 20 in control logic, at both grades; its proofs again
end undecided, 0 proved, so the two rows of ``signoff/pending`` whose
reason starts with "tool:" stay. Two survivors, 10 and 96, lay in the new
reset synchronizers of the block sums, since no run pulsed ``rst_n`` with a
source's toggle at 1 and its lock held. ``lockfall`` now ends with such a
pulse and reads SRC_QUALITY0 to 3 before any block after it: each
survivor's patch then fails the run (SRC_QUALITY1 0x91 and SRC_QUALITY3
0x61 where only 0 is allowed), and the RTL passes. Survivors 101 and 108 are
release 1.5's 99 and 106 of the rejoin count, argued again on the current
RTL (test plan, section Mutants). ``make mutant-equivalence`` on this
draw's 13 patches (481 s) finds 10 of them equal to the RTL in every output
and ring read over the 16 runs, 18 equal but failing its lookup assertion
in 8 runs, and 10 and 96 differing in ``lockfall`` alone.

The project's own checks of the same ``make signoff`` passed whole:
floorplan and scan chains (13 chains, 6,502 flops, the 108 spare flops on
none), the spare list (612 spares, all free, 368 um at most from a logic
cell to a spare), the ECO stage's trial on the new layout with its grid
layers held, clocks (core_clk 6,106 sinks, 2.37 ns, skew 0.52 ns), layout,
feed points, views, ring reads, hold cells (289, 2,905 um2), power groups
(27.92 mW against the sign-off's 27.80 mW, +0.42%) and the scan and reset
simulations. ``make own-checks-bad`` then saw every one of them fail on its
spoilt input (14 min 43 s), the spares check on the spares' base layout
(the new ``FROZEN``) among them; its power-groups case needs a sign-off
run's parasitics and activity, so it ran apart with
``POWER_RUN=build/so19a`` and failed as it must too.

Release
-------

Release 1.9 is commit 1fe7f17. In a fresh clone of it with an empty home,
``make signoff SIGNOFF_FLAGS=--record`` built release 1.2 from its commit
(with 1.1 and 1.0 inside it), the layout from synthesis in its floorplan,
the spares and the views, ran both grades' whole sign-offs one after the
other and the project's own checks, in 134 min 21 s, and exited with status 0.
Both grades ended SIGNOFF OPEN, 29 checks passed each (the record check is
not applicable while it records), open on the mutants and the goals, with
the working tree's figures; the mutant check caught 23 of 30 and 16 of 20
with the extra bench, 21 and 15 by the twelve runs alone. The layout's DEF
and every hand-off view equal the working tree's byte for byte. The
recorded figures of runs/signoff.csv changed with the new layout, and the
clone's file is committed.

One ``signoff run --release`` of each configuration in that clone, after
its grade had recorded: ``bangkok_bss`` SIGNOFF FAIL on the mutant score
(21 of 30, the twelve runs alone) and the goals alone, 30 passed (25 min
50 s); ``bangkok_bss_127mhz`` the same, 30 passed (19 min 46 s).

A fresh-clone CI run of the release commit (``.ci/run``, empty home,
beside the clone's sign-off) took 20 min 33 s and exited 0; one of commit
1b18016, whose changes after the release are documents, took 29 min 52 s
beside two sign-off runs and exited 0.

Specification and interface
---------------------------

Three figures of the specification and interface specification come from a
probe: a scratch copy of the tree (not part of the project) whose RTL prints,
in every run of the bench, the cycles from a rejoin try's start to its join,
from each bit's issue to its strobe, and from a source's state TRACKED to
its combined bit.

- Every join of the rejoin count came 291 core cycles (``S + LAGS - 1``,
  no step waiting for a read) plus 43 to 46 cycles after its try started,
  bar two in ``spread`` that waited for the output to reach the source's
  first bit (3,359 and 6,511 cycles); 122 joins in all.
- Each output bit's strobe came 6 cycles after the cycle of its issue, five
  after ``n`` moved, with at most three bits issued ahead of the strobes.
- A queued change was applied in the cycle after the first one in which
  ``n`` read its effect index in 519 of 829 applies in ``workload``,
  ``spread``, ``slips`` and ``lockstep``, so it shows in the registers a
  cycle later. The others were applied up to 1,079 cycles after ``n`` read
  the index; that their window's result came late was not checked one by
  one.
- A join of the rejoin count, a hand-over or a new frame set the combined
  bit 1 core cycle (192 times) or 3 cycles (36 times) after the state read
  TRACKED; a stop cleared the combined bit a cycle before the state read
  STOPPED.

Not run
-------

- LAGS 96: the bench and the model run LAGS 36 only.
- A hand-over jump over several queued entries, and the block-sum race
  between a lock fall and a block's end, which a two-state simulation
  can't produce (test plan, section Known weaknesses).
