Release 1.6: the 126.72 MHz grade
=================================

Release 1.6 adds a second speed grade on the same layout: the core clock at
126.72 MHz (7.89 ns), 1.1 times 115.2 MHz, so one combined bit per 6 core
cycles gives 21.12 Mb/s, with the source clocks from 1 to 21.12 MHz. Every
other limit holds at the grade (specification, section Speed grades). The
grade has its own limits and configuration (signoff/bangkok_bss_127mhz.toml,
functional SDC flow/constraints/func_127mhz.sdc); signoff/bangkok_bss.toml
stays the 115.2 MHz grade, and both include signoff/bangkok_bss.common.toml.

Measure
-------

Before any change, release 1.5's routed layout was built again from its
commit (``make release-1.5``: the chain of releases 1.0 to 1.5 in their own
folders; its DEF equals the working tree's ``build/flow_frozen/6_final.def``
byte for byte) and timed with the grade's SDC::

    make grade-measure
      signoff run signoff/bangkok_bss_127mhz.toml --only timing \
        -D flow=build/release_1.5/src/build/flow_frozen --out build/grade_measure/signoff
      flow/grade_paths.tcl at the slow corner (setup, recovery) and the fast
        one (hold, removal), on that run's extraction of each corner

The timing group passed whole (SIGNOFF PARTIAL, 8 passed: electrical,
parasitics, corners, slack 39 of 39, constrained, exceptions, clocks 40 of
40, sdc), with setup +0.130 ns, hold +0.041 ns, 39,366 endpoints timed.
Slack by mode and corner (scripts/slack_table.py on its report):

======  ================  ========  ========  ========  ========  ============  ===========
mode    corner            setup     hold      recovery  removal   output_setup  output_hold
======  ================  ========  ========  ========  ========  ============  ===========
func    slow_1p08V_125C   +0.130    +0.139    +1.877    +0.801    +2.549        +0.461
func    typ_1p20V_25C     +2.438    +0.105    +4.113    +0.449    +3.016        +0.266
func    fast_1p32V_m40C   +2.721    +0.041    +5.391    +0.261    +3.276        +0.157
shift   slow_1p08V_125C   +1.899    +0.139    +31.964   none      +16.727       +0.461
shift   typ_1p20V_25C     +2.438    +0.105    +35.071   none      +17.572       +0.266
shift   fast_1p32V_m40C   +2.721    +0.041    +36.852   none      +18.038       +0.157
======  ================  ========  ========  ========  ========  ============  ===========

(Shift has no removal check: its only asynchronous paths start at
``test_rst_n``, which has no hold check.) The classes, from
flow/grade_paths.tcl, one path an endpoint; no class has an endpoint below
zero, so there are no violations to count:

===========================  =========  ==========  =====================================================
class (slow corner)          endpoints  worst (ns)  worst path
===========================  =========  ==========  =====================================================
SRAM read to read register   128        +0.130      u_buffer2.u_bank0 B_DOUT[7] to u_buffer2.read_data[7]
logic u_search               2,950      +0.599      u_src_sync2 lock synchronizer to u_search.lead[13]
logic u_tracker              1,695      +0.715
logic u_combiner             299        +1.007      u_combiner.nibble1[9] to term2[32]
logic u_correlator           3,768      +1.166
logic u_buffer               659        +1.226      u_search.phase[0] to u_buffer2's read-gate enable
logic u_rejoin               1,113      +1.294
logic u_src_sync             492        +1.899
logic u_ring                 596        +2.019
logic u_quality              887        +2.165
logic u_read_arb             64         +2.751
logic u_src_port             656        +40.195     source clocks
source and ring inputs       64         +16.484
combined and ring outputs    26         +2.906
scan inputs                  13         +2.418
scan outputs                 13         +2.549
asynchronous inputs          27         +6.674      set_max_delay of one core period
core reset recovery          6,384      +1.877      u_core_reset.held to u_search.lead[55]
===========================  =========  ==========  =====================================================

