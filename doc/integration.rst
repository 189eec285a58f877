Integration notes
=================

bangkok-bss is delivered as one hardened block for the range processor's top
level. This note gives what the chip needs to place, supply, clock, test and
time it. Every figure names the run that made it (see the records in
``runs/``), and the figures of the views' own checks come from ``make
check-views`` on the release 1.5 layout at 36 lags, placed and routed again
from synthesis in release 1.4's floorplan (record "Release 1.5: the rejoin
count").

Outline and pins
----------------

=====================  ===============================================
item                   value
=====================  ===============================================
die                    2,229.12 x 1,598.94 um, origin at the lower left
core                   2,213.76 x 1,583.82 um, 7.68 um and 7.56 um in
keep-out               150 x 150 um at the core's north-east corner,
                       kept clear up to the die's corner
signal layers          Metal2 to Metal5 for routing, pins on Metal2 and Metal3
supply pins            VDD and VSS, the TopMetal1 straps
chip layers            TopVia2 and TopMetal2, nothing drawn
=====================  ===============================================

The LEF abstract (``bangkok_bss.lef``) obstructs Metal1 to TopMetal1 over
the whole die except the keep-out, and nothing on TopVia2 or TopMetal2, so
the chip routes over the block on TopMetal2 only and can place its monitor
in the keep-out.

Every port has one pin on the die edge. Input budgets are the latest
arrival that the block accepts after the clock edge, output budgets the time
that the block leaves to the chip before the next edge, both counted from
the mean clock arrival at the block's registers in ``func``. The budgets
assume a ``sg13g2_buf_4`` driving each input and 20 fF on each output.
Where a budget depends on the speed grade, the 115.2 MHz grade's figure is
given first and the 126.72 MHz grade's second.

======================================  ===  =====  ======  ===========  ============================================
port                                    dir  side   layer   clock        budget in ``func``
======================================  ===  =====  ======  ===========  ============================================
``src_clk0..3``                         in   west   Metal3               1 to 19.2 MHz or 1 to 21.12 MHz, stops low
``src_soft0..3``, ``src_valid0..3``     in   west   Metal3  src_clkN     arrive by 45% of the fastest source period,
                                                                         23.44 or 21.31 ns, hold 0
``src_lock0..3``                        in   west   Metal3  async        none; bounded at one core period inside,
                                                                         8.68 or 7.89 ns
``out_valid``, ``out_soft``             out  east   Metal3  core_clk     40% of the core period left to the chip,
                                                                         3.47 or 3.16 ns, hold 0
``out_hard``, ``out_src``               out  east   Metal3  core_clk     as ``out_valid``
``core_clk``                            in   south  Metal2               115.2 or 126.72 MHz
``rst_n``                               in   south  Metal2  async        none; bounded at one core period inside,
                                                                         8.68 or 7.89 ns
``ring_clk``                            in   south  Metal2               25 MHz during accesses
``ring_in_data``, ``ring_in_valid``     in   south  Metal2  ring_clk     arrive by 20 ns (50% of 40 ns), hold 0
``ring_out_data``, ``ring_out_valid``   out  south  Metal2  ring_clk     20 ns left to the chip (50%), hold 0
``test_mode``, ``scan_en``              in   south  Metal2  static       held by case analysis
``test_rst_n``                          in   south  Metal2  async        none; bounded at one core period inside
``scan_in[12:0]``                       in   south  Metal2  chain clock  arrive by half the chain clock's period,
                                                                         hold 0
``scan_out[12:0]``                      out  south  Metal2  chain clock  half the chain clock's period left to the
                                                                         chip, hold 0
======================================  ===  =====  ======  ===========  ============================================

The sides and layers are those of the interface specification, section
Ports, and ``make check-lef`` holds the abstract to them. The source pins
sit beside their buffers' channels, the combined output below the keep-out,
and the ring, clock, reset and test pins under the centre column. In
``shift`` every port's budget is taken at the shift period of 40 ns with
the same shares.

Clocks, resets and test pins
----------------------------

The chip must supply these clocks. Each stops low, and none is related to
another.

