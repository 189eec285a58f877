Release sign-off
================

Command: a fresh clone of commit 64e083d (the short-count RTL of 53e97a7,
the SRAM write-clock leaves, the committed views), its build folder empty,
then ``make signoff SIGNOFF_FLAGS=--record``. That builds every stage from
synthesis to GDS, the views, runs the whole ``signoff run
signoff/bangkok_bss.toml`` and the project's own checks. Router and placer
at 8 threads. Wall time 25 min 31 s, of which the DRC deck took 21.3 min.

Verdict: ``SIGNOFF OPEN bangkok_bss (not signed off): 29 passed; open:
mutants; not applicable: frozen, levels, faults, record``. Own checks: all
passed (floorplan and scan, clocks, layout, feed points, scan and reset
simulations, hand-off views, ring reads). ``--record`` wrote
runs/signoff.csv.

Excerpt of the sign-off's summary lines:

::

  PASS  rebuilt      6 of 6 items passed
  PASS  bench        20 of 20 items passed
  PASS  slack        39 of 39 items passed
  PASS  coverage     3 of 3 items passed
  PASS  clocks       40 of 40 items passed
  PASS  sdc          25 of 25 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_cycles_per_bit=6 bench_rejoin_bits=668 synth_cells=32619
    die_area_um2=3.5734e+06 core_area_um2=3.5153e+06 cell_area_um2=6.9069e+05
    wire_length_um=1.8786e+06 power_mw=30.444 period_ns=8.68
    setup_slack_ns=0.96723 hold_slack_ns=0.12671 timed_endpoints=36660

Figures of this run:

=====================================  ==========================================
item                                   value
=====================================  ==========================================
setup, worst (core_clk, slow, func)    +0.967 ns, TNS 0
hold, worst (fast)                     +0.127 ns
recovery, worst (core reset, slow)     +2.042 ns
gate-level runs                        all 12 on the synthesized and final
                                       netlists, from three random starts and
                                       all ones
coverage, lines / branches             99.5% / 97.8% (1,086 of 1,092, 400 of
                                       409)
mutants, all / control                 24 of 30 (bar 26) / 17 of 20 (bar 14)
goals                                  6.00 cycles a bit; longest held rejoin
                                       1,938 bits (``search``); die
                                       3,573,420 um2
IR drop, VDD / VSS                     0.026% / 0.027% at 354 feed points a rail
power (workload, typical)              30.44 mW
DRC (862 rules) and LVS                clean
global route                           0 overflow after the last round
clock insertion / skew, slow, func     core_clk 2.262 / 0.415 ns; src_clk0-3
(own check)                            0.893-1.133 / 0.647-0.723 ns; ring_clk
                                       0.528 / 0.071 ns
Gray pointer bus skew (own check)      0.054 to 0.592 ns
utilization as the plan defines it     52.15% in the frozen outline (own check)
outline                                die 2,229.60 x 1,602.72 um
                                       (3,573,420 um2), core 2,214.24 x
                                       1,587.60 um
hold cells (scripts/hold_buffers.py)   2,170 (17,306 um2): 296 on port A
                                       (3,045 um2), 59 on B_ADDR, 1,815 on
                                       other pins
=====================================  ==========================================

The figures equal those of the whole run on the working tree at commit
f5ed947 (same RTL, scripts and thread count), except that there the
committed views were still those of the freeze layout, so ``rebuilt``
failed until ``make handoff`` had run, and ``record`` compared against the
freeze figures. Against the freeze sign-off, setup lost 0.13 ns (+1.096 to
+0.967 ns) with the short count's logic in the search unit, and the core
clock's skew fell from 0.541 to 0.415 ns. The source clocks' skew rose to
0.65 to 0.72 ns, within 0.8 ns, because their SRAM write clocks now run
early (record "SRAM write-port hold"). The one open item is the mutant
score over all modules (signoff/pending).

Release bars
------------

``signoff run signoff/bangkok_bss.toml --release --out
build/signoff_release`` in the same clone, once (8 min 34 s). At the release
bars nothing may stay open, so the pending mutant row no longer holds, and
the run ends ``SIGNOFF FAIL bangkok_bss (not signed off): 30 passed; failed:
mutants; not applicable: frozen, levels, faults``. Every other check passes,
``record`` too (17 of 17 figures equal those just recorded). The DRC ran the
kit's deck without its extra rules, as the sign-off does for a release of
over 10,000 cells (``note: the kit's extra rules were not run: this is a
release of over 10,000 cells``); the whole run above ran them, clean.

::

  FAIL  mutants      1 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF FAIL bangkok_bss (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
