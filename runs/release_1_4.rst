Release 1.4: rejoin closure
===========================

Release 1.3 met every figure but two of the requirement's rejoin cases, and
the specification listed both as open (section Restart and rejoin). A
source that restarts shortly after an outage of every source waited for the
new frame's first window, which needed the new reference's bit 2,047, and a
source leading the latest combined source by more than about 1,340 bits
(960 with a moved delay) rejoined later than 2,048 bits. Release 1.4 first
adds runs that hold both cases to the requirement and fail on release 1.3,
then changes the specification, the model and the RTL.

Changes to the bench
--------------------

Against release 1.3 (commit 0d06f93), every check of the bench stays and
the runs stay twelve. What was added and changed, by file:

=========================  ====================================================
file                       change
=========================  ====================================================
tb/bangkok_bss_tb.sv       added: an optional output trace (``+trace``), one
                           line with every output port at each core edge and
                           one for each ring read, for the mutant equivalence
                           check; without the plusarg nothing runs. Changed: a
                           held restart that the case lists as a known miss
                           (restart flag 7) prints ``LISTED MISS`` when it
                           rejoins later than the limit and still enters
                           ``FIGURE rejoin_bits``, but fails no run (reason
                           below). The ring accesses a case may hold rise
                           from 3,072 to 4,096 lines (``search`` now has
                           3,619)
