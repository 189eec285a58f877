First routed layout
===================

This run took the placed design of the working tree (parent commit
``3fed622``, RTL and constraints as at ``e851313``) through the clock trees of
the record "Clock trees", global routing, antenna repair, fillers, detailed
routing and the ECO stage to a merged GDS, with ``make gds``, and then through
the whole sign-off. Each stage takes seconds to a minute on 8 threads; the
whole build from synthesis takes under four minutes, and the sign-off run
about half an hour, most of it in the DRC decks.

Stages
------

====================  =========  =========  ======================================
stage                 setup      hold       notes
====================  =========  =========  ======================================
detailed placement    +0.90      -0.63      ideal clocks, TNS of hold -94.7 ns
clock trees, repair   +1.09      +0.10      placement estimates, slow and fast
global route, repair  +1.08      +0.10      route estimates, overflow 0
detailed route        not timed  not timed  0 violations, 0 antenna violations
ECO, before           +1.08      -0.33      extracted, TNS of hold -27.4 ns
ECO, after            +1.08      +0.13      1,161 hold buffers, routed again
====================  =========  =========  ======================================

Setup is the worst slack in ns over every clock at the slow corner, hold the
worst over the slow and fast corners, both from the stage reports in
``build/flow/reports``. The global route needed five extra rounds to clear
3,985 tracks of first-pass overflow, and its tightest area stood at 80% of
what the router can fill. Detailed routing started from 293 violations and
ended with none after the router had bridged 63 antenna nets with 68 jumpers. 1,803 mm of wire
went on Metal2 to Metal5, nothing above. Three antenna diodes stand in the
final layout.

The extraction found what the estimates did not: hold into the SRAMs' address
pins, on both ports, at the slow corner. The SRAM asks 0.83 ns of hold there,
more than a register's clock to output and a short wire give, and port B's
address registers sit on the same gated tree as ``B_CLK``, which arrives
0.05 ns after them:

.. code-block:: text

   Startpoint: u_buffer0.address_q[3]$_DFFE_PP0P_
   Endpoint: u_buffer0.u_bank0.u_macro (B_ADDR)
   1.378   clock network delay, address_q[3]/CLK
   1.430   clock network delay, B_CLK
   1.317 ^ u_buffer0.u_bank0.u_macro/B_CLK, after reconvergence
   0.830   library hold time
  -0.331   slack (VIOLATED)

Of the 132 endpoints that missed, all but a few are ``A_ADDR``, ``A_DIN`` and
``B_ADDR`` pins. The ECO stage mends them with ``repair_routed_timing`` to the
0.1 ns margin that the earlier stages keep, routes the touched nets again and
writes the database before its last extraction.

First sign-off and the port buffers
-----------------------------------

The first whole sign-off run on this layout failed one item of ours:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 42 ports meet logic with no buffer or pad between:
         out_hard, out_soft[3], out_src[2], out_valid, ring_in_data[0] and 37 more

Design repair buffers only the ports whose nets break a limit, so the ring
inputs and the combined outputs kept their gates at the pin. Detailed
placement now runs ``buffer_ports`` on every input and output before the
design repair (56 input and 39 output buffers; clocks and the two ports under
case analysis are left out). Everything from detailed placement on was built
again, and a sign-off of ``electrical`` and ``slack`` on that layout passed
both. The layout of the final sign-off run is this one.

======================  ====================  ===================
figure                  without port buffers  with port buffers
======================  ====================  ===================
setup slack (sign-off)  +0.903 ns             +1.097 ns
hold slack (sign-off)   +0.124 ns             +0.128 ns
electrical              18 of 19              19 of 19
======================  ====================  ===================

The rest of that first run passed as far as it concerns the layout: slack,
clocks, sdc, constrained, exceptions, corners, parasitics, placement, macros,
grid, antenna, routing, power, ir (0.37 mV, 0.03%, fed at the chip grid's
crossings), lvs and drc (no marker, extra rules included, in 26 minutes). The
bench, coverage and mutant items failed on the testbench's own runs, which
are outside the layout.

New RTL and a chain end
-----------------------

The second whole run (``build/signoff_final``) on the layout with port
buffers passed every layout, timing and deck check: setup +1.097 ns, hold
+0.128 ns, 0 DRC markers, LVS clean, 0.44 mV (0.04%) of static drop. Only the
testbench's ``late`` run failed, in bench, coverage, mutants and gatesim.

