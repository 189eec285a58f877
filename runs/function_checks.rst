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
