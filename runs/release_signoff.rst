Release sign-off
================

Command: a fresh clone of commit f1b52b2 (the short counts with their tries
at the neighbouring lags, 36 lags, the SRAM write-clock leaves, the
committed views), its build folder empty, then ``make signoff
SIGNOFF_FLAGS=--record``. That builds every stage from synthesis to GDS, the
views, runs the whole ``signoff run signoff/bangkok_bss.toml`` and the
project's own checks. Router and placer at 8 threads. Wall time 28 min 57 s,
most of it in the DRC deck.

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
        fail all: 76.667 % (at least 85), 23 of 30 caught
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  figures: bench_cycles_per_bit=6 bench_rejoin_bits=661 synth_cells=32077
    die_area_um2=3.5642e+06 core_area_um2=3.5062e+06 cell_area_um2=6.7872e+05
    wire_length_um=1.8551e+06 power_mw=29.919 period_ns=8.68
    setup_slack_ns=0.94064 hold_slack_ns=0.12453 timed_endpoints=36066

Figures of this run:

=====================================  ==========================================
item                                   value
=====================================  ==========================================
setup, worst (core_clk, slow, func)    +0.941 ns, TNS 0
hold, worst (fast)                     +0.125 ns
recovery, worst (core reset, slow)     +2.719 ns
gate-level runs                        all 12 on the synthesized and final
                                       netlists, from three random starts and
                                       all ones
coverage, lines / branches             99.3% / 97.6% (1,092 of 1,100, 400 of
                                       410)
mutants, all / control                 23 of 30 (bar 26) / 16 of 20 (bar 14)
goals                                  6.00 cycles a bit; longest held rejoin
                                       1,870 bits (``lead``); die
                                       3,564,229 um2
IR drop, VDD / VSS                     0.032% / 0.029% at 355 and 354 feed
                                       points
power (workload, typical)              29.92 mW
DRC (862 rules) and LVS                clean
global route                           0 overflow after the last round
clock insertion / skew, slow, func     core_clk 2.317 / 0.437 ns; src_clk0-3
(own check)                            0.735-1.136 / 0.466-0.735 ns; ring_clk
                                       0.415 / 0.054 ns
Gray pointer bus skew (own check)      0.089 to 0.315 ns
utilization as the plan defines it     52.00% (own check)
outline                                die 2,229.12 x 1,598.94 um
                                       (3,564,229 um2), core 2,213.76 x
                                       1,583.82 um
size                                   32,077 cells, 30,802 logic cells
                                       (buffers, ties and SRAMs aside)
hold cells (scripts/hold_buffers.py)   2,142 (16,732 um2): 276 on port A
                                       (2,928 um2), 73 on port B, 1,793 on
                                       other pins
=====================================  ==========================================

Against the freeze sign-off, setup lost 0.16 ns (+1.096 to +0.941 ns) with
the short counts' logic in the search unit, and the core clock's skew fell
from 0.541 to 0.437 ns. The source clocks' skew rose to 0.47 to 0.74 ns,
within 0.8 ns, because their SRAM write clocks now run early (record "SRAM
write-port hold"). The one open item is the mutant score over all modules
(signoff/pending).

Earlier runs
------------

The same command from a fresh clone of commit 64e083d (the short count at
the centre try only, 38 lags) ended OPEN with 29 passed and mutants at 24 of
30: setup +0.967 ns, hold +0.127 ns, longest held rejoin 1,938 bits
(``search``), 31,295 logic cells. Its ``--release`` run failed on mutants
alone, as below. Review case T7 then added the neighbouring tries, whose
cells made 36 lags the nearest size, and the run above replaced it.

Release bars
------------

``signoff run signoff/bangkok_bss.toml --release --out
build/signoff_release`` in the same clone, once (8 min). At the release
bars nothing may stay open, so the pending mutant row no longer holds, and
the run ends ``SIGNOFF FAIL bangkok_bss (not signed off): 30 passed; failed:
mutants; not applicable: frozen, levels, faults``. Every other check passes,
``record`` too (17 of 17 figures equal those just recorded). The DRC ran the
kit's deck without its extra rules, as the sign-off does for a release of
over 10,000 cells; the whole run above ran them, clean.

::

  FAIL  mutants      1 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF FAIL bangkok_bss (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
