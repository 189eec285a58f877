Integration notes
=================

bangkok-bss is delivered as one hardened block for the range processor's top
level. This note gives what the chip needs to place, supply, clock and time
it. Every figure names the run that made it (see the records in ``runs/``).

Outline and pins
----------------

=====================  ===============================================
item                   value
=====================  ===============================================
die                    2,229.60 x 1,602.72 um, origin at the lower left
core                   2,214.24 x 1,587.60 um, 7.68 um and 7.56 um in
keep-out               150 x 150 um at the core's north-east corner,
                       empty on every layer
signal layers          Metal2 to Metal5, pins on Metal2 and Metal3
supply pins            VDD and VSS on TopMetal1
chip layers            TopVia2 and TopMetal2, nothing drawn
=====================  ===============================================

Source ports sit on the west edge beside their buffers' channels, the combined
output on the east edge below the keep-out, and the ring, clock, reset and
test pins on the south edge under the centre column. The LEF abstract
(``bangkok_bss.lef``) blocks every layer that the block uses over the whole
die, so the chip routes over it on TopMetal2 only.

Supplies and feed points
------------------------

VDD and VSS come in on upright TopMetal1 straps, 3.2 um wide, one of each net
every 50.4 um. We assume that the chip's TopMetal2 grid runs across them in
horizontal straps with a pitch of 200 um for each net, VDD at 50 um plus a
multiple of 200 um above the block's origin and VSS 100 um above each VDD
strap. The block's static drop is judged with the supplies fed only at the
crossings of that grid with its own straps, 354 points for each net, which
``scripts/feed_points.py`` writes into the sign-off configuration from the
routed DEF (``make feed-points``; ``make check-feed-points`` fails when they
no longer match). A chip grid with a larger pitch, or one offset so that it
misses the straps over the SRAMs, needs the drop judged again.

At the sign-off's workload (30.9 mW) the static drop fed so is 0.38 mV, or
0.03% of the supply, in the final run of the record "First routed layout".
The limit of 3% is the block's own share. The chip's drop down to the
TopMetal2 grid adds to it.

Clocks
------

Every clock enters at its pin through a ``sg13g2_buf_16`` next to the pin.
``core_clk`` runs on a placed trunk to a hub at the centre of the core and from
there to the four SRAM channels, the centre column and the six centre clock
gates. The source and ring clocks each have a tree of their own. Insertion
delay and skew from ``make check-clocks`` on the final layout of the run
record "First routed layout", at the slow corner in function mode, from the
clock pin to the register and SRAM clock pins, with the 5% derates:

=========  =====  ==============  ====  =====  =====
clock      sinks  insertion (ns)  skew  limit  fast
=========  =====  ==============  ====  =====  =====
core_clk   5,519  2.22            0.54  0.6    0.96
src_clk0   89     0.66            0.26  0.8    0.29
src_clk1   89     0.80            0.28  0.8    0.38
src_clk2   89     0.77            0.27  0.8    0.33
src_clk3   89     0.81            0.30  0.8    0.38
ring_clk   48     0.41            0.05  0.8    0.18
=========  =====  ==============  ====  =====  =====

The last column is the insertion delay at the fast corner. Port budgets in
the SDC count from the mean arrival at the registers, so the chip sees the
ports as if the clock arrived there with no latency.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``:

===============================  ============================================
file                             content
===============================  ============================================
bangkok_bss.gds                  layout, cells merged, pins on datatype 2
bangkok_bss.lef                  abstract
bangkok_bss.v                    routed netlist
bangkok_bss.spef                 extracted parasitics
bangkok_bss_func.sdc             function mode constraints on the built tree
bangkok_bss_shift.sdc            scan shift constraints on the built tree
bangkok_bss_slow_1p08V_125C.lib  timing model at the slow corner
bangkok_bss_typ_1p20V_25C.lib    timing model at the typical corner
bangkok_bss_fast_1p32V_m40C.lib  timing model at the fast corner
===============================  ============================================

Each timing model is written in a session with only its own corner loaded,
from the function mode SDC without its ``set_driving_cell`` lines. The models
therefore hold no driving cell at the clock or data inputs, and the chip adds
its own.

Rebuilding
----------

``make gds`` takes a clean checkout from synthesis to the merged GDS, with
the ECO stage included, and ``make signoff`` adds the views, the whole
sign-off run and the project's own checks (``make own-checks``). Their
negative tests run with ``make own-checks-bad``.

Known limits
------------

The block carries no metal fill. The kit's density rules, run once on the
GDS of the freeze run (record "Extra rule decks"), fail as expected without
fill: global density Activ 33.7%, Metal1 25.5%, Metal2 16.7%, Metal3 19.5%,
Metal4 18.5%, Metal5 9.2%, TopMetal1 12.6% and TopMetal2 0% against minima of
35% (25% on the top metals), and the 800 um window rules on Metal1 to
Metal5. The chip's fill must cover the block on Activ, GatPoly, Metal1 to
Metal5 and TopMetal1, and its TopMetal2 grid and fill stand over the block.

A stricter copy of the kit's antenna deck (its diode handling changed, so
that a driver joined only on a higher metal does not count) found no
violation on the same GDS.

Each SRAM pair's ``B_CLK`` pins hang on a leaf of their own below the read
gate rather than on the read register row's leaf, which clocks them 0.2 to
0.4 ns earlier and gives the read path that much more margin (record "Clock
trees").
