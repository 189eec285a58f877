bangkok-bss specification
=========================

bangkok-bss is the best-source selector of a four-station telemetry range
processor. Four ground stations receive the same telemetry stream over
different paths. Each station's bit synchronizer delivers soft bits on its own
clock. We write each station's bits into a delay buffer, find the relative
delays by correlating hard bits, read the buffers at matching positions and
send one combined stream to the frame synchronizer, at up to 19.2 Mb/s, or
21.12 Mb/s in the 126.72 MHz grade (section Speed grades).

The block is implemented flat as the module ``bangkok_bss`` in IHP SG13G2. The
ports, the register ring and the reset behaviour seen from outside are given
in the interface specification (doc/interface.rst). This document gives the
function bit for bit, the units, the clocking, the floorplan and the budgets.

Parameters and constants
------------------------

======================  ==========  ===========================================
name                    value       meaning
======================  ==========  ===========================================
``LAGS``                36          lags per correlator pair (32 to 96, even)
W                       1024        bits in one correlation window
P                       192         window spacing, in output bits
M                       100         pacing margin, LAGS + 64 bits
E                       1160        window effect distance, W + 2 LAGS + 64
S                       256         bits of a short count, W / 4
U                       176         short count threshold (11/16 of S)
B                       8192        buffer depth, in bits (1,024 words of 8)
spread                  3968        largest supported delay between two sources
T                       640         default peak threshold (register THRESHOLD)
X                       392         new reference's bit at its first output,
                                    E - (W - S)
H                       16          default quality hysteresis (register HYST)
======================  ==========  ===========================================

Stream positions
----------------

Every soft bit is 4 bits wide: bit 3 is the hard decision and bits 2:0 are the
magnitude of the LLR. We give each source ``i`` a write count ``w(i)``: the
number of soft bits it has accepted since its domain last left reset. Its
first accepted bit has index 0. Counts, offsets and output indices are kept
modulo 2^14 (16,384), and every comparison below is made on the signed 14-bit
difference, except the rejoin count's depth test (section Rejoin count).

The combined stream has its own output index ``n``. Each source has an offset
``o(i)``: output bit ``n`` uses bit ``n + o(i)`` of source ``i``. The offsets
are the only link between the sources. A slip of a station's synchronizer
(a lost or doubled bit) changes that source's offset by one.

Only whole words of 8 bits reach the core. The core's view of ``w(i)`` is
``8 * words(i)``, taken from the synchronized Gray word pointer, so it trails
the true count by up to 7 bits plus the synchronizer delay.

Source states
-------------

The core keeps one state per source.

==========  =================================================================
state       meaning
==========  =================================================================
STOPPED     synchronized lock is low; the source is not combined
FILLING     lock is high; waiting for the first word to date the restart
SEARCH      restarted after tracking; tried at its expected offset and both
            neighbouring lag windows, by the windows and by the rejoin count
ACQUIRE     full search over the supported spread
TRACKED     offset known; combined from its join index on. A source that
            joined on a short count or the rejoin count is provisional until
            its confirming window
==========  =================================================================

A source leaves STOPPED when its synchronized lock rises, and enters STOPPED
from any state when it falls. Its write count then restarts at zero.

Dating a restart
~~~~~~~~~~~~~~~~

In FILLING, from the first core cycle at which ``words(i) >= 1``, the core
dates the restart, computing an expected offset ``e(i)``:

- With no source that has lock in TRACKED, SEARCH or ACQUIRE, source ``i``
  becomes the reference and is TRACKED at once. Its offset is set so that the
  next output index ``n0`` uses its bit ``X = 392``: ``o(i) = X - n0``. Its
  join index is ``n0``. The first such dating after a reset uses bit 1024
  instead (``o(i) = 1024 - n0``, with ``n0`` 0), since the stations lock
  together there and one that locks up to about 1,000 bits after the first
  still finds its lane written in the first windows. The output index starts a new
  frame, but a lead is a difference of path delays and holds in any frame,
  so every lead is taken over the new reference (see Leads). Of sources that
  could date so in one core cycle, the lowest index becomes the reference,
  and the others date against it once it has settled, four cycles later.
  ``X`` is the effect index of the window whose last ``S`` bits are the
  reference's first ones (``E - (W - S)``), so a new frame's windows can
  count the reference's first bits against the sources that restart after
  it (see Correlation windows and Restart and rejoin).
- With no TRACKED source with lock but one in SEARCH or ACQUIRE, the dating
  waits until that source has been made the reference (see No tracked source
  left).
- Otherwise ``e(i) = w(i) - B - L(i)``, with ``w(i) = 8 * words(i)`` as the
  core sees it in the cycle of the dating, ``B`` the base of the leads and
  ``L(i)`` the lead of source ``i`` (see Leads). The source goes to SEARCH if
  it was TRACKED or SEARCH when it last stopped, else to ACQUIRE; a stop
  in FILLING, before the dating, keeps what the stop before decided, so a
  second lock pulse during a restart's search leaves it searched around its
  lead (design review, seventh round, Y9). A source bound for ACQUIRE is
  dated with ``L(d)`` in place of its own lead, so its head lies at the
  head of ``d``, the tracked source that the base is taken from (see
  ACQUIRE).

Leads
~~~~~

The head of source ``i``, ``h(i) = w(i) - o(i)``, is the output index of its
newest bit. For a source in SEARCH or ACQUIRE the head is taken at its
expected offset, ``w(i) - e(i)``. The leads are kept against the base ``B``,
the head of the reference: ``B = h(d) - L(d)`` with ``d`` the reference if it
is TRACKED with lock, else the TRACKED source with lock of lowest index. The
reference's own lead is 0, so while it has lock ``B`` is its head, and after
it stops the base follows another tracked source through that source's lead,
frozen since the stop. A join or slip that moves ``d``'s head moves every
other lead with it, so datings keep the frame.

The lead of each source with lock in TRACKED, SEARCH or ACQUIRE, other than
``d``, is ``L(i) = h(i) - B``, taken in each core cycle in which ``B`` shows
a new word of ``d``. When the source stops, its lead keeps the last value
taken. A source that was never TRACKED, SEARCH or ACQUIRE has lead 0.

Whenever the reference changes, at the start of a window that chooses a new
one, when a source is made the reference with no tracked source left, or
when a dating makes a source the reference of a new frame, every lead is
taken over the new reference ``r'``: ``L(i) := L(i) - L(r')`` for every
source, ``r'`` included. A stopped source's lead therefore stays
the lead over whichever source is the reference when it restarts. For
example, source 2 stops with a lead of 40 bits over reference 0; source 1,
200 bits ahead of source 0, then becomes the reference, and source 2's lead
becomes -160 bits, its lead over source 1. Without this a restarted source
would be dated 200 bits off, beyond its neighbouring tries, and fall to the
full search.

Heads change with slips, new offsets and datings. A window's change or a
join moves the leads of the sources with lock at once. A lead is taken
afresh from the heads only when ``d`` shows a new word (every 8 bits) and
the heads have settled, which takes four core cycles after any new offset,
expected offset or reference: a dating, a join of either kind, a hand-over,
a new frame, or a window's start or effect. A new word of ``d`` within those
cycles takes no lead, so the source keeps the one taken at the word before.
A source that stops therefore keeps a lead up to two words old, and one
that stops within four cycles of a window's effect on the search side has
its lead from before it. Neither moves the lead by more than the slips and
joins of those few cycles. In particular a dating never gives its own
source a lead taken from its head before the dating, at its offset of the
last episode.

Every head that the core sees trails the true one by a part of a word. A
lead taken when the base shows a new word carries the part-word of the
source alone, since the base's cancels, and so does the lead of the new
reference in a change of reference. Because both pointers are dated to a
word and pass different synchronizers, ``e(i)`` then lies within 16 bits of
the true offset when the path delay is unchanged, whichever sources served
as reference in between. The exception is a lead taken while the reference
is stopped and no window has chosen another: the base then follows ``d``
through a lead of its own, which adds up to 8 bits for the sources that
stop in that stretch (about one window).

The window schedule can lag far behind the data after it has waited for a
late source, and it catches up only about 10 bits a window. So a dating that
finds the next window not yet started with ``N(k) < n1 - 1408``, where
``n1 = -e(i)`` is the output index of the new first bit, less the source's
lead ``L(i)`` where that is positive, moves the schedule on: the windows up to the first ``k`` with ``N(k) >= n1 - 1216`` (that is
``n1 - W - P``) take their turn with no lane and change nothing. In normal
operation the next window lies 1,040 to 1,240 bits behind the newest data, so
the test never fires there; it fires after a late source has held the
schedule back by more than about 170 bits. A leading source's first bit lies
ahead of the reference's data by its lead, which says nothing about the
schedule, so its lead is left out of the test. The test takes the
reference's data as the schedule's, but the schedule follows the latest
combined source, so while the reference leads the latest combined source by
more than about 170 bits the test fires at restarts in normal operation too,
moving a few windows on with no lane; a slip in their stretch is then found
a few windows later (design review, seventh round, Y7).

Correlation windows
-------------------

Window ``k`` covers output indices ``N(k) .. N(k) + 1023`` with
``N(k) = k * P``. Windows run in order of ``k``, one at a time, and none is
skipped (a window moved on by a dating, see Dating a restart, takes its turn
with no lane). Window numbers continue across restarts. When an origin is set
(see Dating a restart), the schedule resumes at the first ``k`` with
``N(k) + E >= n0``, if the next window lies before it. The new frame's first
windows therefore read the reference's first bits, and up to four of them
begin before its bit 0.

The correlator works with what every earlier window found: a window sees the
offsets, states and tries that all finished windows left, at once. The output
sees the same changes only from each window's effect index, so the output
path keeps the changes of up to seven windows pending (E / P is 6.04).

