Channel regions
===============

The plan puts each source's packer, address registers, bank multiplexer and
read register in the channel between its banks. In the first placement the
placer left most of that logic outside, and the write data reached the SRAM
pins with slews of up to 1.8 ns before repair. We tried to hold the logic in
the channel with one inclusive region a source, on the tree just before commit
``c1997e2``, by ``make place congestion`` with each variant of
``flow/global_place.tcl`` below. None of them is in the flow now.

========================================  ========  ======  ========  ========  ===========
variant                                   core WNS  TNS     recovery  overflow  tightest
========================================  ========  ======  ========  ========  ===========
no region (the flow)                      +0.90     0       +1.99     0         77%
registers by name                         -0.40     -5.03   +0.53     20,043    201%
and gates whose nets all reach them       -0.49     -6.67   +0.05     18,925    197%
and gates fed by them or feeding them     +0.89     0       +0.71     13,041    125%
and the box 100 um past the inner end     +0.71     0       -0.55     10,006    127%
========================================  ========  ======  ========  ========  ===========

Overflow is in global-route edges; the baseline's overflow and tightest area
were read on commit ``c1997e2`` itself. Flat synthesis leaves the gates without
their unit's name, so the first variant held only the 132 named cells of each
source. The bank multiplexer then stood in the centre column and each read
bit crossed the die twice:

.. code-block:: text

   7.158  u_buffer2.u_bank0.u_macro/B_DOUT[15]   0.135 pF, 0.403 ns slew
   8.190  _51989_/Y (sg13g2_inv_1)               0.136 pF, 0.857 ns slew
  -0.395  slack at u_buffer2.read_data[15]

Adding the gates by connectivity brought about 480 cells into each channel
and the read path back to +0.89 ns. The channel's inner mouth then carried
every wire between the source's logic and the centre, and the tightest
global-route cell (1,598 um, 1,181 um, the north-east channel's mouth) stood at
125%. Letting the region reach past the mouth spread that only a little and
cost recovery slack on the read registers.

We keep the placement without regions, whose routes have room to spare. The
write-side slew is left to the design repair, and the hold cells for port A
will be placed beside the SRAM pins by the hold repair after the clock tree.
A region for the source-clock logic alone (packer, write registers, reset
synchronizer), without the core-clock read side, is the next thing to try if
the source trees miss their latency limit.
