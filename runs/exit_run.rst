Exit run
========

The exit criteria ask for one sustained run of at most 50,000 core cycles in
which every source clock stops and restarts twice, at random phases, with
delays inside the lag window, matched against the reference model, with the
rejoin times reported. That run is the bench's ``workload``. Its stimulus is
``tests/cases/workload``, written by ``python3 model/gen_cases.py`` (seed 11).

The figures below are from release 1.8, commit a896c27, with these commands:

::

  make bench BENCH_RUNS=+test=workload BENCH_JOBS=4
  make bench-4state BENCH_RUNS=+test=workload

The first runs Verilator (log ``build/bench/verilator/_test=workload.log``),
the second the four-state simulator from a random start state, seed 1. Both
pass and print the same lines. ``python3 model/gen_cases.py --out
<scratch folder> workload`` at the same commit writes the case again byte for
byte as committed (16 variants, 7,169 to 7,176 outputs). The release commit
91262e2 has the same RTL, case and bench; in its fresh clone the sign-off's
bench passed ``workload`` with the same figures (6.00 cycles a bit, longest
rejoin 501 bits), and its gate-level runs passed on the synthesized and
final netlists (24 of 24 items at each grade).

Run
---

All four stations run at 19.2 Mb/s with delays of -3, +4, -6 and +1 bits.
Source 1's delay moves to +5 and then +6 at its restarts, so the spread is
10 bits at the start, 11 after 235 us and 12 after 331 us, against the 36
lags of the lag window. The core clock's first edge is at 5.63 ns. Every
output bit, and every status register read at the end, matches the model
(19 ring accesses). The model varied one phase-dependent choice at a time.
The release 1.0 column is this record as released in 1.0 (commit f1b52b2),
whose figures were made at commit 0d57c14 (short count at 36 lags). The
case's events, source bits and ring accesses are byte for byte those of
0d57c14.

=================  =================  =================
figure             release 1.8        release 1.0
=================  =================  =================
run length         433.998 us         433.998 us
core cycles        49,999 of 8.68 ns  49,999 of 8.68 ns
outputs            7,174              7,174
cycles per bit     6.00               6.00
model variants     16                 13
allowed outputs    7,169 to 7,176     7,169 to 7,176
longest rejoin     501 bits           661 bits
rejoin limit       2,048 bits         2,048 bits
mismatches         0                  0
=================  =================  =================

Stops and restarts
------------------

Times are from the start of the run, in microseconds. The phase is the time
from the last rising core clock edge to the restarted source clock's first
edge. The delay is the station's delay after the restart. The join index is
where the bench saw the join, and the model's range of join indices over its
variants is given beside it. Rejoin is counted, as the bench counts it, in
the source's accepted bits from its lock to the strobe of its join index.
The last column is the rejoin of the same restart in release 1.0.

======  =========  ==========  =====  =====  =========  ==========  ===============  ======  ======
source  lock fell  clock back  phase  delay  lock rose  join index  model range      rejoin  at 1.0
                               (ns)                                                  (bits)  (bits)
======  =========  ==========  =====  =====  =========  ==========  ===============  ======  ======
0       136.434    138.989     7.79   -3     140.017    1,901       1,885 to 1,901   373     590
0       321.725    331.778     5.33   -3     332.650    5,659       5,631 to 5,659   432     543
1       225.014    235.338     8.57   +5     236.262    3,756       3,740 to 3,756   380     661
1       321.100    331.422     4.90   +6     332.346    5,596       5,578 to 5,596   374     548
2       136.998    139.443     2.28   -6     140.420    2,037       1,940 to 2,037   501     582
2       236.455    239.546     7.45   -6     240.419    3,884       3,851 to 3,884   429     581
3       136.742    139.932     4.90   +1     140.804    2,037       1,940 to 2,037   493     575
3       236.059    238.725     1.94   +1     239.597    3,815       3,796 to 3,815   373     596
======  =========  ==========  =====  =====  =========  ==========  ===============  ======  ======