The reference ``r(k)`` is fixed for the whole window. Each of the three lanes
holds one other source ``s`` and a centre ``c``. Counter ``j`` of the lane
(0 to ``LAGS - 1``) counts, over ``t = 0 .. 1023``, the places where the hard
bit of reference bit ``N(k) + t + o(r)`` equals the hard bit of source bit
``N(k) + t + c - LAGS/2 + j``. A source bit with a negative index (written
before the source's last restart) reads as hard bit 0, and so does a
reference bit with a negative index. An index counts as
negative while the source has written fewer than 8,192 bits since its restart
and bit 13 of the index is set; the same test decides ``N(k) + f >= 0`` and
``N(k) + c - LAGS/2 >= 0`` below.

The lane's peak is the largest count; of equal counts the smallest ``j``
wins. The peak is found when its count is at least THRESHOLD. The offset that
it gives is ``f = c - LAGS/2 + j``.

Lanes are given, in source order, to the sources other than ``r(k)`` that are
in SEARCH, ACQUIRE or TRACKED at the start of the window. A lane with no
source is idle.

A window is wholly written when neither its reference's first bit
``N(k) + o(r)`` nor its lane's ``N(k) + c - LAGS/2`` is negative. A window
whose reference is not wholly written (one of the first windows of a new
frame) takes part only through short counts: a lane in SEARCH whose last
``S`` bits are written on both sides (``N(k) + W - S + o(r) >= 0`` and
``N(k) + W - S + c - LAGS/2 >= 0``) takes a short count (see Effect of a
window), and every other lane changes nothing. A lane in SEARCH then repeats
its try, one in ACQUIRE keeps its candidate, and one in TRACKED takes no part
in the slip decision.

Choice of reference
~~~~~~~~~~~~~~~~~~~

At the start of window ``k`` the reference is chosen among the TRACKED
sources whose synchronized lock is high. Each has the quality ``q(i, N(k))``
(see Quality). The best is a source that is not provisional ahead of one that
is, then the highest quality, lowest index first. The reference stays
``r(k-1)`` unless ``r(k-1)`` is not such a source, or the best has a quality
of at least ``q(r(k-1), N(k)) + HYST``. A provisional source chosen as the
reference is no longer provisional, since no window can then check it.

A window needs a reference. With no TRACKED source with lock, windows
wait until a source is made the reference, by a dating or as the next
section says.

A window's reference, lanes and THRESHOLD are fixed in the cycle in which it
starts. Until then every change of lock, dating or hand-over sets the window
up again from its choice of reference, so a source that stops while the
window waits for its data drops out of it. A window that waits for data
counts as between windows.

No tracked source left
~~~~~~~~~~~~~~~~~~~~~~

When the last TRACKED source stops, a source that has lock may still be in
SEARCH or ACQUIRE. It would never be found, since windows need a reference,
so it is made the reference instead. The window under way, if any, first
finishes and takes effect as usual, and may join the source in the normal
way. Then, at the first core cycle between windows (before the next window
chooses its reference) with no TRACKED source with lock, the source chosen
is the lowest-index source with lock in SEARCH, or else the lowest-index one
in ACQUIRE:

- It becomes TRACKED (not provisional) and the reference, with its expected
  offset, ``o(i) = e(i)``, the centre of its tries whichever try is under
  way. The leads are taken over it (see Leads).
- Its join index is ``nj = n``, the next output index not yet sent, unless
  its bit ``n + e(i)`` is negative (written before its restart, as section
  Correlation windows defines it), in which case ``nj = -e(i)``, its first
  bit, and the indices from ``n`` to ``nj - 1`` are skipped. A change
  pending in the output path whose effect index lies among the skipped
  indices takes effect at ``nj``, in window order and before bit ``nj`` is
  sent. Those for a source that has no lock by then are dropped. A source that
  has written 8,192 bits or more has no negative index, so it always joins
  at ``n``. Any change still pending for the source in the
  output path (a leave found by an earlier window, for example) is dropped,
  and from ``nj`` on the output reads it with offset ``e(i)``.
- The window schedule resumes at the first window ``k`` with
  ``N(k) >= nj``.
- The join counts in SRC_EVENTS at index ``nj``, and SRC_STATE reads
  TRACKED from that cycle.

The output index keeps its frame: bit ``n`` of the output still stands for
the same transmitted bit as before the stop, to within the dating error of
the new reference (16 bits for an unchanged delay). Up to that many bits may
therefore be repeated or left out where the output resumes. ``out_valid``
stays low in between, and ``out_src`` gives the new reference from the first
bit after the gap.

The gap, from the stop of the last tracked source ``x`` at its pin to the
first output bit after it, is at most

  ``G = (LAGS + 1,124) / c + 24 + D + T`` bits,

with ``c`` the core cycles per bit (6 at 19.2 Mb/s). The first term is the
rest of the window under way and the hand-over, and 24 bits cover the dating
error and a word. ``D = max(0, L(x) - L(i))`` is the number of bits by which
the new reference ``i`` trails ``x`` by their leads, and ``T`` the number of
bits by which its data trail the position that its leads give them: its lag
behind the reference at its dating if it was never tracked, else the
increase of its delay since its lead was taken. At 19.2 Mb/s with
``D = T = 0``, ``G = 217`` bits.

The bound takes the output as running when ``x`` stops. A new frame's
reference that stops before its frame's first output index has been sent
(within about ``X + M`` bits of its lock) leaves the output waiting for that
index, so the first output after its stop comes within ``G + X + M - w``
bits, ``w`` being the bits it had accepted when its lock fell.

A source in FILLING is not made the reference while another is in SEARCH or
ACQUIRE: it waits for that hand-over and is then dated against the new
reference. With no source in SEARCH or ACQUIRE, the first source to date
becomes the reference of a new frame as before.

When a window may start
~~~~~~~~~~~~~~~~~~~~~~~

Window ``k`` starts once window ``k - 1`` has finished and:

- the reference has written bit ``N(k) + 1023 + o(r)``, and
- every lane has written the last bit it reads,
  ``N(k) + 1023 + c + LAGS/2 - 1``.

A window with no lane still takes its turn, so the schedule and the effect
indices below stay in step. A lane in ACQUIRE whose candidate lies on the
late side can hold the window up to the spread, and the output then stalls
by as much. That is the stall the output takes anyway when a lagging source
joins, and acquisition is rare (first lock, or a delay that moved beyond the
neighbouring tries).

Reads within the buffer
~~~~~~~~~~~~~~~~~~~~~~~

A buffer holds its source's last 8,192 bits. Every stream that a window
starts begins at most ``R = 8,128`` bits behind its source's write count as
the core sees it. The 64 bits left cover the words written but not yet
counted and the wait of the stream's first read at the port. Three rules
keep it so for any delays within the spread and any order of lock falls and
restarts. Without them a full search that holds the schedule back with its
late candidates and then finds its source far on the early side reads that
source, or one leading it, up to ``W + LAGS/2`` plus twice the spread behind
its writes.

Reach. At a window's set-up, a lane in SEARCH or ACQUIRE whose candidate
head ``w(s) - c`` lies more than ``A = spread + LAGS/2 + 16`` bits (4,002 at
LAGS 36) from the head of any TRACKED source with lock cannot hold the
source's delay, since the spread is the largest delay between two sources,
``LAGS/2`` the half width of a lane and 16 bits the part-words of two heads.
The lane takes no part in the window and its candidate counts as tried: a
try in SEARCH is marked as missed (the third sends the source to ACQUIRE)
and a lane in ACQUIRE moves on to its next candidate. A window discarded
for its reference's return (see Leaving) leaves the candidate as it was. So
no window waits for a candidate more than ``A`` behind a tracked source's
data, and one that does starts with its reference and tracked lanes at
most ``A + 1,041`` bits behind their writes.

Catch-up. While the next window lies more than ``C = R - A - LAGS/2 - P``
bits (3,916 at LAGS 36, 3,856 at LAGS 96) before the head of every TRACKED
source with lock, the windows take their turn with no lane and push no
entry, as windows moved on by a dating do, up to the first within ``C``.
Each such window counts in WINDOWS. The test is made at every set-up, once
the heads have settled from the last window's changes. It fires after late
candidates have held the schedule back, or after the latest tracked source
stopped or left while the schedule trailed the others by its delay. It does
not fire in normal operation, where the next window lies 1,040 to 1,240
bits behind the newest data, nor while a tracked source that trails the
others by up to the spread holds the windows. After it, a candidate in
reach on the early side is read at most ``C + A + LAGS/2 = R - P`` bits
behind its source's count when its window is set up, and a tracked source
at most ``spread + C`` bits (7,884 at LAGS 36).

Left out. While a window waits for a late lane, a lane in SEARCH or ACQUIRE
whose first bit comes to lie ``R`` bits behind its source's count is left
out of that window and keeps its candidate or try, unmarked. This happens
only to the lane of a second searching source whose candidate lies more
than the spread from the late one, and the next window, set up after the
schedule has caught up, reads it.

The search unit asserts that every stream a window starts begins within
``R`` bits of its source's count. The output path reads each combined
source ``M`` bits behind the latest one and the window barrier holds it at
the next window's effect index, so its reads lie closer than the windows'.
The rejoin count reads within ``R`` too (see Rejoin count).

Effect of a window
~~~~~~~~~~~~~~~~~~

Every change that a window makes to the output takes effect at output index
``N(k) + E``. The output may not send index ``N(k) + E`` or later until window
``k`` has finished (the window barrier). With the correlator reading one bit
a core cycle, a window takes ``LAGS + 1024`` cycles and a few more for the
peak tree. A window with no lane finishes a few cycles after it starts, and
one with a lane takes the full time even when no lane counts. At 19.2 Mb/s that is about 180 bit times, and the output trails
the data by ``M``, so the barrier holds no output in normal operation.

Results of each lane, by the source's state at the start of the window. A
lane whose source's lock fell while the window ran changes nothing, since
the source is STOPPED by then. A window takes HYST when it chooses its
reference and THRESHOLD when it starts.

TRACKED
  ``c = o(s)``. If the peak is found, ``d = j - LAGS/2``. ``d = 0`` changes
  nothing. ``d = +1`` or ``-1`` is a slip of ``d`` (see below). Any larger
  ``|d|`` means the source left its track: it leaves the combination at the
  effect index and goes to SEARCH with ``e(s) = f``, with its tries restarted.
  A window whose peak is not found changes nothing.

TRACKED and provisional
  A window that is not wholly written (see Correlation windows) changes
  nothing for the source, and its lane takes no part in the slip decision
  below. The first wholly written window confirms it: a peak found with ``|d| <= 1`` acts as for a
  tracked source and ends the provisional state. A peak found further off
  makes the source leave, as above. A peak not found makes it leave too, and
  it goes to SEARCH with ``e(s) = o(s)``. A confirmed short count therefore
  leaves a source exactly where the first full window would have joined it,
  and a false one is undone at that window's effect index.

SEARCH
  The tries go round: ``c = e(s)``, then ``e(s) - LAGS``, then
  ``e(s) + LAGS``, then the centre again. If the window is wholly written
  and the peak is found, the source joins at the effect index with
  ``o(s) = f`` and becomes TRACKED. If it is wholly written and no peak is
  found, the try is marked as missed and the next one is taken; once all
  three are marked the source goes to ACQUIRE.

  Short count. A lane whose window is not wholly written but whose last S
  bits are, on the lane's side (``N(k) + W - S + c - LAGS/2 >= 0``) and on
  the reference's (``N(k) + W - S + o(r) >= 0``), counts only those bits,
  ``t = 768 .. 1023``. Its peak is found when its count is at least U. A
  found peak joins the source at the effect index with ``o(s) = f``, as
  TRACKED and provisional; without a peak the next try is taken, and the
  try is not marked. A lane whose last S bits are not yet written repeats
  its try.

ACQUIRE
  The full search is centred on the head of ``d``, the tracked source with
  lock that the base is taken from (see Leads), and not on the lead that
  the source kept while it was stopped. A source's path delay can move
  while its lock is down, and a lead kept then, or taken over a new
  reference since, can place it up to twice the spread from its delay.
  The delay itself always lies within the spread of ``d``. So a source
  dated into ACQUIRE has its head at ``d``'s head (see Dating a restart),
  and one that enters ACQUIRE from SEARCH, or whose candidates start again
  from ``m = 0``, has ``e(s)`` taken afresh at that window's effect on the
  search side: ``e(s) := e(s) + L(s) - L(d)``, with the leads as last
  taken, plus any change that the window makes to ``o(d)``. Candidates in
  order, from ``e(s)`` outward: ``c = e(s) + m * LAGS`` for ``m = 0, -1,
  +1, -2, +2, ...`` while ``|m * LAGS| <= spread``; then ``e(s)`` is taken
  afresh and the candidates start from ``m = 0`` again. A found peak with
  ``N(k) + f >= 0`` in a wholly written window joins as in SEARCH. Each
  window moves the lane to the next candidate, bar one whose reference is
  not wholly written. A source that leaves SEARCH for ACQUIRE therefore
  loses the head start of its old delay. Its search takes up to the full
  221 windows at LAGS 36 where its delay lies near the spread from ``d``,
  and a moved delay that lies near its old one is found after about
  ``2 |L(s)| / LAGS`` windows.

Slips
~~~~~

In one window, take the TRACKED lanes whose peak was found. If there are at
least two, and every one of them has the same ``d`` of ``+1`` or ``-1``, the
reference slipped: ``o(r)`` changes by ``-d`` and the others keep their
offsets. Otherwise each lane with ``d = +1`` or ``-1`` has ``o(s)`` changed
by ``d``. In both cases the change applies from the effect index, so the
output stream neither drops nor repeats a bit. With a single other tracked
source a slip of the reference cannot be told from a slip of that source, and
is taken as the latter. A provisional source that is held (its window not
yet wholly written) takes no part, so with one other tracked source beside it a
slip of the reference is also taken as a slip of that source.

Rejoin count
~~~~~~~~~~~~

A restarted source's windows come only every ``P`` bits and join at their
effect index, ``E`` bits after the window's first bit. The rejoin count
tries such a source outside the schedule: it counts ``S`` bits against the
reference as soon as both have written them, and joins the source at the
next output index not yet sent. There is one count, which serves one source
at a time.

A source is due for the count from its dating into SEARCH (a restart of a
source that was tracked when it stopped) until it leaves SEARCH or stops,
or its count ends. The count takes due sources in turn, from the one after
the last that it took, in a core cycle in which it is idle, CONTROL.COUNT is
1 (its reset value) and the reference ``r`` is TRACKED with lock. A first
try that waits for its data gives way to the next due source, so a source
whose data are written never waits behind one whose are not; the count
takes the due source whose first try's data are written first. With CONTROL.COUNT at 0 the count
takes no source and gives up the one it has, and a restarted source is
found by the windows alone, as in release 1.4. It keeps ``r``, and ``o(r)`` as the correlator sees it then, for all
its tries of that source, whatever reference later windows choose.

The count makes up to three tries, in the order of the windows' tries:
``c = e(s)``, ``e(s) - LAGS``, ``e(s) + LAGS``. A try counts from the first
index ``a`` at which both sides are written since their restarts: ``a`` is
the later of ``LAGS/2 - c`` (the lane's first bit is the source's bit 0)
and ``-o(r)`` (the reference's bit 0); the second is left out while the
reference has written 8,192 bits or more. The reference's bit at the
source's bit 0 can lie up to the spread beyond the reference's write count,
so whether it is before the reference's bit 0 is judged from its distance
to that write count, which stays under 8,192 bits either way, and not from
its own bit 13 (design review, seventh round, Y2). Counter ``j`` (0 to
``LAGS - 1``) counts, over ``t = 0 .. S - 1``, the places where the hard bit
of reference bit ``a + t + o(r)`` equals the hard bit of source bit
``a + t + c - LAGS/2 + j``. A try starts once the reference has written bit
``a + S - 1 + o(r)`` and the source bit ``a + S + c + LAGS/2 - 2``, and reads
one bit of each a core cycle, after the output path and the windows at each
buffer. The peak is the largest count, the smallest ``j`` of equal counts,
and it is found when its count is at least ``U``: the short count's test, so
a try has the short count's false and missed peak rates.

A found peak at ``f = c - LAGS/2 + j`` joins the source at the next output
index not yet sent, ``n``, once its bit ``n + f`` is written since its
restart: where the output still lies before the source's first bit (it
trails a reference that leads the latest combined source, or waits at the
window barrier), the join waits until the output reaches that bit, and the
count serves no other source meanwhile (design review, seventh round, Y1).
The source becomes TRACKED and provisional with ``o(s) = f``, its join
index is ``n``, and the join counts in SRC_EVENTS there. As after a short
count, the first wholly written window confirms it or undoes the join at
its effect index. A try without a peak takes the next try; after the
third, the count ends for the source, which goes on with the windows'
tries. A source
that has written 8,192 bits or more when a try would start ends its count.
A try whose candidate head ``w(s) - c`` lies more than ``A = spread +
LAGS/2 + 16`` bits from the head of ``r`` misses without a read, as a try
without a peak, since the source's delay lies within the spread of ``r``
(see Reads within the buffer, Reach). A lead kept over a stopped source,
and taken over new references since, can date a source any distance from
the reference, so this test is made at every try before any depth is
read. A try whose first reference bit, ``a + o(r)``, comes to lie ``R =
8,128`` bits behind the reference's count before the try's data are
written misses without a read too. Its reference bits have left the
buffer. A try within reach lies at most ``A + LAGS/2`` bits (4,080 at
LAGS 96) ahead of the reference's count, but its first reference bit can
lie up to ``A - LAGS/2`` bits plus the source's write count behind it,
that is up to 12,184 bits. So its depth, the count less its first
reference bit, is the one difference not read by its sign: from 8,128 to
12,287 the try misses, and from 12,288 on the bit lies ahead of the
count.

The count is given up when its source stops or leaves SEARCH (a window
joined it first, or a hand-over made it the reference), when its reference
stops and when CONTROL.COUNT is cleared; a lock of either that falls in the cycle of the join keeps
the join out. A source whose join of the count is undone by its confirming
window searches with the windows alone, since only a dating makes a source
due. A source given up that way stays due while it is in
SEARCH, and its count starts again from the first try once a reference is
TRACKED with lock.

The count and the windows:

- A join takes effect in the search unit and in the output path in one
  step, not at an effect index: the windows see the source TRACKED and
  provisional with ``o(s) = f`` from the join on, and the output reads it
  from ``n``.
- A window that had started with the source in a lane changes nothing for
  it. A window being set up, or waiting for data, is set up again.
- A try's ``S + LAGS - 1`` steps take a core cycle each, its peak search
  one cycle per counter, and its offer three cycles more, so the join comes
  ``LAGS + 3`` core cycles after the try's last step where nothing waits
  (39 at LAGS 36 in 120 of the bench's 123 joins, run record Release
  1.10). Waits add
  to that: a step waits while its read waits at its buffer behind the output
  path or a window, a join waits for a core cycle in which no window starts
  or takes effect on the search side and no dating, hand-over or new frame
  is under way, as a dating does, a source's try waits while the count
  serves another due source, and a join waits for the output to reach the
  source's first bit (see above).
- The count takes ``o(r)`` as the correlator sees it when it takes the
  source. A slip of the reference that a window finds after that, while the
  count waits for its bits, leaves the join one bit off: the source is
  combined one bit off until its confirming window, whose peak at
  ``d = +-1`` corrects it as a slip, as for a short count (design review,
  third round, T5, and seventh round, Y6). A slip already in ``o(r)`` but
  not yet applied by the output gives the source the right offset; it is
  the reference that the output reads one bit off up to the slip's effect
  index, as it does without the count.

Reads. At 19.2 Mb/s a bit takes 6 core cycles. Each buffer's read port
serves, per bit of its source, one read for the output (at most one every
two cycles while the output catches up), one read per 8 bits for a window's
stream (reference or lane), and one read per 8 bits for the count's stream
(reference or source); the count's reference and source lie in different
buffers. That is at most 1/2 + 1/8 + 1/8 of the port's cycles, so the count
never holds the output or a window: it reads only in cycles that they leave
free, and a word that it waits for delays its step by a cycle. With three
sources restarting at once the count serves them one after another, in the
order in which their data are written; each still has the windows' short
counts and tries as before.

Output
------

The combined set ``C(n)`` holds each TRACKED source whose join index is at or
before ``n`` and that has not left before ``n``.

A source in ``C(n)`` is provisional at ``n`` when it joined on a short count
or on the rejoin count and ``n`` lies before the effect index of the window
that confirms it: its confirming window (the first wholly written one, see
Effect of a window) when that window finds the peak within one bit, or a
window that chooses the source as its reference (see Choice of reference).
Every other join gives a confirmed source: a wholly written window's join, a
hand-over and a new frame's reference. The search side ends the provisional
state when the window's result comes, or at the window's start for a
reference, as in release 1.7. The output takes the confirmation at the
window's effect index, as every other change of that window, so a corrected
offset and the confirmation take effect together. A confirmation always
comes after its source's join, so it takes effect at its own effect index
also when that join was applied at once with no combined source left (see
Pacing).

Pacing
~~~~~~

Output bit ``n`` is sent, at most one bit every two core cycles, once:

- ``C(n)`` is not empty,
- every source ``i`` in ``C(n)`` has ``w(i) >= n + o(i) + M``, as the core
  sees ``w(i)``, and
- the window barrier allows ``n``.

Pacing is by every combined source, so the output trails the latest combined
source by ``M`` bits, stalls in whole bits when a joining or drifting source
lags, and catches up at one bit every two cycles when the latest source
leaves. No output bit is dropped or repeated by pacing.

The output path issues bit ``n`` when it advances ``n``, five core cycles
before that bit's ``out_valid`` strobe. So ``n``, the next output index not
yet sent, runs up to three bits ahead of the strobes while the output
catches up, and one bit ahead at the normal rate. OUT_COUNT counts a bit in
the cycle in which it is issued. A change with effect index ``x`` shows in
SRC_OFFSET and SRC_EVENTS from the second core cycle after the first one in
which ``n`` reads ``x``, or later, once the window's result is in and no
other change is under way, and always before bit ``x`` is issued. A join of the rejoin count
takes the index ``n`` of its cycle.

When every combined source has left while a join is pending in the output
path (its window finished, its effect index not reached), the output does
not wait for the join index. The pending changes up to the first such join
are applied at once, in order, at the next index ``n``, each with the offset
that its window found, so the joining source is read from ``n`` on and no
bit that it holds is lost. Its join counts in SRC_EVENTS at ``n``. The
changes after it take effect at their own effect indices.

An output index whose combined set is empty is skipped: no bit is sent for
it. This happens when such a joining source's first bit lies after ``n``
(its bit ``n + o(i)`` is negative, and the output then skips to that
join's effect index), and when a source is made the reference with its
first bit after ``n`` (see No tracked source
left).

Leaving
~~~~~~~

When the synchronized lock of a combined source falls, it leaves the
combination before the next output bit that has not yet been sent. That index
depends on clock phase. It lies in the leave window: from the last bit sent
before the lock fell at the pin, to 16 bits after it. The model gives this
window and accepts a leave at any index in it. A source stopping during a
search simply abandons the search.

If the reference stops, the window under way finishes on the data already
written, and the next window chooses a new reference. A source domain
writes nothing while its lock is low, so that data stays intact. If the
reference's synchronized lock rises again before the window finishes, its
restarted writes may overwrite words that the window still reads, so that
window is discarded and changes nothing. This needs an outage shorter than a
window (about 10 us) and is the one case where a window's result depends on
clock phase. If that happens while
window ``k`` waits for data, window ``k`` runs with the new reference; a slip
that window ``k`` finds may then be found one window later.

Events in one core cycle
~~~~~~~~~~~~~~~~~~~~~~~~

The core takes each synchronized lock once a cycle, and a stop in a cycle
wins over everything else that the cycle does for that source:

- A lock that falls in the cycle in which a window takes effect on the
  search side drops that window's result for the source, and the output
  path drops every change pending for it.
- A lock that falls in the cycle in which the source would be made the
  reference keeps it out. The next candidate, if any, is taken in the next
  cycle.
- The reference's lock that falls in the cycle in which another source
  dates leaves the dating unchanged, since the base of the leads does not
  move when the reference stops. The order is free.
- The last tracked source's lock that falls in the cycle in which another
  source dates is seen by the dating. The dating waits if a source with lock
  is in SEARCH or ACQUIRE, and otherwise makes the source the reference of a
  new frame. Where the reference is that last tracked source, this rule
  comes before the one above.
- A lock of the rejoin count's source or reference that falls in the cycle
  of its join keeps the join out, and the count is given up.
- A reference whose lock falls during its window and rises again in the
  cycle in which the window's changes enter the output path keeps that
  window's changes for it, its confirmation included. It is not combined
  then, and its next join sets its provisional state again, so the output
  does not change.
- A lock that falls in the cycle in which a window takes effect leaves the
  window's slip decision as the window made it: a slip of the reference
  found with the stopped source's lane still moves the other sources.

A dating or a hand-over never falls in the cycle in which a window starts or
takes effect: each waits until the offsets and heads have settled, up to
four cycles, and the window schedule takes a dating or hand-over of its own
set-up cycle at the next window.

Quality
~~~~~~~

Each source port sums ``|LLR|`` (the 3-bit magnitude) over each block of
1024 accepted bits, block ``b`` being bits ``1024 b .. 1024 b + 1023``. The
13-bit sum goes to the core, which maps it to the 8-bit quality

  ``Q(sum) = min(255, round(16 * log2(1 + exp(x))))``, with
  ``x = (min(sum >> 5, 223) + 0.5) / 32``,

the estimate of ``-16 log2`` of the bit-error probability of an LLR whose
mean magnitude is ``x``. Q runs from 16 (magnitudes all 0) to 161.

The quality that applies to source ``i`` at output index ``n`` is that of
block ``floor((n + o(i)) / 1024) - 1``, the last block completed before the
bit in use. It is 0 where that block does not exist. The core keeps the last
nine block qualities of each source.

Nine are needed because the block in use can lie eight behind the newest one
in the history. The core counts a word only after it is written, so the
oldest of the B bits behind its count may be overwritten by the next word at
any time, and a bit that the output uses lies at least one word inside them. Block ``b``'s
quality enters the history within 12 core cycles of the source edge that
ends its sum (four synchronizer flops, the edge detect, a round robin over up
to four sums and the table stage). Its last word is written on the next
source edge and counted two source edges and four core edges after that,
over 130 ns at 19.2 Mb/s against the 104 ns of the quality. So block ``b + 1``
is never needed before its quality is in, and while ``b`` is the newest
block, the count that the core sees is at least ``1024 (b + 1) - 8``. The bit
in use is then at ``1024 (b - 7)`` or later, and the block before it is
``b - 8`` or later. For example, with blocks 0 to 9 received, a bit of block
2 can still be in use and block 1 is looked up.

The history keeps block ``b mod 8`` in slot ``b mod 8``, tagged with bit 3 of
its 4-bit block number, and the entry that a write replaces moves to a ninth
entry with its whole block number. A restart clears the valid bits of all
nine. A window's set-up looks a tracked source's quality up at most
``spread + C`` bits (7,884 at LAGS 36) behind its count (see Reads within
the buffer), so never more than eight blocks behind its newest.

Combining
~~~~~~~~~

For each ``i`` in ``C(n)`` let ``h`` be the hard bit and ``m`` the magnitude
of bit ``n + o(i)``, ``v(i) = 2m + 1`` if ``h`` is 1 and ``-(2m + 1)``
otherwise, and ``g(i) = max(1, q(i, n) >> 4)``. A quality that exists is at
least 16, so the floor of 1 applies only to a source without a complete
block since its restart.

Combine mode (CONTROL.MODE = 1, the reset value)
  With one source in ``C(n)``, its soft bit is sent unchanged and
  ``out_src`` is its index. With two or more, ``S = sum of g(i) * v(i)``,
  ``out_soft = {S >= 0, min(7, |S| >> 4)}`` and ``out_src = 4``.

Select mode (CONTROL.MODE = 0)
  The candidates ``E(n)`` are the confirmed sources of ``C(n)``, or every
  source of ``C(n)`` when none of them is confirmed. The selected source
  ``sel(n)`` is kept from ``sel(n-1)`` while that source is in ``E(n)`` and
  no source in ``E(n)`` has a quality of at least ``q(sel(n-1), n) + HYST``.
  Otherwise it is the source of ``E(n)`` with the highest quality, lowest
  index first. Its soft bit is sent unchanged and ``out_src`` is its index.

The selection runs at every output bit in combine mode too, so a change to
select mode starts from the source that the hysteresis would have kept.
``out_hard`` is always ``out_soft[3]``. A write to CONTROL or HYST applies
from the next output bit that has not been sent.

A provisional source is therefore sent in select mode only while no
confirmed source is combined (design review, third round, T5):

- While a confirmed source is combined, a provisional one is never selected,
  whatever its quality, from its join index up to its confirming window's
  effect index. A join one bit off (a reference slip before its count) or a
  false peak is then never sent alone.
- When the last confirmed source stops or leaves, the provisional sources
  become the candidates from the first index at which it is no longer in
  ``C(n)``: for a stop, an index in its leave window (see Leaving), for a
  window's leave, that window's effect index.
- A source confirmed while another is selected becomes a candidate at the
  confirming window's effect index and takes over only by the hysteresis,
  as for any other change of choice.
- A provisional source selected while no confirmed source is combined
  loses the choice at the first index at which one is (a confirmation or a
  wholly written window's join of another source), whatever the hysteresis,
  since it is no longer a candidate. Its own confirmation keeps it a
  candidate, and the hysteresis goes on as before.
- A provisional source that stops, by its lock or its domain's reset, leaves
  ``C(n)`` as any source does. A core reset clears every flag with the rest
  of the block.

Combine mode is unchanged: a provisional source keeps its weight in the sum
(design review, T4).

Restart and rejoin
~~~~~~~~~~~~~~~~~~

A restarted source that had been tracked is searched around its old delay,
by the rejoin count and by the windows' tries, and joins on whichever finds
it first. Take equal delays at 19.2 Mb/s and LAGS = 36, with the restarted
source leading the latest combined source by ``L`` bits. Its first new bit
has output index ``n1`` and is written about 3 bit times after its lock
rises.

The count's centre try counts from ``a = n1 + LAGS/2``, so it needs the
reference's bits up to ``n1 + 273``, which the reference writes ``L + 276``
bit times after the lock, and the source's bits up to its own bit 290. The
core sees them up to a word and the synchronizer later, about 10 bits, and
the try then counts for ``S + LAGS - 1 = 291`` core cycles, and its join
comes ``LAGS + 3`` cycles after its last step where nothing waits (see
Rejoin count). Allowing up to about 160 cycles for that and its
waits gives 49 to 75 bit times at 6 cycles a bit. The join index is the next output index not yet sent, and that index
goes out at once, since the latest source has written it plus ``M`` and the
restarted source has long written it. So the rejoin is

  ``L + 286 + 49 .. 75``, about ``L + 335 .. 361`` bits,

whatever the window grid, and about 350 bits with ``L = 0``. The dating
error of up to 16 bits stays inside the centre try's half width of
``LAGS / 2 = 18`` lags, so an unchanged delay is found by the centre try
unless its peak is missed (see the threshold below). A delay moved within
the lag window beyond the centre try is found by the second try
(``e(s) - LAGS``, whose data come 36 bits later and which runs after the
centre try, about ``L + 390``: 384 to 389 bits more than the lead in run
``lead``, 960 to 1,800 bits ahead with the delay moved 25 bits) or the
third (``e(s) + LAGS``, run after the second, about ``L + 445``). A delay
moved by less than the lag window (at most 35 bits) stays within the three
tries whatever the dating error, since ``35 + 16 = 51`` lies inside the 53
lags that the neighbouring tries reach on either side. At LAGS = 36 the design
therefore rejoins within 2,048 bits while ``L`` is at most about 1,690 bits
for an unchanged delay and about 1,600 bits for a delay moved by less than the lag
window (release 1.4, with the windows alone: 1,340 and 960 bits).

Where the count misses the peak, the windows find the source as in release
1.4. The first window that can give it a short count has ``N(k) >= n1 +
LAGS/2 + S - W``, so ``N(k) - n1`` lies between -750 and -559 (the window
spacing P sets the range). Its join index ``N(k) + E`` lies 410 to 601 bits
after ``n1``, so the rejoin is ``L + 410 .. 601 + M + 3``, about ``L + 513 ..
704`` bits; window ``k`` waits for the reference's bit ``N(k) + 1023``,
written ``L + 276 .. 467`` bit times after the lock, and takes about 180 bit
times, so the window barrier holds no output. A delay moved beyond the
centre try is found by the second or third short count, one and two windows
later, so the join index is then at most ``n1 + 985`` and the rejoin at most
about ``L + 1,088`` bits. The dating error decides, by clock phase, whether a
window at the edge of the range is the first with a short count, so the
join index can fall one window (192 bits) later. The model takes the dating
as a choice that depends on phase and accepts both.

After an outage of every source, the first source to restart, ``R``, dates
as the reference of a new frame, and ``n0`` uses its bit ``X = 392``. Take a
source that restarts ``t`` bits after R and trails it by ``D`` bits (``D`` is
negative for a source ahead of R). Its first bit carries R's bit ``t - D``.
The count's centre try starts at the later of its own bit 18 and R's bit 0,
and it needs R's bits and its own as above. The output sends ``n0`` once R
has written ``X + M`` bits and every combined source its bit at ``n0`` plus
``M``, so a source joined before the frame's first output joins at ``n0``.
For a source with ``t - D >= -LAGS/2`` and an unchanged delay the rejoin
is therefore about

  ``max(X + M + 3 - t, 286 + max(0, -D) + 49 .. 75) + max(0, D)`` bits,

and for a source whose first bit comes more than 18 bits before R's (that
is, ``D > t + 18``), about ``max(X + M + 3 - t, 275 + D - t + 59 .. 85)``; a
delay moved beyond the centre try adds a try or two, about 55 bits each,
where the output does not wait for ``n0`` anyway. In run ``search``, part
*outage, close*, sources trailing R by 197, 420 and 168 bits (the last two
moved 25 bits either way) restarted 257, 470 and 578 bits after it and
rejoined in 566, 732 and 627 bits (release 1.4: 953, 1,180 and 1,075); in
part *outage, spread*, restarting 764, 1,241 and 1,364 bits after R, in
476, 612 and 519 bits (668, 996 and 1,063). The rejoin does not depend on
the window schedule: the count needs no window, so the
new frame's first window, ``k0``, the first whose effect index ``n0 + phi``
is ``n0`` or later, does not set it. With the windows alone (release 1.4),
the rejoin was at most ``511 + phi + 192 m + max(0, D) - t`` bits, ``m``
counting the windows before the first whose last ``S`` bits hold the
source's first bits; ``phi`` is 0 to 191 when the old schedule lies behind,
about 430 when its next window already lies past ``n0 - E``, and far more
after a dating had moved the schedule on shortly before the outage (design
review, X1: ``phi`` = 3,007 bits in run ``late``'s last part, where
restarts 60 and 250 bits after R, the second with its delay moved 25 bits,
rejoined in 3,436 and 3,660 bits on release 1.4 and in 428 and 534 bits
with the count). That figure still holds where the count misses the peak.

Bound for any design
  No design can rejoin a source that leads by much more. The reference's
  bits that match the restarted source's bit ``n1`` are written ``L`` bits
  after it. A join needs some least evidence of ``V`` reference bits from
  ``n1`` on, and the output sends index ``n1`` only ``M`` bits after the
  reference wrote it. So the rejoin is at least ``L + 3 + max(M, V)``, and a
  source leading by more than ``2048 - 3 - max(M, V)`` bits can never rejoin
  in time. ``V`` is the shortest count that tells the peak from 36 candidate
  lags (the dating error alone needs 33) with a false peak in at most one
  try in a million and a missed peak in at most one in a thousand: 26 bits
  for sources without errors and 207 bits at quality 48 on both sources. The
  bound is therefore 1,945 bits of lead for clean sources (``M`` binds) and
  1,838 bits at quality 48. A delay moved within the lag window widens the
  candidates to the 103 lags of the three tries, and its lead is the new
  one: the bound then needs ``V`` of 27 bits clean and 217 bits at quality
  48, so it stays 1,945 bits clean and becomes 1,828 at quality 48. It takes
  the output's margin ``M`` behind the latest source as given, since every
  output bit needs every combined source's bit.

  Between the design's limits at LAGS = 36 (about 1,690 bits, or 1,600 for a
  moved delay)
  and the bound the requirement is missed. The count sets these figures: it
  counts ``S`` bits from ``LAGS/2`` past ``n1``, where the bound needs
  ``max(M, V)`` bits, and takes about 60 bit times to run and join, and a
  moved delay waits for the tries before it. A count of fewer bits would
  give a false or missed peak more often than the short count, whose rates
  the count keeps (see the threshold below); the bound's ``V`` allows a
  false peak about 30 times and a missed peak about 5 times as often. Beyond the bound it is unreachable by any
  design.

  After an outage of every source, a source that trails the new reference
  by ``D`` bits and restarts ``t`` bits after it has no reference bits for
  its first ``D - t`` bits, so no design rejoins it within fewer than
  ``max(0, D - t) + 3 + max(M, V)`` bits.

Short count threshold
  The design supports sources of quality 48 or more (bit error probability
  at most 1/8); two such sources disagree on at most 21.9% of hard bits. On
  uncorrelated bits a count of S = 256 reaches U = 176 with a probability of
  9.4e-10 a lag, so a short count gives a false peak in about 3.4e-8 of tries
  over its 36 lags, against 2.1e-14 for a full window at T = 640. A true
  peak is missed in 1.9e-4 of short counts at quality 48 on both sources,
  6e-10 at 56, and less than 1e-15 from 64 on. A missed short peak only
  costs time: the try is repeated on the next window, and the first full
  window joins as without the short count. The short count ignores
  THRESHOLD, so lowering THRESHOLD for poor sources leaves it as safe.
  Each try of the rejoin count applies the same test to the same number of
  bits, so it has the same rates; a restart meets at most three tries of
  the count besides at most four short counts, so a false peak comes in
  under 2.4e-7 of restarts at quality 48.

  A false short peak is undone by the confirming window, the first that is
  wholly written, at most ``n1 + 1387`` (later after an outage, for a source
  whose first bit comes before the new reference's, since the confirming
  window then also needs the reference's first bit). The source is then
  combined with a wrong offset for at most about 980 output bits, or about
  1,200 after a false peak of the rejoin count, which joins it at about
  ``n1 + 180``. After an outage the confirming window is the new frame's
  first wholly written window that holds the source, so a false peak of the
  count can stay combined for ``phi`` bits more (design review, X1: up to
  about 3,000). The one exception is a provisional source chosen as the reference,
  which no window checks; that needs every confirmed source to stop while it
  is provisional. In select mode, a false peak is sent only where no
  confirmed source is combined (see Combining). A false provisional source
  made the reference counts as confirmed from that window's effect index,
  so a true source that rejoins after it is provisional beside it, is not
  selected while it is combined, and leaves at its own confirming window,
  checked against the false reference (design review, T14). A stream that repeats within the lag range (an idle pattern) can
  give a short count its peak at the wrong lag, as it can a full window; the
  confirming window, over 1,024 bits, finds the true peak and the source
  leaves and searches again from there.

Quality after a rejoin
  A source that joined on a short count or the rejoin count has no complete
  block since its restart until its bit 1024, so its quality is 0 there (see Quality). In a
  weighted sum it then has the least weight, 1, and it is not selected over
  a source with a quality. From its bit 1024 it has its full weight, which
  can come up to about 370 bits before its confirming window takes effect.
  In select mode it is not sent while a confirmed source is combined (see
  Combining), so its quality decides a choice only among provisional
  sources.
  A new frame's reference likewise has no quality until its own bit 1024,
  632 output bits after ``n0``: it weighs 1 in a sum there, and the first
  confirmed source with a complete block is chosen as the reference over it
  whatever its own quality.

Throughput and search time
~~~~~~~~~~~~~~~~~~~~~~~~~~

The combined stream follows its sources: one bit per 6 core cycles at
19.2 Mb/s. The output path can send one bit every 2 cycles, so it catches up
after a stall. A full search of ``+-3968`` bits takes at most
``2 * 110 + 1 = 221`` candidates at 36 lags, one window each. After a new
frame, up to four windows whose reference is not wholly written keep an
acquiring source's candidate, so a search that starts there takes at most
225 windows. A candidate tried while the lane is not yet written is used up
without a join, so a source whose first bits come after its first
candidates' windows (one that locks more than about 1,000 bits after the
first after a reset) meets its own delay only on the next pass: by the
reading of the design review's sixth round (X2) at most 227 windows when the
true candidate is among the first six. The requirement allows 128 windows
of 1,024 bits at its planned 64 lags and lets search time grow as
``1 / LAGS``, so at 36 lags it allows ``128 * 64 / 36``, about 227 windows.
The 221 to 227 windows are inside that, the last with no margin. Windows
start every 192 output bits, so the search spans about 42,400 bit times,
against the 227 x 1,024 = 232,448 bit times allowed. These counts hold
wherever the source was dated, since its candidates are centred on the head
of ``d``. Where ``d`` stops during a search and the new ``d`` lies more
than ``LAGS/2`` from it, a delay near the new one's far side of the spread
is met only on the next pass, centred on the new ``d``: up to twice the
windows above.

Late candidates hold the windows for their data. While the schedule trails
the tracked sources by less than ``C`` (see Reads within the buffer) the
holds overlap, and a whole search waits about the spread in all. Past that
the schedule is caught up after each late candidate, which then waits again,
``m * LAGS + 1,041 - C`` bit times for its ``m``-th step: about 16,900 bit
times more at LAGS 36 (steps 80 to 110) and 7,100 at LAGS 96, since every
full search is centred on the head of a tracked source (see ACQUIRE). A
search that enters ACQUIRE from SEARCH starts after the tries, about three
windows and at most about 3,000 bits from the dating. A full search then spans
at most about 62,000 bit times at LAGS 36, still inside the 232,448. A lane
left out while another waits (two searching sources more than the spread
apart) takes its candidate at the next window, one window more each time.

Size
~~~~

``LAGS`` sets the size of the correlator, about 290 cells a lag at first and
about 380 on the RTL of release 1.1. It was set
at the first synthesis to the even value whose count of logic cells (buffers
and ties aside) came nearest the planned 31,000: 30,735 cells at 38 lags,
against 30,168 at 36 and 31,313 at 40 (run record Sizing by LAGS). The short
counts, added after RTL freeze, brought 38 lags to 31,482 cells, and 36 lags
then came nearer: 30,802 cells. ``LAGS`` is 36 from there on, so the lag
window is 36 lags (+-18 bits around a try), which still holds the 16-bit
dating error of a restart.

The planned size is now 33,660 logic cells, the count at 36 lags in the
whole sign-off of release 1.1. The hand-over when no tracked source is left
and the leads kept against a base, both added in release 1.1, grew the
search unit and the tracker by about 2,860 cells. Fewer lags would not reach
31,000 either: 34 lags give 32,985 logic cells and 32 lags 32,129 (run
record Sizing by LAGS, section Release 1.2). ``LAGS`` stays 36 because the
bench cases follow from it.

The planned size is now 36,772 logic cells, the count at 36 lags of release
1.5 in its whole sign-off on the working tree (run record Release 1.5). The
rejoin count, added in release 1.5, grew it by 3,977 cells over release
1.4's 32,795. A synthesis that keeps the units apart (``make
cells-by-unit``), which counts 4,348 more in all, puts 3,381 of them in the
new unit (556 registers: ``LAGS`` 9-bit counters, the shift register, two
read streams), 673 in the search unit, 201 in the tracker, 76 in the read
arbiters and 13 in the ring stage (CONTROL.COUNT). Its cell area, 763,271
um2 against release 1.4's 688,851, lies over the goal of release 1.2
(704,709 um2, release 1.1's), which stays open rather than the count being
cut (``signoff/pending``).

The planned size is now 37,280 logic cells, the count of release 1.9 in its
whole sign-off on the working tree (run record Release 1.9), 270 more than
release 1.8's 37,010. By the synthesis that keeps the units apart, release
1.9's mends add 429 cells and 52 registers to the quality history (its ninth
entry a source) and 16 registers at the top level (the block sums' reset
synchronizers and two more toggle stages a source), and take 63 cells from
the tracker.

