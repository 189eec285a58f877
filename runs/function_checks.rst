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
