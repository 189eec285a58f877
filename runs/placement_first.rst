First placement
===============

This run took the RTL of commit ``c1997e2`` through synthesis, the floorplan,
the scan swap, the power grid, global placement, the scan stitch and detailed
placement with design and timing repair, all at full size. It was made by
``make ci-flow`` and then ``make place congestion picture`` from empty
``build/synth`` and ``build/flow`` folders, with the flow's own files not yet
committed. Timing is at the slow corner (1.08 V, 125 C) with scan flops, clock
gates, 5% derates and the specification's uncertainties. Clocks are ideal,
with a 0.2 ns edge at every clock pin, since no tree is built yet.

Netlist and floorplan
---------------------

Synthesis gave 40,084 cells, 7,124 of them registers, and 642,179 um2 of
standard cells beside the eight SRAMs (1,205,201 um2). The scan swap makes
every register a scan flop, which raises the cell area to 745,787 um2. From
that figure the floorplan script sizes the core at 2,295.84 x 1,644.30 um
(1.40:1) inside a die of 2,311.20 x 1,659.42 um, and the netlist that enters
placement fills 51.99% of the core less the keep-out. The cell count is 29%
over the planned 31,000, which the sizing parameter is meant to settle.

The pairs stand 20.16 um (west) and 20.11 um (east) from the core edge, with
channels of 19 rows (71.82 um). Between the pairs' halos the centre column is
877 um wide. Sources 0 and 2 have their pins at their channel's height.
Source 1's pins sit just below the north-west pair and source 3's share source
2's channel, which are the nearest free stretches of the west edge.

Results
-------

======================  ===================  =====================
figure                  global placement     detailed placement
                        and scan stitch      after repair
======================  ===================  =====================
core_clk WNS            +0.95 ns             +0.96 ns
core_clk TNS            0                    0
source clocks WNS       +21.52 ns            +22.60 ns
ring_clk WNS            +13.76 ns            +14.13 ns
recovery WNS            +2.35 ns             +1.43 ns
crossing bounds WNS     +1.45 ns             +1.53 ns
hold WNS (slow)         -0.52 ns             -0.64 ns
slew, load, fanout      42 pins over         0
design area             1,972,407 um2        1,984,001 um2
global route overflow   not run              0 (13.5% of tracks)
======================  ===================  =====================

The worst setup paths on core_clk are the SRAM reads, from each bank's
``B_CLK`` to its read register:

.. code-block:: text

   0.956  u_buffer2.u_bank0.u_macro/B_DOUT -> u_buffer2.read_data
   0.957  u_buffer3.u_bank0.u_macro/B_DOUT -> u_buffer3.read_data
   0.975  u_buffer1.u_bank1.u_macro/B_DOUT -> u_buffer1.read_data
   1.885  u_combiner.nibble1 -> u_combiner.term2
   1.932  u_correlator.lanes.levels.nodes.best_count -> (next level) best_count

The SRAM takes about 6.9 ns from clock to output here, with derate, and the
bank multiplexer and the scan flop's setup take most of the rest. The 0.96 ns
left is the margin that the plan counted for skew and wire between ``B_CLK``
and the read register, so the clock tree must keep both on one leaf. The logic
paths keep 1.8 ns or more, so no RTL change is needed for setup at this stage.

Every hold miss (284 endpoints) is on an SRAM's port A (``A_DIN`` and
``A_ADDR``), where the macro asks for about 1.0 ns of hold at this corner.
These get the delay cells in the channels after the clock tree. The setup
repair of this stage put in six hold buffers of its own accord and left the
rest, as the flow asks no hold repair before the tree.

Global placement left 42 pins over a limit, nearly all the SRAMs' write data
inputs (``A_DIN``, 0.6 ns slew limit) driven from source port registers that
the placer had left far from the channel, since the source clocks have 20 ns
to spare. The design repair buffered them, with 459 buffers in all, and the
scan enable got its buffer tree in the same step.

Checks
------

``make check-floorplan`` passed on the stitched layout: outline and aspect,
utilization, an empty and blocked keep-out, macro orientation and corners,
pin sides, routing and grid layers, and 13 chains (eight of 841 flops on
core_clk, four of 87 on the source clocks, 48 on ring_clk), none ending on a
synchronizer's first stage. It was seen to fail on a copy with ``out_valid``
moved to the north edge (``make check-floorplan-bad``), on a copy with one
lower bank turned to R0, and on a missing DEF (exit 2). On one earlier RTL it
also failed for real: chain 1 ended on ``u_src_sync2.u_gray_sync.stage[0][10]``
because the stitch only moved a first stage one place forward, onto another
one. The stitch now moves the last other flop of the chain to its end.

The stage checks were seen to fail once each: a constraint naming a missing
instance (STA-0349 and STA-0471 in the log), unconstrained scan inputs behind
a disabled synchronizer, and one supply pin cut from VDD.

The equivalence check proved the stitched netlist equal to the RTL, with
``scan_en`` held at 0 and ``scan_out`` left out. ``signoff run --early`` on the
stitched DEF passed lock, sdc, constrained and exceptions in both modes, and
sign-off's crossings check on the placed DEF (``--only crossings -D
layout=4_detail_place``) passed all 11 items.
``make ci-flow`` took 1 minute 37 seconds from empty folders.

Not checked
-----------

No clock tree, routing, extraction, DRC or static drop was run, so the slacks
above carry no clock skew and the hold figures no tree. Only the slow corner
and the func mode were timed in the flow; shift was read by the early sign-off
run and once by hand (setup +1.97 ns, the same SRAM hold misses). The bus skew
of the Gray pointers rests on the 3.2 ns bound and the source tree's 0.8 ns
skew limit, and is not measured.