The planned size is now 39,298 logic cells, the count of release 1.10 in
its recorded sign-off (run record Release 1.10), 2,018 more than release
1.9's. By the synthesis that keeps the units apart (``make cells-by-unit``
at commit d5e42a0), against release 1.8, the search unit has grown by 1,739
cells and 4 registers, nearly all for the buffer-reach rules (the reach
test's twelve comparisons of a candidate's head with a tracked head, the
catch-up's four and the four depth tests), and the rejoin count by 35
cells.

The spare cells of release 1.7 (section Spare cells) are in none of these
figures: the logic-cell count and the planned size leave them out, and the
cell area is given with and without their 13,194 um2.

Units
-----

==================  =============  ======================================================
unit                clock          contents
==================  =============  ======================================================
bss_src_port (x4)   src_clkN       input register, packer, write address, Gray word
                                   pointer, SRAM port A, block ``|LLR|`` sum
bss_buffer (x4)     both           two bss_sram banks, port B address register, 2:1
                                   bank mux, read register
bss_src_sync (x4)   core_clk       lock synchronizer, 3-flop Gray pointer synchronizer,
                                   Gray to binary, block sum capture
bss_quality         core_clk       the table Q, shared by the four sources in turn,
                                   and the block history
bss_read_arb (x4)   core_clk       one read a cycle per buffer: output path, windows,
                                   rejoin count
bss_correlator      core_clk       three lanes of ``LAGS`` 11-bit counters, reference
                                   broadcast, peak trees
bss_search          core_clk       window schedule, reference choice, lane set-up,
                                   source states
bss_rejoin          core_clk       the rejoin count: two read streams, ``LAGS``
                                   9-bit counters, a sequential peak search
bss_tracker         core_clk       offsets, slips, joins and leaves, pacing
bss_combiner        core_clk       combined set, weights, sum or selection, outputs
bss_ring            ring_clk       ring stage, frame decoder, registers, crossings
wrappers            all            bss_sram, bss_clock_gate, bss_sync, bss_reset_sync
==================  =============  ======================================================

Write path
~~~~~~~~~~

Each accepted soft bit (valid high while the source's domain is out of reset)
goes into the packer. Bit ``w mod 8`` of a word sits in bits ``4(w mod 8) + 3
.. 4(w mod 8)`` of the 32-bit word. When the eighth bit is packed, the word is
written through port A on the next ``src_clkN`` edge, to word address
``(w >> 3) mod 1024``: bank 0 holds words 0 to 511 and bank 1 words 512 to
1023. After the write the 11-bit word count is Gray coded and registered.
That register is the only write-side value that the core reads continuously.

Read and output path
~~~~~~~~~~~~~~~~~~~~

Port B reads one word a core cycle per buffer. The SRAM output, the bank mux
and the read register form one cycle. The output path needs the soft bit of
each combined source for the next output index; it has priority over the
correlator's stream at each buffer. From the read register the soft bit is
selected, weighted, summed, saturated and registered at the outputs, at most
6 core cycles from the SRAM read edge.

Clocks and crossings
--------------------

==============  ============  ===========================================
clock           period        reset
==============  ============  ===========================================
core_clk        8.68 ns       rst_n, synchronized to core_clk
src_clkN        52.08 ns      rst_n and src_lockN, synchronized to src_clkN,
                (fastest)     and rst_n alone, through a second synchronizer,
                              for the block sum and its toggle
ring_clk        40 ns         rst_n, synchronized to ring_clk
==============  ============  ===========================================

Every reset asserts asynchronously and releases through two flops on its own
clock. With ``test_mode`` high, both the synchronizer's clear and its output
come from ``test_rst_n``. The core is reset only by ``rst_n``: a lock flag
enters the core as data through a two-flop synchronizer, so no asynchronous
edge reaches core logic that stays out of reset.

==========================  ===================  ==============================
crossing                    from, to             scheme
==========================  ===================  ==============================
Gray word pointer, 11 bits  src_clkN, core_clk   3-flop synchronizer; bus skew
                                                 at most 4 ns
block sum, 13 bits          src_clkN, core_clk   held for a block, qualified by
                                                 a 4-flop synchronized toggle
                                                 while the lock is seen high
src_lockN                   pin, core_clk        2-flop synchronizer, as data
rst_n, src_lockN            pin, each domain     reset synchronizers
register writes             ring_clk, core_clk   held, qualified by a toggle
register reads              core_clk, ring_clk   held snapshot, request and
                                                 acknowledge toggles
==========================  ===================  ==============================

The Gray pointer has three stages against the lock's two. When a source's
domain enters reset its pointer returns to zero, but the core sees the lock
fall first, so the jump is never counted. The pointer is used only while the
synchronized lock is high.

A ring read toggles its request on word 0's ring edge, and word 3 of that
frame carries the register's value only if the acknowledge has passed
the ring's two-flop synchronizer by word 3's edge, so the acknowledge must
reach the first stage before word 1's edge, 40 ns after word 0's. The core
takes up to three core edges after the request arrives to synchronize it
and take the snapshot with the acknowledge. The request and the acknowledge
are each bounded at 5 ns, which makes the round trip 36.04 ns at 115.2 MHz
and 33.67 ns at 126.72 MHz and leaves 3.96 ns or more for the ring tree's
skew, setup and settling. The write toggle, the write's held address and
data and the snapshot are bounded at one core period, since each is held
far longer than the side that takes it needs.

A block sum is loaded and its toggle changed on the source edge after the
block's last bit. The lock does not reset them, so the sum stays still until
the next block ends, at least 1,024 accepted bits later, since a restart
begins a new block at bit 0. The core takes the sum when the synchronized
toggle changes, but only while the synchronized lock is high. A lock fall
that races the edge ending a block can leave the sum half loaded and the
toggle changed. Each path to a first synchronizer flop is bounded at one
core period, and each first flop may take one more edge to settle, so the
lock's first flop can capture such a fall up to two core edges after the
toggle's first flop captures the change. With four toggle stages against
the lock's two, the block is then always dropped.

The same bounds give the loss window. Let ``T`` be the edge that ends the
block, ``Tc`` the core period and ``P`` the source period. The toggle is
captured at most ``3 Tc`` after ``T``, and its block is taken when the fall
is captured at least three core edges after it. A lock fall ``5 Tc`` or more
after ``T`` therefore keeps the block, so a block may be lost only when its
last bit comes less than ``1 + 5 Tc / P`` source cycles before the fall.
That is 1.83 cycles with the source six times slower than the core
(19.2 MHz at 115.2 MHz, or 21.12 MHz at 126.72 MHz) and 1.04 cycles at
1 MHz. The interface specification states two cycles. A lost block leaves
SRC_QUALITY at the quality of the block before it.

Clock gates (bss_clock_gate, open while ``scan_en`` is high)
stop each correlator lane while it has no source, and the read side of a
stopped source once no read of it is pending. From release 1.2 two more
groups of the core clock are gated, since the power report of release 1.1
showed the registers' clock pins taking 18.9 of its 29.81 mW while 3,752 of
5,802 registers changed in under 1% of clocks: each source's quality history
and latest quality (92 bits) runs only in the cycle of that source's table
write, and each of the tracker's seven pending entries (effect index and
positions, 70 bits) only in the cycle its window result is written. The
gates take the place of those registers' load enables.

The gates of the read side, of the ring's registers and of release 1.2's two
groups are also open while their reset is asserted. Behind a shut gate a
two-state simulation applies an asynchronous reset only on an edge, so from
a random start in which the core reset never falls, a register there would
keep its start value. Release 1.2's gates lacked this until release 1.3, and
SRC_QUALITY could then read non-zero after a reset in such a simulation
(design review, fifth round, V1). The correlator's lane and tree gates stay
shut during reset: their registers are cleared or loaded at each window's
start and finish before anything reads them. The ring domain is cleared by
``rst_n`` alone, with ``ring_clk`` stopped, so a two-state simulation from a
random start needs one ring edge during that reset. The flops reset on the
level in silicon and in the netlists either way.

Floorplan
---------

The outline is 1.4:1. The core area is the standard-cell area after scan
insertion plus the eight SRAMs (8 x 150,650 um2), divided by 0.52, plus the
150 x 150 um keep-out at the north-east corner. The keep-out holds the die's
process and temperature monitor and blocks placement, routing and the grid on
every layer.

Each source's two banks face each other across a channel of about 70 um, the
upper bank unflipped with its pins down and the lower one mirrored with its
pins up, so a bit of both banks sits at one x, with its bank mux and read
register between them. Each pair is about 685 x 510 um. Source 0 sits
north-west, source 2 south-west, source 1 north-east (below the keep-out) and
source 3 south-east. The correlator, search and tracker fill the centre column
between the pairs, the combiner and output registers the east band between
the east pairs, and the ring stage the south of the centre column.

Source pins are on the west edge, the output pins on the east edge below the
keep-out, and the ring, ``core_clk``, ``rst_n`` and test pins on the south edge
under the centre column. Signals use Metal1 to Metal5. The grid has Metal1
rails, Metal5 horizontal straps across the SRAMs' Metal4 supply pins, and
TopMetal1 vertical straps, which are the block's supply pins. TopMetal2
belongs to the chip.

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) with 5% OCV:

=======================  ====================================================
path                     budget
=======================  ====================================================
core_clk                 8.68 ns, setup uncertainty 0.26 ns, hold 0.05 ns
src_clkN                 52.08 ns, setup uncertainty 1.57 ns
ring_clk, shift clocks   40 ns, setup uncertainty 1.2 ns
source inputs            input delay 23.44 ns (45% of 52.08 ns)
combined outputs         output delay 3.47 ns (40% of 8.68 ns)
ring inputs and outputs  20 ns each way
SRAM read register       6.97 ns SRAM clock to output (derated, at a load of
                         34 fF), 0.22 ns mux, 0.31 ns scan flop setup,
                         0.26 ns uncertainty: 0.92 ns left for skew and
                         wire, so each SRAM's B_CLK and its read register row
                         hang under one read-side clock gate (run record
                         Clock trees: one shared leaf left +0.66 ns, separate
                         leaves +1.08 ns). In release 1.5's layout the read
                         takes 6.91 ns, 0.28 ns and 0.32 ns and leaves
                         +0.90 ns (section Speed grades)
SRAM input hold          about 0.85 to 1.0 ns slow and 0.43 ns fast on
                         address and data pins. Each source clock drives
                         both banks' A_CLK from a leaf of its own on the
                         root net, and the rest of its tree up to two buffers
                         later, within 0.65 ns of skew at the clock trees;
                         delay cells in the channel meet the rest, and port
                         B (run record SRAM write-port hold)