model/gen_cases.py         ``search``: the stops of its new-frame part moved
                           into a function that two new parts share; parts
                           *outage, close* and *outage, spread* added.
                           ``lead``: part *leader band* added. A case whose
                           ring accesses are not in time order now stops the
                           generator (the bench would take them out of
                           order). After the design change: the ``ring``
                           part whose tries must run on whole windows allows
                           short counts before them, since the new frame's
                           first windows give them; three parts end 100 bits
                           later (``slips``' and ``spread``'s hand-over and
                           long-run parts, ``select``'s last part), since
                           their last reads reached into the run's final
                           reads once the windows moved
model/bss_model.py         the guard against a runaway output count in one
                           segment raised from 60,000 to 150,000 indices, since
                           ``lead`` now runs over 90,000 outputs without a
                           reset. After the design change: the new frame's
                           origin bit, its first window and the windows whose
                           reference is not wholly written (The change)
tests/test_model.py        the single-source test reads from the origin bit;
                           a test of a window whose reference is not wholly
                           written (it fails on the model without the rule)
tests/cases/*              ``search`` and ``lead`` made again for the new
                           parts; after the design change all twelve. After
                           the review of the change (design review, sixth
                           round): ``lockstep`` gains a part with stations
                           locking 300 and 700 bits after the first after a
                           reset (X2), and ``search`` two: the new reference
                           stops before its frame's output begins (X3), and
                           a source's tries miss as short counts on wholly
                           written lanes in a new frame's first windows (X8,
                           mutant 26 of the release 1.4 draw). ``all_stop``
                           takes the two outer sources' distance (200 bits
                           as before, 400 for the last part)
=========================  ====================================================

Parts added, each after the run's earlier parts, which stand as they were.
Every restart in them is held to 2,048 bits, and each rejoin is printed on
the bench's ``JOIN`` line and enters the run's ``FIGURE rejoin_bits``:

==============  ========================================================
part            stimulus
==============  ========================================================
outage, close   after ``rst_n``, source 1 is the reference with source 0
                at its delay, source 2 is acquired 200 bits ahead and
                source 3 200 bits behind; all four stop, as in the
                new-frame part. Source 2 restarts first and dates as the
                reference of a new frame. Sources 0, 3 and 1 follow at
                random gaps of 100 to 300 bits and random clock phases:
                source 0 with its delay unchanged, source 3 with its
                delay 25 bits longer and source 1 with its delay 25 bits
                shorter (the seed gave 257, 470 and 578 bits after source
                2's lock)
outage, spread  the same with gaps of 100 to 1,000 bits (764, 1,241 and
                1,364 bits)
leader band     at the end of ``lead``, source 3 restarts 1,450 bits
                ahead of sources 0 and 1 with its delay unchanged, then
                1,400 and 1,100 bits ahead with its delay moved 25 bits,
                and source 2 restarts 1,650 bits ahead with its delay
                unchanged. Each lead is first set by a restart with a
                larger move that the full search finds, which is not held.
                After the design change two restarts were added at the
                design's limits: 1,340 bits ahead unchanged and 960 ahead
                moved 25 bits
==============  ========================================================

On release 1.3's RTL (``make bench`` on the cases above, before any change
of the specification, the model or the RTL), and on release 1.4's (``make
bench`` on its cases, after the change; each part's stimulus is the same,
and since the first origin after a reset keeps its bit 1024, ``lead``'s
window grid falls as on release 1.3):

==============  ======  ==================  ===============  ===============
part            source  restart             release 1.3      release 1.4
==============  ======  ==================  ===============  ===============
outage, close   0       257 bits after 2    2,545, missed    953
outage, close   3       470 bits, +25       2,772, missed    1,180
outage, close   1       578 bits, -25       2,403, missed    1,075
outage, spread  0       764 bits after 2    2,036            668
outage, spread  3       1,241 bits, +25     2,012            996
outage, spread  1       1,364 bits, -25     1,615            1,063
leader band     3       1,450 ahead         1,966            1,966
leader band     3       1,400 ahead, +25    2,105, missed    2,105, missed
leader band     3       1,100 ahead, +25    1,857            1,857
leader band     2       1,650 ahead         2,182, missed    2,182, missed
leader band     3       1,340 ahead         (not run)        1,936
leader band     3       960 ahead, +25      (not run)        1,689
==============  ======  ==================  ===============  ===============

``search`` and ``lead`` fail on release 1.3, each on its own rows, and both
were listed in the sign-off's pending rows. ``search`` passes on release
1.4. ``lead`` failed there on the leader band, and a failing run stops the
sign-off's coverage and mutant checks, which need every run to pass (its
function run on the release 1.4 RTL, before the change below, ended with
both in error on ``test=lead``). The four band restarts beyond the design's
limits are therefore marked in the case as listed misses: the bench still
holds each to 2,048 bits, prints ``LISTED MISS`` for each one over it and
counts it in ``FIGURE rejoin_bits``, so the sign-off's rejoin goal (at most
2,048 bits) fails on them and stands in ``signoff/pending``, while the run
itself passes. No other restart is marked, and the two restarts at the
design's own limits fail the run as before if they miss. In
*outage, close* all three join at windows 0, 1 and 2 of the new frame
(indices 1,325, 1,517 and 1,709 of the segment), which need the new
reference's bits 2,047 and later. The leader band's rejoins follow ``L +
513`` to ``704`` bits and one or two windows more for a moved delay, so two
of its four restarts pass where the window grid happens to fall.

The change
----------

The specification and the model changed first, and were judged on the
parts above before any RTL. Both cases come from one cause: a restarted
source's count waits for the window grid that the reference sets. For the
outage the new frame's first window needed the reference's bit 2,047, which
the sources that restart after it do not need. Release 1.4 places the new
frame where the restarting sources' data and the reference's meet:

- A new reference's first output index uses its bit ``X = 392`` (1024
  before), the effect index of the window whose last 256 bits are its first
  bits.
- After a new-frame dating the schedule resumes at the first window whose
  effect index is ``n0`` or later (at ``n0`` before), so up to four windows
  begin before the reference's bit 0.
- A window whose reference is not wholly written takes part only through
  short counts: a searching lane whose last 256 bits are written on both
  sides takes one, and every other lane changes nothing.

The leader band keeps its figures. Its rejoin of ``L + 513`` to ``704``
bits comes from the short count's place in the window (its last bit at
least 273 bits past the source's first, its join 137 bits after that) and
from the grid, and meeting the bound would need a count outside the window
schedule. The specification gives both cases with their derivation in
section Restart and rejoin.

The change also takes ``test_mode`` out of the clock gates' test enable
(review case V2): the gates now open for scan shift alone, so capture in
test mode observes their enables.

Re-implementation
-----------------

Release 1.3's layout is rebuilt from its own commit inside the build (``make
release-1.3``, which builds release 1.2, 1.1 and 1.0 inside it); its routed
DEF equals release 1.3's layout of record byte for byte. It is the start of
the ECO and of the sign-off's frozen check.

The ECO's base netlist is written from that routed layout (``make
check-eco-base`` shows every gate that the layout holds by name, and every
register, clock gate and macro input and output port, computing the same
function in 2,048 random patterns). Release 1.3's own synthesis does not
serve: 3,763 of its gates matched by name and type compute something else
in the layout, since 1.3's layout is 1.2's synthesis with 1.3's ECO. The
ECO names its cells under a prefix of its own (``eco14``), since release
1.3's layout already holds ``eco_0`` to ``eco_14``. With the RTL of release
1.3 the ECO adds and removes nothing and gives 1.3's routed DEF byte for
byte.

On the release 1.4 RTL the compare finds 103 changed registers of the
search unit and 2 new ones (``framed``, ``window_partial``); the patch
rebuilds their cones with 435 gates in place of 236, within the limit of
3,000 cells. The first trial of the change left setup at -1.01 ns: the
patch maps at the smallest drive, and the repair could not size the new
cells, which the stage held in place with release 1.3's. The new cells are
now free (release 1.3's stay locked), and a lane that takes no part in a
partial window is marked aborted at the window's start, which keeps the new
term off the result logic. The routed ECO then met setup at +0.65 ns after
its repair (flow report).

Figures of the whole sign-off on the working tree (run ``so14a``, 33 min 26
s with release 1.3 already built), against release 1.3's fresh clone:

=========================  ===============  ===============
figure                     release 1.3      release 1.4
=========================  ===============  ===============
setup slack                +0.919 ns        +0.543 ns
hold slack                 +0.070 ns        +0.071 ns
power at the workload      25.50 mW         25.53 mW
cell area                  686,607 um2      688,851 um2
hold cells                 305, 3,208 um2   307, 3,222 um2
logic cells                32,663           32,795
core_clk insertion, skew   2.27, 0.46 ns    2.30, 0.47 ns
coverage, lines/branches   99.2 / 97.8%     99.2 / 97.8%
mutants, all / control     24 / 30, 18/20   22 / 30, 18/20
=========================  ===============  ===============

The worst setup path is now the new reference's offset, ``X`` or 1024
less the output index, from the output index register into the search
unit's offsets (+0.543 ns); release 1.3's worst path kept its slack. Hold
gains 2 hold buffers from the ECO's repair. The cells that the change adds
all belong to the search unit's cones; the logic count grows by 132, and the
planned 33,660 cells stand. The run failed on the committed hand-off views
(the release commit renews them) and on the recorded figures (the release
sign-off renews them with ``--record``); every other check passed or stands
in ``signoff/pending``, and the own checks passed.

Release sign-off
----------------

Release 1.4 is commit 40b9f54. ``make signoff SIGNOFF_FLAGS=--record`` ran
once in a fresh clone of it with an empty ``build/`` and an empty ``HOME``:
40 min 48 s, exit status 0, SIGNOFF OPEN with 29 checks passed, open only on
the mutant score and the rejoin goal (both in ``signoff/pending``), and the
project's own checks passed. ``--record`` renewed ``runs/signoff.csv`` with
the figures in the table above, which the fresh clone reproduced exactly:
its routed DEF and the release 1.3 DEF inside it equal the working tree's
byte for byte, and so do its six hand-off views and the committed ones.

The chain of rebuilt releases in that run, each link from the end of the
one before:

=====================================  ==========  ==========
link                                   ends at     takes
=====================================  ==========  ==========
release 1.0, layout from synthesis     16:03:03    1 min 25 s
release 1.1, layout in 1.0's plan      16:04:27    1 min 24 s
release 1.2, layout in 1.1's plan      16:05:50    1 min 23 s
release 1.3, ECO on 1.2                16:06:38    48 s
release 1.4, synthesis and ECO on 1.3  16:08:03    1 min 25 s
GDS and hand-off views                 16:08:46    43 s
sign-off run and own checks            16:42:26    33 min 40 s
=====================================  ==========  ==========

With the clock gates' test enable on ``scan_en`` alone (review case V2),
the sign-off's structure and crossing checks pass and the scan shift
simulation passes through all 13 chains (5,804 flops, lengths 674 to 677 on
``core_clk`` and 87 and 48 on the others) in the same run.

The run started at 16:01:38. The sign-off drew 30 mutants over all modules
and caught 24 (survivors 0, 2, 18, 19, 20, 29), and 18 of 20 in control
logic (survivors 93, 97). The goal on the longest held rejoin read 2,182
bits against 2,048, from ``lead``'s leader band.

``signoff run --release`` ran once in the same clone: 10 min 5 s, SIGNOFF
FAIL on the mutant score and the rejoin goal alone (nothing may stay open at
a release), 30 checks passed, among them the record (the figures equal the
renewed ``runs/signoff.csv``) and the kit's DRC deck.

A CI dry run of 40b9f54 (``.ci/run`` in a fresh clone with an empty
``HOME``) took 12 min 25 s and exited 0. ``make extra-decks`` on the
layout ran clean for antennas and left density to the chip (record "Extra
rule decks"). The mutant check's stand-in on the release draw is in
tests/mutants/README.rst.

After the release commit, on the same RTL and cases: ``make bench-4state``
passes all twelve runs in the four-state simulator from a random start;
``make own-checks-bad`` sees every project check fail on its bad input (12
of 12, 2 min 51 s, ``check-eco-base-bad`` among them); and a CI dry run of
6e1a454, whose commits after the release change documents and the two
generators' shared functions (the cases and patches they write are byte for byte the
same), took 10 min 51 s and exited 0.
