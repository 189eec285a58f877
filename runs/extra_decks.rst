Extra rule decks
================

Two rule decks that the sign-off does not run were run once by hand on the
GDS of the whole sign-off at RTL freeze (runs/freeze_signoff.rst; the merged
GDS of a fresh clone of commit 8da2793), outside the repository's build.

Density
-------

Command: the kit's ``run_drc.py --density_only --density_thr=4`` on the GDS,
top cell bangkok_bss. Wall time 10 min. Result: violations, as expected for
a block without metal fill.

=========  ========  ===========
layer      density   rule
=========  ========  ===========
Activ      33.73%    35% to 55%
GatPoly    24.39%    at least 15%
Metal1     25.53%    35% to 60%
Metal2     16.69%    35% to 60%
Metal3     19.51%    35% to 60%
Metal4     18.48%    35% to 60%
Metal5     9.15%     35% to 60%
TopMetal1  12.57%    25% to 70%
TopMetal2  0.00%     25% to 70%
=========  ========  ===========

Rules failed: AFil.g, M1.j to M5.j, TM1.c, TM2.c (global), and M1Fil.h (5
windows), M2Fil.h to M5Fil.h (20 windows each), the 800 um window coverage.
The block leaves fill to the chip (doc/integration.rst, section Known
limits); TopMetal2 stays empty by design.

Antennas, stricter deck
-----------------------

Command: a run-time copy of the kit's antenna.drc, changed by the three
substitutions in its diode handling that the sign-off command's notes on this
kit give for a stricter count (the kit's own deck can count a driver that only
a higher metal joins), run by ``klayout -b -r`` on the GDS with topcell
bangkok_bss. Wall time 11 min
44 s, 15 threads. Result: the report holds its 20 or more rule categories
(Ant.a to Ant.f on every metal and via) and no marker.
