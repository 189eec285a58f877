Exit run
========

The exit criteria ask for one sustained run of at most 50,000 core cycles in
which every source clock stops and restarts twice, at random phases, with
delays inside the lag window, matched against the reference model, with the
rejoin times reported. That run is the bench's ``workload``.

Command: ``make bench`` (Verilator) at commit 0d57c14 (the short count at
36 lags), and the sign-off's gate-level runs
of the same case on the synthesized and final netlists (runs/table.rst,
row of the whole sign-off). The stimulus is ``tests/cases/workload``, written
by ``python3 model/gen_cases.py`` (seed 11).

Run
---

The run lasts 433.998 us, 49,999 core cycles of 8.68 ns. All four stations
run at 19.2 Mb/s with delays of -3, +4, -6 and +1 bits, a spread of 10 bits
against the 36 lags of the lag window. The output sends 7,174 combined bits
at 6.00 core cycles a bit, and every output bit and the status registers
read at the end match the model. The model ran 13 variants (one
phase-dependent choice at a time) and allows 7,169 to 7,176 outputs.

Stops and restarts
------------------

Times are from the start of the run. The clock phase is that of the
restarted source clock's first edge against the core clock. The delay is the
station's delay after the restart; source 1's moved by one bit at each
restart, the others are unchanged. Rejoin is counted, as the bench counts it,
in the source's accepted bits from its lock to the strobe of its join index.

======  =========  ==========  ============  =====  ==========  ==========  ======
source  lock fell  clock back  phase (ns)    delay  lock rose   join index  rejoin
                                                                            (bits)
======  =========  ==========  ============  =====  ==========  ==========  ======
0       136.434    138.989     7.79          -3     140.017     2,120       590
0       321.725    331.778     5.33          -3     332.650     5,768       543
1       225.014    235.338     8.57          +5     236.262     4,040       661
1       321.100    331.422     4.90          +6     332.346     5,768       548
2       136.998    139.443     2.28          -6     140.420     2,120       582
2       236.455    239.546     7.45          -6     240.419     4,040       581
3       136.742    139.932     4.90          +1     140.804     2,120       575
3       236.059    238.725     1.94          +1     239.597     4,040       596
======  =========  ==========  ============  =====  ==========  ==========  ======

(times in us)

Every restart joined on its first short count (specification, section
Restart and rejoin): the longest rejoin is 661 bits, against the 2,048
allowed. Before the short count the same run gave 1,436 bits.

The bench's join lines for the restarts:

::

  JOIN source 0 segment 0 index 2120 (model 2120 to 2120): 590 bits after lock, restart 3
  JOIN source 2 segment 0 index 2120 (model 2120 to 2120): 582 bits after lock, restart 3
  JOIN source 3 segment 0 index 2120 (model 2120 to 2120): 575 bits after lock, restart 3
  JOIN source 1 segment 0 index 4040 (model 4040 to 4040): 661 bits after lock, restart 3
  JOIN source 2 segment 0 index 4040 (model 4040 to 4040): 581 bits after lock, restart 3
  JOIN source 3 segment 0 index 4040 (model 4040 to 4040): 596 bits after lock, restart 3
  JOIN source 0 segment 0 index 5768 (model 5768 to 5768): 543 bits after lock, restart 3
  JOIN source 1 segment 0 index 5768 (model 5768 to 5768): 548 bits after lock, restart 3
  SUMMARY test workload: 7174 outputs in 1 segments, the last at 433996950 ps, 19 ring accesses, 0 mismatches
  FIGURE cycles_per_bit 6.00
  FIGURE rejoin_bits 661

Model match
-----------

=====================  ======================================  =======
netlist                run                                     result
=====================  ======================================  =======
RTL                    ``make bench`` (Verilator)              pass
RTL, four states       ``make bench-4state``, seed 1           pass
synthesized netlist    sign-off gatesim, three random starts   pass
                       and all ones
final netlist          sign-off gatesim, three random starts   pass
                       and all ones
=====================  ======================================  =======

The gate-level rows come from the whole sign-off of the record "Release
sign-off" (24 of 24 gate-level items pass, ``workload`` on each netlist from
seeds 1, 2 and 3 and from all ones).