The stops and restarts are those of release 1.0, and only the joins moved.
Every restart joins at the last index of the model's range, and the longest
rejoin is 501 bits (source 2, first restart), against the 2,048 allowed.
In release 1.0 the longest was 661 bits, and before the short count the
same run gave 1,436 bits (at 38 lags). The rejoin count (specification,
section Rejoin count) came in with release 1.5, after the 1.0 figures.

We could not tell which restarts joined on the rejoin count and which on a
short count. The case README lists each of these joins only as a restart,
with the model's range, and the bench log gives the index, the bits after
lock and the restart flag (3, held to the limit). Neither names the
mechanism, so the record does not split them.

The bench's join and summary lines (the first four joins are the power-up
joins, restart flag 0):

::

  JOIN source 1 segment 0 index 0 (model 0 to 0): 1132 bits after lock, restart 0
  JOIN source 0 segment 0 index 1160 (model 1160 to 1160): 2290 bits after lock, restart 0
  JOIN source 2 segment 0 index 1160 (model 1160 to 1160): 2286 bits after lock, restart 0
  JOIN source 3 segment 0 index 1160 (model 1160 to 1160): 2282 bits after lock, restart 0
  JOIN source 0 segment 0 index 1901 (model 1885 to 1901): 373 bits after lock, restart 3
  JOIN source 2 segment 0 index 2037 (model 1940 to 2037): 501 bits after lock, restart 3
  JOIN source 3 segment 0 index 2037 (model 1940 to 2037): 493 bits after lock, restart 3
  JOIN source 1 segment 0 index 3756 (model 3740 to 3756): 380 bits after lock, restart 3
  JOIN source 3 segment 0 index 3815 (model 3796 to 3815): 373 bits after lock, restart 3
  JOIN source 2 segment 0 index 3884 (model 3851 to 3884): 429 bits after lock, restart 3
  JOIN source 1 segment 0 index 5596 (model 5578 to 5596): 374 bits after lock, restart 3
  JOIN source 0 segment 0 index 5659 (model 5631 to 5659): 432 bits after lock, restart 3
  SUMMARY test workload: 7174 outputs in 1 segments, the last at 433996950 ps, 19 ring accesses, 0 mismatches
  FIGURE cycles_per_bit 6.00
  FIGURE rejoin_bits 501
  REJOIN longest 501 bits
  BENCH PASS

Release 1.8 and combine mode
----------------------------

Release 1.8 changes select mode only, and ``workload`` runs in combine mode,
so its outputs should not change from release 1.7. To check this we built
a scratch copy of the bench that also prints every output strobe (index,
source, soft bits and time) against release 1.7's RTL (commit fcdeb61) and
against this tree's. The bench and the case are the same in both releases.
The two logs are identical, all 7,174 outputs and every join and summary
line included. The scratch copy is not part of the project.

Release 1.9
-----------

Release 1.9's mends touch no path that ``workload`` takes in a way that
shows: ``make bench`` on its RTL gives the same join lines, the same
summary (7,174 outputs, the last at 433,996,950 ps, 19 ring accesses, 0
mismatches) and the same figures (6.00 cycles a bit, longest rejoin 501
bits) as above. Only the summary and join lines were compared, not every
strobe as for release 1.8.

Model match
-----------

=====================  ======================================  ==============================
netlist                run                                     result
=====================  ======================================  ==============================
RTL                    ``make bench`` (Verilator)              pass, 0.50 s
RTL, four states       ``make bench-4state``, seed 1           pass, 1.20 s
synthesized netlist    sign-off gatesim, three random starts   pass
                       and all ones
final netlist          sign-off gatesim, three random starts   pass
                       and all ones
=====================  ======================================  ==============================

The gate-level rows come from the whole sign-off of release 1.9's fresh
clone (commit 1fe7f17, both grades): the synthesized and the final netlist
pass each of design.json's twelve runs, ``workload`` among them, from three
random starts and from all ones (gatesim, 24 of 24 items at each grade). The four-state row is ``make bench-4state`` on release
1.9's RTL, where all sixteen runs pass (``workload`` 2.02 s).
