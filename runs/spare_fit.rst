Spare fit of the T5 change
==========================

These runs measure whether the change of review case T5 can be made as a
metal-only ECO on the spare cells of release 1.7's layout (``make spares``,
rebuilt in the working tree from committed files in 10 min 12 s; its DEF is
byte for byte that of the main tree's build). ``make spare-fit`` takes the
changed cones against that layout's logic, maps them onto the spare kinds,
proves the mapping, and assigns each gate and new register to a free spare
near its own connections. Two RTLs were measured: the scratch change of
release 1.7 (``tests/t5/t5_select.diff`` on a copy of the tree, ``make
spare-fit-t5``) and the change as it landed on main (commit ``d2b8d94``,
``make spare-fit-commit SPARE_COMMIT=d2b8d94``). Each run of the fit took 1 to
3 minutes on 8 threads, most of it the compare rounds and the search for pin
moves.

Cones and proofs
----------------

The spare cells and their 216 tie cells are left out of the base (828
instances), and the base check passes: 31,304 gates of the base match the
layout by name and type, and all 15,342 endpoints compute the same function.

============================  ==================  ==================
                              scratch change      main, ``d2b8d94``
============================  ==================  ==================
changed endpoints             6 (combiner)        6 (combiner)
new registers                 1                   38
cones                         5 pin moves,        rebuilt (no set of
                              35 gates            moves found)
gates on spare kinds          37 to 62            263 to 428
proof, mapping to cones       passed (6 of 6)     passed (6 of 6)
proof, patched base to RTL    passed, 15,357      passed, 15,431
                              endpoints           endpoints
============================  ==================  ==================

For the scratch change, rebuilding the six changed cones from the new
synthesis takes 89 gates. Moving five nets' pins of the old comparator onto
nets of the new synthesis takes 35, which the mapping onto spare kinds turns
into 37 (all kinds) to 62 (nand2, nor2 and inverters only).

Fit
---

At the default reach of 200 um the scratch change does not fit, for three
reasons. The best mapping (no a21oi, 44 gates) has a spare of each kind
within 200 um for all but two gates (228 and 278 um from their connections).
The new register's clock tree has no leaf with room near it: 314 of the 322
leaves of its domain already drive 8 flops, the fanout limit, and the nearest
leaf with room is 482 um from the chosen flop. And three of the 52 nets of
the layout that the patch touches (``u_search.provisional[0]`` to ``[2]``,
which the new gates read) have wire on Via4 and Metal5, which the stage
would route again below Metal5. At a reach of 500 um, with those three nets
allowed (``SPARE_REACH_UM=500 SPARE_ALLOW_HELD=1``), it fits, with 12,041 um
of wire added (half-perimeter) and a chain of 13 spares in series with
1,972 um of wire between them.

The change on main fits in no way. Its 38 new registers and their cones need
more a21oi (56), o21ai (58) and nand2 (74) spares than the layout holds in
all (36, 36 and 72), and 38 of the 108 spare flops, of which 30 lie within
200 um of their connections. It also touches 183 nets of the layout, 21 of
them with wire on Via4 or above.

ECO stage on the scratch change
-------------------------------

The stage ran the 500 um patch (``make spare-eco-t5 SPARE_REACH_UM=500
SPARE_ALLOW_HELD=1``) in 24 s: 45 spares, 97 nets routed again on Metal1 to Metal4. The detailed
router ended with 0 violations after three passes (33, 2, 0), and one antenna
fault was mended with a jumper (0 antenna violations after). The stage's own
report, with the flow's slow and fast corners on its extraction:

==================  ===============  ==================
                    spares layout    after the ECO
==================  ===============  ==================
setup, worst        +0.89 ns         -2.19 ns
setup, total        0                -4.24 ns
hold, worst         +0.06 ns         +0.06 ns
==================  ===============  ==================

Only ``u_combiner.best1[1:0]`` miss (-2.19 and -2.04 ns at the slow corner).
Their path runs from ``u_search.provisional[0]`` through eight spares, each a
weak gate on 150 to 300 um of wire (slews up to 1.6 ns, 6.3 ns in all), into
the old comparator. The new register meets (+0.96 ns setup, +0.33 ns hold).
A mapping for depth shortened the longest chain from 13 to 11 spares, with
more wire, and did not change the choice.

The GDS layer comparison (``make check-held-layers``, 289 s) fails on the
result: Metal1 to Metal4 and Via1 to Via3 changed, as they may, but so did
Via4 (342,246 to 342,228 shapes, XOR 0.65 um2) and Metal5 (67,413 to 67,386
shapes, XOR 34.9 um2), the wire of the three nets above. Keeping those nets'
wire and only adding to it did not help: the router took each touched net up
whole, and the layers still changed (Via4 XOR 0.14 um2, Metal5 39.1 um2). A
stage that holds them needs the special-wire splice of the closing notes.

Conclusion and what was not checked
-----------------------------------

The change as it landed needs a placement-keeping ECO on the base layers, and
even the scratch change misses timing by 2.2 ns as a metal-only ECO and
changes Metal5. Sign-off, the scan chains (the new flop joins none) and the
fanout limit on the nets that the patch loads were not checked in these
runs.