core reset               recovery within 8.68 ns to every core flop
clock trees              insertion at most 2.7 ns, skew at most 0.6 ns on
                         core_clk and 0.8 ns on the others, SRAM clock pins
                         included
=======================  ====================================================

Speed grades
------------

The block comes in two grades from one routed layout, as a binned part: the
chip selects the grade by the clocks it gives the block.

==========  ========  ==========  ==================  ==============================
grade       core_clk  rate        src_clkN            constraints in ``func``
==========  ========  ==========  ==================  ==============================
115.2 MHz   8.68 ns   19.2 Mb/s   1 to 19.2 MHz       flow/constraints/func.sdc
                                  (52.08 ns fastest)
126.72 MHz  7.89 ns   21.12 Mb/s  1 to 21.12 MHz      flow/constraints/func_127mhz.sdc
                                  (47.35 ns fastest)
==========  ========  ==========  ==================  ==============================

The faster grade runs the core 1.1 times faster. It changes only what is
given in time: the core and source periods, the setup uncertainty at 3% of
each (0.24 ns and 1.42 ns), the input delay at 45% of the fastest source
period (21.31 ns), the output delay at 40% of the core period (3.16 ns), the
core reset's recovery within one core period (7.89 ns), and the bound of
one core period on the asynchronous inputs, the block sums and the ring's
held values (section Clocks and crossings). It does not change the function,
which is given in bits and core cycles: one combined bit per 6 core cycles,
rejoin within 2,048 bits, a search of 221 to 227 windows, the buffer's
``B`` = 8,192 bits and the ``spread`` of 3,968 bits. Nor does it change
``ring_clk`` and scan shift (40 ns), the hold uncertainty (0.05 ns), the
clock trees' limits, the Gray bus skew (4 ns, kept by the same 3.2 ns
bound), the 5 ns bound on each of the ring's read request and acknowledge
toggles, the outline, the IR drop limit or the 5% OCV at the slow corner.
Scan shift has one SDC at both grades (flow/constraints/shift.sdc).