==============  ===============  ================  ==================================================
clock           115.2 MHz grade  126.72 MHz grade  when it may stop
==============  ===============  ================  ==================================================
``core_clk``    115.2 MHz        126.72 MHz        never while ``rst_n`` is high
``src_clkN``    1 to 19.2 MHz    1 to 21.12 MHz    at loss of lock, after ``src_lockN`` has fallen
``ring_clk``    25 MHz           25 MHz            between accesses, each access led and followed by
                                                   at least two idle ring cycles
==============  ===============  ================  ==================================================

A station's lock flag frames each stop of its clock. ``src_lockN`` must
fall at least two source cycles before ``src_clkN`` stops, and may rise no
sooner than 16 clean cycles after the clock restarts, at any rate in the
grade's range. A source domain is held in reset while its lock is low, so the
block sees a stop and a restart as the source leaving and joining.

==============  ============  ==============================================
reset           active        minimum length
==============  ============  ==============================================
``rst_n``       low           4 core cycles (35 ns)
``src_lockN``   low           2 cycles of ``src_clkN``, and never under
                              104 ns (12 core cycles)
``test_rst_n``  low, in test  released at least 40 ns (one shift period)
                              before the first shift edge
==============  ============  ==============================================

The lengths in ns are the 115.2 MHz grade's and hold at 126.72 MHz as well,
where 4 and 12 core cycles take 31.6 and 94.7 ns.

Every reset asserts asynchronously and, in function, releases through two
flops of its domain's clock. The ring domain releases on the first two ring
edges after ``rst_n`` rises, which are the leading idle cycles of the next
access. With ``test_mode`` high, ``test_rst_n`` clears every domain
directly.

===============  ==============  ========================================
pin              ``func``        ``shift``
===============  ==============  ========================================
``test_mode``    0               1
``scan_en``      0               1, for the whole shift
``test_rst_n``   1               1 while shifting
``rst_n``        chip reset      no effect
``scan_in``      any             the chain's data, on its clock's edge
clocks           as above        every clock at 25 MHz
===============  ==============  ========================================

Speed grades
------------

The block comes in two speed grades, 115.2 MHz and 126.72 MHz, from one
layout. The part is binned rather than built twice: the GDS, LEF, netlist
and SPEF are the same at both grades, nothing in the block selects one, and
the grade is set by the clocks that the chip gives the block. At 126.72 MHz
the core clock runs 1.1 times faster and the sources from 1 to 21.12 MHz
instead of 1 to 19.2 MHz. The ring runs at 25 MHz at both grades, and so
does scan shift.

The chip takes the SDC of its grade in each mode. The source inputs must
arrive by 45% of the fastest source period after their clock's edge, the
combined outputs leave 40% of the core period to the chip, and the ring
ports get half of the 40 ns ring period each way. In ``shift`` every clock
runs at 25 MHz with the same shares. Periods and budgets in ns:

==========  =====  ============================  ========  ========  ========  =============  =======  =======  ========
grade       mode   SDC                           core_clk  src_clkN  ring_clk  source inputs  outputs  ring in  ring out
==========  =====  ============================  ========  ========  ========  =============  =======  =======  ========
115.2 MHz   func   bangkok_bss_func.sdc          8.68      52.08     40        23.44          3.47     20       20
115.2 MHz   shift  bangkok_bss_shift.sdc         40        40        40        18             16       20       20
126.72 MHz  func   bangkok_bss_127mhz_func.sdc   7.89      47.35     40        21.31          3.16     20       20
126.72 MHz  shift  bangkok_bss_127mhz_shift.sdc  40        40        40        18             16       20       20
==========  =====  ============================  ========  ========  ========  =============  =======  =======  ========

