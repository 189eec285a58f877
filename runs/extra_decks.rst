Extra rule decks
================

The sign-off does not run two of the kit's rule decks, its density rules and
a stricter copy of its antenna deck. They were first run by hand on the
freeze layout. ``make extra-decks`` (``scripts/extra_decks.py``) now runs
both on a GDS and writes a summary of them, first on the release 1.0 layout
(section "Release 1.0 layout").

Freeze layout
-------------

The GDS of the whole sign-off at RTL freeze (runs/freeze_signoff.rst; the
merged GDS of a fresh clone of commit 8da2793), run by hand outside the
repository's build.

Density
~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

Command: a run-time copy of the kit's antenna.drc, changed by the three
substitutions in its diode handling that the sign-off command's notes on this
kit give for a stricter count (the kit's own deck can count a driver that only
a higher metal joins), run by ``klayout -b -r`` on the GDS with topcell
bangkok_bss. Wall time 11 min
44 s, 15 threads. Result: the report holds its 20 or more rule categories
(Ant.a to Ant.f on every metal and via) and no marker.

Release 1.0 layout
------------------

The GDS of the release sign-off (record "Release sign-off", a fresh clone of
commit f1b52b2) was copied into ``build/release_1.0/`` and run with

::

  python3 scripts/extra_decks.py --top bangkok_bss --threads 8 --timeout 3600 \
    --gds build/release_1.0/6_final.gds --out build/extra_decks

which is the command of ``make extra-decks LAYOUT_GDS=build/release_1.0/6_final.gds``.
The script runs the kit's ``run_drc.py --density_only --mp=1
--density_thr=8``, then ``klayout -b -r`` with ``-rd threads=8`` on the
run-time copy of the antenna deck, which it writes into
``build/extra_decks/antenna/``. That copy was compared once with the output of
the sed commands in the sign-off command's notes on this kit, and is
identical to it. The summary names the GDS by
its sha256, ``76979566ae8b...``, the same as the release build's. The script
ended with exit status 2: the antenna deck is clean, and only density
minimums are unmet.

Density
~~~~~~~

The figures are the deck's own, from its log. The chip area is the
layout's extent (3,564,229 um2), since the outline is drawn on 189/4 and
the deck looks for 189/0. That extent is the die.

=========  =========  ===========  ============  =======================
layer      freeze     release 1.0  rule          release 1.0
=========  =========  ===========  ============  =======================
Activ      33.73%     33.71%       35% to 55%    unmet, left to the chip
GatPoly    24.39%     24.40%       at least 15%  met
Metal1     25.53%     25.50%       35% to 60%    unmet, left to the chip
Metal2     16.69%     16.75%       35% to 60%    unmet, left to the chip
Metal3     19.51%     19.53%       35% to 60%    unmet, left to the chip
Metal4     18.48%     18.62%       35% to 60%    unmet, left to the chip
Metal5     9.15%      9.13%        35% to 60%    unmet, left to the chip
TopMetal1  12.57%     12.57%       25% to 70%    unmet, left to the chip
TopMetal2  0.00%      0.00%        25% to 70%    unmet, left to the chip
LBE        not given  0.00%        at most 20%   met
=========  =========  ===========  ============  =======================

The report has one global marker each for AFil.g, M1.j to M5.j, TM1.c and
TM2.c, and the 800 um windows below 25%: 5 for M1Fil.h and 15 each for
M2Fil.h to M5Fil.h. The freeze record gives 20 windows each on Metal2 to
Metal5. We did not look into that difference. No maximum and no slit rule
(Slt.i) has a marker.

Antennas
~~~~~~~~

The report holds all 31 categories of the deck (Ant.a, Ant.c, Ant.g, Ant.h,
Ant.i, Ant.b and Ant.e on each of the seven metals, Ant.d and Ant.f on each
of the six vias) and no marker.

Wall times
~~~~~~~~~~

========================================  =======  ===========  ===========
run                                       threads  density      antenna
========================================  =======  ===========  ===========
freeze, by hand                           4 / 15   10 min       11 min 44 s
release 1.0, the command above            8        9 min 37 s   13 min 20 s
release 1.0, beside the first bad run     4        8 min 22 s   10 min 48 s
========================================  =======  ===========  ===========

The command above took 23 min in all. The 4-thread run used the same script
into another folder, with the same figures and markers, while the planted
copy below ran its antenna deck with 4 threads too. More threads did not
make either deck faster. We did not look into why.

Negative tests
~~~~~~~~~~~~~~

``make extra-decks-bad`` must see the script fail twice (wall time 17 min
with 8 threads):

- ``scripts/bad_inputs.py antenna`` places an ``sg13g2_inv_1`` in the
  keep-out of a copy of the GDS, with a Via1 on its input A and a Metal2
  wire 130 um long and 1 um wide, joined to no diffusion. Its gate area is
  0.24 um2, so Metal2 alone gives a ratio of about 540 against Ant.b's 200.
  Both decks on that copy ended with exit status 1 and ``FAIL antenna: 12
  markers (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2,
  Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)``, two for each metal because the
  input has an n and a p gate shape. The density part was unchanged and
  still written as unmet, so the antenna failure is not masked by status 2.
- The same run, read again by ``--parse-only`` without its antenna report
  and density log, failed with ``FAIL density: no log ...`` and ``FAIL
  antenna: no report ...``.

By hand, on a clip of the planted copy (the keep-out and 60 um around it),
the script also failed on a cut report, a category taken out of the report,
an unreadable log line, a log without its Density Report section, a missing
run record, a deck's status changed, a global density marker taken out (log
and report disagree), a marker moved to a maximum rule, and a time-out of
1 s on each deck. These are not in the make target.

