Release 1.4: rejoin closure
===========================

Release 1.3 met every figure but two of the requirement's rejoin cases, and
the specification listed both as open (section Restart and rejoin). A
source that restarts shortly after an outage of every source waited for the
new frame's first window, which needed the new reference's bit 2,047, and a
source leading the latest combined source by more than about 1,340 bits
(960 with a moved delay) rejoined later than 2,048 bits. Release 1.4 first
adds runs that hold both cases to the requirement and fail on release 1.3,
then changes the specification, the model and the RTL.

Changes to the bench
--------------------

Against release 1.3 (commit 0d06f93), every check of the bench stays and
the runs stay twelve. What was added and changed, by file:

=========================  ====================================================
file                       change
=========================  ====================================================
model/gen_cases.py         ``search``: the stops of its new-frame part moved
                           into a function that two new parts share;
                           parts *outage, close* and *outage, spread* added.
                           ``lead``: part *leader band* added
model/bss_model.py         the guard against a runaway output count in one
                           segment raised from 60,000 to 150,000 indices, since
                           ``lead`` now runs 90,000 outputs without a reset
tests/cases/*              ``search`` and ``lead`` made again; the other ten
                           runs' cases are byte for byte as before
=========================  ====================================================

Parts added, each after the run's earlier parts, which stand as they were.
Every restart in them is held to 2,048 bits, and each rejoin is printed on
the bench's ``JOIN`` line and enters the run's ``FIGURE rejoin_bits``:

==============  ========================================================
part            stimulus
==============  ========================================================
outage, close   after ``rst_n``, source 1 is the reference with source 0
                at its delay, source 2 is acquired 200 bits ahead and
                source 3 200 bits behind; all four stop, as in the
                new-frame part. Source 2 restarts first and dates as the
                reference of a new frame. Sources 0, 3 and 1 follow at
                random gaps of 100 to 300 bits and random clock phases:
                source 0 with its delay unchanged, source 3 with its
                delay 25 bits longer and source 1 with its delay 25 bits
                shorter (the seed gave 257, 470 and 578 bits after source
                2's lock)
outage, spread  the same with gaps of 100 to 1,000 bits (764, 1,241 and
                1,364 bits)
leader band     at the end of ``lead``, source 3 restarts 1,450 bits
                ahead of sources 0 and 1 with its delay unchanged, then
                1,400 and 1,100 bits ahead with its delay moved 25 bits,
                and source 2 restarts 1,650 bits ahead with its delay
                unchanged. Each lead is first set by a restart with a
                larger move that the full search finds, which is not held
==============  ========================================================

On release 1.3's RTL (``make bench`` on the cases above, before any change
of the specification, the model or the RTL):

==============  ======  =================  ==========================
part            source  restart            rejoin on release 1.3
==============  ======  =================  ==========================
outage, close   0       257 bits after 2   2,545 bits, missed
outage, close   3       470 bits, +25      2,772 bits, missed
outage, close   1       578 bits, -25      2,403 bits, missed
outage, spread  0       764 bits after 2   2,036 bits
outage, spread  3       1,241 bits, +25    2,012 bits
outage, spread  1       1,364 bits, -25    1,615 bits
leader band     3       1,450 ahead        1,966 bits
leader band     3       1,400 ahead, +25   2,105 bits, missed
leader band     3       1,100 ahead, +25   1,857 bits
leader band     2       1,650 ahead        2,182 bits, missed
==============  ======  =================  ==========================

``search`` and ``lead`` fail there, each on its own rows, and both are
listed in the sign-off's pending rows until the design meets them. In
*outage, close* all three join at windows 0, 1 and 2 of the new frame
(indices 1,325, 1,517 and 1,709 of the segment), which need the new
reference's bits 2,047 and later. The leader band's rejoins follow ``L +
513`` to ``704`` bits and one or two windows more for a moved delay, so two
of its four restarts pass where the window grid happens to fall.
