Function checks: bench, coverage and mutants
============================================

The sign-off's function checks run the testbench on the RTL, measure line and
branch coverage over all runs, and draw 30 mutants over all modules and 20
more in control logic. Each row is one ``signoff run ... --only`` with its own
output folder, or the function part of a whole run.

=====================================  =====  ========  ========  =======  =======
run                                    runs   bench     branches  mutants  control
=====================================  =====  ========  ========  =======  =======
whole run, first routed layout         9      pass      87.4%     19/30    12/20
function checks, ``late`` failing      10     1 fail    not run   not run  not run
coverage and mutants, 10 runs          10     pass      passes    21/30    16/20
coverage and mutants, 12 runs          12     pass      passes    21/30    16/20
stronger slips, ring and search        12     pass      passes    23/30    17/20
whole run, ``make signoff`` (final3)   12     pass      96.7%     23/30    17/20
``rate1m`` restart, model word timing  12     pass      96.7%     24/30    17/20
``select`` blocks in one core cycle    12     pass      96.7%     25/30    17/20
short count, new draw (whole run)      12     pass      97.8%     23/30    16/20
inverted restart on source 3, select   12     pass      97.8%     24/30    17/20
tail at qualities 104 to 110
36 lags, tries going round             12     pass      97.6%     23/30    16/20
=====================================  =====  ========  ========  =======  =======

The ``late`` run failed because the window schedule, held back by a late
source, caught up too slowly; with the schedule moved on at a dating it
rejoins in 1,519 bits. Coverage and mutants need every run to pass, so they
could not run while ``late`` failed.

Two of the stronger scenarios caught the most: the ``slips`` run used to
slip source 0 twice within one window, which cancelled, so it never really
slipped; every station now slips both ways while not the reference. The
``ring`` run writes THRESHOLD to 1,000, so a peak has little room to spare
and a damaged counter or stream shows.

Of the seven survivors over all modules, six change nothing that the ports
or registers show by our reading (a lane cleared late but again before use, a
lane clock inverted on a branch that settles before its load, registers
loaded before they are read, a power-only enable). The seventh, a stalled
SEARCH to ACQUIRE step of source 3, needs a scenario in which source 3 runs a
full search long enough; it is not written yet. The reasons per mutant are in
the test plan (tb/README.rst, section Mutants). The miss stands in
``signoff/pending``.

The ``rate1m`` run gained a restart of source 3 with its delay moved 120 bits,
so that it goes through its three tries to a full search. It first failed at
one output index; the cause was the model's word timing (one to two source
periods early against the specification's write path), not the design. With
the model corrected and the cases generated again, all twelve runs pass, and
the stalled SEARCH to ACQUIRE step of source 3 is caught (24 of 30; run
``signoff run signoff/bangkok_bss.toml --only lock,design,bench,coverage,mutants``,
folder build/so_func1, where bench and coverage failed only on pending rows
that no longer had a miss under them).

In ``select`` stations 1 to 3 now lock exactly 1,024 edges after station 0 on
its clock, so from the second block on all four block sums reach the quality
unit in one core cycle, right after a lone one of source 0. A grant that also
clears source 0's waiting sum then loses every later block of source 0, and
is caught (25 of 30; the same command, folder build/so_func2: lock, design,
bench and coverage pass, lines 98.5%, branches 96.7%, 1,041 of 1,057 lines
and 384 of 397 branches).

The five survivors over all modules change nothing that the ports or
registers show by our analysis (tb/README.rst, section Mutants), and the
sign-off's proof left each undecided. Three rounds of better tests have
missed the bar of 26; the miss stands in ``signoff/pending`` with 25 of 30.

Short count
-----------

The short count changed ``bss_search``, ``bss_correlator`` and
``bss_combiner`` after RTL freeze, and the mutant draw moved with the changed
expressions. The whole ``make signoff`` on the new RTL (folder build/signoff)
caught 23 of 30 over all modules and 16 of 20 in control logic, with lines at
99.5% (1,086 of 1,092) and branches at 97.8% (400 of 409). Seven survivors
over all modules: 0, 11, 16, 17, 18, 19 and 24.

Survivor 19 keeps source 3 from ever being provisional, so its confirming
window could not make it leave. The inverted restart in ``lead`` moved from
source 1 to source 3: its short count joins on clean bits and its confirming
window sees 600 inverted ones, finds no peak, and the source must leave,
which the mutant misses (SRC_STATE3 reads 0x1c where the model allows 0x1a).
Control survivor 109 (bit 3 of one history slot's quality never written)
moved a quality by 8 that no run compared closely. ``select`` now ends with
all four stations at qualities of 104 to 110 and a hysteresis of 4, so the
choice turns on a few counts; the mutant selects source 0 where the model
selects source 1. Both were first caught by a copy of the RTL with the
change made by hand, then by the sign-off: ``signoff run
signoff/bangkok_bss.toml --only lock,design,bench,coverage,mutants --out
build/so_mut`` gives 24 of 30 and 17 of 20.

The six survivors left change nothing that the ports or registers show by
our analysis (tb/README.rst, section Mutants). Three are the freeze draw's
survivors again (0, 11 and the history lookup of a missing block, now 16),
two are registers loaded before they are read (17 and 24), and 18 loads the
short-count flag on a window with no lane, where nothing reads it before the
next window loads it again. The bar of 26 is missed by two, and the row in
``signoff/pending`` gave 24 of 30 at that point.

At 36 lags
----------

The short counts at the neighbouring tries and the change to 36 lags moved
the draw again (``signoff run signoff/bangkok_bss.toml --only
lock,design,bench,coverage,mutants --out build/so_mut36`` at commit
0d57c14): 23 of 30 over all modules and 16 of 20 in control logic. The
survivors over all modules are 0, 11, 16, 17, 18 and 24 of the earlier
draw's kinds, and 21, which inverts bit 1 of the search's try marks when a
source joins. The marks are read only in SEARCH, and a source leaves
TRACKED only by a leave, which clears them, or by a stop, after which its
dating clears them, so the inverted bit is never read. The control draw's
survivors are 93, 96, 100 and 108. Survivor 100 clears lane 1's counters to
8; at 38 lags the ``ring`` run caught that kind (mutant 98 above) and at 36
lags no peak of lane 1 in ``ring`` lies within 8 counts of its threshold. The
control bar is met, and no run was added for it.
