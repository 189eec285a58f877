Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second round of cases came later, from
reading the plan and the requirements again. A third round reviewed the
short count for a restarted source (specification, section Restart and
rejoin), working from the requirements and the changed specification only,
and a fourth round the hand-over and leads of release 1.1 in the same way. Each row gives the failing case,
its severity, the fix, and the test or run that covers it. The coverage
column names bench runs (see the test plan, tb/README.rst) and run records
under runs/; bench figures are from the bench at the commit of the last sign-off run. A cover
marked "open" has not run yet.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a fixed hold-back of 4,160 bits, a restarted source with equal
       delay reached the output about 4,160 bits after its lock, against
       2,048, and in a 50,000-cycle run the output began at cycle 24,960.
     - serious
     - Pacing by every combined source with a margin M of LAGS + 64 bits.
       Rejoin counted from lock to the first combined bit that carries the
       source; cycles per bit counted from the first combined bit.
     - run ``workload``: 6.00 cycles per bit, longest rejoin 661 bits, all
       eight restarts held to the limit; run ``lead``: sources 800 and
       1,300 bits ahead rejoin in 1,491 and 1,870 bits (a source 1,000
       bits ahead took 2,285 before the short count)
   * - R2
     - Delays 0, +3,000 and -1,200 with the reference stopping: the output
       point moved with the reference and a live source was overwritten or
       not yet written, stalling the output for 18,000 cycles.
     - serious
     - The output index is tied to no source; windows sit on an output-index
       grid and pacing follows the combined sources. Supported spread 3,968
       bits.
     - run ``spread``: delays -1,900, 0 and +1,900, reference stopped
       mid-run, bit-exact, longest output gap 34 cycles against 54
   * - R3
     - A falling lock cleared source 0's core-side state asynchronously while
       the pacing, tracker and combiner still read it, so one edge could send
       a bit twice or skip one for the other sources.
     - serious
     - The lock reaches the core only as data through two flops; the core is
       reset only by rst_n; Gray pointers pass three flops and are used only
       while the synchronized lock is high.
     - run ``lockstep``: 44 lock falls stepped by 0.2 ns across one core
       period, every output inside the leave window; the sign-off crossings
       check lists the lock into core_clk as a synchronizer
   * - R4
     - After rst_n with the ring clock stopped, the first two ring edges only
       released the ring's reset synchronizer, so the first two words were
       lost.
     - serious
     - Every access begins and ends with at least two idle ring cycles, as
       the interface specification states.
     - run ``ring``: a frame whose first word comes on the first ring edge
       after release is decoded; a word in the leading idle cycles is
       ignored
   * - R5
     - In shift with rst_n or a lock low, only the synchronizer outputs were
       switched to test_rst_n, so the synchronizer flops read back zeros.
     - minor
     - In test mode both the clear and the output of every reset
       synchronizer come from test_rst_n.
     - the scan shift simulation through every chain with rst_n and every
       lock low (``make scan-sim``)
   * - R6
     - Sources 3,800 bits each side of the reference: one reference stretch
       cannot see the late source written and the early one still present.
     - minor
     - Supported spread of 3,968 bits between any two sources.
     - run ``spread``: a 3,900-bit spread tracked for over 20 windows
   * - R7
     - A reference fading to an error rate of 0.45 gives peaks near 562
       against 512 +- 16, and good sources false-slip about once in 37
       windows.
     - minor
     - The reference is the best tracked source, changed with hysteresis at
       a window start; a peak below THRESHOLD changes nothing.
     - run ``fade``: the reference fades, the reference changes and no
       slip is taken
   * - R8
     - SRAM clock to output is 6.63 ns (6.97 derated) and the read register
       is a scan flop, leaving 0.92 ns rather than about 1.1.
     - minor
     - Each SRAM's B_CLK and its read register row hang under one
       read-side clock gate, the SRAM clocked slightly early; one shared leaf
       was tried and left less slack.
     - run records Clock trees and Routing, first pass: worst SRAM read path
       +1.08 ns after routing at the slow corner
   * - R9
     - SRAM address and data hold of about 1.0 ns slow and 0.43 ns fast needs
       about two delay cells on each of 57 inputs per buffer, uncounted.
     - minor
     - Counted in bss_buffer and in the channel area.
     - run record Routing, first pass: hold into the SRAM pins showed only
       after extraction; the ECO stage adds 1,533 hold buffers and sign-off
       reads +0.131 ns hold at the fast corner
   * - R10
     - 8 + 4 + 1 chains are 13, not 14; unit estimates add to 28,800, not
       31,000; scan flops take 381,000 um2 of the 600,000 assumed.
     - minor
     - 13 chains; 29,500 cells with the hold cells; about 680,000 um2.
     - first synthesis records cells and area (runs/); the floorplan check
       in CI counts 13 chains

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A station's path grows 150 bits longer in time with no bit lost.
       Paced by the reference alone, the output reads a source's bit before
       it is written and gets one from the previous lap.
     - serious
     - Pacing waits for every combined source (w(i) >= n + o(i) + M), so the
       output stalls in whole bits instead.
     - run ``fade``: a station on a slower clock falls behind by more than
       M and the output stalls
   * - S2
     - A one-bit slip of the reference moves the peaks of all other sources,
       and moving their offsets drops an output bit.
     - serious
     - When at least two tracked sources all move by the same one lag, the
       reference's offset moves instead.
     - run ``slips``: lost and doubled bits on single stations and on the
       reference
   * - S3
     - The reference stops mid-window; a scheduler that waits for its bits
       never reaches the window boundary, and one that runs on a frozen read
       register finds arbitrary peaks.
     - serious
     - A window starts only when all its data is written, so it finishes on
       data the stopped reference wrote; its read side stays clocked until
       no read is pending; the next window chooses a new reference. Pacing
       never depended on the reference.
     - run ``spread``: the reference stops, the others stay bit-exact
   * - S4
     - A source leading the others by 500 bits restarts; the plan took the
       larger of lead and search time, so promised 1,840 bits where 2,340
       are needed.
     - minor
     - Windows every 192 output bits, each searching at the centre first; the
       rejoin bound is lead plus search time, about 1,540 + L bits, and the
       specification states the lead limit (about 500 bits).
     - run ``lead``: a source 500 bits ahead rejoined in 1,898 bits. Later
       replaced by the short count (third round)
   * - S5
     - A late source joins, moving the output 3,000 bits back, and later
       stops for good; a later restart of another source then waits the
       old 3,000 bits.
     - minor
     - The output has no fixed point; pacing follows the remaining sources
       and catches up at one bit every two cycles. The window schedule,
       which waited for the late source, catches up only about 10 bits a
       window, so a dating that finds it far behind moves it on.
     - run ``late``: the restarted source rejoins in 1,519 bits (2,736 and
       failing before the schedule moved on)

