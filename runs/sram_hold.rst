SRAM write-port hold
====================

These runs took the layout of the RTL freeze (commit ``4a8247e``, RTL at
``3acde03``; the build of the main tree copied as the starting point) and
built it again from the clock trees with ``make final`` and ``make gds``,
once per change of ``flow/cts.tcl``. Each such build takes about 80 s on
8 threads. The layout kept is the last one below. A build from synthesis
(``make final SYNTH=build/fresh/synth FLOW=build/fresh/flow``) gave the same
netlist and a DEF identical to it, byte for byte.

Hold cells are counted by ``scripts/hold_buffers.py`` (``make
hold-buffers``): every repair names the cells it adds for hold ``holdN``, and
the script follows each one downstream, through other hold cells, buffers,
delay cells and inverters, to the pin where its chain ends. Area is from the
cells' LEF sizes. On a missing DEF it stops with ``FAIL hold buffers: no DEF
build/flow/no_such.def`` and exit 1 (also on a DEF cut after 2,000 bytes and
on a missing LEF).

Cause
-----

The freeze layout holds 2,045 hold cells, not 1,533: the ECO stage added
1,533, the clock trees' repair 435, the global route's 75 and detailed
placement 2. Only 384 of them serve port A of the SRAMs, and 20 port B.
1,641 end on other pins: 1,341 on the scan inputs (SCD) of registers (684
in the correlator lanes), 191 on D pins (163 on the ring's snapshot),
the rest on both. The ECO alone put about 1,400 on such pins; before it,
the routed layout held 512 hold cells, 275 of them on port A.

On port A the SRAM asks 0.85 to 0.88 ns of hold at the slow corner, and
``A_DIN`` comes straight from the ``pack`` registers' Q (0.42 ns of clock to
output) on the same source clock. The tree builder hangs both banks'
``A_CLK`` on a leaf one level above the registers, which clocks them only
0.13 to 0.2 ns early. Before repair, at the clock trees, port A missed hold
by 0.34 to 0.47 ns (``A_DIN``; ``A_ADDR`` by up to 0.05 ns).

Clocking ``A_CLK`` earlier buys hold one for one with skew, as the own clock
check reads it: ``A_CLK`` is already the earliest sink, so the skew runs from
its early arrival to the registers' latest late one. The builder's trees
have 0.25 to 0.30 ns of that skew. Within a cap of 0.65 ns there are about
0.35 ns more to have, where port A needs 0.45 to 0.57 ns to reach the
repair's margin of 0.1 ns. So port A keeps about one hold cell on each data
pin; what it loses is the second and third.

Change
------

``flow/cts.tcl``, after the tree and the core clock's padding, for each
source clock (section "SRAM write clocks"):

- both banks' ``A_CLK`` go onto a new ``sg13g2_buf_16`` leaf on the root net,
  right behind the pin's buffer, placed at the centre of the two pins; the
  builder's leaf, left without load, is removed;
- while port A's worst hold slack (placement estimates) is under 0.2 ns, one
  ``sg13g2_buf_16`` after another goes between the root net and the rest of
  the tree, next to the root buffer, as long as the skew (slow corner,
  earliest early to latest late arrival, ``A_CLK`` included) stays at most
  0.65 ns; one that takes it over is taken out again. The stage writes
  ``reports/5_sram_clocks.rpt``.

The SRAMs are found by their master and each ``A_CLK`` by the clock root
above it, so nothing depends on instance names. ``B_CLK`` stays under its
read gate. Two earlier tries are not kept: a cap of 0.60 ns (one pad less on
``src_clk1`` to ``src_clk3``), and one without the undo, which left
``src_clk3`` at 0.651 ns.

At the clock trees (``5_sram_clocks.rpt``, slow corner, estimates):

=========  ================  ==================  ====  ==============  =========
clock      builder skew      skew, leaf and pad  pads  A_CLK, late     port A
                                                       before / after  hold
=========  ================  ==================  ====  ==============  =========
src_clk0   0.282 ns          0.570 ns            1     0.481 / 0.289   -0.338 / -0.060
src_clk1   0.298 ns          0.632 ns            2     0.675 / 0.599   -0.433 / -0.159
src_clk2   0.251 ns          0.623 ns            1     0.566 / 0.289   -0.354 / -0.014
src_clk3   0.302 ns          0.550 ns            1     0.671 / 0.566   -0.471 / -0.261
=========  ================  ==================  ====  ==============  =========

On the east pairs (sources 1 and 3, whose clock pins are on the west edge)
the new leaf gains little, since its wire crosses the die, and most of the
gain comes from the later tree. A second pad on ``src_clk0`` and
``src_clk3`` took the skew to 0.670 and 0.651 ns and was taken out.

Hold cells
----------

Counted on the final layouts (``make hold-buffers``; the freeze layout as
``python3 scripts/hold_buffers.py --def build/flow_base/6_final.def``):

==========  ================  ================  ================  ================
pin class   freeze, cells     freeze, um2       new, cells        new, um2
==========  ================  ================  ================  ================
A_ADDR      64                604.2             27                234.1
A_DIN       320               3,686.9           249               2,845.0
A_BM        0                 0                 0                 0
A_other     0                 0                 0                 0
port A      384               4,291.1           276               3,079.0
B_ADDR      16                116.1             24                174.2
B_other     4                 29.0              4                 29.0
other       1,641             12,002.3          1,623             11,826.3
all         2,045             16,438.5          1,927             15,108.5
==========  ================  ================  ================  ================