Open
~~~~

- The 1.1 layout: see the next section.
- The sign-off command's notes on this kit let an antenna ratio of up to 220
  stand against the limit of 200. The script fails on any marker, so such a case would need a
  written waiver, and none exists.
- The script reads ``run_drc.py``'s log and the reports' layout as the kit
  writes them now. A kit that changes either makes the script fail, not
  pass.

Release 1.1 layout
------------------

The layout of record of release 1.1 (``build/flow_frozen``, built in the
floorplan of release 1.0 from commit 591a39f; its routed DEF and netlist
are byte for byte those of the fresh clone in the record "Release 1.1
sign-off"), run by ``make extra-decks`` with 8 threads. Wall time 20 min
50 s. The script ended with exit status 2: the antenna deck is clean and
only density minimums are unmet.

=========  ===========  ===========  ============  =======================
layer      release 1.0  release 1.1  rule          release 1.1
=========  ===========  ===========  ============  =======================
Activ      33.71%       33.82%       35% to 55%    unmet, left to the chip
GatPoly    24.40%       24.23%       at least 15%  met
Metal1     25.50%       25.70%       35% to 60%    unmet, left to the chip
Metal2     16.75%       16.91%       35% to 60%    unmet, left to the chip
Metal3     19.53%       19.73%       35% to 60%    unmet, left to the chip
Metal4     18.62%       18.94%       35% to 60%    unmet, left to the chip
Metal5     9.13%        9.31%        35% to 60%    unmet, left to the chip
TopMetal1  12.57%       12.57%       25% to 70%    unmet, left to the chip
TopMetal2  0.00%        0.00%        25% to 70%    unmet, left to the chip
LBE        0.00%        0.00%        at most 20%   met
=========  ===========  ===========  ============  =======================

Markers: one global marker each for AFil.g, M1.j to M5.j, TM1.c and TM2.c,
and 5 windows for M1Fil.h and 15 each for M2Fil.h to M5Fil.h. No maximum and
no slit rule has a marker. The stricter antenna deck's report holds all 31
categories and no marker (density 526 s, antenna 715 s). An earlier run on
the layout of commit f96eeb8, before the last RTL change, gave the same
result within 0.2 points. The negative test (``make extra-decks-bad``) was
not run again on this layout.

Release 1.2 layout
------------------

The layout of record of release 1.2 (``build/flow_frozen``, built in the
floorplan of release 1.1 from the tree of commit b12f6a1; its routed DEF is
the one the whole sign-off in the record "Release 1.2: power, area and hold
cells" read), run by ``make extra-decks`` with 8 threads beside that
sign-off. Wall time 18 min 32 s. The script ended with exit status 2: the
antenna deck is clean and only density minimums are unmet.

=========  ===========  ===========  ============  =======================
layer      release 1.1  release 1.2  rule          release 1.2
=========  ===========  ===========  ============  =======================
Activ      33.82%       33.77%       35% to 55%    unmet, left to the chip
GatPoly    24.23%       24.38%       at least 15%  met
Metal1     25.70%       25.56%       35% to 60%    unmet, left to the chip
Metal2     16.91%       16.92%       35% to 60%    unmet, left to the chip
Metal3     19.73%       19.39%       35% to 60%    unmet, left to the chip
Metal4     18.94%       18.93%       35% to 60%    unmet, left to the chip
Metal5     9.31%        9.21%        35% to 60%    unmet, left to the chip
TopMetal1  12.57%       12.57%       25% to 70%    unmet, left to the chip
TopMetal2  0.00%        0.00%        25% to 70%    unmet, left to the chip
LBE        0.00%        0.00%        at most 20%   met
=========  ===========  ===========  ============  =======================

Markers: one global marker each for AFil.g, M1.j to M5.j, TM1.c and TM2.c,
4 windows for M1Fil.h and 15 each for M2Fil.h to M5Fil.h. The stricter
antenna deck's report holds all 31 categories and no marker (density 411 s,
antenna 698 s). The negative test (``make extra-decks-bad``) was not run
again on this layout.

Release 1.3 layout
------------------

The layout of record of release 1.3 (``build/eco``, the ECO on release
1.2's routed layout, the same routed DEF as the whole sign-off in the record
"Release 1.3: verification closure" read), run by ``make extra-decks`` with
8 threads beside other runs. Wall time 22 min 6 s; exit status 2, the
antenna deck clean and only density minimums unmet. Against release 1.2 the
densities move by at most 0.01 points (GatPoly 24.37%, Metal2 16.93%,
Metal5 9.22%, the others as above), with the same markers. The stricter
antenna deck's report holds all 31 categories and no marker (density 542 s,
antenna 782 s). The negative test was not run again on this layout.

Release 1.4 layout
------------------

The layout of record of release 1.4 (``build/eco``, the ECO on release
1.3's routed layout; its routed DEF equals the one that the fresh-clone
sign-off of 40b9f54 read), run by ``make extra-decks`` with 8 threads beside
other runs. Wall time 19 min 23 s; exit status 2, the antenna deck clean and
only density minimums unmet: Activ 33.78%, GatPoly 24.36%, Metal1 25.58%,
Metal2 16.97%, Metal3 19.45%, Metal4 19.00%, Metal5 9.29%, TopMetal1 12.57%,
TopMetal2 0.00%, with the same markers as release 1.3. The stricter antenna
deck's report holds all 31 categories and no marker (density 467 s,
antenna 694 s). The negative test was not run again on this layout.