The RTL then moved on (commits ``3acde03`` to ``8698674``, the window
schedule's catch-up), and the own checks of that run rebuilt everything from
synthesis. The new netlist has 610,869 um2 of cells after scan, against
609,199, and the outline became a core of 2,214.24 x 1,587.60 um, against
2,217.60 x 1,583.82. A third sign-off run on it failed one crossing:

.. code-block:: text

   fail synchroniser/u_src_port*.gray_word: u_src_port2.gray_word[7] to
   u_src_sync2.u_gray_sync.stage[0][7]: stage 2 of 3 (u_src_sync2.u_gray_sync.
   stage[1][7]) must feed one flip-flop of its own clock and nothing else,
   and feeds scan_out[0], u_src_sync2.u_gray_sync.stage[2][7]

The scan stitch kept only first stages off a chain's end, and the new
placement left the middle stage of a three-flop Gray synchronizer last on
chain 0. The stitch now keeps every synchronizer stage off the end, and the
floorplan and scan check holds chain ends to the same rule. A sign-off of
``crossings`` alone then passed 11 of 11, and the last run below is on that
layout.

======================  ===========  ===========  ===========
figure                  old RTL      new RTL      final
======================  ===========  ===========  ===========
cells after scan (um2)  609,199      610,869      610,869
hold buffers of ECO     1,161        1,528        1,533
setup, ECO (ns)         +1.08        +1.07        +1.08
hold, ECO (ns)          +0.13        +0.12        +0.11
crossings               11 of 11     10 of 11     11 of 11
======================  ===========  ===========  ===========

Final sign-off
--------------

``make signoff SIGNOFF_OUT=build/signoff_final3 SIGNOFF_FLAGS=--record`` on
that layout passed every check but the testbench's mutants, and recorded
``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       40 of 40 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1380 s
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF FAIL bangkok_bss (not signed off): 28 passed; failed: mutants

=========================  ==============  =========================
figure                     value           where
=========================  ==============  =========================
setup slack                +1.096 ns       func, slow
setup slack, shift         +2.082 ns       shift, slow
hold slack                 +0.115 ns       func, fast
hold slack, slow           +0.312 ns       func, slow
router and DRC markers     0 and 0
static drop                0.38 mV, 0.03%  354 feed points a net
cells and macros           1,891,928 um2   53.8% of the core
wire                       1,847 mm        294,139 vias
power                      30.9 mW         sign-off's workload
=========================  ==============  =========================

Every SRAM's read path and the hold at its inputs, on the final layout with
the flow's own extraction (``6_final.spef``), worst over the slow and fast
corners, in ns:

===========================  ====  ======  =====  ======
SRAM                         read  A_ADDR  A_DIN  B_ADDR
===========================  ====  ======  =====  ======
u_buffer0.u_bank0.u_macro    1.18  0.16    0.13   0.15
u_buffer0.u_bank1.u_macro    1.18  0.16    0.13   0.15
u_buffer1.u_bank0.u_macro    1.17  0.15    0.15   0.17
u_buffer1.u_bank1.u_macro    1.08  0.15    0.15   0.17
u_buffer2.u_bank0.u_macro    1.15  0.15    0.13   0.16
u_buffer2.u_bank1.u_macro    1.15  0.15    0.13   0.16
u_buffer3.u_bank0.u_macro    1.13  0.15    0.15   0.16
u_buffer3.u_bank1.u_macro    1.10  0.15    0.15   0.16
===========================  ====  ======  =====  ======

The own checks that ``make signoff`` runs after it all passed: the floorplan
and scan check, the clock check (``core_clk`` 2.22 ns of insertion and
0.54 ns of skew at the slow corner, source clocks at most 0.81 and 0.30 ns,
Gray bus skew at most 0.29 ns against 4 ns), the layout check, the feed point
check and the testbench owners' scan shift and reset simulations on the
routed netlist. ``make own-checks-bad`` saw each of our own checks fail on
its spoilt input. A rebuild with ``make gds`` from an empty build folder, in
a copy of the working tree, gave the same DEF byte for byte and a GDS that
KLayout's layout comparison finds equal (the GDS files carry their own write
dates).


Not checked
-----------

The DRC ran without the density rules, since no metal fill is drawn. The
kit's stricter antenna deck was not run on the GDS here (both were run later
on the freeze run's GDS: record "Extra rule decks"). Only the SPEF of the
flow's own extraction feeds the own clock check, with one set of rules for
every corner. The SDC sets no clock-path transition limit, so the slew at
every pin of the trees is not measured (the own clock check fails if one is
added); sign-off's own clock-pin slew check passed. Nothing is drawn on
TopMetal2, so its spacing rule for wide lines has nothing to judge.