The two shift SDCs hold the same constraints, and ``make check-handoff-sdc``
holds every hand-off SDC to its row. The timing models come per grade too:
``bangkok_bss_CORNER.lib`` at 115.2 MHz and ``bangkok_bss_127mhz_CORNER.lib``
at 126.72 MHz, each written from its grade's function mode SDC. A diff of
the two sets from ``make views`` on the release 1.5 layout, with the library
name set aside, finds them equal except for the ``minimum_period`` arcs of
``core_clk`` and ``src_clk0`` to ``src_clk3``. Those are shorter at 126.72
MHz by exactly the difference in setup uncertainty, 0.02 ns on ``core_clk``
and 0.15 ns on the sources, because the model counts the block's own
uncertainty (3% of each period) into the period. Every setup, hold, pulse
width and clock-to-output arc is the same. At the slow corner the
``core_clk`` minimum period is 7.787 ns in the 115.2 MHz model and 7.767 ns
in the 126.72 MHz one, on the flow's own SPEF.

The release 1.5 layout meets the 126.72 MHz grade in the sign-off's timing
check (``make grade-measure``, the 126.72 MHz configuration on the layout
rebuilt from release 1.5's commit), with a worst setup slack of +0.130 ns at
the slow corner, on an SRAM read into its read register, and a worst hold
slack of +0.041 ns.

Scan chains
-----------

There are 13 chains, each within one clock domain, stitched by location
after global placement and, from release 1.2, ordered again within each
chain after the clock trees so that neighbours share a clock leaf. Chain
``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, and no chain ends on a
synchronizer's first stage. The lengths are those of
``build/flow_frozen/scan_chains.txt`` of the release 1.5 layout, 6,396 flops
in all, stitched again for the new placement:

=========  ============  ======
chains     clock         length
=========  ============  ======
0 to 7     ``core_clk``  750
8          ``src_clk0``  87
9          ``src_clk1``  87
10         ``src_clk2``  87
11         ``src_clk3``  87
12         ``ring_clk``  48
=========  ============  ======

A full load therefore takes 677 shift cycles, 27.1 us at 25 MHz. The
sign-off does not trace the chains. ``make scan-sim`` traces every chain of
the report in the final netlist and shifts a pattern through each in the
simulator (test plan, Scan shift and reset checks).

Supplies and feed points
------------------------

VDD and VSS come in on upright TopMetal1 straps, 3.2 um wide, one of each net
every 50.4 um. The block's static drop was judged against an assumed chip
grid on TopMetal2: horizontal straps with a pitch of 200 um for each net,
VDD at 50 um plus a multiple of 200 um above the block's origin and VSS
100 um above each VDD strap. The supplies were fed only at the crossings of
that grid with the block's straps, 355 points for VDD and 354 for VSS, which
``scripts/feed_points.py`` writes into the sign-off configuration from the
routed DEF (``make feed-points``; ``make check-feed-points`` fails when they
no longer match).

At the sign-off's workload (25.50 mW, typical corner) the drop fed so was
0.040% on VDD and 0.032% on VSS, against the block's limit of 3% on each
rail (record "Release 1.2: power, area and hold cells"). The two drops add:
the chip's own drop, from its pads to the TopMetal2 straps over the block,
must fit within the chip's supply budget less the block's share, which is
3% of each rail at the limit or 0.040% as measured. The figure holds only for a chip grid at
least as dense as the assumed one and strapped to the block at each
crossing. A larger pitch, or an offset that misses the straps over the
SRAMs, needs the drop judged again.

Keep-out
--------

The keep-out holds the chip's process and temperature monitor. It is
150 x 150 um at the core's north-east corner, from (2,071.92, 1,445.16) um
to the die's corner, and nothing of the block is drawn there on any layer:
no cell, no grid and no wire (``make check-floorplan`` and ``make
check-layout``). The abstract leaves it unobstructed, and the block's
TopMetal1 straps stop below it. Its pins reach it from the chip across the
north and east edges of the die.

Fill and density
----------------

The block carries no metal fill, and fill is left to the chip. The kit's
density rules, run by ``make extra-decks`` on the GDS of release 1.2 (record
"Extra rule decks", section Release 1.2 layout), fail as expected without it:

=========  ========  ============
layer      density   rule
=========  ========  ============
Activ      33.77%    35% to 55%
GatPoly    24.38%    at least 15%
Metal1     25.56%    35% to 60%
Metal2     16.92%    35% to 60%
Metal3     19.39%    35% to 60%
Metal4     18.93%    35% to 60%
Metal5     9.21%     35% to 60%
TopMetal1  12.57%    25% to 70%
TopMetal2  0.00%     25% to 70%
=========  ========  ============

The 800 um window rules on Metal1 to Metal5 fail too. The chip's fill must
cover the block on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, outside
the keep-out, and its TopMetal2 grid and fill stand over the block.

Clock trees
-----------

Every clock enters at its pin through a ``sg13g2_buf_16`` next to the pin.
``core_clk`` runs on a placed trunk to a hub at the centre of the core and from
there to the four SRAM channels, the centre column and the 17 centre clock
gates (from release 1.2 also on the quality history and the tracker's
pending entries), whose branches start in groups of eight. The source and ring clocks each have a tree of their own. Each source
tree clocks its two SRAMs' ``A_CLK`` from a leaf of its own at the root,
about 0.5 ns ahead of the registers (record "SRAM write-port hold"). Insertion
delay and skew from ``make check-clocks`` on the layout of the run record
"Release 1.9", at the slow corner in function mode, from the clock pin to
the register and SRAM clock pins, with the 5% derates:

=========  =====  ==============  ====  =====  =====
clock      sinks  insertion (ns)  skew  limit  fast
=========  =====  ==============  ====  =====  =====
core_clk   6,106  2.37            0.52  0.6    1.03
src_clk0   91     0.86            0.59  0.8    0.38
src_clk1   91     0.97            0.57  0.8    0.49
src_clk2   91     0.98            0.68  0.8    0.46
src_clk3   91     1.11            0.71  0.8    0.54
ring_clk   48     0.52            0.08  0.8    0.23
=========  =====  ==============  ====  =====  =====

The last column is the insertion delay at the fast corner. Port budgets in
the SDC count from the mean arrival at the registers, so the chip sees the
ports as if the clock arrived there with no latency. The timing models carry
each tree as the clock pin's clock tree path, which counts only when the
chip propagates its clocks.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``, and ``make handoff`` copies the committed ones into
``handoff/``, each with a first line that names the two targets. The
constraints and timing models come for each speed grade, the rest once. The
sign-off's ``rebuilt`` check compares each committed view with the one just
built, so a changed layout fails it until ``make handoff`` has run again.

======================================  ==========  ======================================
file                                    committed   content
======================================  ==========  ======================================
bangkok_bss.gds                         no          layout, cells merged, pins on
                                                    datatype 2
bangkok_bss.lef                         yes         abstract
bangkok_bss.v                           no          routed netlist
bangkok_bss.spef                        no          extracted parasitics
bangkok_bss_func.sdc                    yes         function mode constraints on the
                                                    built tree, 115.2 MHz
bangkok_bss_shift.sdc                   yes         scan shift constraints on the built
                                                    tree, 115.2 MHz
bangkok_bss_127mhz_func.sdc             yes         function mode constraints on the
                                                    built tree, 126.72 MHz
bangkok_bss_127mhz_shift.sdc            yes         scan shift constraints on the built
                                                    tree, 126.72 MHz
bangkok_bss_slow_1p08V_125C.lib         yes         timing model at the slow corner,
                                                    115.2 MHz
bangkok_bss_typ_1p20V_25C.lib           yes         timing model at the typical corner,
                                                    115.2 MHz
bangkok_bss_fast_1p32V_m40C.lib         yes         timing model at the fast corner,
                                                    115.2 MHz
bangkok_bss_127mhz_slow_1p08V_125C.lib  yes         timing model at the slow corner,
                                                    126.72 MHz
bangkok_bss_127mhz_typ_1p20V_25C.lib    yes         timing model at the typical corner,
                                                    126.72 MHz
bangkok_bss_127mhz_fast_1p32V_m40C.lib  yes         timing model at the fast corner,
                                                    126.72 MHz
bangkok_bss_spares.csv                  yes         spare cells and their tie cells:
                                                    name, cell, kind, group, place
======================================  ==========  ======================================

Each timing model is written in a session with only its own corner loaded,
from its grade's function mode SDC without its ``set_driving_cell`` lines. The models
therefore hold no driving cell at the clock or data inputs, and the chip adds
its own. They hold no derate either: the chip applies its own on-chip
variation to them, 5% in the block's own sign-off.

Spare cells for chip-level ECOs
-------------------------------

From release 1.7 the block carries 36 groups of spare cells, 612 in all,
for a fix by metal masks alone (specification, section Spare cells). Each
group holds two ``nand2_1``, two ``nor2_1``, one each of ``and2_1``,
``or2_1``, ``xnor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``inv_1``,
``inv_2``, ``buf_1`` and ``buf_4``, and three ``sdfrbpq_1`` flops, with five
``tielo`` and one ``tiehi`` cells that tie their inputs. Three groups lie at
the combiner, three each at the tracker, search unit and rejoin count, five
over the correlator, one at the quality lookup, two at the ring stage, two
along each buffer's read side, one on each source's write side (its clock
domain) and four at the logic farthest from the rest. No logic cell is more
than 405 um (Manhattan) from a spare of each kind.

Finding them: every spare is an instance named ``spare_gNN_CELL_K`` in the
routed netlist, the DEF and the GDS; ``handoff/bangkok_bss_spares.csv`` lists
each with its cell, kind, group, the centre of its place in um, in the
block's own coordinates (its lower-left corner at the origin, unflipped),
and its state: ``free``, ``used`` by an ECO, or ``tie`` for a tie cell.
Their tie cells (``spare_gNN_tielo_K``, ``spare_gNN_tiehi_K``) and tie nets
(``spare_gNN_lo_K``, ``spare_gNN_hi_K``) carry the same group.

A spare has every input tied and its output open, and a spare flop is held
out of reset with its clock tied low, on no scan chain. The gates and tie
cells are dont_touch; a chip flow that resizes or removes unconnected cells
must keep ``spare_*``. The spares add no pin and no timing arc to the
block's models.

A chip-level fix in the block is made with the block's ECO stage on its
routed layout, as a new variant (``make eco-stage``): it changes Metal1 to
Metal4 and Via1 to Via3 at most, holds Via4, Metal5, TopVia1 and TopMetal1,
and leaves every cell where it was, so the block's base layers and its
abstract's pins stay as handed off. The block's views are then written
again (``make views handoff``) for the chip's timing.

Release 1.9 is laid out again from synthesis in the same floorplan (run
record Release 1.9), so every mask of its cells and signal wiring differs
from release 1.8's, and the spares stand in new places, all 612 free, as
``handoff/bangkok_bss_spares.csv`` lists them. Its ports, pins, pin order
and outline are those of every release since 1.2. Whether TopVia1 and
TopMetal1, which carry the grid, equal release 1.8's was not compared, since
release 1.8's layout no longer rebuilds from its commit.

Checks of the views
-------------------

Each check reads the form that ``handoff/`` holds, fails when an input is
missing or a tool does not finish, and is seen to fail on a spoilt copy with
``make check-views-bad``.

==========================  ==================================================  ======
check                       what it holds the view to                           result
==========================  ==================================================  ======
``make check-lef``          size equal to the die; each of the 103 signal pins  pass
                            on the side and layer of the interface
                            specification; VDD and VSS equal to the 48
                            TopMetal1 straps of each net in the routed DEF;
                            nothing on TopVia2 or TopMetal2; Metal1 to
                            TopMetal1 obstructed, the keep-out not
``make check-liberty``      each model of both grades read and linked in        pass
                            OpenSTA, and eight figures timed through it
                            against the flat netlist with SPEF at its corner
``make check-handoff-sdc``  each grade's and mode's SDC read in OpenSTA with    pass
                            the routed netlist and SPEF alone, no warning, a
                            clean ``check_setup``, no file sourced, a reason
                            above every exception; its clock periods, port
                            budgets and ``set_max_delay`` bounds those of its
                            row in the speed grades table, and the SDC of
                            every row there checked
==========================  ==================================================  ======

The Liberty comparison times both sides with propagated clocks, no derate,
each port against its clock at the pin (input delays and output delays of
0) and 20 fF on the outputs. Setup and hold are the worst over
``src_soft0[3:0]`` against ``src_clk0`` and over ``ring_in_data`` and
``ring_in_valid`` against ``ring_clk``, and the outputs are timed from
``core_clk`` to ``out_valid`` and from ``ring_clk`` to ``ring_out_data`` and
``ring_out_valid``. Figures in ns, model against flat, on release 1.9's
views (``make check-views`` of the working tree's ``make signoff``):

==================  ===============  ===============  ===============
figure              slow             typical          fast
==================  ===============  ===============  ===============
src_soft0 setup     -0.045 / -0.097  -0.038 / -0.072  -0.043 / -0.066
src_soft0 hold      0.348 / 0.299    0.229 / 0.197    0.168 / 0.146
out_valid, latest   4.152 / 4.151    2.624 / 2.624    1.750 / 1.750
out_valid, first    3.929 / 3.931    2.448 / 2.450    1.647 / 1.648
ring_in setup       1.957 / 1.838    1.230 / 1.155    0.828 / 0.776
ring_in hold        0.007 / -0.024   0.012 / -0.008   0.021 / 0.008
ring_out, latest    1.411 / 1.410    0.889 / 0.889    0.597 / 0.597
ring_out, first     1.198 / 1.198    0.754 / 0.754    0.508 / 0.508
==================  ===============  ===============  ===============

The models of the two grades give the same figures at every corner, since
only their minimum periods differ. The outputs agree to within 2 ps. The
input constraints are pessimistic by 0.014 to 0.119 ns, the most on the ring
inputs at the slow corner, which costs the chip that much of the budget and
hides no violation. A negative setup time means that the data may arrive
after the clock edge at the pin, since the block's own clock tree delays
the capturing flops.
The check fails when a model is optimistic by more than 5 ps or pessimistic
by more than 0.2 ns.

The hand-off SDCs read clean at both grades in both modes. With the slow
corner's cells, the worst setup slack was +0.865 ns in ``func`` at 115.2 MHz,
+0.095 ns at 126.72 MHz and +1.887 ns in ``shift``, and the worst hold slack
+0.060 ns, on the flow's own SPEF rather than the sign-off's extraction.

Rebuilding
----------

``make gds`` takes a clean checkout from synthesis to the merged GDS of the
layout of record, spare cells included, and ``make signoff`` adds the
views, the whole sign-off run and the project's own checks (``make
own-checks``, which include ``check-views``, ``check-ring-reads``,
``check-spares`` and ``check-trial``, the metal-only ECO stage's trial on
the layout). Their negative tests
run with ``make own-checks-bad``. After a change of the layout, ``make views
handoff`` writes the committed views again, and ``make check-views`` checks
them.

Known limits
------------

A stricter copy of the kit's antenna deck (its diode handling changed, so
that a driver joined only on a higher metal does not count) found no
violation on the GDS of release 1.2, as on those of releases 1.0 and 1.1
and the freeze (record "Extra rule decks"). The abstract has
antenna figures for every signal pin.

