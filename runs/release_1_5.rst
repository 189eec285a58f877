Release 1.5: the rejoin count
=============================

Release 1.4 met every sign-off figure but the mutant score and the rejoin
goal. Two cases of the requirement (a restarted source rejoins within 2,048
bits when its delay moved less than the lag window) were still missed, both
because a restarted source's evidence was gathered only in windows of the
shared schedule: a source leading the latest combined source by more than
about 1,340 bits (960 with a moved delay), and an outage of every source
soon after a dating had moved the schedule on (design review, X1). Release
1.5 adds runs that hold both cases and fail on release 1.4, then adds a
count outside the schedule, the rejoin count (specification, section Rejoin
count).

Runs first
----------

On release 1.4's RTL and model (branch point 8300aa1), before any change of
the specification, model or RTL, ``late`` gained the X1 part (an outage of
every source while the schedule had been moved on by a dating, ``phi`` 3,007
bits) and ``lead`` two restarts 1,800 bits ahead (one with its delay moved
25 bits), all four held to 2,048 bits as listed misses. ``make bench`` on
that RTL, with rejoins in bits from the lock:

=======================================  ============  ============
restart                                  release 1.4   release 1.5
=======================================  ============  ============
``late``, X1, 60 bits after, unchanged   3,436         428
``late``, X1, 250 bits after, moved 25   3,660         534
``lead``, 1,800 ahead, moved 25          2,590         2,189
``lead``, 1,800 ahead, unchanged         2,356         2,151
``lead``, leader band, 1,450 unchanged   1,966         1,794
``lead``, leader band, 1,400 moved       2,105         1,784
``lead``, leader band, 1,100 moved       1,857         1,488
``lead``, leader band, 1,650 unchanged   2,182         2,001
``lead``, leader band, 1,340 unchanged   1,936         1,684
``lead``, leader band, 960 moved         1,689         1,344
``search``, outage, close (3 restarts)   953 to 1,180  566 to 732
``search``, outage, spread (3)           668 to 1,063  476 to 612
=======================================  ============  ============

On release 1.5 the X1 part and the whole leader band are held to 2,048 bits
and pass; only the two restarts 1,800 bits ahead stay listed misses, between
the design's limits (about 1,690 bits unchanged, 1,600 moved) and the bound
for any design (1,828 to 1,945 bits). They set the rejoin goal's figure,
2,189 bits.

Changes to the bench
--------------------

Against release 1.4 (commit 40b9f54) every check stays and the runs stay
twelve. What was added and changed, by file:

=========================  ====================================================
file                       change
=========================  ====================================================
tb/bangkok_bss_tb.sv       changed: the OUT_COUNT check after a CLEAR takes the
                           outputs seen up to 10 core cycles after the CLEAR's
                           word 1 as cleared, not 4. A bit is counted at its
                           send and reaches ``out_valid`` 6 cycles later, so
                           the old bound failed ``ring`` on a correct count
                           once the count moved its outputs (2 outputs under
                           the bound, sends every 2 cycles at the CLEAR)
model/gen_cases.py         ``late``: part X1 (an outage after a move, the
                           generator stops if the move did not come first);
                           ``lead``: two restarts 1,800 bits ahead, and reads
                           of SRC_OFFSET and SRC_EVENTS after each held
                           restart of the leader band; the leader band and
                           X1 held, no longer listed. CONTROL writes keep the
                           count on in select mode (``fade``, ``select``), and
                           the register tests read CONTROL's two bits. Parts
                           written for the windows' joins after a restart run
                           with CONTROL.COUNT at 0 (``ring``'s last five
                           parts, ``select``'s part for T5) or with the
                           restart's first 340 bits inverted, so that the
                           count's tries miss (``rate1m``'s parts for T1 and
                           the lock pulse before a join). ``late`` gives up
                           the model's full enumeration after 8 variants, as
                           ``lead`` does (same variants, less time). Parts
                           for the seventh review round's findings (below)
model/bss_model.py         the rejoin count (its tries, turns, give-way and
                           held join), CONTROL.COUNT, a source stopped in
                           SEARCH dated into SEARCH again, and SRC_STATE read
                           as STOPPED with lock in the cycle after a lock is
                           seen. A window now waits for its lanes' last bit;
                           the model waited for one bit more before (a probe
                           for mutant 18 showed the design a word earlier)
tests/test_model.py        tests of the count's first and second tries, of a
                           window that started before its join, of
                           CONTROL.COUNT and of a held join; the window-start
                           test checks the specification's bit