Third round: short count
------------------------

The short count was added after RTL freeze, because run ``lead`` showed a
source 1,000 bits ahead rejoining in 2,285 bits and case S4's limit of about
580 bits left most leads outside the requirement. Rows marked "open" are
faults that this change does not fix. Case T7 was fixed after the first
release sign-off of the short count, with short counts at the neighbouring
tries; the cells they added made 36 lags the size nearest the plan, and the
figures in the rows are at 36 lags where they say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A source stops while its short-count window runs; applying the lane's
       result by the state at the window's start would join a stopped
       source and stall the output.
     - serious
     - A lane whose source's lock fell during the window changes nothing
       (the design already discarded it; the specification now says so).
     - run ``rate1m``: source 2 stops inside its own short count and never
       joins (added for release 1.1; passes on 1.0 and 1.1)
   * - T2
     - A stopped source's lead is kept against the reference of its stop.
       If the reference changes to a source 200 bits away before the
       restart, the dating is 200 bits off, every try misses and the search
       runs to ACQUIRE (about 3,800 bits).
     - serious
     - Release 1.1: leads are kept against a base and taken over every new
       reference (specification, section Leads).
     - runs ``spread`` and ``rate1m``: references 200 and 80 bits away by
       quality and 200 bits away by a stop; rejoins 684, 540 and 707 bits
       (4,140, 2,524 and 4,547 on the 1.0 RTL)
   * - T3
     - The schedule's move-on test compared the window with a leader's first
       bit, so it fired at every restart leading by more than about 400
       bits, and a second leader's dating could take away the first one's
       short counts (rejoin 2,150 bits or more).
     - serious
     - A leading source's lead is left out of the test, which then follows
       the reference's data.
     - run ``lead``: leaders 1,000, 1,300 and 1,960 bits ahead
   * - T4
     - Two sources that joined on short counts are alone in the combined
       set; both have quality 0, so the weighted sum is 0 and the output
       sends hard 1 for about 330 bits.
     - serious
     - Every weight is at least 1.
     - run ``lead`` (weights of provisional sources in the sums)
   * - T5
     - A provisional source reaches its full weight at its bit 1024, up to
       about 370 bits before its confirming window. If its offset is one
       bit off (a reference slip before its short count) or false, select
       mode can pick it for that stretch.
     - minor
     - fixed in release 1.8: select mode takes a provisional source only
       while no confirmed source is combined, and the output takes a
       confirmation at the window's effect index (specification, sections
       Output and Combining; eighth round)
     - run ``select``, parts T5 and false short peak: source 2, one bit off,
       is not sent at the 234 indices before its confirming window's effect
       index, where it has the best quality, and a false short count of
       source 3 is not sent at 290. On release 1.7's RTL the run has 820
       mismatches, and on a scratch RTL that clears the flag at the
       window's result, 128, all between a result and its effect index
   * - T6
     - The last tracked source stops while a restarted source is in
       SEARCH. With no tracked source the windows wait, and nothing moves
       the searching source on, so the output stops until another source
       restarts.
     - serious
     - Release 1.1: between windows, a searching or else acquiring source
       with lock is made the reference (specification, section No tracked
       source left).
     - runs ``slips`` (SEARCH) and ``resets`` (ACQUIRE): gaps 13 and 7
       bits against 217 and 222 (the output never resumed on the 1.0 RTL)
   * - T7
     - The centre try covers 19 lags each way and the dating error is up to
       16 bits, so a delay moved by 3 bits or more can miss the short count.
       A moved delay then rejoins only after the full tries, about
       ``L + 1,863`` bits, so the requirement is missed for a moved delay
       leading by more than about 185 bits.
     - serious
     - Short counts at the neighbouring tries as well, the tries going
       round (centre, ``-LAGS``, ``+LAGS``), which brings the moved case to
       about ``L + 1,088`` bits, so within 2,048 up to about 960 bits ahead.
       Leads beyond that and below the bound stay a listed miss.
     - run ``lead``: a source 830 bits ahead with its delay moved 30 bits
       rejoins in 1,673 bits; run ``search``: moves of 30 bits either way
   * - T8
     - Which window first gives a short count depends on the dating error,
       which depends on clock phase, so the join index can move by one
       window.
     - minor
     - The specification states it; the model takes the dating as a choice
       that depends on phase and accepts both join indices.
     - every run with a restart
   * - T9
     - A provisional source chosen as the reference reads negative indices
       as the reference.
     - minor
     - Such bits read as hard 0, as for a lane. A provisional source is
       chosen only when no confirmed source is left.
     - none (no run stops every confirmed source during a short count)
   * - T10
     - When THRESHOLD and HYST take effect in the correlator was not stated.
     - minor
     - HYST is taken when a window chooses its reference, THRESHOLD when it
       starts.
     - run ``ring`` (THRESHOLD and HYST writes)
   * - T11
     - A held provisional lane takes no part in the slip decision, so beside
       one other tracked source a reference slip is taken as that source's.
     - minor
     - Stated in the specification, as for a single other source.
     - run ``slips``
   * - T12
     - The bound for any design used 25 and 212 bits of least evidence;
       the exact binomial gives 26 and 207.
     - minor
     - Corrected: 1,943 bits for clean sources and 1,838 at quality 48
       (1,945 and 1,838 at 36 lags).
     - none (a calculation)
   * - T13
     - Several figures were off: E / P, the window's run time, the
       reference bit's time, and the last index at which a false peak is
       undone (1,393, not 1,374).
     - minor
     - Corrected in the specification.
     - none
   * - T14
     - A false provisional source that becomes the reference is never
       undone.
     - minor
     - Stated as the one exception; it needs every confirmed source to stop
       while the source is provisional.
     - none