From release 1.4 the clock gates' test enable is ``scan_en`` alone. The
gates are open for scan shift and follow their enables in a capture, so
scan observes the enable pins and covers their stuck-at faults. Up to
release 1.3 ``test_mode`` opened them as well, and a capture loaded every
gated register (design review, fifth round, V2).

Each SRAM pair's ``B_CLK`` pins hang on a leaf of their own below the read
gate rather than on the read register row's leaf (record "Clock trees").
That did not clock them earlier than the read registers in release 1.5's
layout, which releases 1.6 to 1.8 kept: ``B_CLK`` arrived 2.228 to
2.265 ns after ``core_clk`` and the read registers 2.221 to 2.312 ns
(specification, section Speed grades). It was not measured again on
release 1.9's layout, whose tree is built anew.

Timing exceptions
-----------------

The hand-off SDC of each grade and mode is the flow's constraints as written
out on the built tree, so it names the routed netlist's cells and reads with the netlist
and SPEF alone. Every exception in it carries its reason in a comment right
above it, taken from the tables below by ``make views``, which stops when an
exception has no row here. In the tables, P is the core period of the grade and
mode (8.68 ns in ``func`` at 115.2 MHz, 7.89 ns at 126.72 MHz, 40 ns in
``shift``), and a pattern ending in ``*`` stands for every bit.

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
``set_max_delay`` P        ``u_src_port*.block_sum*``,      core_clk  A block sum is held from its toggle until   between clocks
                           ``u_src_port*.block_toggle*``              the next block ends, 1,024 accepted bits
                                                                      later at least, since only ``rst_n``
                                                                      clears it, and read only after its toggle
                                                                      has passed a four-flop synchronizer. One
                                                                      core period keeps the sum settled three
                                                                      core cycles before it is read.