tests/cases/*              all twelve runs made again
=========================  ====================================================

The change
----------

The specification came first (section Rejoin count), then the model, judged
on the runs above, then the RTL: a new unit, ``bss_rejoin``, with two read
streams at the lowest priority of each buffer's port, ``LAGS`` 9-bit
counters behind a clock gate and a sequential peak search; its joins are
taken by the search unit and applied by the tracker at the next output
index. CONTROL gains bit 1, COUNT (1 from reset), which turns the count
off. The read ports' budget, the count's agreement with the windows, the new
rejoin figures and the bound are in the specification (sections Rejoin
count, Restart and rejoin).

A fresh review of the change (design review, seventh round) worked cases
through the specification, the RTL and the model with eight probe runs and
found nine faults, six serious: a found join given up behind the output
(Y1), a 14-bit test that wrapped for a reference near 8,192 bits written
(Y2), a count that served the lowest due source while it still waited for
data (Y3), a window not discarded when its reference's lock rose again
inside it (Y4, older than the count), cases made by the old model (Y5), and
a second lock pulse during a search that sent the source to the full search
(Y9, older). All six are fixed in the RTL and the model of this release. Each
serious finding but Y5 has a part of ``spread`` (Y1, Y3) or ``lockstep``
(Y2, Y4, Y9) that fails on the RTL before its fix (commit df0a877: 44, 9,
10, 43 and 21 mismatches, all reads of STATUS and SRC_STATE or outputs
around the joins) and passes now (test plan, section Parts for the seventh
review round); Y5 is answered by making every case again. Building those
parts found a fault of the model: a join held until the output reached the
source's first bit took its time once, and where the window that the output
waited for had not started, never; the model now takes it again at every
step (a model test fails without it). Y3's part sits 8 bits under the limit
(2,040 bits at 1,690 bits ahead), as the specification's ``L + 335 .. 361``
gives.

With the parts the twelve runs take 41.8 s in ``make bench`` on this
machine (``rate1m`` 16.1 s, ``spread`` 6.5 s, ``late`` 5.1 s), at the
sign-off's time guidance of about 40 s. Generating the cases, ``late`` is the
longest: 39 minutes with the model's full enumeration tried first, under
25 minutes with it given up after 8 variants (38 variants either way, about
25 s each), which ``make check-cases`` in CI waits for.

Re-implementation
-----------------

Release 1.4's layout is rebuilt from its own commit inside the build (``make
release-1.4``, which builds 1.3, 1.2, 1.1 and 1.0 inside it; 7 min 45 s in
the fresh-clone run below); its routed DEF equals release 1.4's layout of
record byte for byte. The change is 3,977 logic cells, over the ECO's limit of 3,000,
so release 1.5 is placed and routed again from synthesis in release 1.4's
floorplan (``make frozen``, the floorplan of release 1.2 that the two ECOs
kept). The sign-off's frozen check against release 1.4's routed layout keeps
ports, pins, pin order and outline; clock tree, placement and logic are new.
The worst path of release 1.4 (the new reference's offset into the search
unit, +0.543 ns) is gone with the new synthesis: the worst setup path is
again the SRAM read path into a read register (+0.902 ns at the slow
corner, run ``so15_tl``).

Cells by unit (``make cells-by-unit``, a synthesis of each release that
keeps the units apart, whose totals lie 0.3% from the flat synthesis):

=================  ========  ========  ========  ===============
unit               1.4       1.5       change    registers
=================  ========  ========  ========  ===============
bss_rejoin         0         3,381     +3,381    0 / 556
bss_search         11,620    12,293    +673      1,445 / 1,467
bss_tracker        4,125     4,326     +201      804 / 804
bss_read_arb       120       196       +76       20 / 32
bss_ring           744       757       +13       299 / 301
others             16,113    16,117    +4
total              32,722    37,070    +4,348
=================  ========  ========  ========  ===============

Both scripts were seen to fail once on a bad input: ``cells_by_unit.py``
on a missing report and ``unit_placement.py`` on a missing DEF (``FAIL``,
exit status 1).

Placement and congestion (``scripts/unit_placement.py`` on the routed DEF,
registers by unit, and the global router's report of the final run): the
count's 557 registers sit in the north half of the centre column (middle
90% from x 815 to 1,125 um and y 900 to 1,444 um), 150 to 450 um below the
north pairs' read registers (y about 1,308 um) and 600 to 1,150 um above
the south pairs' (y about 291 um); the search unit lies below them and the
tracker to the east. Global routing uses 16.5% of the resources, with 5
gcell edges over their adjusted capacity by one track each and free tracks
beside them; the tightest area (91% of what detailed routing can fill) lies
at x 1,224, y 994 um, among the search unit's nets. Detailed routing ends
with no violation.

Figures of the whole sign-off on the working tree (run ``so15a``, 33 min 36
s for the sign-off itself, on the cases of commit 1b9eaf5, before the
seventh review's parts), on the final layout, against release 1.4's fresh
clone:

=========================  ===============  ===============
figure                     release 1.4      release 1.5
=========================  ===============  ===============
setup slack                +0.543 ns        +0.900 ns
hold slack                 +0.071 ns        +0.041 ns
power at the workload      25.53 mW         27.72 mW
cell area                  688,851 um2      763,271 um2
hold cells                 307, 3,222 um2   385, 3,725 um2
logic cells                32,795           36,772
registers                  5,804            6,396
core_clk insertion, skew   2.30, 0.47 ns    2.27, 0.40 ns
utilization (sign-off)     not read         56.1%
coverage, lines/branches   99.2 / 97.8%     99.1 / 98.0%
mutants, all / control     24 / 30, 18/20   22 / 30, 16/20
=========================  ===============  ===============

Setup gains the 1.4 path back with the new synthesis. Hold loses 30 ps: its
worst path is now an SRAM's read address at the fast corner (``u_buffer0``'s
port B address register to bank 1), where release 1.4's was a source port's
write data. Power rises by 2.19 mW, 1.42 mW of it in the count's registers
(0.95 mW; its counters are clocked only while it steps) and their share of
the clock tree (0.48 mW), by ``make power-groups`` on this run (27.83 mW in
all, within 0.42% of the sign-off's figure). The area rises by 74,420 um2 (10.8%),
over release 1.2's goal (``signoff/pending``). Hold cells grow by 78 for the
new placement, within their goal. The planned size is corrected to the
measured 36,772 logic cells (specification, section Size); nothing was
padded or cut.

The run failed on the committed hand-off views, which the release commit
renews, on the recorded figures, which ``--record`` renews, and on the goals
for the rejoin (2,189 bits) and the cell area; the mutant score stands in
``signoff/pending``. Every other check passed. The project's own checks
passed (``make own-checks`` after the run, with the own checks' probe for
their targets fixed: a dry run of each had tripped on the chain of rebuilt
releases and reported every check missing in the run itself), the scan
shift simulation among them through all 13 chains of the new netlist (8 of
750 flops on ``core_clk``, 87 on each source clock and 48 on ``ring_clk``).

Mutants
-------

The draw follows the new RTL: 22 of 30 caught over all modules (bar 26) and
16 of 20 in control logic (bar 14). The sign-off's proof decided none of the
survivors within its CPU limit (signoff 1.6d, tried again in this run). The
stand-in check (tests/mutants/README.rst) found nine of the eleven patched
survivors equal to the RTL in every output and ring read over the twelve
runs, 18 equal with its assertion failing, and 29's patch differing in six
runs, where the patch and the sign-off's gate-level mutant are not the same
fault. Survivor 5, an inverted bit of one of the count's counters, is a
fault the runs did not show: a join at a wrong offset with weight 1 changes
few outputs and nothing read the offset then. ``lead``'s leader band now
reads SRC_OFFSET and SRC_EVENTS after each held restart; whether the next
draw catches 5 is left to the release run.

Release sign-off
----------------

Release 1.5 is commit a19cfc3. ``make signoff SIGNOFF_FLAGS=--record`` ran
once in a fresh clone of it with an empty ``build/`` and an empty ``HOME``:
49 min 19 s, exit status 0, SIGNOFF OPEN with 29 checks passed, open only on
the mutant score and the goals (the rejoin goal, 2,189 bits, and the cell
area, 763,271 um2), all in ``signoff/pending``, and the project's own checks
passed, the scan shift through all 13 chains among them. ``--record`` wrote
the same 16 figures as the committed ``runs/signoff.csv``; the routed DEF of
release 1.5, the rebuilt release 1.4 DEF and the six hand-off views equal
the working tree's byte for byte, and the sign-off's rebuilt check passed.

The chain of rebuilt releases in that run, each link from the end of the
one before (the run started at 20:53:04):

=====================================  ==========  ==========
link                                   ends at     takes
=====================================  ==========  ==========
release 1.0, layout from synthesis     20:54:45    1 min 41 s
release 1.1, layout in 1.0's plan      20:56:33    1 min 48 s
release 1.2, layout in 1.1's plan      20:58:16    1 min 43 s
release 1.3, ECO on 1.2                20:59:16    1 min 0 s
release 1.4, ECO on 1.3                21:00:49    1 min 33 s
release 1.5, synthesis and layout in   21:02:45    1 min 56 s
1.4's plan
GDS and hand-off views                 21:03:25    40 s
sign-off run and own checks            21:42:23    38 min 58 s
=====================================  ==========  ==========

The sign-off drew the same 30 and 20 mutants as run ``so15a`` and caught 22
and 16: survivors 0, 3, 5, 18, 19, 21, 22 and 29 over all modules, 94, 98,
99 and 106 in control logic. The leader band's new offset reads did not
catch 5. The bench took 44 s in that run (the sign-off notes more than 40 s
as slow for its gate-level and mutant runs), with a CI dry run beside it.

``signoff run --release`` ran once in the same clone: 13 min 0 s, SIGNOFF
FAIL on the mutant score and the goals alone (nothing may stay open at a
release), 30 checks passed, among them the record (the figures equal the
renewed ``runs/signoff.csv``) and the kit's DRC deck.

A CI dry run of a19cfc3 (``.ci/run`` in a fresh clone with an empty
``HOME``, beside the fresh-clone sign-off) took 42 min 45 s and exited 0:
``make check-cases`` made all twelve cases again, equal to the committed
ones, in about 35 minutes, ``late`` and ``lead`` the longest, and the
function checks ended OPEN on the mutant score alone.

