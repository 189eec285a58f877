"""Reference model of bangkok-bss in stream positions.

We run the specification's algorithm on the accepted bits of each source:
windows, lanes, peaks, slips, joins, leaves, pacing and combining. The core
is not modelled cycle by cycle. Each event that the specification lets depend
on clock phase is given a time interval from the stimulus, and where two
intervals overlap and the order matters, the model is run once per order
(a variant). The expected output is the union of the variants, per index.
"""

import math
from bisect import bisect_left, bisect_right
from itertools import product

LAGS = 36
WINDOW = 1024
SPACING = 192
MARGIN = LAGS + 64
EFFECT = WINDOW + 2 * LAGS + 64
SPREAD = 3968
THRESHOLD = 640
SHORT = WINDOW // 4
SHORT_THRESHOLD = 176
# bit of a new reference at the first output index of its frame: the effect
# index of the first window whose last SHORT bits are the reference's first
ORIGIN_BIT = EFFECT - (WINDOW - SHORT)
HYST = 16
MOD = 1 << 14

STOPPED, FILLING, SEARCH, ACQUIRE, TRACKED = range(5)
STATE_NAMES = ["STOPPED", "FILLING", "SEARCH", "ACQUIRE", "TRACKED"]

# timing slack of the core, in core cycles
VIEW_LO_CORE = 2
VIEW_HI_CORE = 6
LOCK_LO_CORE = 1
LOCK_HI_CORE = 4
# a hand-over waits for the set-up to return and the offsets to settle
HANDOVER_CORE = 6
# a dating after a new reference or hand-over waits for the heads to settle
SETTLE_CORE = 4
WINDOW_MIN = LAGS + WINDOW
WINDOW_MAX = LAGS + WINDOW + 64
MOVE_TEST = 1408
MOVE_TO = WINDOW + SPACING
# a candidate further than this from a tracked source's head cannot be its delay
REACH = SPREAD + LAGS // 2 + 16
# the deepest first bit that a window may still read, behind its source's count
BUFFER_REACH = 8192 - 64
# how far the next window may trail the latest tracked source before it is moved on
CATCH_UP = BUFFER_REACH - REACH - LAGS // 2 - SPACING
START_SLACK = 4
# a lock that falls sets a waiting window up again, which takes up to this
# many core cycles before the window can start
SETUP_CORE = 12
OUT_LO_CORE = 1
OUT_HI_CORE = 14
# the rejoin count: from a try's data written to its join or its end, in
# core cycles (S + LAGS - 1 steps, the peak search, the wait for a free cycle)
COUNT_LO_CORE = SHORT + LAGS - 1 + LAGS
COUNT_HI_CORE = SHORT + LAGS - 1 + LAGS + 80
# from the event that lets the count take a source to its first try
COUNT_TAKE_LO_CORE = 1
COUNT_TAKE_HI_CORE = 4
LEAVE_AFTER = 16
# The combiner takes MODE and HYST a few cycles before a bit's strobe, so an
# index whose strobe may come up to this many cycles after the write's
# arrival (or 2 before it) may take either setting.
SETTING_CORE = 8
# a Gray edge this close to a lock fall (ps) may or may not count its word
GRAY_RACE = 2000
# a block whose last bit comes less than this many source cycles before its
# lock falls may be lost
BLOCK_LOSS_CYCLES = 2

INF = float("inf")


def quality(total):
    x = (min(total >> 5, 223) + 0.5) / 32
    return min(255, round(16 * math.log2(1 + math.exp(x))))


QUALITY_TABLE = [quality(s) for s in range(8192)]


def acquire_steps():
    steps = [0]
    m = 1
    while m * LAGS <= SPREAD:
        steps += [-m, m]
        m += 1
    return steps


ACQUIRE_STEPS = acquire_steps()


class Ambiguous(Exception):
    """A result the model cannot bound; the scenario must avoid it."""


