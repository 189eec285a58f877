Runs
====

================================  ==================  ===========  ===========  ===========  ========  ===========  ===========
run                               stage reached       WNS (ns)     TNS          hold         overflow  DRC count    area (um2)
================================  ==================  ===========  ===========  ===========  ========  ===========  ===========
placement_first                   detailed placement  +0.96        0            -0.64        0         not run      1,984,001
channel_regions, registers only   detailed placement  -0.40        -5.03        not read     20,043    not run      not read
channel_regions, gates by nets    detailed placement  +0.89        0            not read     13,041    not run      not read
clock_tree, gates on centre tree  clock trees         not read     not read     not read     not run   not run      not read
clock_tree, padded branches       clock trees         +1.09        0            +0.10        not run   not run      1,875,190
clock_tree, shared SRAM leaf      ECO                 +0.66        0            +0.12        0         not run      not read
route_first, no port buffers      sign-off            +0.903       0            +0.124       0         0            1,885,369
route_first, port buffers         sign-off            +1.097       0            +0.128       0         0            1,885,806
route_first, new RTL              sign-off            not read     not read     not read     0         not run      1,890,115
route_first, final                sign-off            +1.096       0            +0.115       0         0            1,891,928
freeze_signoff, clean clone       sign-off            +1.096       0            +0.115       0         0            1,891,928
sram_hold, A_CLK leaf and pads    sign-off, 3 checks  +1.096       0            +0.126       0         not run      1,890,885
short count, working tree         sign-off            +0.967       0            +0.127       0         0            1,895,896
short count, clean clone 64e083d  sign-off            +0.967       0            +0.127       0         0            1,895,896
release_signoff, 36 lags          sign-off            +0.941       0            +0.125       0         0            1,883,925
eco_1_1, ECO over its limit       2 checks            -5.206       -936.7       +0.125       not read  not run      1,899,775
eco_1_1, 1.0 floorplan            11 checks           +1.089       0            +0.132       0         not run      1,888,878
release_1_1, clean clone aa29255  sign-off            +0.868       0            +0.123       0         0            1,909,910
release_1_2, working tree         sign-off            +0.919       0            +0.055       0         0            1,891,353
release_1_2, clean clone b12f6a1  sign-off            +0.919       0            +0.055       0         0            1,891,353
release_1_3, ECO, working tree    sign-off            +0.919       0            +0.070       0         0            1,891,808
release_1_3, clean clone 4935191  sign-off            +0.919       0            +0.070       0         0            1,891,808
release_1_3, clean clone 0d06f93  sign-off            +0.919       0            +0.070       0         0            1,891,808
release_1_4, ECO, working tree    sign-off            +0.543       0            +0.071       0         0            1,894,052
release_1_4, clean clone 40b9f54  sign-off            +0.543       0            +0.071       0         0            1,894,052
release_1_5, working tree         sign-off            +0.900       0            +0.041       0         0            1,968,472
release_1_5, clean clone a19cfc3  sign-off            +0.900       0            +0.041       0         0            1,968,472
grade_measure, 126.72 MHz         timing              +0.130       0            +0.041       not run   not run      1,968,472
release_1_6, working tree         sign-off            +0.900       0            +0.041       0         0            1,968,472
release_1_6, 126.72 MHz, tree     sign-off            +0.130       0            +0.041       0         0            1,968,472
release_1_6, clean clone 1e29c90  sign-off            +0.900       0            +0.041       0         0            1,968,472
release_1_6, 126.72 MHz, 1e29c90  sign-off            +0.130       0            +0.041       0         0            1,968,472
release_1_7, spares, tree         sign-off            +0.900       0            +0.041       0         0            1,981,666
release_1_7, 126.72 MHz, tree     sign-off            +0.130       0            +0.041       0         0            1,981,666
release_1_7, ECO trial            12 checks           +0.900       0            +0.041       0         0            1,981,666
release_1_7, trial, 126.72 MHz    12 checks           +0.130       0            +0.041       0         0            1,981,666
release_1_7, clean clone fcdeb61  sign-off            +0.900       0            +0.041       0         0            1,981,666
release_1_7, 126.72 MHz, fcdeb61  sign-off            +0.130       0            +0.041       0         0            1,981,666
release_1_8, ECO, tree            sign-off            +0.899       0            +0.064       0         0            1,986,786
release_1_8, 126.72 MHz, tree     sign-off            +0.129       0            +0.064       0         0            1,986,786
release_1_8, clean clone 91262e2  sign-off            +0.899       0            +0.064       0         0            1,986,786
release_1_8, 126.72 MHz, 91262e2  sign-off            +0.129       0            +0.064       0         0            1,986,786
release_1_9, first layout         9 checks            +0.901       0            +0.066       not read  not run      not read
release_1_9, port buffers         5 checks            +0.871       0            +0.060       not read  not run      not read
release_1_9, tree                 sign-off            +0.871       0            +0.060       0         0            1,992,540
release_1_9, 126.72 MHz, tree     sign-off            +0.101       0            +0.060       0         0            1,992,540
release_1_9, clean clone 1fe7f17  sign-off            +0.871       0            +0.060       0         0            1,992,540
release_1_9, 126.72 MHz, 1fe7f17  sign-off            +0.101       0            +0.060       0         0            1,992,540
release_1_10, first layout        sign-off            +0.912       0            +0.077       0         0            2,012,231
release_1_10, 126.72 MHz, first   sign-off            +0.142       0            +0.077       0         0            2,012,231
release_1_10, record              sign-off            +0.887       0            +0.078       0         0            2,011,695
release_1_10, 126.72 MHz, record  sign-off            +0.117       0            +0.078       0         0            2,011,695
release_1_10, whole run so110c    sign-off            +0.887       0            +0.078       0         0            2,011,695
release_1_10, 126.72 MHz, so110c  sign-off            +0.117       0            +0.078       0         0            2,011,695
================================  ==================  ===========  ===========  ===========  ========  ===========  ===========

