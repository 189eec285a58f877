Whole sign-off at RTL freeze
============================

Command: a fresh clone of commit 8da2793 (the RTL frozen at 3acde03), then
``make signoff SIGNOFF_FLAGS=--record``, which builds every stage from
synthesis to GDS, the views, runs the whole ``signoff run
signoff/bangkok_bss.toml`` and the project's own checks. Router and placer at
8 threads. Wall time 29 min 11 s, of which the DRC deck took 23.8 min.

Verdict: ``SIGNOFF OPEN bangkok_bss (not signed off): 28 passed; open:
mutants; not applicable: frozen, rebuilt, levels, faults, record``. Own
checks: all passed.

Excerpt of the sign-off's summary lines:

::

  PASS  bench        20 of 20 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    11 of 11 items passed
  PASS  slack        39 of 39 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  clocks       40 of 40 items passed
  PASS  routing      6 of 6 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  figures: bench_cycles_per_bit=6 bench_rejoin_bits=1436 synth_cells=32226
    die_area_um2=3.5734e+06 core_area_um2=3.5153e+06 cell_area_um2=6.8673e+05
    wire_length_um=1.8474e+06 power_mw=30.88 period_ns=8.68
    setup_slack_ns=1.0962 hold_slack_ns=0.1148 timed_endpoints=36408

Figures of this run:

=====================================  ==========================================
item                                   value
=====================================  ==========================================
setup, worst (core_clk, slow, func)    +1.096 ns, TNS 0
hold, worst (fast)                     +0.115 ns
gate-level runs                        all 12 on the synthesized and final
                                       netlists, from three random starts and
                                       all ones
coverage, lines / branches             98.5% / 96.7%
mutants, all / control                 25 of 30 (bar 26) / 17 of 20 (bar 14)
IR drop, VDD / VSS                     0.031% / 0.027% at 354 feed points a rail
power (workload, typical)              30.88 mW
DRC (862 rules) and LVS                clean
clock insertion / skew, slow, func     core_clk 2.216 / 0.541 ns; src_clk0-3
(own check)                            0.663-0.810 / 0.261-0.302 ns; ring_clk
                                       0.412 / 0.052 ns
Gray pointer bus skew (own check)      0.152 to 0.286 ns
utilization as the plan defines it     51.99% (own check)
outline                                die 2,229.60 x 1,602.72 um
                                       (3,573,420 um2), core 2,214.24 x
                                       1,587.60 um
=====================================  ==========================================

The figures equal those of the run at commit 1f1fa6e to the last digit: the
RTL, constraints and layout scripts have not changed since, and the stages
run at a fixed thread count. ``--record`` left runs/signoff.csv unchanged.
The one open item is the mutant score over all modules (signoff/pending).
