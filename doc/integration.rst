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
Timing exceptions
-----------------

The hand-off SDC of each mode is the flow's constraints as written out on the
built tree, so it names the routed netlist's cells and reads with the netlist
and SPEF alone. Every exception in it carries its reason in a comment right
above it, taken from the tables below by ``make views``, which stops when an
exception has no row here. In the tables, P is the core period of the mode
(8.68 ns in ``func``, 40 ns in ``shift``), and a pattern ending in ``*``
stands for every bit.

=========================  ===============================  ========  ==========================================  ==============================
command                    from                             to        reason                                      proof
=========================  ===============================  ========  ==========================================  ==============================
``set_max_delay`` P        ``rst_n``,                       any       These inputs reach only the clear pins of   Inside ``core_clk`` and each
                           ``test_rst_n``,                            the reset synchronizers, the reset          ``src_clkN`` as well as across
                           ``src_lock*``                              multiplexers behind them and the first      clocks: the sign-off's
                                                                      stage of the core's lock synchronizers.     crossings check finds the
                                                                      One core period lands an edge within one    reset and synchronizer schemes
                                                                      cycle everywhere.                           in the final netlist, and the
                                                                                                                  bench run ``resets`` applies
                                                                                                                  each reset at its minimum at
                                                                                                                  every phase.
``set_false_path -hold``   ``rst_n``,                       any       The synchronizers take any arrival time,    as above
                           ``test_rst_n``,                            so hold is not checked on the asynchronous
                           ``src_lock*``                              inputs.
``set_max_delay`` 3.2      ``u_src_port*.gray_word*``       core_clk  Only one Gray pointer bit moves per word,   between clocks
                                                                      so the core needs the bits within a known
                                                                      spread. 3.2 ns from each source flop to
                                                                      the synchronizer's first stage, with the
                                                                      0.8 ns skew of a source tree, keeps the
                                                                      bus skew under 4 ns.
``set_false_path -hold``   ``u_src_port*.gray_word*``       core_clk  The synchronizer's first stage takes any    between clocks
                                                                      arrival time, so hold is not checked into
                                                                      it.
``set_max_delay`` P        ``u_src_port*.block_sum*``,      core_clk  A block sum is held for 1,024 source bits   between clocks
                           ``u_src_port*.block_toggle*``              and read only after its toggle has passed
                                                                      a two-flop synchronizer. One core period
                                                                      keeps the sum settled two core cycles
                                                                      before it is read.
``set_false_path -hold``   ``u_src_port*.block_sum*``,      core_clk  The sum is held for a whole block and read  between clocks
                           ``u_src_port*.block_toggle*``              only after its synchronized toggle, so
                                                                      hold is not checked.
``set_max_delay`` P        ``u_ring.write_hold_*``,         core_clk  The ring holds a write's address and data   between clocks
                           ``u_ring.write_toggle*``,                  from its toggle to the next frame, four
                           ``u_ring.request_toggle*``                 ring cycles at least, and the core takes
                                                                      them after synchronizing the toggle. One
                                                                      core period lets the core act within three
                                                                      core cycles of the ring edge.
``set_false_path -hold``   ``u_ring.write_hold_*``,         core_clk  The write is held until the next frame and  between clocks
                           ``u_ring.write_toggle*``,                  taken only after its synchronized toggle,
                           ``u_ring.request_toggle*``                 so hold is not checked.
``set_max_delay`` P        ``u_ring.snapshot*``,            ring_clk  The core's snapshot is held from its        between clocks
                           ``u_ring.ack_toggle*``                     acknowledge toggle until the next request,
                                                                      and the ring reads it after synchronizing
                                                                      the toggle. One core period leaves the
                                                                      handshake well inside the frame's four
                                                                      ring cycles.
``set_false_path -hold``   ``u_ring.snapshot*``,            ring_clk  The snapshot is held until the next         between clocks
                           ``u_ring.ack_toggle*``                     request and read only after its
                                                                      synchronized toggle, so hold is not
                                                                      checked.
=========================  ===============================  ========  ==========================================  ==============================

The test pins are held by case analysis, with these values:

==============  ====  =====  =======================================================================
port            func  shift  reason
==============  ====  =====  =======================================================================
``test_mode``   0     1      In function the chip ties ``test_mode`` low, so every reset comes from
                             its synchronizer and the clock gates follow their enables. Shift runs
                             with it high, so the gates are open and every reset comes from
                             ``test_rst_n``.
``scan_en``     0     1      Scan shift is off in function, so each scan flop loads its functional
                             input. In shift ``scan_en`` stays high, so each flop loads its scan
                             input.
==============  ====  =====  =======================================================================