Fourth round: hand-over and leads
---------------------------------

Release 1.1 answers cases T2 and T6 with the specification's sections
Leads and No tracked source left. The round took only the requirements
and the changed specification, worked cases at stops, restarts, changes of
reference, resets of one domain and mode changes, and stopped at five
serious ones. The specification and the RTL were changed
for every serious case before the RTL was committed. Cases U11 to U13 came
from comparing the model with the RTL on scratch placements of the bench's
parts, not from the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The last combined source stops while another source's join is
       pending in the output path. Skipping to the join index drops about
       236 bits that the joining source already holds, and the 1.0 output
       path never skipped at all: it waited for the join index forever.
     - serious
     - The pending entries are applied at once at the next index, each with
       its window's offset. Only a joining source whose first bit lies after
       that index makes the output skip to its join index.
     - run ``ring``: gap 6 bits against 217, the join applied at once (no
       output to the end of the run on the 1.0 RTL)
   * - U2
     - A dating that waits for a hand-over used the constant 8 of ``e(i)``
       although the source has written more words by then. The dating is
       off by the words written while it waited, about 128 bits.
     - serious
     - ``e(i) = w(i) - B - L(i)`` with the count of the dating's own cycle.
     - run ``slips``: the reference's lock comes back while the hand-over
       waits, and it dates afterwards (rejoin within 1,536 bits)
   * - U3
     - Each change of reference adds the part-word of one more head to a
       stored lead, so after one change the dating error is up to 24 bits,
       outside the centre try, and a delay moved by 33 bits falls outside the
       neighbouring tries.
     - serious
     - Leads are taken only when the base shows a new word, so the base's
       part-word cancels and the error stays within 16 bits. A lead taken
       while the reference is stopped and no window has chosen another can
       still be 8 bits further off (stated).
     - the T2 parts of ``spread`` and ``rate1m`` rejoin on their first short
       count (540 to 707 bits); the bound itself is by analysis
   * - U4
     - A dating that starts a new frame left the stopped sources' leads
       against the old reference, although a lead is a difference of path
       delays and holds in any frame. A source 200 bits from the new
       reference is then dated 200 bits off and falls to ACQUIRE.
     - serious
     - Every lead is taken over the new reference at a new-frame dating as
       well.
     - run ``search``, last part: with every source stopped, source 2 dates
       as the reference of a new frame with a lead of 193 bits held over
       source 1; sources 0, 1 and 3 restart with leads of -197, -193 and
       -395 bits over it and rejoin at the new frame's first window (1,638,
       1,338 and 1,036 bits). On a scratch RTL that clears the new
       reference's own lead and leaves the others over source 1, the three
       stay in SEARCH, miss that join (first failing index 1,325 of the new
       segment) and are in ACQUIRE by the run's end
   * - U5
     - When a waiting window fixes its reference and lanes was not stated.
       A window fixed before its data arrive could wait for a source that
       has stopped, and the barrier would then hold the output.
     - serious
     - The window's reference, lanes and THRESHOLD are fixed when it
       starts; every change of lock, dating or hand-over sets a waiting
       window up again, and a waiting window counts as between windows. The
       RTL already did so.
     - run ``late``, last part: source 0, 300 bits behind the others in its
       full search, stops while the window that tries it 72 bits late waits
       for its data; the window starts without it and the output goes on
       (gap 17 bits against 217, ``make bench`` at the commit that added
       the part). On a scratch RTL whose set-up ignores lock changes the
       window waits for good: no output after the stop, 1,928 outputs in
       the segment against at least 3,260, WINDOWS stuck at 4. ``search``
       and ``ring`` fail on it too, at stops not placed for it
   * - U6
     - The gap bound left out the lag of a searching source behind the
       stopped one (a source 300 bits behind gives a gap of about 324 bits
       against 217).
     - minor
     - ``G`` gains ``D = max(0, L(x) - L(i))``.
     - run ``resets``: limit 222 bits with a source 5 bits behind
   * - U7
     - The interface promised at most 16 bits lost where the output resumes;
       skipped indices, a moved delay and an acquiring source can lose more.
     - minor
     - The interface gives each bound.
     - none (a statement)
   * - U8
     - A source that left its track kept its old lead, off by up to 18 bits,
       and a hand-over took every other lead over that stale value.
     - minor
     - The lead of a searching or acquiring source follows its expected
       offset.
     - run ``spread``, last part: the hand-over to a searching source and
       three restarts after it (rejoins 636 to 998 bits)
   * - U9
     - Two of the rules for events in one cycle overlapped, and whether a
       dropped lane's slip decision stands was not said.
     - minor
     - The rule for the last tracked source comes first; the slip decision
       stands as the window made it.
     - none (a statement)
   * - U10
     - When a HYST write takes effect at the reference choice was not given.
     - minor
     - A row in the interface's table of requests that meet.
     - run ``ring`` writes HYST; the order within one cycle is not run
   * - U11
     - With no tracked source left, the base of the leads stayed on the
       stopped reference. If its domain restarted while the hand-over
       waited, its count began again at zero, a lead was taken against that
       base, and every stopped source was dated thousands of bits off.
     - serious
     - Leads are taken only while the base's source is tracked with lock.
     - runs ``spread`` and ``slips``, last parts: the hand-over waits behind
       a window under way; both fail on the first form of the RTL (rejoins
       3,152 and 3,242 bits) and pass on the fixed one
   * - U12
     - A hand-over to a source that has written 8,192 bits or more took
       ``max(n, -e(i))`` on the signed 14-bit difference, which can put the
       source's first bit thousands of indices ahead of ``n``: the output
       skipped to it and sent nothing for 2.9 ms at 1 Mb/s.
     - serious
     - The join index follows the test for a negative index, as every other
       read does; a source with 8,192 bits written always joins at ``n``.
       The same for a pending join applied at once.
     - run ``spread``, two parts after ``rst_n``: the hand-over to source
       0 with 8,988 bits written at its join index 7,847, which reads its
       bit 8,884 (bit 13 set), joins at ``n`` (gap 12 bits against 217); a
       pending join of source 0 with 9,176 bits written is applied at once
       at index 7,901 (gap 155 bits). With the hand-over's two lines as
       before the fix, the output stops at index 7,847 and does not resume
       before the next ``rst_n`` (gap 2,977 bits); with the pending join's
       line as before, it skips to the join's effect index 8,072 and fails
       from index 7,901
   * - U13
     - A source's lead followed a window's change of its offset (a leave, a
       slip or a join) only at the base's next word, up to about 900 core
       cycles later at 1 Mb/s. A hand-over soon after a leave then took
       every lead over a stale one, and a source restarted after it was
       dated off by the leave's move.
     - serious
     - The leads follow a window's changes of offset in the cycle in which
       the window takes effect.
     - run ``rate1m``, last part: the hand-over after a 15-bit leave, with
       source 2 back after it; fails on the RTL before the fix

