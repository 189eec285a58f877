Run overrun and the catch-up choices
====================================

On release 1.10's RTL, with the case of commit 618c8a7, ``make bench
BENCH_RUNS=+test=overrun`` failed with 384 mismatches while its read check
passed (481,143 reads, no fault). We traced the failure with a display
probe bound into the search unit and a copy of the bench that prints every
mismatch, neither of them kept.

Cause
-----

All 384 mismatches lie in parts 3 and 4, 192 each, from the model's latest
join index on::

  MISMATCH at 9792711420 ps: segment 3 index 62600: seen 2/f, allowed 4/f
  SUMMARY test overrun: 240815 outputs in 5 segments, the last at 13427921460 ps, 112 ring accesses, 384 mismatches

Part 1 had none. There the design dates source 1 at -1,392, the fourth of
the seven values that the model allows, and takes every catch-up as that
variant does, so the design matched a variant that the case already had.
The test plan's earlier account, three later targets taken together in
part 1, is not borne out by the probe.

The catch-up moves the schedule to the first window within 3,916 bits of
the reference's head. The model knows that head at the set-up only to a
word or two, because the window's start, its length (``LAGS + 1024`` cycles
and a few more) and the set-up itself are given as intervals. Where a window
boundary falls inside that bracket the target is a choice of two. In the
base run the full searches of the four parts meet 3, 4, 8 and 7 such
choices. In part 3 the
design's head at the set-up after window 211 is 45,008, inside the model's
45,000 to 45,016, and it moves on to window 215 where the base run takes
214. It does the same after window 306 (head 63,824, window 313). Part 4
has two such catch-ups too. Each later target moves the join on by a
window, so the design joins source 1 two windows after the base run. Every
one of the design's 103 catch-ups in the run lands on the first window
within 3,916 bits of the head it saw, as the specification's rule asks.

The model ran more than 64 combinations, so the generator varied one choice
at a time, and no variant took two later targets in one part.

Remedy
------

The specification gives the window's length and the set-up's timing only
loosely, so the bracket could not be made tighter from it. The choices are
not one cause either, since each catch-up's bracket comes from its own
window and the core's phase against the source clock at that time. The
generator now runs every combination of the model's choices within each
part instead, one part a run (commit 56e0871 with the model of 55fd476).
A reset clears the core, so a part's outputs, reads and window counts
depend on that part's choices alone, and the union of these runs equals the
union over every combination of the whole run. Every option of every choice
is the one the model gave before, so the case allows nothing that the
model's brackets do not. The model test compares the search with the full
enumeration of a two-phase restart (16 runs against 64, the same union) and
failed on a search that takes no alternative.

==========================  ==============================  ==============================
                            before (case of 618c8a7)        after (case of 56e0871)
==========================  ==============================  ==============================
model runs                  30, one choice at a time        230, every combination a part
joins of source 1           51,656 to 52,808,               51,656 to 53,000,
                            57,416 to 57,608,               57,416 to 57,992,
                            62,408 to 62,600,               62,408 to 63,176,
                            63,560 to 63,752                63,560 to 64,328
``make bench``, overrun     FAIL, 384 mismatches            pass, 0 mismatches, 12.7 s
read check                  481,143 reads, 0 faults         481,143 reads, 0 faults
==========================  ==============================  ==============================

The generator took 7 min 15 s for the case on one thread. With
tests/faults/window_reach.patch applied to a copy of the RTL, the run still
fails with the new case (24,209 mismatches, 3,373 faulty window reads, the
lookup assertion 12 times when run past its errors).

What changed besides the joins, and what was not checked
---------------------------------------------------------

Eighteen STATUS, SRC_STATE1 and SRC_OFFSET1 reads after the joins of parts
2 to 4 now also accept the values from before the join, and no read has
more than four values, so every read is still checked. The WINDOWS reads at
the ends of parts 3 and 4 accept one window less at the top (322 to 323 and
328 to 329), because a run of one part no longer counts a window of the
part before that straddles rst_n. In part 1, 72 of the 81 runs do not join
source 1 before the part ends, so that part does not check the join.

We compared the design's head with the model's bracket at two catch-ups
only (windows 212 and 307 of part 3). ``make check-cases`` at commit
56e0871 (4 jobs, 11 min 21 s) reproduced all 19 committed cases, so no
other case changes. No other run of the bench was made with the new model,
since no other case changed.
