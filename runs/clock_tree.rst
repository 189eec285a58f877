Clock trees
===========

These runs built the clock trees on the placed design of the working tree
(LAGS = 38, parent commit ``e851313``) with ``make cts``, each from the same
``4_detail_place.odb``. Figures are from the stage's own reports
(``build/flow/reports/5_tree_built.rpt`` and ``5_padding.rpt``), on placement
estimates at the slow corner, with the SDC's 5% derates.

Structure
---------

Each clock gets a ``sg13g2_buf_16`` beside its pin, so that every tree starts
at the pin. For ``core_clk`` we place a trunk of ``sg13g2_buf_16`` repeaters,
one every 300 um, from the pin on the south edge to a hub at the centre of the
core. From the hub, one branch of ``sg13g2_buf_8`` repeaters runs into each
SRAM channel to that buffer's read-side clock gate, and one ``sg13g2_buf_16``
drives the centre column. The gates are moved to the centre of their loads
first. The tree builder then builds the leaf trees below the centre buffer,
below every clock gate and below the roots of the source and ring clocks, in
clusters of eight (the kit's fanout limit). After the builder, each source
clock's two ``A_CLK`` pins move to a leaf of their own on the root net, and
the rest of that tree hangs one or two buffers later (section SRAM write
clocks).

First try: gates as leaves of the centre tree
---------------------------------------------

The six centre-column gates (three correlator lanes, the correlator's tree and
the ring's two register files) hung on the centre tree as ordinary sinks. The
builder balances each listed net alone, so the 1,500 registers behind them got
a whole gated tree on top of the centre tree's latency:

.. code-block:: text

   0.643  network latency u_tracker.slips[19]$_DFFE_PP0P_/CLK
   2.988  network latency u_correlator.lanes[1].count[32][2]$_DFF_PP0_/CLK
   2.345  skew

Second try: a branch for each gate
----------------------------------

Each gate got its own branch from the hub, through a second ``sg13g2_buf_16``,
so gated registers have no more stages than ungated ones. Skew fell to
1.47 ns. What was left came from the leaf trees' depths (the ring snapshot
gate's 20 registers against the centre's 3,098).

Third try: padding
------------------

The stage now measures the mean slow-corner arrival of each branch's sinks,
takes the latest branch as the target and pads every branch more than 60 ps
early with ``sg13g2_buf_2`` cells next to the hub, 0.1 ns a cell, in up to four
rounds. One round and a small second one were enough:

==========================  =====  ============  =======
branch                      sinks  mean, before  padding
==========================  =====  ============  =======
centre column               3,098  1.540 ns      3
read side of buffer 0 to 3  46     1.73-1.83 ns  1 or 2
correlator tree gate        570    1.887 ns      0
correlator lanes            468    1.73-1.88 ns  0 to 2
ring snapshot gate          227    1.730 ns      2
ring register gate          20     1.455 ns      4
==========================  =====  ============  =======

The own clock check on the first routed layout (record "First routed
layout", with port buffers) reads 1.97 ns of insertion and 0.45 ns of skew on
``core_clk`` at the slow corner (earliest early arrival to latest late one,
derates included), against 2.7 and 0.6 ns.

SRAM clocks
-----------

The builder gives both banks' ``B_CLK`` a leaf of their own under the read
gate, one level like the read registers. We also tried moving both pins onto
the leaf that drives most of the read register row, as the plan words it. The
read register leaf lies at one end of the row, so the wire to ``B_CLK`` made
the SRAM clock 0.3 ns later than its registers, and the worst read path fell
from +1.08 to +0.66 ns after routing:

.. code-block:: text

   2.029  u_buffer3.u_bank0.u_macro/B_CLK, shared leaf
   1.548  u_buffer3.read_data[0]$_DFF_PP0_/CLK
   0.659  slack (MET)

We kept the builder's leaf, which clocks the SRAMs 0.2 to 0.4 ns before their
read row and so gives the read path that much more than the plan's 0.92 ns.
The price is hold on port B's address, which the ECO stage pays for.

SRAM write clocks
-----------------

The builder put both banks' ``A_CLK`` on a leaf one level above the source
registers, 0.13 to 0.2 ns before them, and port A's hold (about 0.85 ns at the
slow corner, from ``pack`` registers straight into ``A_DIN``) was left to the
repairs. The stage now gives the two ``A_CLK`` pins of each source clock a
``sg13g2_buf_16`` leaf of their own on the root net, right behind the pin's
buffer, and then puts ``sg13g2_buf_16`` pads between the root net and the rest
of the tree, one a round, while port A still misses 0.2 ns of hold and the
clock's skew (``A_CLK`` included, as the own clock check takes it) stays at
most 0.65 ns. It writes ``reports/5_sram_clocks.rpt``:

=========  ============  ==================  ====  ==============
clock      builder skew  skew, leaf and pad  pads  A_CLK, late
=========  ============  ==================  ====  ==============
src_clk0   0.282 ns      0.570 ns            1     0.481 to 0.289
src_clk1   0.298 ns      0.632 ns            2     0.675 to 0.599
src_clk2   0.251 ns      0.623 ns            1     0.566 to 0.289
src_clk3   0.302 ns      0.550 ns            1     0.671 to 0.566
=========  ============  ==================  ====  ==============

Routed, the own clock check reads 0.54 to 0.66 ns of source skew (limit 0.8)
and 0.79 to 1.05 ns of insertion. Port A's hold cells fell from 384 to 276
(4,291 to 3,079 um2); the skew cap leaves about one on each data pin. Port B
is clocked as before. The record "SRAM write-port hold" has the figures.

Not checked here
----------------

Hold into the SRAMs on extracted wires was not foreseen by these estimates
(+0.10 ns here, -0.33 ns after routing), see the record "First routed
layout".