What is fixed in bits is shorter in time at the faster grade. The buffer
spans 8,192 bits, 427 us at 19.2 Mb/s and 388 us at 21.12 Mb/s; the largest
delay between two sources, 3,968 bits, is 207 us and 188 us. A chip that
sells the faster grade must hold its stations' path differences to the
shorter figure. Rejoin (2,048 bits) takes 107 us and 97 us.

The bench stands for both grades. The RTL has no delays and its clocks are
asynchronous to each other, so what it does depends only on the order of
clock edges and events. A run with every period and event time scaled by
the same factor keeps that order and is the same run, cycle for cycle: the
twelve runs, made for 8.68 ns and sources up to 19.2 MHz, are the runs of
the 126.72 MHz grade with every time scaled by 1.1. A run at 7.89 ns with
the cases' source periods would instead be a core waiting for 19.2 Mb/s
sources, which is neither grade. The grade's power is taken at its own rate,
from run ``workload_127mhz``: the workload's case with every time scaled by
789/868 (core 7,890 ps, sources at 47,350 ps per bit).

Budgets at 7.89 ns
~~~~~~~~~~~~~~~~~~

The classes of path, from the measure of release 1.5's routed layout at
7.89 ns (run record Release 1.6, section Measure; slow corner for setup and
recovery, fast corner for hold and removal; no class has a path below
zero):