``set_false_path -hold``   ``u_src_port*.block_sum*``,      core_clk  The sum is held for a whole block and read  between clocks
                           ``u_src_port*.block_toggle*``              only after its synchronized toggle, so
                                                                      hold is not checked.
``set_max_delay`` P        ``u_ring.write_hold_*``,         core_clk  The ring holds a write's address and data   between clocks
                           ``u_ring.write_toggle*``                   from its toggle to the next frame, four
                                                                      ring cycles at least, and the core takes
                                                                      them after synchronizing the toggle. One
                                                                      core period lets the core act within three
                                                                      core cycles of the ring edge.
``set_false_path -hold``   ``u_ring.write_hold_*``,         core_clk  The write is held until the next frame and  between clocks
                           ``u_ring.write_toggle*``                   taken only after its synchronized toggle,
                                                                      so hold is not checked.
``set_max_delay`` 5.0      ``u_ring.request_toggle*``       core_clk  The read request toggles on word 0's ring   between clocks
                                                                      edge, and the acknowledge must reach the
                                                                      ring's first synchronizer stage before
                                                                      word 1's edge, 40 ns later. The core takes
                                                                      up to three core edges after the request
                                                                      arrives, so 5 ns each way gives a round
                                                                      trip of 36.04 ns at 115.2 MHz and 33.67 ns
                                                                      at 126.72 MHz, with 3.96 ns or more left
                                                                      for the ring tree's skew, setup and
                                                                      settling.