Release 1.2: clock gates
------------------------

Release 1.2 changed no function, so no review round was held for it when it
was released. Its one RTL change put clock gates on the quality history and
on the tracker's pending entries in place of their load enables
(specification, section Clocks and crossings). What was run against it then,
with the bench held equal to its locked copy: all twelve runs in Verilator
and in the four-state simulator, equivalence of the stitched netlist with the
RTL, and in the whole sign-off of release 1.2 the sign-off's RTL comparison,
equivalence, gate-level runs, crossings, clocks and the scan shift through
all 13 chains. The round below reviewed it for release 1.3.

Fifth round: release 1.2's clock gates (release 1.3)
----------------------------------------------------

The round took the requirements, the specification and the RTL change of
release 1.2 alone, and worked cases at the new gates: a restart, a lock fall
or ``rst_n`` in the cycle of a table write or a window result, scan shift and
capture with the test enable, the first write after a reset, a gated
register read in the cycle of its write, and the gate cell itself. A
lock-step comparison of release 1.1's and 1.2's quality and tracker units on
random inputs with random resets (three Verilator runs of 400,000 cycles,
two four-state runs of 200,000 with the kit's gate cell) showed no mismatch
from a zero start. The fix of V1 then had a review of its own (the W rows),
which hunted failures across that change alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - In a two-state simulation from a random start in which the core
       reset synchronizer's output starts low, the core reset never falls.
       The quality history's gate is shut through the reset (its enable
       comes from reset registers), so its registers keep their start
       values: SRC_QUALITY0 to 3 read 0070, 00ed, 00ee and 0071 after a
       full reset (seed 7), where the interface gives 0. Release 1.1 loaded
       them on the free-running core clock, whose edges apply the reset.
       The tracker's entries keep theirs the same way, unseen at the ports.
       Silicon and the netlists reset the flops on the level.
     - serious
     - Release 1.3: both groups of gates are also open while the core reset
       is asserted, as the read side's and the ring's gates already were
       (15 gates by ECO on the layout of release 1.2)
     - run ``resets``, from a random start (seed 7), reads SRC_QUALITY0 to
       3, CONTROL, HYST and THRESHOLD right after the power-up reset; it
       fails on release 1.2's RTL (8 of seeds 1 to 20) and passes on release
       1.3's (seeds 1 to 40)
   * - V2
     - With ``test_mode`` high every gate is open, so in capture the gated
       registers load every cycle and the gates' enable pins are not
       observed. A stuck-at-0 on one of the eleven new enables would freeze
       a source's SRC_QUALITY or a pending entry in the chip, and scan
       cannot see it (a probe with one enable stuck: 111,668 cycles differ
       in function, none with the test enable high). The gates of the read
       side, the lanes, the tree and the ring have had the same property
       since release 1.0.
     - minor
     - Release 1.4: the gates' test enable is ``scan_en`` alone, so they
       are open for scan shift and follow their enables in a capture, and
       scan observes the enable pins. ``test_mode`` keeps its other use, the
       resets from ``test_rst_n``, which the chip needs in every test mode.
       The interface specification's test mode says so (section Test)
     - the scan shift simulation through all 13 chains and the sign-off's
       scan and crossing checks on the layout of release 1.4 (run record of
       release 1.4)
   * - W1
     - From a random start the ring domain can start out of reset: its
       synchronizer is cleared only on an edge, ``rst_n`` is low from time
       zero, and ``ring_clk`` is idle through the first reset. A random
       pending write then loads CONTROL, HYST or THRESHOLD once the core
       leaves reset (23 of 200 seeds; MODE 0 at seed 14, THRESHOLD 956 at
       seed 8). Release 1.1 has it too; silicon clears the ring domain on
       the level.
     - serious (simulation only)
     - In the bench, not the RTL: a run from a random start gives the ring
       one idle edge during the first reset, as the interface allows
     - run ``resets`` passes seeds 1 to 40 from a random start; it failed 5
       of 20 without the idle edge
   * - W2
     - After the power-up reset the run read only SRC_QUALITY, so a stray
       HYST or THRESHOLD went unseen in ten seeds.
     - minor
     - CONTROL, HYST and THRESHOLD are read there too
     - run ``resets``
   * - W3
     - The design's assertions were held off until four core edges after
       ``rst_n`` rose, longer than the reset needs.
     - minor
     - Held off only until the second core edge of the run
     - run ``resets``
   * - W4
     - The specification's paragraph on the gates left out the correlator's
       gates, which stay shut during reset, and the ring domain's idle clock.
     - minor
     - Stated in the specification, section Clocks and crossings
     - none (a statement)