=========================  ==========================================  ==========
class                      budget at 7.89 ns                           slack
=========================  ==========================================  ==========
SRAM read register         see below                                   +0.130 ns
logic, core_clk            7.89 ns less 0.24 ns uncertainty; the       +0.599 ns
                           deepest: search, tracker, combiner,         (search)
                           correlator, rejoin count
logic, src_clkN            47.35 ns less 1.42 ns                       +40.2 ns
source and ring inputs     21.31 ns input delay in 47.35 ns (ring      +16.48 ns
                           20 ns in 40 ns)
combined and ring outputs  3.16 ns output delay (ring 20 ns)           +2.906 ns
core reset recovery        one core period, 7.89 ns                    +1.877 ns
asynchronous inputs        set_max_delay 7.89 ns                       +6.674 ns
hold, removal              0.05 ns uncertainty, fast corner            +0.041 ns
=========================  ==========================================  ==========

The SRAM read sets the grade. From the SRAM's Liberty at the slow corner,
clock to output on port B runs from 6.555 ns (fastest clock edge, no load)
to 6.864 ns (slowest edge, 64 fF). At the layout's B_CLK edge (41 ps) and
load (4 fF) it is 6.576 ns, 6.905 ns with the 5% late derate. The bank mux
(``nor2b`` and ``a21o``) adds 0.282 ns and the scan flop's setup is
0.324 ns, so with 0.24 ns of uncertainty the read takes 7.751 ns and leaves
0.139 ns for skew and wire at 7.89 ns, against 0.909 ns at 8.68 ns (with
0.26 ns of uncertainty). The clock structure keeps the skew out of it:
each buffer's two SRAMs and its read register row hang under one read-side
clock gate (``u_bufferN.u_read_gate``) and a small tree of their own, so
the launch and capture clocks share every stage down to the last two, and
the read registers and bank mux sit in the channel between the two banks at
the SRAMs' B_DOUT pins, so the mux's wires add only picoseconds. In release
1.5's layout B_CLK arrives 2.228 to 2.265 ns after ``core_clk`` and the read
registers 2.221 to 2.312 ns (late arrivals); after the reconvergence credit
the worst read loses 0.010 ns to the clocks and has +0.130 ns of slack.