=========================  =========  ==========  =============================================
class (fast corner, hold)  endpoints  worst (ns)  worst path
=========================  =========  ==========  =============================================
SRAM read                  128        +2.303
source and ring inputs     64         +0.107
combined and ring outputs  26         +0.157
scan inputs                13         +0.111
scan outputs               13         +0.184
removal                    6,384      +0.261
logic                      13,111     +0.041      u_buffer0.address_q[2] to an SRAM's B_ADDR[2]
=========================  =========  ==========  =============================================

The five worst paths of each class with their stages (each cell's delay)
stand in release_1_6/paths_slow.txt and paths_fast.txt, and the worst SRAM
read in full in release_1_6/sram_read.rpt, all three written by
flow/grade_paths.tcl in this run. The worst SRAM read at 7.89 ns: B_CLK at
2.246 ns, clock to output 6.905 ns (derated), bank mux 0.153 + 0.129 ns,
setup 0.324 ns, uncertainty 0.240 ns, capture clock 2.036 ns early plus
0.200 ns of reconvergence credit: +0.130 ns. Its class has no room for a
second stage and no logic to restructure; the read's budget is derived in
the specification, section Speed grades, with the fastest core clock the
read allows (7.754 ns, 129.0 MHz). The read clocks of each SRAM, late
arrivals in ns:

===========================  =====  ==================  ===============
SRAM                         B_CLK  read registers      worst read
===========================  =====  ==================  ===============
u_buffer0 bank 0 / 1         2.264  2.254 to 2.282      +0.206 / +0.205
u_buffer1 bank 0 / 1         2.228  2.308 to 2.312      +0.279 / +0.187
u_buffer2 bank 0 / 1         2.246  2.221 to 2.254      +0.130 / +0.166
u_buffer3 bank 0 / 1         2.265  2.262 to 2.273      +0.190 / +0.200
===========================  =====  ==================  ===============

Decision: release 1.5's layout meets the grade in every class with no
change, so release 1.6 changes no RTL and no layout. Nothing was
re-implemented and no attempt at closure was needed; the layout of record
stays release 1.5's, byte for byte (``make check-same-layout``), and the
115.2 MHz grade keeps every figure of release 1.5 by construction. The
margin at the grade is thin on the SRAM read (+0.130 ns, 1.6% of the
period); the specification says how an earlier SRAM clock would widen it.

Power at the grade
------------------

The power check runs the workload on the final netlist with the clock of
most registers at the SDC's period. The locked ``workload`` runs the core at
8.68 ns, so the grade's first whole sign-off of the working tree
(``so16_127a``) failed power on "the workload test=workload runs core_clk at
8.68 ns, and the mode func signs it off at 7.89 ns". Run at 7.89 ns, that
case fails its own checks (8 mismatches, 6.60 cycles per bit: the core waits
for sources at 19.2 Mb/s). A new case, ``workload_127mhz``, is the workload
with every clock and event 1.1 times faster (core 7,890 ps, source bits
47,350 ps, the ring at 40 ns as at both grades), made by the case generator
with the same seed, plan and random draws; it passes at 7.89 ns with 6.00
cycles per bit and a longest rejoin of 501 bits, as ``workload`` does at
8.68 ns, and fails at 8.68 ns (60 mismatches). The grade's configuration
names it as its power workload. ``signoff run signoff/bangkok_bss_127mhz.toml
--only power,ir --record`` (``so16_127_power``): power 30.49 mW (internal
24.40, switching 6.08, leakage 0.012; clock 10.39, sequential 18.27,
combinational 1.16, SRAMs 0.66), 1.10 times the 115.2 MHz grade's 27.72 mW;
static drop 0.040% on VDD and 0.030% on VSS.

Mutants
-------

Mutant 29 of release 1.5's draw inverts ``group_ref[0]`` at one compare of
the sign-off's gate-level netlist, lane 0 at lag 11; the generated patch had
inverted the whole group of 16 lags, which is why the stand-in saw outputs
differ where the sign-off's mutant passed. The patch is now that one
compare, written by hand. Run ``moves`` (a tracked source whose delay moves
7 bits twice, so that lane 0's window finds it at lag 11, with STATUS and
its SRC_STATE, SRC_OFFSET and SRC_EVENTS read every 100 bits) passes on the
RTL and fails on the patch (outputs differ from index 2,696) and on the
sign-off's own gate-level mutant (30 mismatches). The sign-off takes twelve
runs at most from design.json (a thirteenth fails the design check: "bench/
runs: 13 runs (at most 12)"), so ``moves`` is an extra bench of the same top,
which counts for mutants and coverage but not at a release.

Mutant 5 is bit 8 of the rejoin count's counter 20 (the flop read at
``scan_lag`` 20; release 1.5's text named counter 15), inverted at its
output. A try clocks the counters 291 times (256 + 36 - 1), an odd number,
so the inversion has cancelled when the peak search reads the count; only
``test_mode`` high, which opens the clock gates in every cycle, would show
it, and the locked testbench ties ``test_mode`` low (reading of the netlist,
not simulated). Its hand-written patch leaves every output and ring read
unchanged over the thirteen runs. It is listed as the project's own gap
(``block:mutants:gap``), apart from the sign-off's undecided proofs.

Mutant check with ``moves`` (runs ``h1_mut`` and ``h1_mut127``, the same
draw as ``so15a``): 23 of 30 over all modules (76.7%; 22 of 30 by the
twelve runs), 16 of 20 in control logic, at both grades; survivors 0, 3, 5,
18, 19, 21, 22 and 94, 98, 99, 106. Coverage is unchanged (99.1% of lines,
98.0% of branches).

Whole sign-off of the working tree
----------------------------------

Before the release commit, each grade's whole sign-off on the working tree,
on release 1.5's layout (``build/flow_frozen``, equal to release 1.5's
rebuilt DEF):

- ``so16a``, 115.2 MHz, ``--record``: 28 passed, mutants and goals open
  (rows of signoff/pending), and rebuilt failed since the working tree's
  ``build/views`` had not been made again with the new grade's views; ``make
  views`` then gave both grades' ``--only rebuilt`` 11 of 11. The 16 recorded
  figures were written unchanged. Setup +0.900 ns, hold +0.041 ns, power
  27.72 mW, drop 0.036%, cell area 763,271 um2: release 1.5's figures.
- ``so16_127a``, 126.72 MHz, ``--record``: 27 passed; it failed mutants and
  the rejoin goal (no row for the grade yet), power (the workload's period,
  above), drop (which waits for power) and the power goal. With the rows
  added and ``workload_127mhz`` named, ``so16_127_power`` passed power and
  drop. Every other check passed, DRC and LVS on the one GDS included.

Slack by mode and corner, 115.2 MHz (``so16a``; 126.72 MHz in section
Measure, equal in ``so16_127a``):

======  ================  ========  ========  ========  ========  ============  ===========
mode    corner            setup     hold      recovery  removal   output_setup  output_hold
======  ================  ========  ========  ========  ========  ============  ===========
func    slow_1p08V_125C   +0.900    +0.139    +2.647    +0.801    +2.924        +0.461
func    typ_1p20V_25C     +2.438    +0.105    +4.883    +0.449    +3.391        +0.266
func    fast_1p32V_m40C   +2.721    +0.041    +6.161    +0.261    +3.651        +0.157
shift   slow_1p08V_125C   +1.899    +0.139    +31.964   none      +16.727       +0.461
shift   typ_1p20V_25C     +2.438    +0.105    +35.071   none      +17.572       +0.266
shift   fast_1p32V_m40C   +2.721    +0.041    +36.852   none      +18.038       +0.157
======  ================  ========  ========  ========  ========  ============  ===========

The grades differ only where the period enters: functional setup at the
slow corner (+0.900 and +0.130 ns, the SRAM read: 0.79 ns of period less
0.02 ns of uncertainty), recovery (+2.647 and +1.877 ns) and the output
budgets (40% of the core period). Hold, removal and shift are the same
paths with the same slack at both. What the layout alone sets is one figure
for both grades: cell area 763,271 um2, logic cells 36,772 by unit as in
release 1.5 (the RTL is release 1.5's, so no unit changed), 385 hold cells
of 3,725 um2, the clock trees and the Gray buses. Power and drop follow the
clock: 27.72 and 30.49 mW, 0.036% and 0.040%.

Own checks
----------

``make own-checks`` on the working tree's layout before the release commit
(6 min 13 s, all passed; ``POWER_RUN=build/so16a``). The layout is one, so
these serve both grades: the clock trees' insertion and skew and the Gray
buses do not depend on the period. At the slow corner in ``func``:

==========  =====  ==============  ==========
clock       sinks  insertion (ns)  skew (ns)
==========  =====  ==============  ==========
core_clk    6,008  2.271           0.395
src_clk0    89     0.738           0.454
src_clk1    89     1.121           0.701
src_clk2    89     0.863           0.622
src_clk3    89     0.966           0.569
ring_clk    48     0.523           0.077
==========  =====  ==============  ==========

Gray buses, 11 bits each: 0.094, 0.108, 0.058 and 0.402 ns of skew (limit
4 ns). Hold cells: 385 cells, 3,725 um2 (goal 7,900 um2). Scan shift
through all 13 chains of the routed netlist, the reset from X, the ring
reads (25 registers over 14 runs), feed points, views (both grades' SDC and
models), the floorplan and check-same-layout passed.

CI
--

A fresh clone of the release commit 1e29c90, ``.ci/run`` with an empty home
(``make ci NPROC=8``, not pinned): 11 min 8 s, exit 0; the sign-off's
function checks with the mutant check took 344 s of it, ``make
check-cases`` regenerated all fourteen cases equal to the committed ones.

Release
-------

Release 1.6 is commit 1e29c90. In a fresh clone of it with an empty
``build/`` and an empty home, ``make signoff SIGNOFF_FLAGS=--record`` took
113 min 42 s, beside the CI run above and the two release runs below: the
chain of releases 1.0 to 1.5, the layout and the views about 21 minutes, the
115.2 MHz sign-off about 47 minutes, the 126.72 MHz one about 39 (one after
the other, since each rewrites runs/signoff.csv) and the own checks 7.

- 115.2 MHz: SIGNOFF OPEN, 29 checks passed; open mutants (23 of 30 with
  ``moves``, 16 of 20 in control logic) and goals (rejoin 2,189 bits, cell
  area 763,271 um2). Setup +0.900 ns, hold +0.041 ns, power 27.72 mW, drop
  0.036%.
- 126.72 MHz: SIGNOFF OPEN, 29 checks passed; open mutants (the same) and
  the rejoin goal. Setup +0.130 ns, hold +0.041 ns, recovery +1.877 ns,
  removal +0.261 ns, power 30.49 mW, drop 0.040%; slack by mode and corner
  as in section Measure, to the picosecond.
- Both: coverage 99.1% of lines and 98.0% of branches, logic cells 36,772,
  frozen 4 of 4 against release 1.5's netlist, DRC and LVS clean; own
  checks passed; runs/signoff.csv unchanged; the routed DEF, the hand-off
  views and the layout picture equal to the working tree's byte for byte,
  and the GDS too apart from its date records (all 1,040 differing bytes lie
  in its 260 BGNLIB and BGNSTR records).
- ``make signoff`` ended with status 2 although both runs ended SIGNOFF
  OPEN: the target's line that keeps each run's status reached the shell as
  ``exit 10517code`` ("exit: Illegal number"), from a doubled ``$$`` inside
  the ``$(call)`` macro. Commit c526d62 mends it; the macro's expansion and
  a small make file with a failing and a passing run show the status kept.

Then ``signoff run --release`` once for each configuration in the same
clone, side by side: each took 27 minutes and ended SIGNOFF FAIL on the
mutant score (22 of 30: at a release only design.json's twelve runs count,
not the extra bench) and the goals alone, 30 checks passed each, record
among them.