After the clock trees' repair (``5_cts.odb`` written as DEF): 437 cells
(251 of them, 3,253.2 um2, on port A) before, 375 cells (191, 2,422.2 um2,
on port A) after, with the worst hold after that repair at +0.10 ns in both. By stage, from the logs: clock trees 435 / 374, global
route 75 / 88, ECO 1,533 / 1,464, detailed placement 2 / 2. ``A_BM`` is tied
and has no hold path. Port B's 16 to 24 cells move with the routing, not with
its clocking, which is unchanged.

Timing and clocks
-----------------

Sign-off: ``signoff run signoff/bangkok_bss.toml --only slack,electrical,clocks
--out build/so_hold``, and on the freeze layout ``-D flow=build/flow_base
--out build/so_base`` (its figures equal those of the freeze run). Own check:
``python3 scripts/check_clocks.py --def build/flow/6_final.def --spef
build/flow/6_final.spef --out build/check_clocks_hold``.

==========================================  ===================  ===================
figure                                      freeze               new
==========================================  ===================  ===================
slack, electrical, clocks (sign-off)        pass (39, 19, 40)    pass (39, 19, 40)
worst setup (sign-off)                      +1.096 ns            +1.096 ns
worst hold, fast / slow (sign-off)          +0.115 / +0.312 ns   +0.126 / +0.380 ns
port A setup, worst (extracted, slow)       +48.5 ns             +48.1 ns
port A hold, worst (extracted)              +0.120 ns            +0.136 ns
source skew, own check, src_clk0..3         0.261 0.284          0.541 0.656
                                            0.271 0.302 ns       0.655 0.592 ns
source insertion, own check, src_clk0..3    0.663 0.799          0.785 1.053
                                            0.771 0.810 ns       0.897 0.977 ns
core_clk skew / insertion, own check        0.541 / 2.216 ns     0.561 / 2.233 ns
A_CLK late arrival, slow, src_clk0..3       0.478 0.633          0.287 0.494
                                            0.591 0.625 ns       0.286 0.469 ns
mean register arrival (sign-off), src0..3   0.640 0.793          0.759 1.052
                                            0.713 0.806 ns       0.830 0.986 ns
register skew (sign-off), src_clk0..3       0.054 0.050          0.058 0.047
                                            0.064 0.040 ns       0.064 0.040 ns
port register skew, worst (sign-off)        0.049 ns (bar 0.5)   0.059 ns (bar 0.5)
Gray bus skew, worst (own check)            0.286 ns             0.290 ns
design area                                 1,891,928 um2        1,890,885 um2
==========================================  ===================  ===================

The sign-off's own skew and port skew count registers only, not SRAM clock
pins, so ``A_CLK`` does not show there; its registers stay 0.04 to 0.06 ns
apart, and the source clocks' port registers within 0.041 ns of their mean
(bar 1.56 ns). The own clock check counts the SRAM clock pins, and it reads
0.54 to 0.66 ns on the source clocks, against the limit of 0.8 ns; the
estimates at the clock trees were within 0.04 ns of it. The own check,
which judges the slow corner, passes in both modes. The ``core_clk`` skew moved from 0.541 to
0.561 ns (limit 0.6) with the new placement of the repairs; its tree is
built as before. By the stage logs, global routing ends with no overflow
and detailed routing with no violation.

Open
----

- The ECO stage's ``6_eco_before.rpt`` reads -0.29 ns of hold, but its
  extraction has not reached timing there (the tool's LPN-0014: only
  ``-for_timing`` or a SPEF brings it). Extracted with ``-for_timing``, the
  routed layout's worst hold before the ECO is +0.074 ns on the freeze layout
  and +0.073 ns on this one, with 64 and 53 endpoints under the 0.1 ns margin,
  all at the fast corner (21 and 34 of them on port A). The routed repair
  still adds about 1,500 cells, mostly on scan inputs of core registers. That
  is where most hold cells come from, and it is a matter for the ECO stage,
  not changed here.
- Port A keeps about one hold cell a data pin. Fewer would need more source
  skew than the cap of 0.65 ns leaves (0.75 to 0.8 ns), or finer pads than
  one ``sg13g2_buf_16`` (0.1 ns a step).

Not run
-------

The whole sign-off (DRC, LVS, crossings, bench and the rest), the views,
and the own checks other than the clock check (floorplan, layout, feed
points, scan and reset simulation) were not run on this layout. The shift
mode was timed by the sign-off's slack and clocks checks only.

After the short count
---------------------

The RTL changed after these runs (the short count in the search unit, then
36 lags), and the layout was built again with the same clock tree script. On
the release layout at 36 lags (record "Release sign-off", ``python3
scripts/hold_buffers.py --def build/flow/6_final.def``) there are 2,142 hold
cells (16,732 um2): 276 on port A (2,928 um2; 22 on ``A_ADDR`` and 254 on
``A_DIN``), 73 on port B and 1,793 on other pins, again mostly scan inputs.
Port A keeps the saving measured above against the freeze layout's 384
cells; port B and the scan inputs moved with the new placement. The source
clocks' skew by our own check is 0.47 to 0.74 ns, within 0.8 ns.