The fastest core clock that this read allows, with the setup uncertainty at
3% of the period, is ``(6.905 + 0.282 + 0.324 + 0.010) / 0.97`` = 7.754 ns,
129.0 MHz. The 126.72 MHz grade lies 1.7% under it. Clocking each SRAM
earlier than its read registers, within the 0.6 ns skew limit, would raise
it further, since port B's address and read enable have 5.69 ns or more of
setup to spare at 7.89 ns in release 1.5's layout (the read enable the
least) and their hold at the fast corner, the block's closest at +0.041 ns,
gains as much; the layout does not need it at 126.72 MHz and does not do
it.

Spare cells
-----------

From release 1.7 the routed layout carries spare cells, so that a late fix
costs the chip metal masks and not a new base. The spares change no
function: their inputs are tied, their outputs are open, and the logic-cell
count, the planned size (section Size) and the cell-area figures give them
apart.

Sizing
~~~~~~

The block's changes so far give the scale. Release 1.1's change came to
5,789 gates and 78 registers and was built again from synthesis, as was
release 1.5's rejoin count (about 4,000 cells): no spare plan serves a
change of that size. Release 1.3's ECO, the reset term of eleven clock
gates' enables, came to 15 gates, and with the routed repair's buffers,
hold buffers and tie cells to 61 cells. The fix expected next is review case
T5 (design review, third round): in select mode, a provisional source is not
chosen while a confirmed source is in the combined set. A scratch synthesis
of that change (``make t5-gates``; the patch, tests/t5/t5_select.diff, is
not the design's RTL) adds 22 cells and one register to the combiner, 9 to
24 cells by other syntheses of it, mostly ``o21ai``, ``nor2``, ``a21oi``,
``nor2b``, ``and4`` and ``xnor2``. It does not close the case whole: the
provisional flag clears when the confirming window's result arrives, before
its effect index, and carrying the flag through the tracker's pending
changes would take about 16 registers more.

One spare group holds 17 cells, chosen for small logic changes near the
registers:

==================  ======  ================================================
cell                count   reason
==================  ======  ================================================
``nand2_1``         2       any function, two levels deep; the commonest gate
``nor2_1``          2       the same, and the T5 change's second commonest
``and2_1``          1       enables and qualifiers without an inverter
``or2_1``           1       the same for ORs
``xnor2_1``         1       compares and parity (counters, slips)
``mux2_1``          1       a choice between two values
``a21oi_1``         1       three-input AND-OR, the T5 change's third kind
``o21ai_1``         1       three-input OR-AND, its first kind
``inv_1``           1       polarity
``inv_2``           1       polarity at more load
``buf_1``           1       a hold delay or a split of a load
``buf_4``           1       a long wire of a metal fix, or a clock leaf
``sdfrbpq_1``       3       registers with asynchronous reset, the design's
                            own flop; three a group give 9 near the combiner
                            and 18 with the tracker's groups, room for the
                            T5 flag through the tracker
==================  ======  ================================================

All are the smallest drive but one inverter and one buffer: an ECO swaps no
footprint, so a stronger drive comes from ``inv_2`` and ``buf_4``. Each
group takes 42 tied inputs: 39 low on five ``tielo`` cells and the three
flops' ``RESET_B`` high on one ``tiehi``, at most 8 loads a tie cell, the
library's default fanout limit.

There are 36 groups, 612 spare cells (1.7% of the 36,772 logic cells) and
216 tie cells; with the tie cells they take 13,194 um2 (11,627 um2 of spares),
1.7% of the cell area of release 1.6. Three groups lie at the combiner, where
T5 lands: 51 spares, more than twice the scratch change.

Release 1.8 made the fix of T5 in full, with the provisional flag carried
through the tracker's pending changes (sections Output and Combining). It
came to 38 registers (28 marks in the pending entries, 8 flags, 2 in the
combiner and search unit) and 227 gates in synthesis's own kinds, 263 to
428 in the spares' kinds, by ``make spare-fit``. That needs 56 ``a21oi``,
58 ``o21ai`` and 74 ``nand2``, more than the 36, 36 and 72 of the whole
layout, and 38 flops where 30 lie within 200 um of their logic; 21 of the
nets that it touches have wire on Via4 or Metal5. So the fix was made on
the base layers, every placed cell kept in place (run record Release 1.8),
and every spare stays free. The sizing above held for the scratch change
but not for the whole fix, whose marks alone took more registers than the
groups near the tracker.

Placement
~~~~~~~~~

The groups are shared out by the units' likelihood of change and placed by
the density of each unit's cells (``scripts/spare_plan.py``: k-means over
the places of the unit's named cells):

============================  ======  ==================================
unit                          groups  reason
============================  ======  ==================================
combiner                      3       T5; source choice and weights
tracker                       3       pending changes, slips, offsets
search                        3       windows, references
rejoin count                  3       the newest unit
quality                       1       the quality lookup
correlator                    5       the largest unit, by its density
ring                          2       register map and handshake
each buffer's read side       2 x 4   read register, bank mux, read gate,
                                      along the channel between the banks
each source's write side      1 x 4   a fix in a source domain needs its
                                      spares on that domain's side
spread                        4       the logic farthest from every
                                      group above
============================  ======  ==================================

A group is legalized into the free sites (filler sites: the rows are 35%
full) nearest its centre, so its cells lie within about 40 to 100 um of
each other. In the layout of record the largest Manhattan distance from a
logic cell to the nearest spare of each kind is 384 to 405 um (``o21ai``
405 um, ``mux2`` 402 um, the flops 384 um), and to the nearest spare of any
kind 368 um (``make check-spares``; run record Release 1.9). The spare list, with each cell's
place, is ``handoff/bangkok_bss_spares.csv``.

Ties and names
~~~~~~~~~~~~~~

Every input of a spare is on a tie net and every output is open. A spare
flop's ``CLK``, ``D``, ``SCD`` and ``SCE`` are tied low and its ``RESET_B``
high, so it is clocked by nothing, held out of reset and on no scan chain.
Spares are named ``spare_gNN_CELL_K`` and their tie cells
``spare_gNN_tielo_K`` and ``spare_gNN_tiehi_K``, with tie nets
``spare_gNN_lo_K`` and ``spare_gNN_hi_K``; ``gNN`` is the group. The spare
gates and tie cells are dont_touch, so that no later repair or resizing of
the flow takes them. The spare flops are not: the tree builder stops on a
dont_touch flop, and a flop with its clock tied stays out of every tree
that it builds.

Metal-only ECO
~~~~~~~~~~~~~~

A fix with spares changes Metal1 to Metal4 and Via1 to Via3 at most. Via4,
Metal5, TopVia1 and TopMetal1 carry the grid and keep their shapes, signal
wires on Metal5 included, so the ECO's own nets stay on Metal2 to Metal4.
The base layers, the cells and their places, fill included, do not change.

The ECO stage (``flow/spare_eco.tcl``, ``make eco-stage``) takes a patch: new
nets, gates with the nets of their pins, and loads moved from one net to
another. Each gate takes the nearest free spare of its cell (a spare whose
output is open), found by query on the routed database, within a reach
(200 um unless set); no free spare in reach stops the stage. The spare's
inputs leave their tie nets, and an input that the patch does not name
stays tied. Only the nets whose pins changed lose their wires, and the
router takes them again on Metal2 to Metal4. The result is a new variant of
the layout with its own sign-off (run record Release 1.7, section ECO
trial).

A spare flop joins a clock at a leaf net of that domain's tree with room
under the fanout limit of 8, or through the group's ``buf_4`` from a net
one level up, so that it is clocked near the tree's insertion delay (the
sign-off's skew and hold checks judge it there); it takes its reset from the same domain's synchronized reset net
(``u_core_reset``, ``u_src_resetN`` or ``u_ring_reset``) and its
scan input stays tied, so the flop is not on a chain. Timing is closed
without a base-layer change: by the choice of spare (nearer, or
``inv_2``/``buf_4`` for load), by a spare buffer for hold, and by routing
the touched nets again; no cell is resized or moved.


Test
----

In mode ``shift`` every clock port runs at 25 MHz with ``test_mode`` and
``scan_en`` high. Chains do not cross domains: eight on ``core_clk``, one in
each source domain and one on ``ring_clk``, 13 in all. Scan flops are swapped
in after the floorplan and stitched by location after global placement. No
chain ends on a synchronizer's first stage.