class Episode:
    """One run of a source's domain out of reset: the bits it accepted."""

    def __init__(self, source, phase, index, rise_pin, fall_pin, period, times, softs, core):
        self.source = source
        self.phase = phase
        self.index = index
        self.rise_pin = rise_pin
        self.fall_pin = fall_pin
        self.period = period
        self.times = times
        self.softs = softs
        self.hard = 0
        for x, soft in enumerate(softs):
            if soft & 8:
                self.hard |= 1 << x
        self.blocks = []
        for b in range(len(softs) // WINDOW):
            self.blocks.append(sum(s & 7 for s in softs[b * WINDOW:(b + 1) * WINDOW]))
        self.block_done = [times[WINDOW * (b + 1) - 1] for b in range(len(self.blocks))]

        # Word view times, as the core's Gray pointer shows them. The eighth
        # bit of word k enters the input register on the edge at t; it is
        # packed on the next edge, the word is written and counted on the
        # edge after, and the Gray register takes the count on the third
        # edge, t + 3 periods. A lock fall resets the domain at once, so a
        # word whose Gray edge comes at or after the fall is never shown.
        self.word_lo = [0]
        self.word_hi = [0]
        end = fall_pin if fall_pin is not None else INF
        for k in range(1, len(softs) // 8 + 1):
            t = times[8 * k - 1] + 3 * period
            if abs(t - end) < GRAY_RACE:
                raise Ambiguous("source %d: word %d is counted as its lock falls" % (source, k))
            if t > end:
                break
            self.word_lo.append(t)
            self.word_hi.append(t)
        self.shown_lo = [t + VIEW_LO_CORE * core for t in self.word_lo]
        self.shown_hi = [t + VIEW_HI_CORE * core for t in self.word_hi]

    def words(self):
        return len(self.word_lo) - 1

    def view_time(self, count, core):
        """Interval in which the core's view first reaches count bits."""
        if count <= 0:
            return (-INF, -INF)
        k = -(-count // 8)
        if k > self.words():
            return (INF, INF)
        return (self.word_lo[k] + VIEW_LO_CORE * core, self.word_hi[k] + VIEW_HI_CORE * core)

    def view_range(self, t_lo, t_hi, core):
        """Possible core views (in bits) at some time in [t_lo, t_hi]."""
        k_min = max(0, bisect_right(self.shown_hi, t_lo) - 1)
        k_max = max(0, bisect_right(self.shown_lo, t_hi) - 1)
        return [8 * k for k in range(k_min, k_max + 1)]

    def hard_bits(self, start, length):
        if start >= 0:
            return (self.hard >> start) & ((1 << length) - 1)
        return (self.hard << -start) & ((1 << length) - 1)

    def soft(self, x):
        return self.softs[x]

    def block_quality(self, b):
        if b < 0 or b >= len(self.blocks):
            return 0
        return QUALITY_TABLE[self.blocks[b]]


def steps(first, last, starts):
    """The indices from first to last at which a value that changes only at the starts may change."""
    if last < first:
        return []
    return [first] + sorted({n for n in starts if first < n <= last})


class Membership:
    """One stretch of a source in the combined set."""

    def __init__(self, source, episode, join, offset, join_hi=None, follows=(), provisional=False):
        self.source = source
        self.episode = episode
        self.join = join
        self.join_hi = join if join_hi is None else join_hi
        # first index at which the output takes the source as confirmed
        self.confirmed_lo = INF if provisional else join
        self.confirmed_hi = INF if provisional else self.join_hi
        self.offsets = [(join, offset)]
        self.leave_lo = None
        self.leave_hi = None
        # core's sight of the lock fall that ends the stretch
        self.fall_seen = None
        # memberships that end where this one starts, never both at one index
        self.follows = list(follows)

    def offset_at(self, n):
        o = self.offsets[0][1]
        for start, value in self.offsets:
            if n >= start:
                o = value
        return o

    def confirm(self, n_lo, n_hi=None):
        self.confirmed_lo = min(self.confirmed_lo, n_lo)
        self.confirmed_hi = min(self.confirmed_hi, n_lo if n_hi is None else n_hi)

    def provisional(self, n):
        """The provisional flags that the output may see at index n."""
        if n < self.confirmed_lo:
            return (True,)
        if n < self.confirmed_hi:
            return (True, False)
        return (False,)

    def status(self, n):
        """2 certain member, 1 possible, 0 not."""
        if n < self.join:
            return 0
        if self.leave_lo is not None and n >= self.leave_hi:
            return 0
        if n < self.join_hi:
            return 1
        if self.leave_lo is None or n < self.leave_lo:
            return 2
        return 1


class SourceState:
    def __init__(self):
        self.state = STOPPED
        self.lock = False
        self.episode = None
        self.episodes_seen = -1
        self.offset = None
        self.ever_tracked = False
        self.tracked_at_stop = False
        self.provisional = False
        self.lead = 0
        self.expected = 0
        self.try_index = 0
        self.tried = set()
        self.acquire_index = 0
        self.member = None
        # due for the rejoin count, and its joins so far (windows started
        # before a count's join change nothing for the source)
        self.count_due = False
        self.count_joins = 0
        self.slips = 0
        self.joins = 0
        self.ref_joins = 0
        # joins and slips of windows, counted when the output path applies
        # them: (segment, index, kind)
        self.events = []
        # offset changes as the output path takes them: (segment, index, offset)
        self.shown = []


class Segment:
    def __init__(self, label, base, origin_time):
        self.label = label
        self.base = base
        self.origin_time = origin_time
        self.members = []
        self.send_lo = []
        self.send_hi = []
        self.end_lo = None
        self.end_hi = None
        self.joins = []
        self.skipped = set()


class Variant:
    """One run of the algorithm with every phase-dependent choice fixed."""

    def __init__(self, scenario, choices, only=None):
        self.sc = scenario
        self.core = scenario["core_period"]
        self.choices = list(choices)
        # the one reset phase to run, or None for all of them
        self.only = only
        self.used = []
        self.log = []
        self.last_stop = (-INF, -INF)
        # writes of MODE or HYST while bits flow: (t_lo, t_hi, mode, hyst), None for a field not written
        self.settings = sorted(tuple(w) for w in scenario.get("setting_writes", []))

    # decisions
    def choose(self, options, what, group=None):
        if len(options) == 1:
            return options[0]
        d = len(self.used)
        pick = self.choices[d] if d < len(self.choices) else 0
        self.used.append((pick, len(options), group if group is not None else d))
        self.log.append((what, options[pick]))
        return options[pick]

    # output timing
    def ensure_send(self, seg, n_max):
        core = self.core
        while seg.base + len(seg.send_lo) <= n_max:
            n = seg.base + len(seg.send_lo)
            r_lo = -INF
            r_hi = -INF
            any_member = False
            any_certain = False
            certain_inf = False
            for mem in seg.members:
                st = mem.status(n)
                if st == 0:
                    continue
                any_member = True
                o = mem.offset_at(n)
                lo, hi = mem.episode.view_time(n + o + MARGIN, core)
                if st == 2:
                    any_certain = True
                    r_lo = max(r_lo, lo)
                    if hi == INF:
                        certain_inf = True
                    r_hi = max(r_hi, hi)
                elif hi != INF:
                    r_hi = max(r_hi, hi)
                    # a member that takes over from others is there if they are not
                    if mem.follows:
                        any_certain = True
            if not any_member and any(mem.join > n for mem in seg.members):
                # an empty combined set with a join pending: the index is skipped
                seg.send_lo.append(seg.send_lo[-1] if seg.send_lo else -INF)
                seg.send_hi.append(seg.send_hi[-1] if seg.send_hi else -INF)
                seg.skipped.add(n)
                continue
            if not any_member or certain_inf:
                seg.send_lo.append(INF)
                seg.send_hi.append(INF)
                continue
            b_lo, b_hi = self.barrier(n)
            # An index at or past a stopped member's leave window waits for the
            # core to see that lock fall, since the member paces the output until then.
            for mem in seg.members:
                if mem.fall_seen is not None and n >= mem.leave_hi:
                    b_lo = max(b_lo, mem.fall_seen[0] - OUT_LO_CORE * core)
                    b_hi = max(b_hi, mem.fall_seen[1])
            prev_lo = seg.send_lo[-1] if seg.send_lo else -INF
            prev_hi = seg.send_hi[-1] if seg.send_hi else -INF
            lo = max(r_lo + OUT_LO_CORE * core, prev_lo + 2 * core, b_lo + OUT_LO_CORE * core)
            hi = max(r_hi + OUT_HI_CORE * core, prev_hi + 2 * core, b_hi + OUT_HI_CORE * core)
            if not any_certain:
                # only members that may have left: the index may never be sent
                hi = INF
            seg.send_lo.append(lo)
            seg.send_hi.append(hi)

    def barrier(self, n):
        """Finish interval of the window that must end before index n."""
        if n < EFFECT:
            return (-INF, -INF)
        needed = (n - EFFECT) // SPACING
        if self.k_next <= needed:
            return (INF, INF)
        # the windows of a phase are started in order of k
        before = bisect_right(self.windows, needed, key=lambda w: w["k"])
        if before == 0:
            return (-INF, -INF)
        return self.windows[before - 1]["finish"]

    def trim(self, seg, n):
        keep = max(0, n - seg.base)
        del seg.send_lo[keep:]
        del seg.send_hi[keep:]
        seg.skipped = {x for x in seg.skipped if x < n}

    def last_sent(self, seg, t):
        """Range of the last index sent by time t (base - 1 if none)."""
        # Both send bounds grow with the index (a skipped index repeats the
        # one before), so the times already worked out are bisected. Further
        # indices are worked out one at a time and no further than the first
        # one sent after t, since a send time taken early would miss windows
        # that start later.
        known = len(seg.send_lo)
        stop = bisect_right(seg.send_lo, t)
        if stop > 150000:
            return self.scan_sent(seg, t, seg.base, seg.base - 1, seg.base - 1)
        hi = self.last_unskipped(seg, stop)
        lo = self.last_unskipped(seg, min(stop, bisect_right(seg.send_hi, t)))
        if stop < known:
            return lo, hi
        return self.scan_sent(seg, t, seg.base + known, lo, hi)

    def scan_sent(self, seg, t, n, lo, hi):
        """last_sent from index n on, with the range found before it."""
        while True:
            self.ensure_send(seg, n)
            if n in seg.skipped:
                n += 1
                continue
            s_lo = seg.send_lo[n - seg.base]
            s_hi = seg.send_hi[n - seg.base]
            if s_lo > t:
                break
            hi = n
            if s_hi <= t:
                lo = n
            n += 1
            if n - seg.base > 150000:
                raise Ambiguous("runaway output")
        return lo, hi

    @staticmethod
    def last_unskipped(seg, count):
        """The last index not skipped among the segment's first count (base - 1 if none)."""
        n = seg.base + count - 1
        while n >= seg.base and n in seg.skipped:
            n -= 1
        return n

    # small utilities
    def tracked(self):
        return [i for i in range(4) if self.src[i].state == TRACKED]

    def q_at(self, i, n):
        s = self.src[i]
        return s.episode.block_quality((n + s.offset) // WINDOW - 1)

    def choose_reference(self, N):
        cands = [i for i in range(4) if self.src[i].state == TRACKED and self.src[i].lock]
        if not cands:
            return None
        best = max(cands, key=lambda i: (not self.src[i].provisional, self.q_at(i, N), -i))
        prev = self.ref
        if prev in cands and self.q_at(best, N) < self.q_at(prev, N) + self.hyst:
            return prev
        return best

    def lane_centre(self, i):
        s = self.src[i]
        if s.state == TRACKED:
            return s.offset
        if s.state == SEARCH:
            return [s.expected, s.expected - LAGS, s.expected + LAGS][s.try_index]
        return s.expected + ACQUIRE_STEPS[s.acquire_index] * LAGS

    # the run
    def run(self):
        sc = self.sc
        self.mode = sc.get("mode", 1)
        self.hyst = sc.get("hyst", HYST)
        self.settings_left = list(self.settings)
        self.threshold = sc.get("threshold", THRESHOLD)
        self.segments = []
        self.probes_left = [dict(p) for p in sc.get("probes", [])]
        if self.only is not None:
            start, end = sc["resets"][self.only]
            self.probes_left = [p for p in self.probes_left if start <= p["t_lo"] < end]
        self.clears_left = [tuple(c) for c in sc.get("clears", [])]
        # writes of CONTROL.COUNT: (t_lo, t_hi, value)
        self.counts_left = [tuple(c) for c in sc.get("count_writes", [])]
        self.probes_active = []
        self.probes = self.probes_left[:]
        self.all_windows = []
        for phase, (rst_release, rst_end) in enumerate(sc["resets"]):
            if self.only is None or phase == self.only:
                self.run_phase(phase, rst_release, rst_end)
        return self

    def run_phase(self, phase, t_release, t_end):
        core = self.core
        self.phase = phase
        self.src = [SourceState() for _ in range(4)]
        self.ref = None
        self.hyst = self.sc.get("hyst", HYST)
        self.k_next = 0
        self.moved_until = 0
        self.setup_time = (t_release, t_release)
        self.caught = None
        self.setup_cache = None
        self.windows = []
        self.window = None
        seg = Segment(("reset", phase), 0, t_release)
        seg.phase = phase
        self.segments.append(seg)
        self.seg = seg
        self.origin_pending = True

        episodes = [[ep for ep in self.sc["episodes"][i] if ep.phase == phase] for i in range(4)]
        cursor = [0, 0, 0, 0]
        self.episodes = episodes
        self.cursor = cursor
        self.date_after = (-INF, -INF)
        self.last_change = (t_release, t_release)
        self.last_stop = (-INF, -INF)
        self.rebased = False
        self.rc = None
        self.count_last = 0
        # CONTROL.COUNT, 1 from reset
        self.count_on = True
        t_core = t_release + 2 * core

        while True:
            events = []
            for i in range(4):
                s = self.src[i]
                eps = episodes[i]
                if s.state == STOPPED and cursor[i] < len(eps):
                    ep = eps[cursor[i]]
                    lo = max(ep.rise_pin + LOCK_LO_CORE * core, t_core)
                    hi = max(ep.rise_pin + LOCK_HI_CORE * core, t_core)
                    events.append((lo, hi, "rise", i))
                elif s.state != STOPPED:
                    ep = s.episode
                    if s.state == FILLING and not self.handover_due():
                        lo, hi = ep.view_time(8, core)
                        if lo != INF:
                            lo = max(lo, self.date_after[0])
                            hi = max(hi + 2 * core, self.date_after[1])
                            events.append((lo, hi, "date", i))
                    if ep.fall_pin is not None and ep.fall_pin < t_end:
                        events.append((ep.fall_pin + LOCK_LO_CORE * core,
                                       ep.fall_pin + LOCK_HI_CORE * core, "fall", i))
            for clear in self.clears_left:
                if t_release <= clear[0] < t_end:
                    events.append((clear[0], clear[1], "clear", clear))
            for write in self.counts_left:
                if t_release <= write[0] < t_end:
                    events.append((write[0], write[1], "control", write))
            for write in self.settings_left:
                if t_release <= write[0] < t_end:
                    events.append((write[0], write[1], "setting", write))
            for probe in self.probes_left:
                if t_release <= probe["t_lo"] < t_end:
                    events.append((probe["t_lo"], probe["t_hi"], "probe", probe))
            if self.rc is not None:
                lo, hi = self.count_finish()
                if lo != INF:
                    events.append((lo, hi, "count", None))
            if self.window is not None:
                lo, hi = self.window["finish"]
                events.append((lo, hi, "finish", None))
            elif self.handover_due():
                lo, hi = self.last_change
                events.append((lo, hi + HANDOVER_CORE * core, "handover", None))
            else:
                self.catch_up()
                ready = self.window_ready()
                if ready is not None:
                    events.append((ready[0], ready[1], "start", None))
            events = [e for e in events if e[0] < t_end]
            if not events:
                break
            events.sort(key=lambda e: (e[0], e[1]))
            first = events[0]
            earliest_end = min(e[1] for e in events)
            overlapping = [e for e in events if e[0] <= earliest_end]
            if first[2] == "probe" and len(overlapping) > 1:
                first[3]["unstable"] = True
            for probe in list(self.probes_active):
                if first[0] > probe["t_hi"]:
                    self.probes_active.remove(probe)
            if len(overlapping) > 1:
                relevant = [e for e in overlapping if not self.commutes(e, overlapping)]
                if len(relevant) > 1:
                    relevant.sort(key=lambda e: (e[0], e[1]))
                    first = self.choose(relevant, "order")
            if first[2] != "probe":
                # a read that may come before this event also sees the state before it
                for probe in self.probes_left:
                    if probe["t_lo"] <= first[1] and first[0] <= probe["t_hi"]:
                        self.snapshot(probe)
            before = self.base_view()
            joins_before = sum(s.count_joins for s in self.src)
            self.dispatch(first, cursor, episodes)
            if first[2] in ("rise", "fall", "date", "start", "finish", "handover", "count", "control"):
                self.last_change = (first[0], first[1])
            # the events after which the core sets the next window up again
            if first[2] in ("rise", "fall", "date", "finish", "handover") or \
                    sum(s.count_joins for s in self.src) != joins_before:
                self.setup_time = (first[0], first[1])
            self.follow_base(before, first[0], first[1])
            if first[2] != "probe":
                self.count_poll(first[0], first[1])
            for probe in self.probes_active:
                if first[2] != "probe" or first[3] is not probe:
                    self.snapshot(probe)

        # close the phase
        seg = self.seg
        lo, hi = self.last_sent(seg, t_end)
        seg.end_lo = lo + 1
        seg.end_hi = hi + 1
        self.trim(seg, hi + 1)
        self.ensure_send(seg, hi)

    def commutes(self, event, others):
        """True when the event's order against the others cannot matter."""
        kind = event[2]
        # a window takes HYST as it chooses its reference
        if kind == "setting":
            return event[3][3] is None or not any(o[2] == "start" for o in others if o is not event)
        if kind == "start" and any(o[2] == "setting" and o[3][3] is not None for o in others):
            return False
        if kind == "handover":
            return not [o for o in others if o is not event and o[2] not in ("rise", "probe")]
        if kind == "clear":
            return not any(o[2] in ("finish", "date", "handover", "count") for o in others if o is not event)
        if kind == "count":
            return not any(o[2] in ("start", "finish", "fall", "handover", "clear", "count", "control")
                           for o in others if o is not event)
        if kind == "control":
            return not any(o[2] in ("start", "finish", "fall", "date", "handover", "count") for o in others
                           if o is not event)
        if kind == "rise" and self.window is not None and event[3] == self.window["ref_source"]:
            return not any(o[2] == "finish" for o in others)
        if kind in ("rise", "probe"):
            return True
        if kind in ("start", "finish", "fall", "handover") and any(o[2] in ("count", "control") for o in others):
            return False
        if kind == "date" and any(o[2] == "control" for o in others):
            return False
        rest = [o for o in others if o is not event and o[2] not in ("rise", "probe")]
        if kind == "finish" and any(o[2] == "rise" and o[3] == self.window["ref_source"] for o in others):
            return False
        if not rest:
            return True
        if kind == "date":
            if not self.tracked():
                return not any(o[2] == "date" for o in rest)
            for o in rest:
                if o[2] == "start":
                    return False
                if o[2] == "finish" and self.window["ref_moved"]:
                    return False
                if o[2] == "fall" and (o[3] == self.ref or o[3] == self.base_source() or len(self.tracked()) <= 1):
                    return False
            return True
        if kind == "fall":
            i = event[3]
            st = self.src[i].state
            for o in rest:
                if o[2] == "handover":
                    return False
                if o[2] == "date" and (i == self.ref or i == self.base_source() or len(self.tracked()) <= 1):
                    return False
                if o[2] == "start" and st in (SEARCH, ACQUIRE, TRACKED):
                    return False
                if o[2] == "finish":
                    w = self.window
                    if i in w["lane_sources"] or i in w["moved"] or (w["ref"] in w["moved"] and st != FILLING):
                        return False
                    if i == self.ref and w["moved"]:
                        return False
                if o[2] == "fall" and st == TRACKED and self.src[o[3]].state == TRACKED:
                    return False
            return True
        if kind == "finish":
            if any(o[2] == "rise" and o[3] == self.window["ref_source"] for o in others):
                return False
            if any(o[2] == "clear" for o in others):
                return False
            return all(self.commutes(o, [o, event]) for o in rest)
        if kind == "start":
            return all(self.commutes(o, [o, event]) for o in rest)
        return False

    def dispatch(self, event, cursor, episodes):
        lo, hi, kind, i = event
        core = self.core
        if kind == "rise":
            s = self.src[i]
            s.episode = episodes[i][cursor[i]]
            cursor[i] += 1
            s.lock = True
            s.state = FILLING
        elif kind == "date":
            self.date(i, lo, hi)
        elif kind == "fall":
            self.fall(i, lo, hi)
        elif kind == "start":
            self.start_window(lo, hi)
        elif kind == "finish":
            self.finish_window(lo, hi)
        elif kind == "handover":
            self.handover(lo, hi)
        elif kind == "count":
            self.count_done(lo, hi)
        elif kind == "control":
            self.counts_left.remove(i)
            self.count_on = bool(i[2])
            self.log.append(("count-on", self.count_on))
        elif kind == "setting":
            # the output side takes MODE and HYST by index (setting_options)
            self.settings_left.remove(i)
            if i[3] is not None:
                self.hyst = i[3]
        elif kind == "probe":
            self.probes_left.remove(i)
            self.snapshot(i)
            self.probes_active.append(i)
        elif kind == "clear":
            self.clears_left.remove(i)
            seg = self.seg
            lo_sent, _ = self.last_sent(seg, lo)
            _, hi_sent = self.last_sent(seg, hi)
            for src in self.src:
                src.slips = 0
                src.joins = 0
                src.ref_joins = 0
                kept = []
                for event in src.events:
                    if event[0] is not seg or event[1] <= lo_sent:
                        continue
                    if event[1] <= hi_sent + 1:
                        raise Ambiguous("a window's event is applied as CLEAR arrives")
                    kept.append(event)
                src.events = kept

    # register view
    def snapshot(self, probe):
        t_lo, t_hi = probe["t_lo"], probe["t_hi"]
        seg = self.seg
        lo, _ = self.last_sent(seg, t_lo)
        _, hi = self.last_sent(seg, t_hi)
        regs = {}
        ref = self.ref
        ref_valid = ref is not None and self.src[ref].state == TRACKED and self.src[ref].lock
        combined = [set(), set()]
        bounds = [b for mem in seg.members for b in (mem.join, mem.join_hi, mem.leave_lo, mem.leave_hi)
                  if b is not None]
        for n in steps(lo + 1, hi + 1, bounds):
            sets = [0, 0]
            for mem in seg.members:
                st = mem.status(n)
                if st == 2:
                    sets[0] |= 1 << mem.source
                    sets[1] |= 1 << mem.source
                elif st == 1:
                    sets[1] |= 1 << mem.source
            combined[0].add(sets[0])
            combined[1].add(sets[1])
        combined_options = sorted(combined[0] | combined[1])
        regs["STATUS"] = sorted({((ref or 0) & 3) | (4 if ref_valid else 0) | (c << 4) for c in combined_options})
        for i in range(4):
            s = self.src[i]
            bit = 1 << i
            states = set()
            for c in combined_options:
                states.add(s.state | (8 if c & bit else 0) | (16 if s.lock else 0))
            # in the core cycle after its lock is seen, a source is still STOPPED
            if s.state == FILLING and s.episode.rise_pin + (LOCK_HI_CORE + 2) * self.core >= t_lo:
                states.add(STOPPED | 16)
            regs["SRC_STATE%d" % i] = sorted(states)
            regs["SRC_OFFSET%d" % i] = self.offset_register(i, lo, hi)
            regs["SRC_EVENTS%d" % i] = self.events_register(i, lo, hi)
            regs["SRC_QUALITY%d" % i] = self.quality_register(i, t_lo, t_hi)
        old = probe.get("registers", {})
        for name, values in old.items():
            regs[name] = sorted(set(regs[name]) | set(values))
        probe["registers"] = regs

    def offset_register(self, i, lo, hi):
        """o(i) as the output path holds it while the last index sent lies in lo .. hi."""
        values = set()
        for n in steps(lo + 1, hi + 1, [start for seg, start, _ in self.src[i].shown if seg is self.seg]):
            o = 0
            for seg, start, value in self.src[i].shown:
                if seg is not self.seg or start <= n:
                    o = value
            values.add(o % MOD)
        return sorted(values)

    def events_register(self, i, lo, hi):
        """Slips and joins as the output path has counted them while the last index sent lies in lo .. hi."""
        s = self.src[i]
        values = set()
        for n in steps(lo + 1, hi + 1, [start for seg, start, _ in s.events if seg is self.seg]):
            applied = [kind for seg, start, kind in s.events if seg is not self.seg or start <= n]
            slips = s.slips + applied.count("slip")
            for joins in (s.joins, s.joins - s.ref_joins):
                joins += applied.count("join")
                values.add((slips & 255) | ((joins & 255) << 8))
        return sorted(values)

    def show_offset(self, s, n):
        s.shown.append((self.seg, n, s.offset))

    def quality_register(self, i, t_lo, t_hi):
        """Last block quality received by the core, possibly several values."""
        blocks = []
        for ep in self.sc["episodes"][i]:
            if ep.phase != self.phase:
                continue
            for b, done in enumerate(ep.block_done):
                lo = done + ep.period + 2 * self.core
                hi = done + 2 * ep.period + 16 * self.core
                if ep.fall_pin is not None and done + ep.period > ep.fall_pin:
                    continue
                kept = ep.fall_pin is None or done + BLOCK_LOSS_CYCLES * ep.period <= ep.fall_pin
                blocks.append((lo, hi, kept, QUALITY_TABLE[ep.blocks[b]]))

        # the last block that has surely arrived, then every later one that may have
        first = 0
        values = {0}
        for k, (lo, hi, kept, q) in enumerate(blocks):
            if kept and hi <= t_lo:
                first = k
                values = {q}
        for lo, hi, kept, q in blocks[first:]:
            if lo <= t_hi and not (kept and hi <= t_lo):
                values.add(q)
        return sorted(values)

    # leads
    def live(self, i):
        s = self.src[i]
        return s.lock and s.state in (TRACKED, SEARCH, ACQUIRE)

    def base_source(self):
        """The source whose new words time the leads: the reference, else the lowest tracked one."""
        r = self.ref
        if r is not None and self.src[r].state == TRACKED and self.src[r].lock:
            return r
        tracked = self.tracked()
        return tracked[0] if tracked else None

    def head_offset(self, i):
        s = self.src[i]
        return s.offset if s.state == TRACKED else s.expected

    def base_view(self):
        d = self.base_source()
        heads = {i: (self.src[i].episode, self.head_offset(i)) for i in range(4) if self.live(i)}
        return {"d": d, "lead": self.src[d].lead if d is not None else 0, "heads": heads}

    def lead_options(self, view, i, t_lo, t_hi):
        """Leads that the last new word of the base before [t_lo, t_hi] may have given source i.

        The base's view is a whole word at its tick, so only the source's own
        view is open: one core cycle later, as the head registers have it.
        """
        core = self.core
        ep_d, o_d = view["heads"][view["d"]]
        ep_i, o_i = view["heads"][i]
        values = set()
        for w_d in ep_d.view_range(t_lo, t_hi, core):
            k = w_d // 8
            if k == 0:
                continue
            base = w_d - o_d - view["lead"]
            for w_i in ep_i.view_range(ep_d.shown_lo[k] + core, ep_d.shown_hi[k] + core, core):
                values.add(w_i - o_i - base)
        return sorted(values)

    def leads_needed(self, sources=range(4)):
        """True while one of the sources may still date in this phase."""
        for i in sources:
            if self.src[i].state == FILLING or self.cursor[i] < len(self.episodes[i]):
                return True
        return False

    def take_lead(self, view, i, t_lo, t_hi, sources=range(4)):
        """The lead of source i as the base last gave it, where a later dating of the sources may use it."""
        if not self.leads_needed(sources) or view["d"] is None or i == view["d"] or i not in view["heads"]:
            return
        options = self.lead_options(view, i, t_lo, t_hi)
        if options:
            self.src[i].lead = self.choose(options, "lead")

    def follow_base(self, before, t_lo, t_hi):
        """Freeze the leads that stop following the base when it moves to another source or to none."""
        if self.rebased:
            self.rebased = False
            return
        old = before["d"]
        d = self.base_source()
        if old is None or d == old:
            return
        if d is None:
            frozen = [i for i in before["heads"] if i != old and self.live(i)]
        else:
            frozen = [d]
        for i in frozen:
            self.take_lead(before, i, t_lo, t_hi)

    def rebase(self, r, lead):
        """Every lead over the new reference r, whose own lead was `lead`."""
        for s in self.src:
            s.lead -= lead
        self.src[r].lead = 0
        self.rebased = True
        self.log.append(("rebase", r, lead))

    # dating a restart
    def date(self, i, t_lo, t_hi):
        s = self.src[i]
        if not any(self.live(j) for j in range(4)):
            seg = self.seg
            if self.origin_pending:
                n0 = seg.base
            else:
                lo, hi = self.last_sent(seg, t_lo)
                lo2, hi2 = self.last_sent(seg, t_hi)
                options = list(range(lo + 1, hi2 + 2))
                n0 = self.choose(options, "origin")
                seg.end_lo = lo + 1
                seg.end_hi = hi2 + 1
                self.trim(seg, hi2 + 1)
                self.ensure_send(seg, hi2)
                seg.last_out_hi = seg.send_hi[hi2 - seg.base] if hi2 >= seg.base else -INF
                seg = Segment(("origin", i, s.episode.index), n0, t_lo)
                seg.phase = getattr(self, "phase", None)
                self.segments.append(seg)
                self.seg = seg
            # The first reference after a reset keeps bit 1024 at n0, so that
            # stations locking up to about 1,000 bits after it still meet
            # written lanes in the first windows.
            s.offset = (WINDOW if self.origin_pending else ORIGIN_BIT) - n0
            self.origin_pending = False
            s.state = TRACKED
            s.ever_tracked = True
            self.show_offset(s, n0)
            s.joins += 1
            s.ref_joins += 1
            self.ref = i
            self.rebase(i, s.lead)
            mem = Membership(i, s.episode, n0, s.offset)
            s.member = mem
            seg.members.append(mem)
            seg.joins.append((i, s.episode, n0))
            # the schedule resumes at the first window whose effect index is n0 or later
            if n0 - EFFECT > self.k_next * SPACING:
                self.k_next = -(-(n0 - EFFECT) // SPACING)
            self.trim(seg, n0)
            self.date_after = (t_lo + SETTLE_CORE * self.core, t_hi + SETTLE_CORE * self.core)
            self.log.append(("date-ref", i, n0))
            return
        d = self.base_source()
        if d is None:
            raise Ambiguous("source %d dates with no tracked source and no hand-over" % i)
        ds = self.src[d]
        base = [w - ds.offset - ds.lead for w in ds.episode.view_range(t_lo, t_hi, self.core)]
        counts = [w for w in s.episode.view_range(t_lo, t_hi, self.core) if w >= 8]
        # a source bound for the full search dates at the head of the base's source
        lead = s.lead if s.tracked_at_stop else ds.lead
        options = sorted({w - b - lead for w in counts for b in base})
        s.expected = self.choose(options, "date-view")

        # A lagging schedule is moved on. A leading source's lead is left out,
        # since the schedule follows the reference's data.
        n1 = -s.expected - max(lead, 0)
        if self.k_next * SPACING < n1 - MOVE_TEST:
            target = -(-(n1 - MOVE_TO) // SPACING)
            self.moved_until = max(self.moved_until, target)
            self.log.append(("moved", self.k_next, target))

        if s.tracked_at_stop:
            s.state = SEARCH
            s.try_index = 0
            s.tried = set()
            s.count_due = True
        else:
            s.state = ACQUIRE
            s.acquire_index = 0
        self.log.append(("date", i, STATE_NAMES[s.state], s.expected))

    def fall(self, i, t_lo, t_hi):
        s = self.src[i]
        self.last_stop = (t_lo, t_hi)
        if s.state != STOPPED:
            # a stopped source's lead is used only by its own next dating
            if s.state in (TRACKED, SEARCH, ACQUIRE):
                self.take_lead(self.base_view(), i, t_lo, t_hi, [i])
                # a source that stops while it searches is searched again at
                # its next restart; one that stops before its dating keeps it
                s.tracked_at_stop = s.state in (TRACKED, SEARCH)
        left = s.member is not None and s.member.leave_lo is None
        if left:
            self.leave(s.member, s.episode.fall_pin)
        _, n_hi = self.output_next(t_lo, t_hi)
        s.events = [e for e in s.events if e[0] is not self.seg or e[1] <= n_hi]
        s.shown = [e for e in s.shown if e[0] is not self.seg or e[1] <= n_hi]
        s.member = None
        s.state = STOPPED
        s.provisional = False
        s.count_due = False
        s.lock = False
        self.log.append(("stop", i))
        if left:
            self.early_joins()

    # no tracked source left
    def handover_due(self):
        return not self.tracked() and any(self.src[j].lock and self.src[j].state in (SEARCH, ACQUIRE)
                                          for j in range(4))

    def output_next(self, t_lo, t_hi):
        """Range of the next index not yet sent, somewhere in [t_lo, t_hi]."""
        lo, _ = self.last_sent(self.seg, t_lo)
        _, hi = self.last_sent(self.seg, t_hi)
        return lo + 1, hi + 1

    def handover(self, t_lo, t_hi):
        live = [j for j in range(4) if self.src[j].lock]
        candidates = [j for j in live if self.src[j].state == SEARCH] or \
                     [j for j in live if self.src[j].state == ACQUIRE]
        i = candidates[0]
        s = self.src[i]
        seg = self.seg
        n_lo, n_hi = self.output_next(t_lo, t_hi)
        first = -s.expected
        join_lo, join_hi = max(n_lo, first), max(n_hi, first)

        # pending changes of the source are dropped, and its old membership ends at n
        for m in seg.members:
            if m.source == i and m.episode is s.episode and (m.leave_lo is None or m.leave_lo > n_lo):
                m.leave_lo = max(m.join, n_lo)
                m.leave_hi = max(m.join, min(m.leave_hi if m.leave_hi is not None else INF, n_hi))
        s.events = [e for e in s.events if e[0] is not seg or e[1] <= n_lo]
        s.shown = [e for e in s.shown if e[0] is not seg or e[1] <= n_lo]

        s.state = TRACKED
        s.ever_tracked = True
        s.provisional = False
        s.offset = s.expected
        follows = [m for m in seg.members if m.leave_lo is not None and m.leave_hi > join_lo and m.join < join_hi]
        mem = Membership(i, s.episode, join_lo, s.offset, join_hi=join_hi, follows=follows)
        s.member = mem
        seg.members.append(mem)
        seg.joins.append((i, s.episode, join_lo))
        if join_hi != join_lo:
            seg.joins.append((i, s.episode, join_hi))
        s.events.append((seg, join_lo, "join"))
        self.show_offset(s, join_lo)
        self.trim(seg, n_lo)

        self.ref = i
        self.rebase(i, s.lead)
        resume = sorted({-(-n // SPACING) for n in (join_lo, join_hi)})
        self.k_next = max(self.k_next, self.choose(resume, "resume"))
        self.date_after = (t_lo + SETTLE_CORE * self.core, t_hi + SETTLE_CORE * self.core)
        self.log.append(("handover", i, s.offset, join_lo, join_hi))

    def early_joins(self):
        """Where the combined set runs empty before a pending join, the join applies there."""
        seg = self.seg
        pending = sorted((m for m in seg.members if m.leave_lo is None and self.src[m.source].lock
                          and self.src[m.source].episode is m.episode), key=lambda m: m.join)
        if not pending:
            return
        m = pending[0]
        covering = [x for x in seg.members if x is not m and x.join < m.join]
        if not covering or any(x.leave_lo is None for x in covering):
            return
        end_lo = max(x.leave_lo for x in covering)
        end_hi = max(x.leave_hi for x in covering)
        if end_lo >= m.join:
            return
        if end_hi > m.join:
            raise Ambiguous("source %d's join falls where the output runs empty" % m.source)
        first = -m.offsets[0][1]
        if first >= end_hi:
            # its first bit lies ahead: the output skips to the join's effect index
            return
        if first > end_lo:
            raise Ambiguous("source %d's first bit falls where the output runs empty" % m.source)
        s = self.src[m.source]
        old = m.join
        m.join = end_lo
        m.join_hi = end_hi
        m.follows = [x for x in covering if x.leave_hi > end_lo]
        m.offsets = [(end_lo, m.offsets[0][1])] + m.offsets[1:]
        seg.joins = [(j, ep, end_lo if (j, ep, n) == (m.source, m.episode, old) else n) for j, ep, n in seg.joins]
        s.events = [(e[0], end_lo, e[2]) if e[0] is seg and e[1] == old and e[2] == "join" else e
                    for e in s.events]
        s.shown = [(e[0], end_lo, e[2]) if e[0] is seg and e[1] == old else e for e in s.shown]
        self.trim(seg, end_lo)
        self.log.append(("early-join", m.source, old, end_lo, end_hi))

    def leave(self, mem, t_pin):
        seg = self.seg
        lo, _ = self.last_sent(seg, t_pin)
        _, hi = self.last_sent(seg, t_pin)
        leave_lo = lo + 1
        leave_hi = hi + 1 + LEAVE_AFTER
        o = mem.offset_at(leave_hi)
        last_view = 8 * mem.episode.words()
        cap = last_view - o - MARGIN + 1
        leave_hi = max(leave_lo, min(leave_hi, cap))
        leave_lo = min(leave_lo, leave_hi)
        mem.leave_lo = max(leave_lo, mem.join)
        mem.leave_hi = max(leave_hi, mem.join)
        mem.fall_seen = (t_pin + LOCK_LO_CORE * self.core, t_pin + LOCK_HI_CORE * self.core)
        self.trim(seg, mem.leave_lo)

    # the rejoin count
    def count_poll(self, t_lo, t_hi):
        """Give up a count whose source or reference no longer serves, and take the next due source.

        Due sources are taken in turn from the one after the last taken, and a
        first try that waits for its data gives way to another due source, so
        the count takes the due source whose first try's data are written
        first (in turn where that is already so for several).
        """
        for s in self.src:
            if s.count_due and not (s.lock and s.state == SEARCH):
                s.count_due = False
        rc = self.rc
        if rc is not None:
            s = self.src[rc["source"]]
            r = self.src[rc["ref"]]
            if not (s.count_due and s.episode is rc["episode"]) or not (r.lock and r.episode is rc["ref_episode"]) \
                    or not self.count_on:
                self.rc = None
                self.log.append(("count-abandoned", rc["source"], rc["try"]))
            elif rc["try"] == 0 and "offer" not in rc and rc["ready"][0] > t_hi \
                    and any(x.count_due for k, x in enumerate(self.src) if k != rc["source"]):
                # its first try still waits for its data: it gives way
                self.rc = None
        if self.rc is not None:
            return
        ref = self.ref
        if not self.count_on or ref is None or not (self.src[ref].lock and self.src[ref].state == TRACKED):
            return
        due = [i for i in range(4) if self.src[i].count_due]
        if not due:
            return
        core = self.core
        rs = self.src[ref]
        start = (t_lo + COUNT_TAKE_LO_CORE * core, t_hi + COUNT_TAKE_HI_CORE * core)
        order = [(self.count_last + k) % 4 for k in range(1, 5)]
        options = []
        for i in sorted(due, key=order.index):
            ready = self.count_ready(i, ref, rs.offset, 0, start)
            if ready is not None:
                options.append((i, ready))
        if not options:
            # a source that has written 8,192 bits ends its count
            for i in due:
                self.src[i].count_due = False
                self.log.append(("count-end", i, "long"))
            return
        now = [o for o in options if o[1][1] <= start[0]]
        if now:
            pick = now[0]
        else:
            first = min(options, key=lambda o: o[1][0])
            near = [o for o in options if o[1][0] <= first[1][1]]
            pick = self.choose(near, "count-take") if len(near) > 1 else first
        i = pick[0]
        self.count_last = i
        self.rc = {"source": i, "episode": self.src[i].episode, "ref": ref, "ref_episode": rs.episode,
                   "ref_offset": rs.offset, "try": 0}
        self.count_try(*start)

    def count_span(self, i, ref, o_r, attempt, t):
        """Centre and first output index of a try, or None for a source that has written 8,192 bits."""
        s = self.src[i]
        rs = self.src[ref]
        core = self.core
        c = s.expected + (0, -LAGS, LAGS)[attempt]
        # the reference's bit 0 counts only while it has written fewer than 8,192 bits
        ref_view = rs.episode.view_range(t[0], t[0], core)
        a = LAGS // 2 - c
        if not ref_view or ref_view[-1] < 8192:
            a = max(a, -o_r)
        src_view = s.episode.view_range(t[0], t[1], core)
        if src_view and src_view[-1] >= 8192:
            if src_view[0] >= 8192:
                return None
            raise Ambiguous("source %d reaches 8,192 bits as its count's try starts" % i)
        return c, a

    def count_ready(self, i, ref, o_r, attempt, t):
        """When a try's data are written, from t on, or None for a source that has written 8,192 bits."""
        span = self.count_span(i, ref, o_r, attempt, t)
        if span is None:
            return None
        c, a = span
        core = self.core
        r_lo, r_hi = self.src[ref].episode.view_time(a + SHORT + o_r, core)
        s_lo, s_hi = self.src[i].episode.view_time(a + SHORT + c + LAGS // 2 - 1, core)
        return (max(t[0], r_lo, s_lo), max(t[1], r_hi, s_hi))

    def count_try(self, t_lo, t_hi):
        """Set up the count's current try, which starts at [t_lo, t_hi] at the earliest."""
        rc = self.rc
        core = self.core
        span = self.count_span(rc["source"], rc["ref"], rc["ref_offset"], rc["try"], (t_lo, t_hi))
        if span is None:
            self.count_end("long")
            return
        rc["centre"], rc["first"] = span
        # a try beyond the reach of the reference's head misses without a read
        src_view = self.src[rc["source"]].episode.view_range(t_lo, t_hi + 2 * core, core)
        ref_view = self.src[rc["ref"]].episode.view_range(t_lo, t_hi + 2 * core, core)
        beyond = {(w_s - rc["centre"] - (w_r - rc["ref_offset"]) + REACH) % 16384 > 2 * REACH
                  for w_s in src_view for w_r in ref_view}
        if beyond == {True}:
            rc["gone"] = True
            rc["finish"] = (t_lo, t_hi + 2 * core)
            self.log.append(("count-beyond", rc["source"], rc["try"]))
            return
        if len(beyond) > 1:
            raise Ambiguous("source %d's try %d lies at the edge of the reference's reach" % (rc["source"], rc["try"]))
        ready = self.count_ready(rc["source"], rc["ref"], rc["ref_offset"], rc["try"], (t_lo, t_hi))
        rc["ready"] = ready
        rc["finish"] = (ready[0] + COUNT_LO_CORE * core, ready[1] + COUNT_HI_CORE * core)
        # a try whose first reference bit leaves its buffer before its data are written misses
        gone = self.src[rc["ref"]].episode.view_time(rc["first"] + rc["ref_offset"] + BUFFER_REACH, core)
        if gone[0] != INF and gone[0] <= ready[1]:
            if gone[1] >= ready[0]:
                raise Ambiguous("source %d's try %d: its first reference bit leaves the buffer as it starts"
                                % (rc["source"], rc["try"]))
            rc["gone"] = True
            rc["finish"] = (max(t_lo, gone[0]), max(t_hi, gone[1]) + 2 * core)

    def count_finish(self):
        """When the count's current step ends.

        A held join ends when the output sends the index before the source's
        first bit. That time is taken again at every step, since it is not
        known while the windows that the output waits for have not started.
        """
        rc = self.rc
        if "offer" not in rc:
            return rc["finish"]
        seg = self.seg
        first = -rc["offer"][0]
        self.ensure_send(seg, first)
        k = first - 1 - seg.base
        if k < 0 or k >= len(seg.send_lo):
            raise Ambiguous("source %d's count waits for index %d, outside the segment" % (rc["source"], first))
        t_lo, t_hi = rc["offered"]
        return (max(t_lo, seg.send_lo[k]), max(t_hi, seg.send_hi[k] + 8 * self.core))

    def count_end(self, why):
        rc = self.rc
        self.src[rc["source"]].count_due = False
        self.rc = None
        self.log.append(("count-end", rc["source"], why))

    def count_next(self, t_lo, t_hi, why):
        rc = self.rc
        self.log.append(("count-miss", rc["source"], rc["try"], why))
        if rc["try"] == 2:
            self.count_end(why)
            return
        rc["try"] += 1
        self.count_try(t_lo, t_hi)

    def count_done(self, t_lo, t_hi):
        rc = self.rc
        i = rc["source"]
        s = self.src[i]
        seg = self.seg
        if rc.get("gone"):
            self.count_next(t_lo, t_hi, "reference gone")
            return
        if "offer" in rc:
            # the output has reached the source's first bit
            f, peak = rc["offer"]
        else:
            rs = self.src[rc["ref"]]
            c = rc["centre"]
            a = rc["first"]
            ref_bits = rs.episode.hard_bits(a + rc["ref_offset"], SHORT)
            src_bits = s.episode.hard_bits(a + c - LAGS // 2, SHORT + LAGS - 1)
            mask = (1 << SHORT) - 1
            counts = [SHORT - bin((ref_bits ^ (src_bits >> j)) & mask).count("1") for j in range(LAGS)]
            peak = max(counts)
            j = counts.index(peak)
            if peak < SHORT_THRESHOLD:
                self.count_next(t_lo, t_hi, "no peak")
                return
            f = c - LAGS // 2 + j
        n_lo, n_hi = self.output_next(t_lo, t_hi)
        first = -f
        if first > n_hi:
            # The join waits until the output reaches the source's first bit.
            rc["offer"] = (f, peak)
            rc["offered"] = (t_lo, t_hi)
            self.count_finish()
            self.log.append(("count-offer", i, rc["try"], f, first))
            return
        join_lo, join_hi = max(n_lo, first), max(n_hi, first)
        s.state = TRACKED
        s.ever_tracked = True
        s.provisional = True
        s.offset = f
        s.count_due = False
        s.count_joins += 1
        follows = [m for m in seg.members if m.leave_lo is not None and m.leave_hi > join_lo and m.join < join_hi]
        mem = Membership(i, s.episode, join_lo, f, join_hi=join_hi, follows=follows, provisional=True)
        s.member = mem
        seg.members.append(mem)
        seg.joins.append((i, s.episode, join_lo))
        if join_hi != join_lo:
            seg.joins.append((i, s.episode, join_hi))
        s.events.append((seg, join_lo, "join"))
        self.show_offset(s, join_lo)
        self.trim(seg, n_lo)
        self.rc = None
        # a dating waits for the heads to settle, as after a hand-over
        self.date_after = (max(self.date_after[0], t_lo + SETTLE_CORE * self.core),
                           max(self.date_after[1], t_hi + SETTLE_CORE * self.core))
        self.log.append(("count-join", i, rc["try"], f, peak, join_lo, join_hi))

    # windows
    def tracked_heads(self, t):
        """Heads w - o that the core may see at time t, for each tracked source with lock."""
        return {i: [w - s.offset for w in s.episode.view_range(t, t, self.core)]
                for i, s in enumerate(self.src) if s.state == TRACKED and s.lock}

    def catch_up(self):
        """Windows that lie far behind every tracked source's data are moved on at a set-up."""
        if self.caught == (self.setup_time, self.k_next):
            return
        core = self.core
        lo, hi = self.setup_time
        least = set()
        for t in (lo + core, hi + 12 * core):
            heads = self.tracked_heads(t)
            if heads:
                least |= {min(combo) for combo in product(*heads.values())}
        targets = set()
        for h in least:
            if self.k_next * SPACING < h - CATCH_UP:
                targets.add(-(-(h - CATCH_UP) // SPACING))
            else:
                targets.add(self.k_next)
        if targets:
            target = self.choose(sorted(targets), "catch-up")
            if target > self.k_next:
                self.log.append(("caught-up", self.k_next, target))
            for k in range(self.k_next, target):
                w = {"k": k, "N": k * SPACING, "ref": self.ref, "lanes": [], "start": (lo, hi + 12 * core),
                     "finish": (lo, hi + 12 * core), "moved_on": True, "ref_episode": None,
                     "ref_source": self.ref, "ref_offset": None, "lane_sources": [], "moved": set(),
                     "ref_moved": False, "caught_up": True}
                self.windows.append(w)
                self.all_windows.append(w)
            self.k_next = max(self.k_next, target)
        self.caught = (self.setup_time, self.k_next)

    def setup_lanes(self, k, ref):
        """The searching lanes of window k whose candidate lies beyond the spread of a tracked source."""
        key = (k, self.setup_time, ref)
        if self.setup_cache is not None and self.setup_cache["key"] == key:
            return self.setup_cache
        core = self.core
        lo, hi = self.setup_time
        beyond = set()
        for i in range(4):
            s = self.src[i]
            if i == ref or s.state not in (SEARCH, ACQUIRE) or k < self.moved_until:
                continue
            c = self.lane_centre(i)
            outcomes = set()
            for t in (lo + core, hi + 16 * core):
                heads = self.tracked_heads(t)
                for w in s.episode.view_range(t, t, core):
                    for combo in product(*heads.values()):
                        outcomes.add(any(abs(w - c - h) > REACH for h in combo))
            if self.choose(sorted(outcomes), "reach"):
                beyond.add(i)
        self.setup_cache = {"key": key, "beyond": beyond}
        return self.setup_cache

    def window_ready(self):
        if self.ref is None or not self.tracked():
            return None
        k = self.k_next
        N = k * SPACING
        ref = self.choose_reference(N)
        if ref is None:
            return None
        core = self.core
        setup = self.setup_lanes(k, ref)
        rs = self.src[ref]
        lo, hi = rs.episode.view_time(N + WINDOW + rs.offset, core)
        if self.windows and self.windows[-1].get("finish"):
            f_lo, f_hi = self.windows[-1]["finish"]
            lo = max(lo, f_lo)
            hi = max(hi, f_hi)
        # A window that waits for its data is set up again when a lock falls
        # (specification, section Choice of reference). A stop of a source
        # whose data it waited for can make it ready at once, but it starts
        # only after the stop is seen and the set-up has run again.
        lo = max(lo, self.last_stop[0])
        hi = max(hi, self.last_stop[1] + SETUP_CORE * core - START_SLACK * core)
        parts = {}
        for i in range(4):
            s = self.src[i]
            if i == ref or s.state not in (TRACKED, SEARCH, ACQUIRE) or k < self.moved_until or i in setup["beyond"]:
                continue
            c = self.lane_centre(i)
            # the lane's last bit is N + 1023 + c + LAGS/2 - 1
            parts[i] = s.episode.view_time(N + WINDOW + c + LAGS // 2 - 1, core)

        # While the window waits for a late lane, a searching lane whose first
        # bit would leave its buffer is left out and keeps its candidate.
        dropped = set()
        searching = [i for i in parts if self.src[i].state != TRACKED]
        while len(searching) >= 2:
            t_lo = max([lo] + [parts[i][0] for i in parts if i not in dropped])
            t_hi = max([hi] + [parts[i][1] for i in parts if i not in dropped]) + START_SLACK * core
            left = set()
            for i in searching:
                if i in dropped:
                    continue
                first = N + self.lane_centre(i) - LAGS // 2
                o_lo, o_hi = self.src[i].episode.view_time(first + BUFFER_REACH, core)
                if o_lo == INF:
                    continue
                if o_hi < t_lo:
                    left.add(i)
                elif o_lo <= t_hi:
                    raise Ambiguous("window %d: source %d's first bit leaves its buffer as the window starts (%s %s %s %s first %d N %d states %s)" % (k, i, t_lo, t_hi, o_lo, o_hi, first, N, [self.src[j].state for j in range(4)]))
            if not left:
                break
            dropped |= left
        setup["dropped"] = dropped
        for i, (a, b) in parts.items():
            if i not in dropped:
                lo = max(lo, a)
                hi = max(hi, b)
        if lo == INF:
            return None
        return (lo, hi + START_SLACK * core)

    def start_window(self, t_lo, t_hi):
        core = self.core
        k = self.k_next
        N = k * SPACING
        ref = self.choose_reference(N)
        if ref != self.ref:
            self.log.append(("reference", k, ref))
        view = self.base_view()
        if ref != self.ref or ref != view["d"]:
            lead = self.src[ref].lead
            if ref != view["d"] and view["d"] is not None and self.leads_needed():
                options = self.lead_options(view, ref, t_lo, t_hi)
                if options:
                    lead = self.choose(options, "lead")
            self.rebase(ref, lead)
        self.ref = ref
        rs = self.src[ref]
        if rs.provisional and rs.member is not None and rs.member.episode is rs.episode:
            rs.member.confirm(N + EFFECT)
        rs.provisional = False
        # A reference not wholly written since its restart (the first windows
        # of a new frame) gives short counts to searching lanes and changes
        # nothing for the others.
        ref_written = N + rs.offset >= 0
        ref_tail = N + WINDOW - SHORT + rs.offset >= 0
        setup = self.setup_lanes(k, ref)
        left_out = setup["beyond"] | setup.get("dropped", set())
        for i in sorted(setup.get("dropped", set())):
            self.log.append(("left-out", k, i))
        beyond = [(i, self.src[i].state, self.src[i].episode, self.src[i].count_joins) for i in sorted(setup["beyond"])]
        lanes = []
        for i in range(4):
            s = self.src[i]
            if i == ref or s.state not in (SEARCH, ACQUIRE, TRACKED) or k < self.moved_until or i in left_out:
                continue
            c = self.lane_centre(i)
            first = N + c - LAGS // 2
            written = first >= 0 and ref_written
            short = s.state == SEARCH and not written and first + WINDOW - SHORT >= 0 and ref_tail
            lanes.append({"source": i, "state": s.state, "centre": c, "take": ref_written or short,
                          "count_joins": s.count_joins,
                          "episode": s.episode, "short": short, "written": written, "lane_written": first >= 0,
                          "provisional": s.state == TRACKED and s.provisional})
        for lane in lanes:
            if not lane["take"]:
                continue
            s = self.src[lane["source"]]
            ref_bits = rs.episode.hard_bits(N + rs.offset, WINDOW)
            first = N + lane["centre"] - LAGS // 2
            src_bits = s.episode.hard_bits(first, WINDOW + LAGS - 1)
            mask = (1 << WINDOW) - 1
            # a short count takes only the last SHORT bits of the window
            counted = mask ^ ((1 << (WINDOW - SHORT)) - 1) if lane["short"] else mask
            length = SHORT if lane["short"] else WINDOW
            counts = []
            for j in range(LAGS):
                diff = (ref_bits ^ ((src_bits >> j) & mask)) & counted
                counts.append(length - bin(diff).count("1"))
            peak = max(counts)
            j = counts.index(peak)
            lane["peak"] = peak
            lane["j"] = j
            lane["found"] = peak >= (SHORT_THRESHOLD if lane["short"] else self.threshold)
        # a window with no lane may end at once
        shortest = WINDOW_MIN if lanes else 1
        w = {"k": k, "N": N, "ref": ref, "lanes": lanes, "start": (t_lo, t_hi), "moved_on": k < self.moved_until,
             "beyond": beyond,
             "finish": (t_lo + shortest * core, t_hi + WINDOW_MAX * core),
             "ref_episode": rs.episode, "ref_source": ref, "ref_offset": rs.offset}
        w["lane_sources"] = [l["source"] for l in lanes]
        self.trim(self.seg, N + EFFECT)
        self.preview(w)
        self.windows.append(w)
        self.all_windows.append(w)
        self.window = w
        self.k_next = k + 1

    def preview(self, w):
        """Which offsets this window will move, for ordering decisions."""
        moved = set()
        ref_moved = False
        tracked_found = [l for l in w["lanes"] if l["take"] and l["state"] == TRACKED and l["found"]
                         and not (l["provisional"] and not l["written"])]
        ds = [l["j"] - LAGS // 2 for l in tracked_found]
        if len(ds) >= 2 and all(d == ds[0] for d in ds) and ds[0] in (1, -1):
            ref_moved = True
            moved.add(w["ref"])
        for l in w["lanes"]:
            if l["provisional"] and not l["written"]:
                continue
            if l["take"] and (l["found"] or l["provisional"]):
                moved.add(l["source"])
        w["moved"] = moved
        w["ref_moved"] = ref_moved

    def lose_track(self, s, expected, effect):
        """A tracked source leaves at the effect index and searches from expected."""
        s.state = SEARCH
        s.expected = expected
        s.try_index = 0
        s.tried = set()
        if s.member is not None:
            s.member.leave_lo = max(effect, s.member.join)
            s.member.leave_hi = s.member.leave_lo
            s.member = None
            self.trim(self.seg, effect)

    def finish_window(self, t_lo, t_hi):
        w = self.window
        self.window = None
        N = w["N"]
        effect = N + EFFECT
        seg = self.seg
        rs = self.src[w["ref_source"]]
        if rs.episode is not w["ref_episode"]:
            w["finish"] = (t_lo, t_hi)
            w["discarded"] = True
            self.trim(seg, effect)
            self.log.append(("discarded", w["k"]))
            return
        # heads before the window's changes, for the full searches it centres afresh
        before = self.base_view()
        before_offset = self.src[before["d"]].offset if before["d"] is not None else 0
        recentre = []
        alive = []
        for lane in w["lanes"]:
            s = self.src[lane["source"]]
            if s.state == STOPPED or s.episode is not lane["episode"] or s.count_joins != lane["count_joins"]:
                lane["discarded"] = True
                continue
            alive.append(lane)

        tracked_found = [l for l in alive if l["take"] and l["state"] == TRACKED and l["found"]
                         and not (l["provisional"] and not l["written"])]
        ds = [l["j"] - LAGS // 2 for l in tracked_found]
        ref_slip = len(ds) >= 2 and all(d == ds[0] for d in ds) and ds[0] in (1, -1)
        if ref_slip:
            r = self.src[w["ref"]]
            if r.state == TRACKED:
                r.offset -= ds[0]
                r.events.append((seg, effect, "slip"))
                self.show_offset(r, effect)
                if r.member is not None and r.member.episode is r.episode:
                    r.member.offsets.append((effect, r.offset))
                    self.trim(seg, effect)
            self.log.append(("ref-slip", w["k"], w["ref"], -ds[0]))

        for lane in alive:
            i = lane["source"]
            s = self.src[i]
            if not lane["take"]:
                continue
            c = lane["centre"]
            f = c - LAGS // 2 + lane["j"]
            if lane["state"] == TRACKED:
                if lane["provisional"]:
                    if not lane["written"]:
                        continue
                    s.provisional = False
                    if not lane["found"]:
                        # no peak where the short count joined it
                        self.lose_track(s, s.offset, effect)
                        self.log.append(("unconfirmed", w["k"], i))
                        continue
                    if abs(lane["j"] - LAGS // 2) <= 1 and s.member is not None:
                        s.member.confirm(effect)
                        self.log.append(("confirmed", w["k"], i, effect))
                if not lane["found"]:
                    continue
                d = lane["j"] - LAGS // 2
                if d == 0:
                    continue
                if d in (1, -1):
                    if ref_slip:
                        continue
                    s.offset += d
                    s.events.append((seg, effect, "slip"))
                    self.show_offset(s, effect)
                    if s.member is not None:
                        s.member.offsets.append((effect, s.offset))
                        self.trim(seg, effect)
                    self.log.append(("slip", w["k"], i, d))
                else:
                    self.lose_track(s, f, effect)
                    self.log.append(("lost", w["k"], i, d))
            elif lane["state"] in (SEARCH, ACQUIRE):
                if lane["found"] and (lane["short"] or N + f >= 0):
                    s.state = TRACKED
                    s.ever_tracked = True
                    s.provisional = lane["short"]
                    s.offset = f
                    s.events.append((seg, effect, "join"))
                    self.show_offset(s, effect)
                    mem = Membership(i, s.episode, effect, f, provisional=lane["short"])
                    s.member = mem
                    seg.members.append(mem)
                    seg.joins.append((i, s.episode, effect))
                    self.trim(seg, effect)
                    self.log.append(("join", w["k"], i, f, effect, "short" if lane["short"] else "full"))
                elif lane["state"] == SEARCH:
                    # The tries go round, centre, -LAGS, +LAGS. A short count
                    # that misses moves on; once each try has missed on a
                    # whole window, the source goes to a full search.
                    if lane["written"]:
                        s.tried.add(s.try_index)
                        if len(s.tried) == 3:
                            s.state = ACQUIRE
                            s.acquire_index = 0
                            recentre.append(i)
                        else:
                            s.try_index = (s.try_index + 1) % 3
                    elif lane["short"]:
                        s.try_index = (s.try_index + 1) % 3
                else:
                    s.acquire_index = (s.acquire_index + 1) % len(ACQUIRE_STEPS)
                    if s.acquire_index == 0:
                        recentre.append(i)

        # a candidate beyond the spread of a tracked source counts as missed
        for i, state, episode, count_joins in w["beyond"]:
            s = self.src[i]
            if not s.lock or s.episode is not episode or s.state != state or s.count_joins != count_joins:
                continue
            if state == SEARCH:
                s.tried.add(s.try_index)
                if len(s.tried) == 3:
                    s.state = ACQUIRE
                    s.acquire_index = 0
                    recentre.append(i)
                else:
                    s.try_index = (s.try_index + 1) % 3
            else:
                s.acquire_index = (s.acquire_index + 1) % len(ACQUIRE_STEPS)
                if s.acquire_index == 0:
                    recentre.append(i)
            self.log.append(("beyond", w["k"], i))

        # A full search starts, and goes round, at the head of the base's
        # source: e(s) moves by the source's lead less the base source's and
        # by any offset change of the base source in this window.
        for i in recentre:
            s = self.src[i]
            if before["d"] is None or i not in before["heads"]:
                raise Ambiguous("source %d's full search is centred with no base" % i)
            options = self.lead_options(before, i, t_lo, t_hi)
            if not options:
                raise Ambiguous("source %d's full search is centred before the base's first word" % i)
            lead = self.choose(options, "centre")
            s.expected += lead - before["lead"] + self.src[before["d"]].offset - before_offset
            self.log.append(("centred", w["k"], i, s.expected))
        w["finish"] = (t_lo, t_hi)
        self.trim(seg, effect)
        self.early_joins()


class Scenario(dict):
    pass


def combine_value(members, mode, sel_prev, hyst):
    """Allowed outputs for one combined set of (source, soft, quality, provisional); returns (soft, src, sel).

    The selection runs in both modes, among the confirmed members where there
    are any, so that a change to select mode starts from the source that the
    hysteresis kept.
    """
    candidates = [m for m in members if not m[3]] or members
    quality_of = {src: q for src, _, q, _ in candidates}
    soft_of = {src: soft for src, soft, _, _ in members}
    best = max(candidates, key=lambda m: (m[2], -m[0]))
    if mode == 1:
        if len(members) == 1:
            code = (members[0][1], members[0][0])
        else:
            total = 0
            for src, soft, q, _ in members:
                m = soft & 7
                v = 2 * m + 1 if soft & 8 else -(2 * m + 1)
                total += max(1, q >> 4) * v
            code = ((8 if total >= 0 else 0) | min(7, abs(total) >> 4), 4)
    results = []
    for prev in sel_prev:
        keep = prev in quality_of and best[2] < quality_of[prev] + hyst
        sel = prev if keep else best[0]
        if mode == 1:
            results.append(code + (sel,))
        else:
            results.append((soft_of[sel], sel, sel))
    return results


def setting_options(variant, seg, count):
    """Per index of a segment: the (mode, hyst) pairs that may apply.

    A write applies from the next index not yet sent. Where an index's strobe
    lies near the write's arrival, either setting may apply.
    """
    sc = variant.sc
    phase = getattr(seg, "phase", None)
    resets = sc["resets"]
    start = resets[phase][0] if phase is not None else -INF
    end = resets[phase][1] if phase is not None else INF
    writes = [w for w in variant.settings if start <= w[0] < end]
    initial = (sc.get("mode", 1), sc.get("hyst", HYST))
    if not writes:
        return [{initial}] * count
    margin = SETTING_CORE * variant.core
    variant.ensure_send(seg, seg.base + count - 1)
    out = []
    for u in range(count):
        s_lo, s_hi = seg.send_lo[u], seg.send_hi[u]
        options = {initial}
        for t_lo, t_hi, mode, hyst in writes:
            new = {(m if mode is None else mode, h if hyst is None else hyst) for m, h in options}
            if s_lo > t_hi + margin:
                options = new
            elif s_hi >= t_lo - 2 * variant.core:
                options = options | new
        out.append(options)
    return out


def segment_values(variant, seg, count):
    """Per index of a segment: the set of allowed (soft, src) codes."""
    settings = setting_options(variant, seg, count)
    values = []
    sel_states = {None}
    for n in range(seg.base, seg.base + count):
        certain = []
        maybe = []
        certain_mems = []
        maybe_mems = []
        for mem in seg.members:
            st = mem.status(n)
            if st == 0:
                continue
            o = mem.offset_at(n)
            x = n + o
            ep = mem.episode
            if x < 0 or x >= len(ep.softs):
                if st == 2:
                    raise Ambiguous("index %d reads bit %d of source %d outside its episode" % (n, x, mem.source))
                continue
            q = ep.block_quality(x // WINDOW - 1)
            entry = (mem.source, ep.soft(x), q, mem.provisional(n))
            (certain if st == 2 else maybe).append(entry)
            (certain_mems if st == 2 else maybe_mems).append(mem)
        allowed = set()
        next_sel = set()
        for mask in range(1 << len(maybe)):
            entries = certain + [maybe[b] for b in range(len(maybe)) if mask >> b & 1]
            if not entries:
                continue
            chosen = certain_mems + [maybe_mems[b] for b in range(len(maybe)) if mask >> b & 1]
            if any(f in chosen for mem in chosen for f in mem.follows):
                continue
            flag_sets = [[]]
            for src, soft, q, flags in sorted(entries):
                flag_sets = [f + [(src, soft, q, p)] for f in flag_sets for p in flags]
            for members in flag_sets:
                for mode, hyst in settings[n - seg.base]:
                    for soft, src, sel in combine_value(members, mode, sel_states, hyst):
                        allowed.add((soft, src))
                        next_sel.add(sel)
        values.append(allowed)
        sel_states = next_sel if next_sel else sel_states
    return values


def enumerate_variants(scenario, limit=64):
    """Every combination of choices when there are few; else one choice at a time."""
    done = []
    stack = [[]]
    # runs of the full enumeration that the choices varied alone would repeat
    ran = {}
    wanted = None
    while stack and len(done) <= limit:
        prefix = stack.pop()
        v = Variant(scenario, prefix)
        try:
            v.run()
        except Ambiguous as error:
            raise Ambiguous("%s, after %s" % (error, [x for x in v.log if x[0] != "date-view"][-12:]))
        done.append(v)
        if wanted is None:
            wanted = {choice_key(choices) for choices in varied_alone(v)}
        if choice_key(prefix) in wanted:
            ran[choice_key(prefix)] = v
        for d in range(len(prefix), len(v.used)):
            base = [u[0] for u in v.used[:d]]
            for alt in range(1, v.used[d][1]):
                stack.append(base + [alt])
    if not stack:
        return done, True

    # too many: the base run, and every choice varied alone
    base = done[0]
    done = [base]
    for choices in varied_alone(base):
        v = ran.get(choice_key(choices))
        if v is None:
            v = Variant(scenario, choices)
            v.run()
        done.append(v)
    return done, False


def enumerate_phases(scenario, limit=256):
    """Every combination of choices within each reset phase, one phase a run.

    A reset clears the core, so what one phase sends, reads and counts
    depends on its own choices alone, and these runs give the same union
    as every combination over the whole scenario would.
    """
    done = []
    for phase in range(len(scenario["resets"])):
        stack = [[]]
        count = 0
        while stack:
            prefix = stack.pop()
            v = Variant(scenario, prefix, only=phase)
            try:
                v.run()
            except Ambiguous as error:
                raise Ambiguous("%s, after %s" % (error, [x for x in v.log if x[0] != "date-view"][-12:]))
            done.append(v)
            count += 1
            if count > limit:
                raise Ambiguous("phase %d has more than %d combinations of choices" % (phase, limit))
            for d in range(len(prefix), len(v.used)):
                base = [u[0] for u in v.used[:d]]
                for alt in range(1, v.used[d][1]):
                    stack.append(base + [alt])
    return done


def varied_alone(base):
    """The base run's choices with each varied alone, except that choices made
    at one event (the lanes of one window) are varied together."""
    groups = []
    for d, (pick, count, group) in enumerate(base.used):
        if groups and groups[-1][0] == group:
            groups[-1][1].append(d)
        else:
            groups.append((group, [d]))
    out = []
    for group, members in groups:
        prefix = [u[0] for u in base.used[:members[0]]]
        combos = [[]]
        for d in members:
            combos = [c + [alt] for c in combos for alt in range(base.used[d][1])]
        for combo in combos:
            if all(x == 0 for x in combo):
                continue
            out.append(prefix + combo)
    return out


def choice_key(choices):
    """Choices without the zeros that end them, which pick the first option as missing ones do."""
    key = list(choices)
    while key and key[-1] == 0:
        key.pop()
    return tuple(key)


def pieces(variant, seg):
    """A segment cut at each skipped stretch: (start, count_lo, count_hi, first_lo, last_hi)."""
    variant.ensure_send(seg, seg.end_hi)
    out = []
    start = seg.base
    n = seg.base
    while n < seg.end_hi:
        if n in seg.skipped:
            # the piece ends where the combined set may first be empty
            first_empty = n
            while first_empty > start and all(m.status(first_empty - 1) < 2 for m in seg.members):
                first_empty -= 1
            resume = n
            while resume in seg.skipped:
                resume += 1
            out.append([start, first_empty - start, n - start])
            start = resume
            n = resume
            continue
        n += 1
    out.append([start, seg.end_lo - start, seg.end_hi - start])
    result = []
    for start, lo, hi in out:
        lo = max(0, lo)
        sends_lo = [seg.send_lo[x - seg.base] for x in range(start, start + hi) if x not in seg.skipped]
        sends_hi = [seg.send_hi[x - seg.base] for x in range(start, start + hi) if x not in seg.skipped]
        first_lo = sends_lo[0] if sends_lo else INF
        last_hi = max([x for x in sends_hi if x != INF], default=-INF)
        result.append((start, lo, hi, first_lo, last_hi))
    return result


def expected(scenario, limit=64, by_phase=False):
    """Union of the variants: per piece of output, the allowed codes and counts.

    With by_phase, every combination of choices is run within each reset
    phase (enumerate_phases, limit a phase) and each phase's segments are
    the union of its own runs.
    """
    if by_phase:
        variants = enumerate_phases(scenario, limit)
        complete = True
        groups = [[v for v in variants if v.only == phase] for phase in range(len(scenario["resets"]))]
    else:
        variants, complete = enumerate_variants(scenario, limit)
        groups = [variants]
    result = []
    for group in groups:
        result += union(group)
    return result, variants, complete


def union(variants):
    """Per piece of output of the variants' segments, the allowed codes and counts."""
    cut = [[(s, pieces(v, s)) for s in v.segments] for v in variants]
    labels = [tuple((s.label, k) for s, ps in c for k in range(len(ps))) for c in cut]
    if len(set(labels)) != 1:
        raise Ambiguous("variants disagree on the segments: %s" % set(labels))
    result = []
    for index, label in enumerate(labels[0]):
        entries = []
        for v, c in zip(variants, cut):
            flat = [(s, p) for s, ps in c for p in ps]
            entries.append((v, flat[index][0], flat[index][1]))
        count_min = min(p[1] for _, _, p in entries)
        count_max = max(p[2] for _, _, p in entries)
        allowed = [set() for _ in range(count_max)]
        for v, s, (start, lo, hi, first_lo, last_hi) in entries:
            vals = segment_values(v, s, start - s.base + hi)
            for u in range(hi):
                allowed[u] |= vals[start - s.base + u]
        for u in range(count_min):
            if not allowed[u]:
                raise Ambiguous("no allowed value at index %d of segment %s" % (u, label))
        joins = {}
        for v, s, (start, lo, hi, first_lo, last_hi) in entries:
            for src, ep, n in s.joins:
                if n >= start:
                    joins.setdefault((src, ep.index), set()).add(n - start)
        result.append({"label": label, "count_min": count_min, "count_max": count_max,
                       "allowed": allowed, "joins": joins,
                       "origin_time": min(s.origin_time for _, s, _ in entries),
                       "first_out_lo": min(p[3] for _, _, p in entries),
                       "last_out_hi": max(p[4] for _, _, p in entries),
                       "start": min(p[0] for _, _, p in entries)})
    return result