No fault was found in the RTL change itself: the gated clocks cannot glitch
when the reset asserts in either phase, a reset shorter than a core cycle
still resets the groups, the edge at the reset's release loads only reset
values, and the new reset-to-enable path is timed like the read side's. A
lock-step comparison with release 1.1 from random starts with resets of any
length and phase showed no mismatch, and caught release 1.2.

Sixth round: the rejoin after an outage (release 1.4)
-----------------------------------------------------

The round took the change of release 1.4 alone (a new frame's origin at the
reference's bit 392, its first windows before the reference's bit 0, and
windows whose reference is not wholly written counting only short counts)
with the specification and the RTL, and hunted failures across it: a stop
of the new reference or of another source, a second restart, a reference
slip, a hand-over, a chip reset and a minimum lock pulse during the new
frame's first windows, a provisional source made the reference there,
acquisition at power-up, a dating that moves the schedule on, the 14-bit
comparisons of negative indices, the reference's quality before its bit
1024, and the clock gates' new test enable. Eight probe runs in Verilator
against the model, not committed, showed no output or register mismatch;
the findings are figures that the specification promised.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - An outage soon after a dating moved the schedule on (a late source
       had held it back): the next window lies far past ``n0 - E``, so
       ``phi`` is far above the 430 bits the specification stated. In a
       probe on ``late``'s first part (source 0 3,000 bits behind) the new
       frame started at ``n0`` = 35,020 with the next window at 36,864
       (``phi`` = 3,004), and a source restarting 60 bits after the new
       reference with its delay unchanged rejoined in 3,430 bits. Release
       1.3 placed the first window later still.
     - serious
     - open: the specification states ``phi`` for this case and the
       rejoin grows by it; placing the first window from the new reference
       instead of the old grid needs the output to skip to it
       (``signoff/pending``)
     - run ``late``, last part: restarts after such an outage (``phi``
       3,007 bits), held to 2,048 bits as listed misses
   * - X2
     - With the origin at bit 392 at power-up too, a station that locks
       more than about 374 bits after the first meets an unwritten lane at
       its centre candidate in window 0 and is acquired only after the
       whole candidate cycle (a probe: 700 bits late, joined at window 221,
       47,304 bits after its lock, where bit 1024 joins it at window 0).
     - serious
     - The first dating after a reset keeps bit 1024 (specification,
       section Dating a restart); only a new frame after an outage uses
       bit 392
     - every run's power-up matches release 1.3's cases again; run
       ``lockstep``, last part: stations locking 300 and 700 bits after the
       first, joined at the first windows (the generator stops if not)
   * - X3
     - The new reference stops before its frame's output has begun while
       another source searches: the hand-over joins at ``n0``, which needs
       the new reference's bit ``X + D - t + M``, so the first output comes
       later than ``G`` after the stop (probes: 544 bits against 417, and
       384 against 217). Release 1.3 took 632 bits more.
     - serious
     - The specification's bound ``G`` counts from a stop while the output
       runs; for a reference that stops before its frame's first output it
       now adds the rest of that output's start, ``X + M`` less the bits
       the reference wrote (section No tracked source left)
     - run ``search``, last part: the new reference stops about 110 bits
       after its lock with a source of equal delay searching, the gap held
       to that bound
   * - X4
     - The clock gates' new test enable disagreed with the interface
       specification and the integration notes, which still opened the
       gates with ``test_mode``.
     - serious (documents)
     - Both documents, the constraints' comments and review case V2 now
       say that ``scan_en`` alone opens the gates
     - the scan shift simulation and the sign-off's scan checks (run
       record of release 1.4); no capture simulation
   * - X5
     - The new rejoin figure after an outage left out the word and the
       synchronizers: a probe exceeded it by 8 bits.
     - minor
     - The figure adds 16 bits for them
     - none (a statement)
   * - X6
     - "A false short peak is undone at most ``n1 + 1387``" does not hold
       for a source whose first bit comes before the new reference's, since
       its confirming window waits for the reference's first bit (a probe:
       ``n1 + 1,701``); the time combined with a wrong offset stays under
       980 bits.
     - minor
     - The specification says so
     - none (a statement)
   * - X7
     - A new reference has no quality before its bit 1024, so for its
       first 632 output bits it weighs 1 in a sum, and the first confirmed
       source with a complete block takes the reference from it whatever
       its own quality.
     - minor
     - The specification says so (section Restart and rejoin, Quality
       after a rejoin)
     - none (a statement)
   * - X8
     - No committed run gives a short count to a wholly written lane
       because the reference alone is not wholly written; only the model
       test does.
     - minor
     - A part of run ``search`` in which a source's tries miss as short
       counts on wholly written lanes while the reference is not (it also
       answers mutant 26 of release 1.4's draw)
     - run ``search``, last part, and the model test

The round found no disagreement of design and model. By reading and by the
probes, these were harmless: a minimum lock pulse on the new reference in
its first windows, a provisional source made the reference there, trailing
sources with moved delays meeting the partial windows, a reference slip
there (only the reference is a confirmed tracked source then), a chip reset,
the comparisons of negative indices (the reference's first bit never lies
below -768 after a resume), a dating that moves the schedule right after an
origin (it does not fire), the short count's error rates (unchanged, at
most four short counts a restart), and the window barrier at a new frame's
start.