``set_false_path -hold``   ``u_ring.request_toggle*``       core_clk  The synchronizer's first stage takes any    between clocks
                                                                      arrival time, so hold is not checked into
                                                                      it.
``set_max_delay`` 5.0      ``u_ring.ack_toggle*``           ring_clk  This is the other half of the same round    between clocks
                                                                      trip, since the acknowledge must reach the
                                                                      ring's first synchronizer stage before
                                                                      word 1's edge.
``set_false_path -hold``   ``u_ring.ack_toggle*``           ring_clk  The synchronizer's first stage takes any    between clocks
                                                                      arrival time, so hold is not checked into
                                                                      it.
``set_max_delay`` P        ``u_ring.snapshot*``             ring_clk  The core's snapshot is held from its        between clocks
                                                                      acknowledge toggle until the next request,
                                                                      and the ring reads it on word 3's edge,
                                                                      two ring cycles after the acknowledge must
                                                                      have reached the ring's synchronizer. One
                                                                      core period is far inside that.
``set_false_path -hold``   ``u_ring.snapshot*``             ring_clk  The snapshot is held until the next         between clocks
                                                                      request and read only after its
                                                                      synchronized toggle, so hold is not
                                                                      checked.
=========================  ===============================  ========  ==========================================  ==============================

The test pins are held by case analysis, with these values:

==============  ====  =====  =======================================================================
port            func  shift  reason
==============  ====  =====  =======================================================================
``test_mode``   0     1      In function the chip ties ``test_mode`` low, so every reset comes from
                             its synchronizer. Shift runs with it high, so every reset comes from
                             ``test_rst_n``.
``scan_en``     0     1      Scan shift is off in function, so each scan flop loads its functional
                             input and the clock gates follow their enables. In shift ``scan_en``
                             stays high, so each flop loads its scan input and the gates are open.
==============  ====  =====  =======================================================================