Up to detailed placement, WNS and TNS are setup on core_clk at the slow corner
with ideal clocks, and hold is the worst hold slack at the same corner. From
the clock trees on, they are the worst over every clock, with hold over the
slow and fast corners, on placement estimates at the clock trees, on
extracted wires after the ECO and as the sign-off reads them at sign-off.
Overflow is in global-route edges after the last round, the DRC count is the
sign-off's markers, and area is the design area with the SRAMs (at sign-off,
its cell and macro area). Each row's record names its command and tree; the
clock tree rows are in the record "Clock trees", the routed ones in "First
routed layout", the freeze row in "Whole sign-off at RTL freeze", and the
"SRAM write-port hold" row has the sign-off of slack, electrical and clocks
only (area is the design area of the ECO's report). The last two rows are in
"Release sign-off": the whole run on the working tree at f5ed947, the one
from a fresh clone of 64e083d, and the release run at 36 lags from a fresh
clone of f1b52b2. The two rows of release 1.1 are in "Release 1.1 on the
layout of release 1.0": the functional ECO run past its limit, with the
sign-off's slack and electrical checks only, and the layout of record, built again in the floorplan of
release 1.0, with the frozen, equivalence, RTL, structure, slack, electrical,
clocks, placement, routing, antenna and power checks (area is the design area of the ECO stage's report),
both on the first form of the 1.1 RTL. The row "release_1_1" is the record "Release
1.1 sign-off", the whole run from a fresh clone of aa29255 (area is cell
and macro area). The two rows "release_1_2" are in the record "Release 1.2: power,
area and hold cells": the whole run on the working tree of b12f6a1 and the
one from a fresh clone of that commit (area is cell and macro area).
The three rows "release_1_3" are in the record "Release 1.3: verification
closure": the whole run on the working tree's ECO layout (with the bench as
it stood before the last parts were merged), and the runs from fresh clones
of 4935191 and of the release commit 0d06f93 (area is cell and macro area).
The two rows "release_1_4" are in the record "Release 1.4: rejoin closure":
the whole run ``so14a`` on the working tree's ECO layout before the release
commit, and the run from a fresh clone of the release commit 40b9f54 (area
is cell and macro area).
The two rows "release_1_5" are in the record "Release 1.5: the rejoin
count": the whole run ``so15a`` on the working tree's layout from synthesis
in release 1.4's floorplan, before the release commit, and the run from a
fresh clone of the release commit a19cfc3 (area is cell and macro area).
The row "grade_measure" and the four rows "release_1_6" are in the record
"Release 1.6: the 126.72 MHz grade": the grade's timing on release 1.5's
layout rebuilt from its commit, the whole runs ``so16a`` (115.2 MHz) and
``so16_127a`` (126.72 MHz) on the working tree before the release commit,
and both grades' runs from a fresh clone of the release commit 1e29c90, all
on release 1.5's layout (area is cell and macro area).
The six rows "release_1_7" are in the record "Release 1.7: spare cells and
a metal-only ECO stage": the whole runs ``so17a`` (115.2 MHz) and
``so17_127b`` (126.72 MHz) on the working tree's spares layout before the
release commit, both grades' runs from a fresh clone of the release commit
fcdeb61, and the ECO stage's trial at both grades with the frozen,
equivalence, timing, placement, routing, antenna, DRC and LVS checks
(``make signoff-trial``); area is cell and macro area.
The four rows "release_1_8" are in the record "Release 1.8: the fix of review
case T5": the whole runs ``so18b`` (115.2 MHz) and ``so18_127b`` (126.72
MHz) on the working tree's ECO layout before the release commit, and both
grades' runs from a fresh clone of the release commit 91262e2; area is
cell and macro area.
The rows "release_1_9" are in the record "Release 1.9: three function
faults, the ring handshake's bound, a new layout": the first layout's
timing, electrical, constraint and frozen checks at 115.2 MHz (run
``so19_t115``, which failed the electrical check on one port without a
buffer), the layout after the flow buffers such ports again (timing and
electrical, ``so19_t115b``), and the whole runs ``so19a`` (115.2 MHz) and
``so19_127a`` (126.72 MHz) on the working tree before the release commit,
and both grades' runs from a fresh clone of the release commit 1fe7f17;
area is cell and macro area.
The rows "release_1_10" are in the record "Release 1.10: the windows' reach
within the buffer, the leads after a dating": the first layout's whole runs
``build/signoff`` and ``build/signoff_127mhz``, and the final layout's
``--record`` runs ``so110b`` (115.2 MHz) and ``so110_127b`` (126.72 MHz),
and the whole runs ``so110c`` and ``so110_127c`` that followed; area is
cell and macro area.