Seventh round: the rejoin count (release 1.5)
---------------------------------------------

The round took the change of release 1.5 alone, the rejoin count, in the
specification (sections Rejoin count and Restart and rejoin), in the RTL
(the count unit, its joins in the search unit and the tracker, the third
reader at each buffer) and in the model with its three tests of the count.
We worked cases through all three: stops of the source and of the reference
during a count, a second restart, reference slips, a hand-over, a chip
reset, minimum lock pulses, two and three restarts at once, false peaks,
read contention, the join slot, a join whose index lies before the source's
first bit, the full search, the gap bound, the 14-bit comparisons and the
count's clock gate. Eight probe cases were made from scratch scenarios with
the model and run on the RTL in Verilator, none of them committed:

- P1: the cleanest source leads the latest ones by 1,300 bits and stays
  the reference, and a source restarts 800, 1,500 and 1,600 bits ahead with
  its delay unchanged.
- P2: a source level with the latest ones restarts after the acquisition
  of a leader 1,300 bits ahead, which then restarts when the reference has
  written about 7,400 bits.
- P3: a source 300 bits ahead restarts when the reference of the power-up
  has written about 7,950 bits.
- P4: two leaders, 1,690 and 1,600 bits ahead, restart 13 bits apart.
- P5: the reference loses a bit 150 bits after the lock of a source 600
  bits ahead, while the count waits for its bits.
- P6: a minimum lock pulse of a source during its count, then one of the
  reference inside a window that has an acquiring lane.
- P7: three sources restart at once with their delays unchanged.
- P8: a minimum lock pulse of the reference during a count, then the stop
  of the last tracked source during a count.

Each took 6 to 270 seconds to generate and a few seconds to run. We also
ran the twelve runs on the committed cases and on cases made again with the
model of release 1.5, and the reset simulation of the RTL, which passes. The
scan shift through the count's registers was not run, since it needs the
layout's netlist. By reading, its gate opens with ``scan_en`` and every try
clears its counters before the first step.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - A try whose peak is found is given up when the next output index
       lies before the source's first bit, and the next tries miss, so the
       source waits for the windows. The output lies that far back when the
       count's reference leads the latest combined source by more than about
       230 bits, or when it is held at the window barrier behind a schedule
       that lags after a full search. In P1 a source 800 bits ahead found
       its peak (249 of 256) with ``n`` 555 indices before its first bit
       and rejoined by a window in 1,489 bits, and one 1,600 bits ahead
       rejoined in 2,251 bits, over the 2,048 allowed. The specification
       gives about ``L + 335 .. 361`` (1,135 to 1,161 and 1,935 to 1,961
       bits). In P2 a source level with the latest ones lost its peak (248)
       548 indices short and rejoined in 722 bits. Design and model agree.
     - serious
     - fixed in release 1.5: a found join waits until the output reaches
       the source's first bit (specification, section Rejoin count)
     - run ``spread``, part Y1: the reference 1,300 bits ahead of the
       latest source, restarts 1,600 and 800 bits ahead held (1,714 and 915
       bits); on the RTL before the fix, 44 reads differ
   * - Y2
     - The count takes ``a`` from the signed 14-bit difference of
       ``LAGS/2 - c`` and ``-o(r)``, and its start test compares each
       stream's last bit with the write count the same way. While the
       reference has written fewer than 8,192 bits, its bit at the source's
       first bit lies up to the spread beyond its write count, and from bit
       8,192 on the difference reads as negative. The count then takes the
       reference's bit 0 as the later one and reads the source from bit
       16,384 less that index. In P3 the start test wrapped as well, and the
       three tries ran at once on unwritten words of the source's buffer
       (peaks of 126), where the model joins the source by the count at
       index 7,305 to 7,467. The output differed at index 7,645. In P2's
       second restart the count waited 101 us for source bits beyond 7,900,
       holding every other due source, until a window joined the source.
       The specification states the 14-bit rule, and the model compares
       whole integers.
     - serious
     - fixed in release 1.5: the reference's bit at the source's first is
       judged by its distance to the reference's write count (section
       Rejoin count); the start test follows, since ``a`` is then right
     - run ``lockstep``, part Y2: a restart 300 bits ahead with 7,952
       reference bits written, held (636 bits), SRC_STATE2 and STATUS read
       after the join; on the RTL before the fix, 9 reads and an output
       differ
   * - Y3
     - The count serves the lowest-index due source and waits for its data,
       so a source whose data are written waits behind one that still waits
       for the reference. In P4 source 1 locked 13 bits after source 0 and
       needs 90 fewer reference bits, yet its try started only when source 0
       joined, at 1,410.6 us. Source 1 rejoined in 2,090 bits (source 0 in
       2,035), where the specification gives about 1,935 to 1,961 bits. Two
       leaders beyond about 1,400 bits that restart within about 40 bits of
       each other can miss the limit.
     - serious
     - fixed in release 1.5: due sources are taken in turn, and a first
       try that waits for its data gives way to the next due source
       (section Rejoin count)
     - run ``spread``, part Y3: leaders 1,690 and 1,600 bits ahead restart
       12.8 bits apart, both held (1,939 and 2,040 bits); on the RTL before
       the fix, 9 reads differ
   * - Y4
     - A window whose reference's lock falls and rises again while it runs
       is not discarded by the design, as the specification and the model
       discard it. In P6 the reference's minimum pulse (383.48 to 383.59
       us) fell inside window 26 (380.10 to 389.42 us). The design moved an
       acquiring source on to its next candidate where the model kept it, so
       every later window waited for other data (window 37 started at
       491.84 us against the model's 488.93 to 489.59), and the output
       differed at indices 8,836 to 8,839, where another source leaves. The
       rule is older than the count. The twelve runs do not show it, since
       no reference restarts inside a window whose result matters there.
     - serious
     - fixed in release 1.5: a flag set by the reference's rise while the
       window runs makes its result change nothing
     - run ``lockstep``, part Y4: the reference's minimum pulse inside a
       window with an acquiring lane; on the RTL before the fix the source
       joined a window early and 36 outputs differ
   * - Y5
     - The committed cases come from the model of release 1.4. On the RTL
       of release 1.5, ten of the twelve runs fail on them (``fade`` and
       ``late`` pass). With the model of release 1.5 the generator makes
       ``workload``, ``fade``, ``lead``, ``spread``, ``lockstep``,
       ``slips``, ``resets`` and ``search`` again, and all eight pass, but
       it stops in ``rate1m``, ``ring`` and ``select``. Their parts for
       review cases T1 (a stop inside the source's own short count), U1 (the
       last combined source stopping while a join is pending) and T5 (a
       short count one bit off) look for a window's short count or join,
       which the count now takes first, so those parts and every part after
       them are lost. ``late`` was not made again within 20 minutes, and we
       stopped it.
     - serious
     - fixed in release 1.5: every case made again; the parts that test
       the windows after a restart run with CONTROL.COUNT at 0 (``ring``'s
       last five parts, ``select``'s part for T5) or with the restart's
       first 340 bits inverted, so that the count's tries miss
       (``rate1m``'s parts for T1 and the lock pulse before a join)
     - ``make check-cases`` and the bench on the new cases (run record
       Release 1.5)
   * - Y6
     - The count keeps ``o(r)`` from the cycle in which it takes the
       source while it waits for the reference's bits. A reference slip
       found after that joins the source one bit off until its confirming
       window. In P5 the source was combined one bit off for 1,115 indices,
       328 of them from its bit 1024 at full weight, as for a short count
       (T5). The specification describes the other case, a slip already in
       ``o(r)`` but pending in the output path, and says the confirming
       window corrects the join. By reading, the join offset is then right,
       and it is the reference that the output reads one bit off up to the
       effect index, as it does without the count.
     - minor
     - as T5, no fix: the specification now says which case leaves which
       source one bit off (section Rejoin count)
     - none: P5, in which design and model agree
   * - Y7
     - The move-on test at a dating takes the reference's data as the
       schedule's. The schedule follows the latest combined source, so with
       the reference leading it by more than about 170 bits (more for a
       restart behind the reference) the test fires at restarts in normal
       operation. In P1 it moved 3 to 6 windows on, with no lane, at each
       of the four restarts, so a slip in their stretch is found a few
       windows later. The rule is older than the count.
     - minor
     - no fix: the specification states it (section Dating a restart)
     - none: P1
   * - Y8
     - In the core cycle after a source's synchronized lock rises,
       SRC_STATE reads 0x0010 (lock, STOPPED), which the model does not
       allow (0x0000 or 0x0011). A read in P7 met it at 211.704 us. It is
       older than the count.
     - minor
     - fixed in release 1.5: the model allows that cycle
     - none: P7
   * - Y9
     - A source whose lock pulses again before it has rejoined was in
       SEARCH when it stopped, so it dates into ACQUIRE, although its lead
       is as good as before. Its first candidate, its own delay, meets a
       lane that is not yet written and is used up (sixth round, X2), so it
       is found only when the candidates come round again, up to about 221
       windows later. In P6 the source's minimum pulse 300 bits after its
       restart, while its count waited, left it unjoined 2,634 bits later,
       when the next part restarted it. The count shortens the stretch in
       which a second pulse does this from about ``L + 600`` bits to about
       ``L + 350``, but the rule is older than the count.
     - serious
     - fixed in release 1.5: a source that stops in SEARCH dates into
       SEARCH again, and one that stops in FILLING keeps what its stop
       before decided (section Dating a restart)
     - run ``lockstep``, part Y9: a second minimum pulse 300 bits after a
       restart, held from the second rise (369 bits); on the RTL before the
       fix SRC_STATE2 reads ACQUIRE and 11 outputs differ

Besides these, the probes and the reading found the following harmless.
A stop of the source or of the reference gives the count up in that cycle
(P6 and P8), and once a window has chosen a new reference the count starts
again from the first try, the restarted reference first when it is the
lower index (P8, where a window then joined the other source at 564 bits).
The stop of the last tracked source during a count hands over as before
(P8: joined 151 bits after its lock, gap 6 bits against 217). A chip reset
clears the count, and the join slot waits at most
a few cycles, since no window starts, ends or settles and no dating runs in
it. The count reads only in cycles that the output path and the windows
leave free, so it holds neither, and the join holds the output for two
cycles and sets a waiting window up again. A join and a window's result never
meet in one cycle, and a window that started before the join changes
nothing for the source. Three restarts at once rejoined in 374, 436 and 506
bits (P7). A stream that repeats within the lag range misleads the count as
it does a short count: in run ``lead`` the count joined source 0 16 bits
off at index 23,837, and window 123 made it leave at 24,776. A false peak
stays combined until the confirming window, about 1,100 indices, and a
provisional source made the reference stays unchecked (T14). The count
leaves the full search and its bound alone, since it ends when its source
goes to ACQUIRE. After an outage, while the new reference is the only
combined source, the join index never lies before the source's first bit,
for sources ahead of the reference or behind it.

Eighth round: select mode and the provisional flag (release 1.8)
----------------------------------------------------------------

The round took the change of release 1.8 alone, the fix of T5, in the
specification (sections Output, Pacing, Combining and Restart and rejoin)
and in the RTL diff (the search unit's marks, the tracker's pending marks
and flags, the combiner's candidates), against the cases of the change: the
only confirmed source stopping or leaving while a provisional one is
combined, a confirmation while another source is selected, a ring write of
MODE mid-stream, a provisional source's own stop while it is the best, the
core reset in the cycle after the flag would clear, the one-bit case, a
false short peak, the stretch from a window's result to its effect index,
the early apply of pending changes, hand-over, new-frame and rejoin-count
joins, a discarded window, a stop in the cycle of an entry's write or
apply, the claim that no flag changes in a send's cycle, and the earlier
rounds. It read the change at the commit before the model and the cases had
been made again, and ran four bench runs on a scratch copy. It found two
serious findings and five minor ones, below. By its reading the RTL
does what the specification gives for every case of the list, the early
apply apart (Z2), no flag changes in a send's cycle, and stage 1 of the
combiner reads the choice of the bit before, since bits come at least two
cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - The change leaves the model and the cases at release 1.7's select
       rule, so run ``select`` expects source 2 at indices 3,038 to 3,271,
       where the RTL keeps source 0, and fails with 234 mismatches; the
       sign-off's coverage and mutant checks need the bench to pass. No run
       shows the cases of the change.
     - serious
     - fixed in release 1.8: the model takes the candidates and the
       confirmation at the effect index, and run ``select`` has parts for
       the false short peak, a confirmation under hysteresis, MODE writes,
       a stop, the core reset and the last confirmed source's stop
     - run ``select`` (820 mismatches on release 1.7's RTL, 0 on release
       1.8's)
   * - Z2
     - The specification said that a confirmation pending when every
       combined source has left is applied at once with the other pending
       changes. The tracker applies entries at once only while no source is
       combined, so it stops at the first join, and a confirmation always
       comes after its source's join. After an outage, with sources 1 and 2
       joined on short counts in one window and 2 confirmed by the next, a
       stop of the reference would join both at once; by that sentence
       source 2 is confirmed from ``n``, in the RTL only from the next
       window's effect index.
     - serious
     - fixed in release 1.8: the specification says that the changes up to
       the first join apply at once and the later ones at their own effect
       indices (sections Pacing and Output), and the model no longer moves
       a known confirmation to the early join
     - none: reading of the tracker; the cases made again with the
       corrected model are unchanged
   * - Z3
     - The specification's section Spare cells still plans T5 as the next
       fix, about 16 registers over the scratch change. The change adds 38
       registers and the nine groups at the tracker, combiner and search
       unit hold 27 spare flops.
     - minor
     - fixed in release 1.8: section Spare cells gives the fix's size, and
       the fix is an ECO on the base layers (run record Release 1.8)
     - run record Release 1.8, section Spare cells
   * - Z4
     - "Confirming window" named the first wholly written window in one
       section and only a window that confirms in another.
     - minor
     - fixed in release 1.8: section Output names it once
     - none: reading
   * - Z5
     - The specification said that a provisional source's full weight
       matters only in a sum, but with no confirmed source combined its
       quality still decides the choice in select mode.
     - minor
     - fixed in release 1.8 (section Quality after a rejoin)
     - run ``select``, segment 2: the rejoin count's join of source 1 is
       sent alone after source 2 stops
   * - Z6
     - A false provisional source made the reference (T14) counts as
       confirmed from that window's effect index, so a true source that
       rejoins after it is provisional beside it, is never selected, and is
       checked against the false reference.
     - minor
     - no fix, as T14: the specification says so (section Short count
       threshold)
     - none
   * - Z7
     - A reference whose lock falls during its window and rises again in
       the cycle in which the window's entry is written keeps that entry's
       mark, a confirmation of a source that is not combined.
     - minor
     - no fix: its next join sets its flag again, so no output changes;
       the specification says so (section Events in one core cycle)
     - none: reading
