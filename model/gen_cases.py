"""Writes the bench's stimulus and expected output into tests/cases/.

Each run is a seeded scenario: one telemetry stream seen by four stations,
each with its own delay, noise, clock phase, stops, restarts and slips. We
replay the stations' clocks edge by edge, decide which bits each source
domain accepts, run the reference model on those bits and write the events,
the per-edge soft bits and the allowed outputs as hex files for $readmemh.
"""

import argparse
import concurrent.futures
import copy
import fractions
import functools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bss_model as bm

UNIT = 10
CORE_PS = 8680
RATE_19M = 52080
RATE_1M = 1000000
RING_PS = 40000
COMMAND = "python3 model/gen_cases.py"

OP_CLK_START, OP_CLK_STOP, OP_LOCK, OP_RST, OP_SEGMENT, OP_RING, OP_END = range(1, 8)
RING_WRITE, RING_READ, RING_OUT_COUNT, RING_CUT, RING_STRAY, RING_WINDOWS, RING_CUT1, RING_CUT_READ = range(1, 9)
# CONTROL bit 1: the rejoin count runs (1 from reset)
CONTROL_COUNT = 2
RING_CHAIN = 0x80

REGISTER = {"ID": 0x00, "PARAM": 0x01, "CONTROL": 0x02, "HYST": 0x03, "THRESHOLD": 0x04,
            "STATUS": 0x05, "WINDOWS": 0x06, "OUT_COUNT": 0x07, "CLEAR": 0x08}
for _i in range(4):
    REGISTER["SRC_STATE%d" % _i] = 0x10 + _i
    REGISTER["SRC_QUALITY%d" % _i] = 0x14 + _i
    REGISTER["SRC_OFFSET%d" % _i] = 0x18 + _i
    REGISTER["SRC_EVENTS%d" % _i] = 0x1C + _i


def low_middle(period):
    """Time from a rising edge to the middle of the low phase, on the 10 ps grid."""
    return 3 * period // 4 // UNIT * UNIT


class Station:
    """One station: its clock runs, lock, delay, slips and noise."""

    def __init__(self, run, index, sigma, delay):
        self.run = run
        self.index = index
        self.rng = random.Random(run.seed * 31 + index)
        self.sigma = sigma
        self.delay = delay
        self.clock_runs = []
        self.locks = []
        self.slips = {}
        self.delay_changes = []
        self.sigma_changes = []
        self.inversions = []
        self.idle_edges = set()
        self.magnitudes = {}

    def start(self, t, period, delay=None):
        t = self.run.snap(t)
        if delay is not None:
            self.delay_changes.append((t, delay))
        self.clock_runs.append([t, period, None])
        return t

    def stop_after(self, t_fall, cycles=3):
        """Stop the clock a few cycles after the lock fell."""
        run = self.clock_runs[-1]
        t0, p, _ = run
        k = math.ceil((t_fall - t0) / p) + cycles
        run[2] = k
        return t0 + k * p

    def edge_time(self, run, k):
        return run[0] + k * run[1]

    def mid_low(self, t):
        """The middle of the low phase at or after t, on the running clock."""
        for t0, p, n in self.clock_runs:
            if t >= t0 and (n is None or t < t0 + n * p):
                k = math.floor((t - t0) / p)
                m = t0 + k * p + low_middle(p)
                return m if m >= t else m + p
        raise ValueError("station %d has no clock at %d" % (self.index, t))

    def edge_at(self, t):
        """Index of the first rising edge at or after t, over every clock run."""
        count = 0
        for t0, p, n in self.clock_runs:
            k = 0
            while (n is None or k < n) and t0 + k * p < t:
                k += 1
            count += k
            if n is None or t0 + n * p >= t:
                return count
        return count

    def edge_after(self, t, k):
        """Time of the k-th rising edge after t on the running clock."""
        t0, p, _ = self.clock_runs[-1]
        first = t0 + math.floor((t - t0) / p) * p + p
        return first + (k - 1) * p

    def clear_of_edges(self, t, margin):
        """Move t off the rising edges by at least margin."""
        t0, p, _ = self.clock_runs[-1]
        phase = (t - t0) % p
        if phase < margin:
            t += margin - phase
        elif p - phase < margin:
            t += p - phase + margin
        return self.run.snap(t)

    def lock_fall_at(self, t):
        self.locks[-1][1] = t
        return t

    def lock_rise(self, t):
        t = self.mid_low(t)
        self.locks.append([t, None])
        return t

    def lock_fall(self, t):
        t = self.mid_low(t)
        self.locks[-1][1] = t
        return t

    def edges(self, t_end):
        out = []
        for t0, p, n in self.clock_runs:
            k = 0
            while (n is None or k < n) and t0 + k * p < t_end:
                out.append((t0 + k * p, p))
                k += 1
        return out


# The trial copies of a run draw the same bits again, so the draws are kept
# for the whole process.
@functools.lru_cache(maxsize=None)
def stream_bit(seed, s):
    return random.Random((seed << 24) ^ (s & 0xFFFFFF) ^ (s >> 24 << 48)).getrandbits(1)


class Run:
    def __init__(self, name, seed, plusargs=None, speed=1):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        # A run at a faster grade divides the times of its 115.2 MHz form by
        # speed. start_all, restart and quiet_return draw each phase on the
        # 115.2 MHz period before scaling, so that the workload takes the same
        # draws at both grades. The ring clock is 40 ns at every grade.
        self.speed = fractions.Fraction(speed)
        self.core_ps = self.scaled(CORE_PS)
        self.core_phase = self.scaled(1000 + self.rng.randrange(0, CORE_PS // UNIT) * UNIT)
        self.stations = []
        self.resets = []
        self.ring = []
        self.mode = 1
        self.hyst = bm.HYST
        self.threshold = bm.THRESHOLD
        self.end = None
        self.flags = 0
        self.gap = None
        self.restarts = set()
        self.checked_rejoins = set()
        # held restarts whose miss of the limit is listed: they enter the
        # rejoin figure but do not fail the run
        self.listed_rejoins = set()
        self.rejoin_limit = 2048
        # restarts held to the search time of a full search
        self.search_restarts = set()
        self.outages = []
        self.notes = []
        self.patterns = []

    def snap(self, t):
        return int(round(t / UNIT)) * UNIT

    def scaled(self, t):
        """A time or period of the 115.2 MHz grade at this run's speed."""
        return self.snap(fractions.Fraction(t) / self.speed)

    def phase(self, period):
        """A random phase for a clock whose period is given at the 115.2 MHz grade."""
        return self.scaled(self.rng.randrange(0, period // UNIT) * UNIT)

    def station(self, index, sigma, delay):
        st = Station(self, index, sigma, delay)
        self.stations.append(st)
        return st

    def bit(self, s):
        for first, last, period in self.patterns:
            if first <= s < last:
                s = first + (s - first) % period
                break
        return stream_bit(self.seed, s)

    # ring accesses
    def ring_op(self, t, kind, addr=0, data=0, alts=None, mask=0xFFFF, hop=0, chain=False):
        self.ring.append({"t": self.snap(t), "kind": kind | (RING_CHAIN if chain else 0), "addr": addr,
                          "data": data, "alts": list(alts or []), "mask": mask, "hop": hop})

    def read(self, t, name, alts, mask=0xFFFF):
        self.ring_op(t, RING_READ, REGISTER[name], alts=alts, mask=mask)

    def check(self, t, name):
        """A read whose expected value the model gives."""
        self.ring_op(t, RING_READ, REGISTER[name])
        self.ring[-1]["model"] = name

    def write(self, t, name, value, hop=0):
        self.ring_op(t, RING_WRITE, REGISTER[name], data=value, hop=hop)

    def setting(self, t, name, value):
        """A write of CONTROL or HYST while bits flow, which the model applies from the next index sent."""
        self.write(t, name, value)
        self.ring[-1]["setting"] = True


# per-edge stimulus and accepted bits
def station_edges(run, st):
    """Soft bits per edge, and the bits each source domain accepts."""
    edges = st.edges(run.end)
    soft_stream = []
    accepted = []
    s = None
    last_run_start = None
    delay = st.delay
    changes = sorted(st.delay_changes)
    sigma_changes = sorted(st.sigma_changes)
    slip_at = dict(st.slips)
    for e, (t, p) in enumerate(edges):
        while changes and changes[0][0] <= t:
            delay = changes.pop(0)[1]
            s = None
        sigma = st.sigma
        for tc, sg in sigma_changes:
            if tc <= t:
                sigma = sg
        if s is None or t - last_t > 1.5 * p:
            s = math.floor(t / run.bit_period) - delay
        last_t = t
        if e in st.idle_edges:
            soft_stream.append((0, 0, None))
            continue
        kind = slip_at.get(e)
        if kind == "lost":
            s += 1
        value = run.bit(s)
        if any(a <= t < b for a, b in st.inversions):
            value ^= 1
        y = (1.0 if value else -1.0) + st.rng.gauss(0.0, sigma)
        llr = 2.0 * y / (sigma * sigma)
        hard = 1 if llr >= 0 else 0
        mag = st.magnitudes.get(e, min(7, int(abs(llr))))
        soft_stream.append((1, hard << 3 | mag, s))
        if kind != "double":
            s += 1
    return edges, soft_stream


def domain_episodes(run, st, edges, soft_stream, phases):
    """Accepted bits per episode: reset released two edges after lock and rst_n."""
    episodes = []
    index = 0
    for phase, (rst_rise, rst_fall) in enumerate(phases):
        for lock_index, (rise, fall) in enumerate(st.locks):
            start = max(rise, rst_rise)
            stop = rst_fall if fall is None else min(fall, rst_fall)
            if start >= stop:
                continue
            released = 0
            times = []
            softs = []
            stream_index = []
            period = None
            for e, (t, p) in enumerate(edges):
                if t <= start or t >= stop:
                    continue
                released += 1
                if released <= 2:
                    continue
                valid, soft, s = soft_stream[e]
                if valid:
                    times.append(t)
                    softs.append(soft)
                    stream_index.append(s)
                    period = p
            fall_pin = fall if fall is not None and fall < rst_fall else None
            if period is None:
                period = edges[0][1] if edges else RATE_19M
            ep = bm.Episode(st.index, phase, index, start, fall_pin, period, times, softs, run.core_ps)
            ep.stream_index = stream_index
            ep.restart = (st.index, lock_index) in run.restarts and start == rise
            ep.lock_index = lock_index
            episodes.append(ep)
            index += 1
    return episodes


def rejoin_flag(run, src, ep):
    """Restart flags of a join: 1 reported, 3 held to the limit, 7 held with its miss listed, 9 held to the
    search time."""
    if (src, ep.lock_index) in run.search_restarts:
        return 9
    if (src, ep.lock_index) not in run.checked_rejoins:
        return 1
    return 7 if (src, ep.lock_index) in run.listed_rejoins else 3


def header(run, what):
    return "// %s of run %s, generated by model/gen_cases.py (%s), seed %d\n" % (what, run.name, COMMAND, run.seed)


def count_writes(run):
    """Writes of CONTROL that reach this block, each setting or clearing the rejoin count.

    A frame cut after its command writes nothing.
    """
    return [(op["t"] + 4 * RING_PS, op["t"] + 4 * RING_PS + 4 * run.core_ps, op["data"] & CONTROL_COUNT)
            for op in run.ring if op["kind"] & 0x3F in (RING_WRITE, RING_CUT)
            and op["addr"] == REGISTER["CONTROL"] and op["hop"] == 0]


def setting_writes(run):
    """Writes of MODE (CONTROL bit 0) and HYST that the model applies by index, as count_writes times them."""
    out = []
    for op in run.ring:
        if op.get("setting"):
            t_lo = op["t"] + 4 * RING_PS
            if op["addr"] == REGISTER["CONTROL"]:
                out.append((t_lo, t_lo + 4 * run.core_ps, op["data"] & 1, None))
            else:
                out.append((t_lo, t_lo + 4 * run.core_ps, None, op["data"] & 0xFF))
    return out


def build(run):
    """Run the model on the run's stimulus and write its case files."""
    phases = []
    starts = [t for t, _ in run.resets]
    for idx, (fall, rise) in enumerate(run.resets):
        end = run.resets[idx + 1][0] if idx + 1 < len(run.resets) else run.end
        phases.append((rise, end))

    station_data = []
    all_episodes = []
    for st in run.stations:
        edges, soft_stream = station_edges(run, st)
        eps = domain_episodes(run, st, edges, soft_stream, phases)
        station_data.append((edges, soft_stream))
        all_episodes.append(eps)

    # The bench runs ring accesses in the order listed; one placed before an
    # earlier one would be taken out of order.
    for idx in range(1, len(run.ring)):
        if run.ring[idx]["t"] < run.ring[idx - 1]["t"]:
            raise bm.Ambiguous("ring access %d at %d ns comes before access %d"
                               % (idx, run.ring[idx]["t"] // 1000, idx - 1))

    probes = []
    for idx, op in enumerate(run.ring):
        if op["kind"] & 0x3F == RING_READ and op.get("model"):
            t0 = op["t"] + 3 * RING_PS
            probes.append({"t_lo": t0 - run.core_ps, "t_hi": t0 + 2 * RING_PS + 2 * run.core_ps, "id": idx})
    clears = [(op["t"] + 4 * RING_PS, op["t"] + 4 * RING_PS + 4 * run.core_ps) for op in run.ring
              if op["kind"] & 0x3F == RING_WRITE and op["addr"] == REGISTER["CLEAR"]]
    scenario = bm.Scenario(core_period=run.core_ps, resets=phases, episodes=all_episodes, mode=run.mode,
                           hyst=run.hyst, threshold=run.threshold, probes=probes, clears=clears,
                           count_writes=count_writes(run), setting_writes=setting_writes(run))
    segments, variants, complete = bm.expected(scenario, limit=run.variant_limit, by_phase=run.by_phase)
    if run.by_phase:
        run.notes.append("the model ran every combination of its choices within each reset phase, one phase "
                         "a run (%d runs)" % len(variants))
    elif not complete:
        run.notes.append("the model varied one phase-dependent choice at a time (%d runs)" % len(variants))

    # register reads that the model answers
    for idx, op in enumerate(run.ring):
        if not op.get("model"):
            continue
        values = set()
        unstable = False
        ran = False
        for v in variants:
            for p in v.probes:
                if p["id"] == idx:
                    if "registers" not in p:
                        raise bm.Ambiguous("probe %d of %s never ran" % (idx, run.name))
                    values |= set(p["registers"][op["model"]])
                    unstable |= p.get("unstable", False)
                    ran = True
        if not ran:
            raise bm.Ambiguous("probe %d of %s is in no phase" % (idx, run.name))
        values = sorted(values)
        if len(values) > 4 or unstable:
            run.notes.append("read of %s at %d ns: %s%s" % (op["model"], op["t"] // 1000, values,
                                                          " (near an event)" if unstable else ""))
        if len(values) > 4:
            values = values[:4]
            op["mask"] = 0
        op["alts"] = values

    # windows finished since the last reset or CLEAR before the read
    for idx, op in enumerate(run.ring):
        if op["kind"] & 0x3F == RING_WINDOWS:
            t_lo = op["t"] + 3 * RING_PS - run.core_ps
            t_hi = op["t"] + 5 * RING_PS + 2 * run.core_ps
            # a run of one phase counts only the reads of that phase
            phase = max(p for p, (rise, _) in enumerate(phases) if rise <= t_lo)
            windows_by_variant = [v.all_windows for v in variants if v.only in (None, phase)]
            since = max([rise for fall, rise in run.resets if rise <= t_lo] +
                        [c[0] for c in clears if c[1] <= t_lo])
            since_hi = max([rise for fall, rise in run.resets if rise <= t_lo] +
                           [c[1] for c in clears if c[1] <= t_lo])
            # A window under way as rst_n falls never finishes in the design,
            # though the model gives it a finish after the release.
            cut = max(fall for fall, rise in run.resets if rise <= t_lo)
            lo = min(sum(1 for w in ws if since_hi <= w["finish"][0] and w["finish"][1] <= t_lo
                         and w["start"][0] >= cut) for ws in windows_by_variant)
            hi = max(sum(1 for w in ws if since <= w["finish"][1] and w["finish"][0] <= t_hi
                         and w["start"][1] >= cut) for ws in windows_by_variant)
            op["alts"] = [lo, hi]

    return scenario, segments, variants, station_data, all_episodes


def search_times(run, variants, all_episodes):
    """Bits that each restart held to the search time has accepted when the model sends its join index at the latest.

    A case whose model does not find such a restart in every variant, or
    finds it later than the requirement allows, is not written.
    """
    limit = search_limit()
    found = []
    for src, lock_index in sorted(run.search_restarts):
        for ep in all_episodes[src]:
            if not ep.restart or ep.lock_index != lock_index:
                continue
            longest = 0
            for v in variants:
                if v.only not in (None, ep.phase):
                    continue
                joins = [(seg, n) for seg in v.segments for i, e, n in seg.joins if i == src and e.index == ep.index]
                if not joins:
                    raise bm.Ambiguous("search time: the model does not find source %d after its lock at %d ns"
                                       % (src, ep.rise_pin // 1000))
                seg, n = max(joins, key=lambda j: j[1])
                v.ensure_send(seg, n)
                sent = seg.send_hi[n - seg.base]
                if sent == bm.INF:
                    raise bm.Ambiguous("search time: the model may never send index %d, where source %d joins"
                                       % (n, src))
                longest = max(longest, sum(1 for t in ep.times if t < sent))
            if longest > limit:
                raise bm.Ambiguous("search time: the model finds source %d %d bits after its lock at %d ns, over "
                                   "the %d allowed" % (src, longest, ep.rise_pin // 1000, limit))
            found.append((src, ep.rise_pin, longest))
    return found


def write(run, out_dir, segments, variants, station_data, all_episodes):
    for src, rise, bits in search_times(run, variants, all_episodes):
        run.notes.append("search time: source %d, locked at %d ns, is found within %d bits in every variant, "
                         "against %d" % (src, rise // 1000, bits, search_limit()))
    os.makedirs(out_dir, exist_ok=True)
    events = []
    for st in run.stations:
        for t0, p, n in st.clock_runs:
            events.append((t0, OP_CLK_START, st.index, p // UNIT))
            if n is not None:
                stop = t0 + (n - 1) * p + low_middle(p)
                events.append((stop, OP_CLK_STOP, st.index, 0))
        for rise, fall in st.locks:
            events.append((rise, OP_LOCK, st.index, 1))
            if fall is not None:
                events.append((fall, OP_LOCK, st.index, 0))
    for fall, rise in run.resets:
        events.append((fall, OP_RST, 0, 0))
        events.append((rise, OP_RST, 0, 1))
    for idx, op in enumerate(run.ring):
        events.append((op["t"], OP_RING, 0, idx))

    # segment switches
    seg_base = 0
    seg_rows = []
    reset_falls = [f for f, _ in run.resets]
    for idx, seg in enumerate(segments):
        kind, piece = seg["label"]
        if idx == 0:
            t_switch = 0
        elif kind[0] == "reset" and piece == 0:
            t_switch = reset_falls[kind[1]]
        else:
            before = max(segments[idx - 1]["last_out_hi"], seg["origin_time"] - 2000000)
            after = seg["first_out_lo"]
            if not before < after:
                raise bm.Ambiguous("segment %s starts before the last one drains (%d, %d ns)"
                                   % (seg["label"], before // 1000, after // 1000))
            t_switch = run.snap((before + min(after, before + 2000000)) / 2)
        if idx > 0:
            events.append((t_switch, OP_SEGMENT, 0, idx))
        seg_rows.append((seg_base, seg["count_min"], seg["count_max"]))
        seg_base += seg["count_max"]
    events.append((run.end, OP_END, 0, 0))
    order = {OP_RST: 0, OP_LOCK: 1, OP_CLK_STOP: 2, OP_CLK_START: 3, OP_SEGMENT: 4, OP_RING: 5, OP_END: 6}
    events.sort(key=lambda e: (e[0], order[e[1]]))

    with open(os.path.join(out_dir, "events.hex"), "w") as f:
        f.write(header(run, "events"))
        f.write("// time/10ps op src arg\n")
        for t, op, src, arg in events:
            if t % UNIT:
                raise ValueError("event time off the 10 ps grid")
            f.write("%08x%x%x%06x\n" % (t // UNIT, op, src, arg))

    for st, (edges, soft_stream) in zip(run.stations, station_data):
        with open(os.path.join(out_dir, "src%d.hex" % st.index), "w") as f:
            f.write(header(run, "soft bits per rising edge of src_clk%d" % st.index))
            words = []
            for valid, soft, _ in soft_stream:
                words.append(valid << 4 | soft)
            words += [0] * (-len(words) % 8)
            for i in range(0, len(words), 8):
                f.write("".join("%02x" % w for w in reversed(words[i:i + 8])) + "\n")

    with open(os.path.join(out_dir, "expect.hex"), "w") as f:
        f.write(header(run, "allowed outputs per index, up to eight codes {1, src, soft}"))
        for idx, seg in enumerate(segments):
            f.write("// segment %d %s: %d to %d outputs\n" % (idx, seg["label"], seg["count_min"], seg["count_max"]))
            for codes in seg["allowed"]:
                codes = sorted(codes)
                if len(codes) > 8:
                    raise bm.Ambiguous("more than eight outputs allowed at one index")
                word = 0
                for b, (soft, src) in enumerate(codes):
                    word |= (0x80 | src << 4 | soft) << (8 * b)
                f.write("%016x\n" % word)

    joins = []
    joined = set()
    for idx, seg in enumerate(segments):
        for (src, ep_index), candidates in sorted(seg["joins"].items()):
            candidates = [c for c in candidates if c < seg["count_max"]]
            if not candidates:
                continue
            ep = all_episodes[src][ep_index]
            flag = rejoin_flag(run, src, ep) if ep.restart else 0
            joins.append((src, idx, flag, max(candidates), min(candidates)))
            joined.add((src, ep_index))
    for src in range(4):
        for ep in all_episodes[src]:
            if ep.restart and (src, ep.index) not in joined:
                flag = rejoin_flag(run, src, ep)
                if ep.fall_pin is None:
                    joins.append((src, len(segments) - 1, flag, 0xFFFFFF, 0xFFFFFF))
                else:
                    joins.append((src, len(segments) - 1, flag, 0xFFFFFE, len(ep.softs)))
    with open(os.path.join(out_dir, "joins.hex"), "w") as f:
        f.write(header(run, "joins: source, segment, restart, last and first candidate index"))
        for src, idx, restart, last, first in joins:
            f.write("%x%x%02x%06x%06x\n" % (src, restart, idx, last, first))

    with open(os.path.join(out_dir, "ring.hex"), "w") as f:
        f.write(header(run, "ring accesses: time kind hop count data / alternatives / mask address"))
        for op in run.ring:
            alts = (op["alts"] + [0, 0, 0, 0])[:4]
            f.write("%08x%02x%x%x%04x\n" % (op["t"] // UNIT, op["kind"], op["hop"], len(op["alts"]), op["data"]))
            f.write("%04x%04x%04x%04x\n" % tuple(alts))
            f.write("%04x%02x0000000000\n" % (op["mask"], op["addr"]))

    gap = run.gap or (0, 0, 0)
    params = [0xB5500001, run.end // UNIT, run.core_phase // UNIT, len(events), len(segments), len(run.ring),
              run.flags, len(joins), gap[0] // UNIT, gap[1] // UNIT, gap[2],
              sum(len(s["allowed"]) for s in segments)] + [len(d[1]) for d in station_data] + \
             [run.rejoin_limit, len(run.outages), bm.LAGS if run.search_restarts else 0, 0]
    with open(os.path.join(out_dir, "params.hex"), "w") as f:
        f.write(header(run, "parameters: magic, end, core phase, events, segments, ring ops, flags, joins, "
                            "gap from, gap to, gap limit, expected words, edges per source, rejoin limit, "
                            "outages%s; then per segment base, min, max"
                            % (", LAGS of the search time" if run.search_restarts else "")))
        for value in params:
            f.write("%016x\n" % value)
        for base, lo, hi in seg_rows:
            f.write("%016x\n" % (base << 40 | lo << 20 | hi))

    with open(os.path.join(out_dir, "outages.hex"), "w") as f:
        f.write(header(run, "outages: stop at the pin and end of the watch (10 ps), then limit in bits and bit period (ps)"))
        for outage in run.outages:
            f.write("%08x%08x\n" % (outage["stop"] // UNIT, outage["watch"] // UNIT))
            f.write("%08x%08x\n" % (outage["limit"], outage["period"]))

    with open(os.path.join(out_dir, "README.txt"), "w") as f:
        f.write("Run %s, generated by model/gen_cases.py (%s), seed %d.\n" % (run.name, COMMAND, run.seed))
        if run.speed != 1:
            f.write("Every clock and event is %s times as fast as at 115.2 MHz: core clock %d ps, source bits "
                    "%d ps, ring clock unchanged at 40 ns. Run the bench with +period_ns=%g.\n"
                    % (float(run.speed), run.core_ps, run.bit_period, run.core_ps / 1000))
        f.write("Variants of the model: %d.\n" % len(variants))
        for idx, seg in enumerate(segments):
            f.write("Segment %d %s: %d to %d outputs.\n" % (idx, seg["label"], seg["count_min"], seg["count_max"]))
        for src, idx, restart, last, first in joins:
            if last == 0xFFFFFF:
                f.write("Source %d restarts and does not join before the run ends.\n" % src)
            elif last == 0xFFFFFE:
                f.write("Source %d restarts and stops again after %d bits without joining.\n" % (src, first))
            else:
                f.write("Join of source %d in segment %d at index %d to %d%s.\n"
                        % (src, idx, first, last, " (restart)" if restart else ""))
        for outage in run.outages:
            f.write("Outage after the stop of source %d at %d ns (%s): the output must resume within %d bits.\n"
                    % (outage["source"], outage["stop"] // 1000, outage["what"], outage["limit"]))
        for note in run.notes:
            f.write("Note: %s.\n" % note)


# scenarios
def base_run(name, seed, bit_period=RATE_19M, sigmas=(0.6, 0.45, 0.55, 0.65), delays=(5, 0, -4, 3), speed=1):
    run = Run(name, seed, speed=speed)
    run.bit_period = run.scaled(bit_period)
    run.variant_limit = 64
    run.by_phase = False
    for i in range(4):
        run.station(i, sigmas[i], delays[i])
    return run


def power_up(run, t_rst=60000, rst_len=40000):
    t_rst = run.scaled(t_rst)
    run.resets.append((0, t_rst))
    return t_rst


def start_all(run, t, period, order=(0, 1, 2, 3), stagger=24, twins=(), followers=()):
    """Clocks start at random phases; locks rise in the given order, a few words apart.

    Each (first, second) pair in twins gives the second station the first's clock
    phase and lock rise, so that their words and blocks arrive in the same core cycle.
    Each (first, second, edges) entry in followers gives the second station the
    first's clock phase and a lock rise that many edges later, so that its block b
    arrives in the same core cycle as block b + edges / 1024 of the first.
    The period is the 115.2 MHz grade's.
    """
    rises = []
    starts = {}
    clock = run.scaled(period)
    for st in run.stations:
        phase = run.phase(period)
        twin = dict((b, a) for a, b in twins).get(st.index)
        lead = dict((b, (a, e)) for a, b, e in followers).get(st.index)
        if twin is None and lead is not None:
            twin = lead[0]
        if twin is not None:
            t0 = st.start(starts[twin], clock)
            rise = run.stations[twin].locks[-1][0]
            if lead is not None:
                rise += lead[1] * clock
            st.locks.append([rise, None])
            starts[st.index] = t0
            rises.append(st.locks[-1][0])
            continue
        t0 = st.start(t + phase, clock)
        starts[st.index] = t0
        rank = order.index(st.index)
        rises.append(st.lock_rise(t0 + (20 + stagger * rank) * clock))
    return rises


def restart(run, st, t_fall, gap_bits, period, delay=None, checked=True):
    """Lock falls, the clock stops, and both come back after a gap (period at the 115.2 MHz grade)."""
    fall = st.lock_fall(t_fall)
    stop = st.stop_after(fall, 3)
    clock = run.scaled(period)
    phase = run.phase(period)
    t0 = st.start(stop + gap_bits * clock + phase, clock, delay)
    rise = st.lock_rise(t0 + (16 + run.rng.randrange(0, 4)) * clock)
    run.restarts.add((st.index, len(st.locks) - 1))
    if checked:
        run.checked_rejoins.add((st.index, len(st.locks) - 1))
    return fall, rise


def pulse(run, st, t, low=None, exact=False):
    """Lock low for its minimum length while the clock keeps running."""
    p = st.clock_runs[-1][1]
    fall = st.lock_fall_at(t) if exact else st.lock_fall(t)
    low = max(2 * p, 104000) if low is None else low
    rise = st.lock_rise(fall + low)
    run.restarts.add((st.index, len(st.locks) - 1))
    run.checked_rejoins.add((st.index, len(st.locks) - 1))
    return fall, rise


def outage(run, source, stop, trail=0, what=""):
    """The output must resume within the gap that the specification allows after this stop."""
    cycles_per_bit = run.bit_period / run.core_ps
    limit = int((bm.LAGS + 1124) / cycles_per_bit + 24 + trail)
    run.outages.append({"source": source, "stop": stop, "watch": stop + limit * run.bit_period,
                        "limit": limit, "period": run.bit_period, "what": what})


def trial_episodes(run, t_end):
    """Every source's episodes on the stimulus so far, without running the model."""
    trial = copy.deepcopy(run)
    trial.end = t_end
    phases = []
    for idx, (fall, rise) in enumerate(trial.resets):
        end = trial.resets[idx + 1][0] if idx + 1 < len(trial.resets) else trial.end
        phases.append((rise, end))
    return [domain_episodes(trial, st, *station_edges(trial, st), phases) for st in trial.stations]


def views_steady(episodes, sources, t_lo, t_hi, core):
    """True when no listed source's core view changes between t_lo and t_hi."""
    for i in sources:
        for ep in episodes[i]:
            if ep.rise_pin <= t_lo and (ep.fall_pin is None or t_lo < ep.fall_pin):
                if len(ep.view_range(t_lo, t_hi, core)) > 1:
                    return False
    return True


def quiet_stop(run, st, t, others, keep_clock=False):
    """Lock falls and the clock stops (or runs on), at the first low phase from t where no view changes.

    A view of the stopping source or of the reference that changes as the lock
    falls gives the model two leads, and every such choice doubles its variants.
    """
    bit = st.clock_runs[-1][1]
    episodes = trial_episodes(run, t + 40 * bit)
    for k in range(32):
        fall = st.mid_low(t + k * bit)
        if views_steady(episodes, [st.index] + list(others), fall - 3 * run.core_ps, fall + 6 * run.core_ps,
                        run.core_ps):
            st.lock_fall_at(fall)
            if not keep_clock:
                st.stop_after(fall, 3)
            return fall
    raise bm.Ambiguous("no quiet stop for source %d near %d ns" % (st.index, t // 1000))


def quiet_restart(run, st, t_fall, gap_bits, period, others, delay=None, checked=True):
    """As restart, with the stop and the dating placed where no view of the others changes."""
    fall = quiet_stop(run, st, t_fall, others)
    return fall, quiet_return(run, st, gap_bits, period, others, delay, checked)


def quiet_return(run, st, gap_bits, period, others, delay=None, checked=True):
    """The clock of a stopped source starts again after a gap, and its lock rises where the dating is quiet.

    The period is the 115.2 MHz grade's.
    """
    stop = st.clock_runs[-1][0] + st.clock_runs[-1][2] * st.clock_runs[-1][1]
    clock = run.scaled(period)
    phase = run.phase(period)
    t0 = st.start(stop + gap_bits * clock + phase, clock, delay)
    rise = quiet_rise(run, st, t0 + 16 * clock, others)
    run.restarts.add((st.index, len(st.locks) - 1))
    if checked:
        run.checked_rejoins.add((st.index, len(st.locks) - 1))
    return rise


def quiet_rise(run, st, t, others):
    """Lock rises at the first low phase from t at which the others' views stay put while it dates."""
    period = st.clock_runs[-1][1]
    st.locks.append([None, None])
    for k in range(32):
        rise = st.mid_low(t + k * period)
        st.locks[-1][0] = rise
        episodes = trial_episodes(run, rise + 40 * period)
        first = [ep for ep in episodes[st.index] if ep.rise_pin >= rise][0]
        if views_steady(episodes, others, first.word_lo[1], first.word_lo[1] + 10 * run.core_ps, run.core_ps):
            return rise
    raise bm.Ambiguous("no quiet dating for source %d near %d ns" % (st.index, t // 1000))


def quiet_stop_between(run, st, t_lo, t_hi, others):
    """A stop between t_lo and t_hi, off the source's edges and where possible where no view changes."""
    episodes = trial_episodes(run, t_hi + 40 * st.clock_runs[-1][1])
    first = None
    t = t_lo
    while t < t_hi:
        fall = st.clear_of_edges(t, 3000)
        if fall < t_hi:
            first = fall if first is None else first
            if views_steady(episodes, [st.index] + list(others), fall - 3 * run.core_ps, fall + 6 * run.core_ps,
                            run.core_ps):
                break
        t += run.core_ps
    else:
        fall = first
    if fall is None:
        raise bm.Ambiguous("no room for a stop of source %d from %d to %d ns" % (st.index, t_lo // 1000, t_hi // 1000))
    st.lock_fall_at(fall)
    st.stop_after(fall, 3)
    return fall


def reset_with(run, t, plan, order):
    """rst_n at t; the stations then lock one by one in the given order, with new delays and noise.

    Every lock falls while rst_n is low, so that the domains start afresh and
    the first station in order alone dates as the reference.
    """
    reset = run.snap(t)
    release = reset + 35000
    run.resets.append((reset, release))
    for st, (delay, sigma) in zip(run.stations, plan):
        st.sigma_changes.append((reset, sigma))
        if st.clock_runs[-1][2] is None:
            st.delay_changes.append((reset, delay))
            if st.locks[-1][1] is None:
                st.lock_fall_at(reset + 10000)
        else:
            period = st.clock_runs[-1][1]
            st.start(reset - 40 * period + run.rng.randrange(0, period // UNIT) * UNIT, period, delay)
    for rank, i in enumerate(order):
        st = run.stations[i]
        period = st.clock_runs[-1][1]
        t_lock = release + (20 + 12 * rank) * period
        if rank == 0:
            st.lock_rise(t_lock)
        else:
            quiet_rise(run, st, t_lock, order[:rank])
    return release


def stop_between(run, st, t_lo, t_hi, others, odd):
    """A stop between t_lo and t_hi, off the source's edges, with an odd or even count of Gray words."""
    episodes = trial_episodes(run, t_hi + 60 * st.clock_runs[-1][1])
    episode = [e for e in episodes[st.index] if e.rise_pin <= t_lo][-1]
    t = t_lo
    while t < t_hi:
        fall = st.clear_of_edges(t, 3000)
        words = sum(1 for w in episode.word_lo[1:] if w < fall)
        if fall < t_hi and words % 2 == (1 if odd else 0) and \
                views_steady(episodes, [st.index] + list(others), fall - 3 * run.core_ps, fall + 6 * run.core_ps,
                             run.core_ps):
            st.lock_fall_at(fall)
            st.stop_after(fall, 3)
            run.notes.append("source %d stops at %d ns with %d words" % (st.index, fall // 1000, words))
            return fall
        t += run.core_ps
    raise bm.Ambiguous("no stop for source %d from %d to %d ns" % (st.index, t_lo // 1000, t_hi // 1000))


def window_after(run, t_after, t_end):
    """Start and finish bounds of the first window that starts after t_after, in the base variant."""
    variant = preview(run, t_end)[0]
    for w in variant.all_windows:
        if w["start"][0] > t_after:
            return w
    raise bm.Ambiguous("no window after %d ns" % (t_after // 1000))


def handover_in_window(run, t, returns):
    """The last tracked source stops early in a window under way, with another source searching.

    After a reset, sources 0 and 3 stop and source 2 restarts, so that source 1
    is the last tracked source. It stops just after the next window starts
    (at an odd word count) and the hand-over to source 2 waits for that
    window. With returns, source 1's lock comes back 30 bits later, while the
    hand-over still waits; otherwise it restarts later. The others then
    restart with their delays unchanged.
    """
    bit = RATE_19M
    release = reset_with(run, t, ((5, 0.6), (0, 0.45), (-4, 0.55), (3, 0.65)), (1, 0, 2, 3))
    quiet_stop(run, run.stations[0], release + 3000 * bit, (1, 2, 3))
    quiet_stop(run, run.stations[3], release + 3100 * bit, (1, 2))
    _, rise = quiet_restart(run, run.stations[2], release + 3200 * bit, 40, RATE_19M, (1,))
    window = window_after(run, rise + 120 * bit, rise + 800 * bit)
    st = run.stations[1]
    fall = stop_between(run, st, window["start"][1] + 20 * run.core_ps, window["start"][1] + 300 * run.core_ps, (2,),
                        not returns)
    run.notes.append("window %d starts %d to %d ns and finishes %d to %d ns"
                     % (window["k"], window["start"][0] // 1000, window["start"][1] // 1000,
                        window["finish"][0] // 1000, window["finish"][1] // 1000))
    if returns:
        st.clock_runs[-1][2] = None
        st.lock_rise(fall + 30 * bit)
        run.restarts.add((1, len(st.locks) - 1))
        run.checked_rejoins.add((1, len(st.locks) - 1))
        outage(run, 1, fall, what="source 2 in SEARCH, source 1 back before the hand-over")
        quiet_return(run, run.stations[0], 800, RATE_19M, (1, 2))
        last = quiet_return(run, run.stations[3], 1000, RATE_19M, (0, 1, 2))
    else:
        outage(run, 1, fall, what="source 2 in SEARCH, window under way")
        quiet_return(run, run.stations[0], 800, RATE_19M, (2,))
        quiet_return(run, run.stations[3], 1000, RATE_19M, (0, 2))
        last = quiet_return(run, st, 900, RATE_19M, (0, 2, 3))
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in range(4)] + ["SRC_OFFSET%d" % i for i in range(4)]
    status_reads(run, fall + 400 * bit, last + 2400 * bit, 300 * bit, names)
    return last + 2700 * bit


def preview(run, t_end):
    """The model's base variant on the stimulus up to t_end, to place a later event against its windows."""
    trial = copy.deepcopy(run)
    trial.end = t_end
    phases = []
    for idx, (fall, rise) in enumerate(trial.resets):
        end = trial.resets[idx + 1][0] if idx + 1 < len(trial.resets) else trial.end
        phases.append((rise, end))
    return [model_run(trial, phases)]


def model_run(trial, phases):
    """One run of the model on a trial copy's stations over the given phases."""
    episodes = []
    for st in trial.stations:
        edges, soft_stream = station_edges(trial, st)
        episodes.append(domain_episodes(trial, st, edges, soft_stream, phases))
    scenario = bm.Scenario(core_period=trial.core_ps, resets=phases, episodes=episodes, mode=trial.mode,
                           hyst=trial.hyst, threshold=trial.threshold, probes=[], clears=[],
                           count_writes=count_writes(trial), setting_writes=setting_writes(trial))
    return bm.Variant(scenario, []).run()


def restart_windows(variants, source, lock_index):
    """Start and finish of each window with a lane for one restart of a source, over all variants."""
    found = {}
    for v in variants:
        for w in v.all_windows:
            for lane in w["lanes"]:
                if lane["source"] != source or lane["episode"].lock_index != lock_index:
                    continue
                entry = found.setdefault(w["k"], {"start": list(w["start"]), "finish": list(w["finish"]),
                                                  "short": lane["short"], "N": w["N"]})
                for key in ("start", "finish"):
                    entry[key] = [min(entry[key][0], w[key][0]), max(entry[key][1], w[key][1])]
    return [found[k] for k in sorted(found)]


def first_join(variants, sources, t_after):
    """The first join by a window of one of the sources after t_after: its window, effect index and variant."""
    best = None
    for v in variants:
        for w in v.all_windows:
            if w["start"][0] < t_after:
                continue
            for seg in v.segments:
                for i, episode, n in seg.joins:
                    if i in sources and n == w["N"] + bm.EFFECT and episode.times[0] < w["start"][0]:
                        if best is None or w["finish"][1] < best[0]["finish"][1]:
                            best = (w, n, v, seg, i)
    return best


def final_reads(run, t):
    """Status registers against the model, one access each."""
    names = ["STATUS"] + ["SRC_%s%d" % (kind, i) for i in range(4) for kind in ("STATE", "OFFSET", "QUALITY", "EVENTS")]
    for k, name in enumerate(names):
        run.check(t + k * 12 * RING_PS, name)
    run.ring_op(t + len(names) * 12 * RING_PS, RING_OUT_COUNT, REGISTER["OUT_COUNT"])
    run.ring_op(t + (len(names) + 1) * 12 * RING_PS, RING_WINDOWS, REGISTER["WINDOWS"])
    return t + (len(names) + 2) * 12 * RING_PS


def scenario_workload(seed, name="workload", speed=1):
    run = base_run(name, seed, delays=(-3, 4, -6, 1), speed=speed)
    run.variant_limit = 8
    run.flags = 3
    t = power_up(run)
    start_all(run, t + run.scaled(100000), RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = run.bit_period
    plan = [(2600, 0, 40), (2610, 2, 40), (2620, 3, 40), (4300, 1, 180), (4520, 2, 40), (4530, 3, 40),
            (6150, 1, 180), (6160, 0, 180)]
    delays = list(run.stations[i].delay for i in range(4))
    for at, i, gap in plan:
        st = run.stations[i]
        jitter = run.rng.randrange(0, 20)
        delays[i] += run.rng.choice([0, 1] if i == 1 else [0, -1])
        restart(run, st, t + (at + jitter) * bit, gap + run.rng.randrange(0, 20), RATE_19M, delays[i])
    run.end = 50000 * run.core_ps - 2000
    final_reads(run, run.end - 250 * RING_PS)
    return run


def scenario_workload_127mhz(seed):
    """The workload at the 126.72 MHz grade, for its power: every clock and event 1.1 times faster."""
    return scenario_workload(seed, "workload_127mhz", fractions.Fraction(11, 10))


def scenario_rate1m(seed):
    """All stations at 1 Mb/s; then source 3 restarts with its delay moved 120 bits."""
    run = base_run("rate1m", seed, bit_period=RATE_1M)
    t = power_up(run)
    start_all(run, t + 200000, RATE_1M, stagger=2)
    bit = RATE_1M

    # beyond both neighbouring tries: three tries, then a full search
    restart(run, run.stations[3], t + 2800 * bit, 40, RATE_1M, delay=3 + 120, checked=False)
    status_reads(run, t + 2900 * bit, t + 6200 * bit, 100 * bit, ["SRC_STATE3"])
    final_reads(run, t + 6600 * bit - 250 * RING_PS)

    # Source 2 restarts and stops again while its first short count runs.
    # Nothing of that window may reach it. Its first 340 bits come inverted
    # (a demodulator's phase flip), so that the rejoin count's three tries
    # miss and the windows' short counts take it up.
    st = run.stations[2]
    _, rise = quiet_restart(run, st, t + 6700 * bit, 40, RATE_1M, (0, 1, 3), checked=False)
    blind_count(run, st, rise)
    windows = [w for w in restart_windows(preview(run, rise + 1500 * bit), 2, len(st.locks) - 1) if w["short"]]
    if not windows:
        raise bm.Ambiguous("source 2 gets no short count after its restart")
    first = windows[0]
    fall = quiet_stop_between(run, st, (first["start"][1] + first["finish"][0]) // 2, first["finish"][0] - 8 * run.core_ps,
                              (0, 1, 3))
    run.notes.append("source 2 stops at %d ns inside its short count, which runs from %d to %d ns"
                     % (fall // 1000, first["start"][1] // 1000, first["finish"][0] // 1000))
    names = ["STATUS", "SRC_STATE2", "SRC_EVENTS2"]
    status_reads(run, fall - 100 * bit, fall + 700 * bit, 100 * bit, names)

    # A reset, then source 0 stops and the reference, source 1, stops after
    # it. Source 3, 200 bits ahead of both and the best of the rest, takes
    # over, and source 0 restarts with its delay unchanged.
    release = reset_with(run, fall + 800 * bit, ((0, 0.6), (0, 0.35), (3, 0.65), (-200, 0.5)), (1, 0, 2, 3))
    quiet_stop(run, run.stations[0], release + 5000 * bit, (1, 2, 3))
    quiet_stop(run, run.stations[1], release + 5400 * bit, (2, 3))
    rise = quiet_return(run, run.stations[0], 1000, RATE_1M, (2, 3))
    status_reads(run, rise - 200 * bit, rise + 6400 * bit, 200 * bit, ["SRC_STATE0", "SRC_OFFSET0"])
    final_reads(run, rise + 6500 * bit - 250 * RING_PS)

    # After another reset, with source 3 the reference: a lock pulse with a
    # join pending, then a hand-over with a leave pending.
    release = reset_with(run, rise + 6600 * bit, ((0, 0.6), (3, 0.65), (0, 0.55), (-2, 0.4)), (3, 1, 0, 2))
    t = pulse_before_join(run, release, release + 2600 * bit)
    end = handover_with_leave(run, release, t)
    final_reads(run, end - 250 * RING_PS)

    # The hand-over part again, with a move of 15 bits: source 2 stops before
    # the hand-over to source 1, whose offset the leave has just moved, and
    # comes back after it, so its lead must have come through that move for it
    # to be found by its centre try.
    release = reset_with(run, end + 100 * bit, ((0, 0.6), (3, 0.65), (0, 0.55), (-2, 0.4)), (3, 1, 0, 2))
    t = handover_with_leave(run, release, release + 2600 * bit, move=15)
    gap = (t - run.stations[2].locks[-1][1]) // bit
    back = quiet_return(run, run.stations[2], gap, RATE_1M, (1,))
    status_reads(run, back, back + 1500 * bit, 100 * bit, ["STATUS", "SRC_STATE2", "SRC_OFFSET2"])
    run.end = back + 1600 * bit
    final_reads(run, run.end - 250 * RING_PS)
    return run


def queue_slot(variant, release, window):
    """Entry of the output path's queue that a window's changes take: one per window finished since the reset."""
    since = [w for w in variant.all_windows if w["start"][0] > release]
    return [id(w) for w in since].index(id(window)) % 7


def leave_window(run, moved, release):
    """The first window after a delay move that finds source 1 off by more than a bit, and the one after it."""
    variant = preview(run, moved + 1500 * run.bit_period)[0]
    windows = [w for w in variant.all_windows if w["start"][0] > moved]
    found = [k for k, w in enumerate(windows)
             if any(lane["source"] == 1 and lane["state"] == bm.TRACKED and lane["found"]
                    and abs(lane["j"] - bm.LAGS // 2) > 1 for lane in w["lanes"])]
    if not found or found[0] + 1 >= len(windows):
        raise bm.Ambiguous("no window finds source 1 off by more than a bit")
    window = windows[found[0]]
    return variant, window, windows[found[0] + 1], queue_slot(variant, release, window)


def handover_with_leave(run, release, t, move=5):
    """The hand-over goes to a source whose leave is pending in the output path.

    With source 3 the reference, sources 0 and 2 stop, and source 1's delay
    moves 5 bits while it runs, so that a window finds it off by 5 and it
    leaves at that window's effect index. Source 3 stops between that window
    and the next, and the hand-over makes source 1 the reference before the
    effect index. Its pending leave is dropped there, so it stays combined.
    Returns the end of the run.
    """
    bit = run.bit_period
    quiet_stop(run, run.stations[0], t, (1, 2, 3))
    stop = quiet_stop(run, run.stations[2], t + 100 * bit, (1, 3))

    # The window's changes go to entry 5 of the output path's queue, the one
    # that the sign-off's mutant 4 changes.
    st = run.stations[1]
    for shift in range(14):
        moved = st.clear_of_edges(stop + (200 + bm.SPACING * shift) * bit, 3000)
        st.delay_changes.append((moved, 3 + move))
        variant, window, following, slot = leave_window(run, moved, release)
        if slot == 5:
            break
        st.delay_changes.pop()
    else:
        raise bm.Ambiguous("the leave of source 1 does not reach entry 5")

    effect = window["N"] + bm.EFFECT
    seg = variant.seg
    variant.ensure_send(seg, effect)
    latest = min(following["start"][0], seg.send_lo[effect - 60 - seg.base])
    fall = quiet_stop_between(run, run.stations[3], window["finish"][1] + 8 * run.core_ps, latest - 8 * run.core_ps, (1,))

    # The hand-over must come before the effect index, or nothing is dropped.
    handovers = [e for e in preview(run, fall + 400 * bit)[0].log if e[0] == "handover"]
    if not handovers or handovers[-1][1] != 1 or handovers[-1][4] >= effect:
        raise bm.Ambiguous("the hand-over to source 1 does not come before index %d" % effect)
    run.notes.append("source 1's delay moves at %d ns; window %d (finishing from %d to %d ns) finds it off by "
                     "%d and its leave takes effect at index %d; source 3 stops at %d ns and the hand-over "
                     "makes source 1 the reference at index %d to %d"
                     % (moved // 1000, window["k"], window["finish"][0] // 1000, window["finish"][1] // 1000,
                        [lane["j"] - bm.LAGS // 2 for lane in window["lanes"] if lane["source"] == 1][0],
                        effect, fall // 1000, handovers[-1][3], handovers[-1][4]))
    names = ["STATUS", "SRC_STATE1", "SRC_OFFSET1", "SRC_EVENTS1"]
    status_reads(run, moved, fall + 600 * bit, 100 * bit, names)
    return fall + 1500 * bit


def blind_count(run, st, rise, bits=340):
    """The first bits of a restart come inverted (a demodulator's phase flip).

    Every try of the rejoin count reads the source's bits 0 to 290, so all
    three miss, and a part written for the windows' tries and short counts
    keeps testing them.
    """
    st.inversions.append((rise, rise + bits * run.bit_period))


def join_window(run, release, t):
    """Source 2 restarts at t, its count blinded: its first join by a window, and that window's queue entry."""
    _, rise = quiet_restart(run, run.stations[2], t, 40, RATE_1M, (0, 1, 3))
    blind_count(run, run.stations[2], rise)
    found = first_join(preview(run, rise + 1500 * run.bit_period), (2,), rise)
    if found is None:
        raise bm.Ambiguous("source 2 does not join after its restart")
    return found, queue_slot(found[2], release, found[0])


def pulse_before_join(run, release, t):
    """A lock pulse of source 2 between the window that finds it and its join index.

    Source 2 restarts, with source 3 the reference. After the window that
    finds it, and before its join index, its lock falls and rises again with
    the clock running. The join is dropped with the fall and must not bring
    it back; it rejoins from the new lock. Returns a time after the rejoin.
    """
    bit = run.bit_period
    st = run.stations[2]

    # The join goes to entry 0 of the output path's queue, the one that the
    # sign-off's mutant 29 changes.
    for shift in range(14):
        _, slot = join_window(copy.deepcopy(run), release, t + bm.SPACING * shift * bit)
        if slot == 0:
            break
    else:
        raise bm.Ambiguous("the join of source 2 does not reach entry 0")
    found, slot = join_window(run, release, t + bm.SPACING * shift * bit)

    window, effect, variant, seg, _ = found
    variant.ensure_send(seg, effect - 1)
    latest = seg.send_lo[effect - 40 - seg.base]
    episodes = trial_episodes(run, latest + 40 * bit)
    for k in range(32):
        fall = st.mid_low(window["finish"][1] + 8 * run.core_ps + k * bit)
        if views_steady(episodes, (0, 1, 2, 3), fall - 3 * run.core_ps, fall + 6 * run.core_ps, run.core_ps):
            break
    else:
        raise bm.Ambiguous("no quiet lock fall for source 2 after %d ns" % (window["finish"][1] // 1000))
    st.lock_fall_at(fall)
    back = quiet_rise(run, st, fall + 3 * bit, (0, 1, 3))
    if back > latest - 10 * bit:
        raise bm.Ambiguous("source 2's lock comes back at %d ns, after its join index may be reached" % (back // 1000))
    run.restarts.add((2, len(st.locks) - 1))
    run.checked_rejoins.add((2, len(st.locks) - 1))
    run.notes.append("source 2's lock falls at %d ns and rises at %d ns, after window %d (finishing from %d to "
                     "%d ns) found it and before its join index %d, which the output may reach from %d ns"
                     % (fall // 1000, back // 1000, window["k"], window["finish"][0] // 1000,
                        window["finish"][1] // 1000, effect, latest // 1000))
    names = ["STATUS", "SRC_STATE2", "SRC_EVENTS2"]
    status_reads(run, fall - 100 * bit, fall + 1200 * bit, 100 * bit, names)
    return back + 1300 * bit


def scenario_fade(seed):
    """Select mode; the reference fades, and a slow station falls behind by more than M."""
    run = base_run("fade", seed)
    t = power_up(run)
    run.mode = 0
    run.write(t + 40000, "CONTROL", CONTROL_COUNT)
    start_all(run, t + 400000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M
    ref = run.stations[1]
    for step, sigma in enumerate((0.7, 1.0, 1.6, 3.0, 8.0)):
        ref.sigma_changes.append((t + (2900 + 250 * step) * bit, sigma))
    slow = run.stations[3]
    restart(run, slow, t + 2700 * bit, 40, RATE_19M, checked=False)
    slow.clock_runs[-1][1] = 56000
    run.end = t + 7400 * bit
    final_reads(run, run.end - 250 * RING_PS)
    return run


def late_locks(run, t):
    """After rst_n, sources 2 and 3 lock 300 and 700 bits after source 0, the first.

    The first reference after a reset keeps its bit 1024 at n0, so both meet
    written lanes at their centre candidates in the first windows and are
    acquired there; with the origin at bit 392, source 3 would find its lane
    unwritten in window 0 and wait for the whole candidate cycle (design
    review, X2). Returns the end of the part.
    """
    bit = RATE_19M
    release = reset_with(run, t, ((5, 0.6), (0, 0.45), (-4, 0.55), (3, 0.65)), (0, 1, 2, 3))
    for i, extra in ((2, 300), (3, 700)):
        run.stations[i].locks[-1][0] += extra * bit
    variant = preview_phase(run, release + 4000 * bit)
    first = min(w["k"] for w in variant.all_windows if w["start"][0] > release)
    joins = {e[2]: e[1] for e in variant.log if e[0] == "join" and e[1] >= first}
    if any(joins.get(i, first + 99) > first + 2 for i in (1, 2, 3)):
        raise bm.Ambiguous("late locks: sources 1 to 3 are not all acquired in the first three windows: %s" % joins)
    run.notes.append("late locks: sources 1, 2 and 3 join at windows %s after the reset's first window %d"
                     % (", ".join("%d" % joins[i] for i in (1, 2, 3)), first))
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in range(4)]
    status_reads(run, release + 500 * bit, release + 3000 * bit, 250 * bit, names)
    return release + 3400 * bit


def scenario_lead(seed):
    """Leading sources restart: 800 and 1,300 bits ahead, 830 with a delay moved 30 bits,
    a short count misled by a repeating stream, and one lead beyond any design's reach."""
    run = base_run("lead", seed, sigmas=(0.3, 0.45, 0.75, 0.65), delays=(0, 0, -800, -1300))
    # The choices here come to far more than 64 combinations, so the model
    # varies them one at a time in the end. Giving up the full enumeration
    # after 8 gives the same variants in about a quarter of the time.
    run.variant_limit = 8
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(3, 2, 1, 0), stagger=4)
    bit = RATE_19M

    # unchanged delays, held to the limit
    restart(run, run.stations[2], t + 18000 * bit, 40, RATE_19M)
    restart(run, run.stations[3], t + 20500 * bit, 40, RATE_19M)

    # moved beyond the centre try, found by a neighbouring short count
    restart(run, run.stations[2], t + 23000 * bit, 40, RATE_19M, delay=-830)
    status_reads(run, t + 23100 * bit, t + 25300 * bit, 150 * bit, ["SRC_STATE2", "SRC_OFFSET2"])

    # The stream repeats every 4 bits over source 0's first short counts, so the
    # short peak falls on a wrong lag and the confirming window must undo it.
    _, rise = restart(run, run.stations[0], t + 25500 * bit, 400, RATE_19M)
    first = rise // bit
    run.patterns.append((first - 50, first + 500, 4))
    status_reads(run, t + 25600 * bit, t + 27800 * bit, 150 * bit, ["SRC_STATE0", "SRC_OFFSET0", "SRC_EVENTS0"])

    # Source 3's bits 480 to 1079 after a restart come inverted, as after a
    # demodulator's phase flip. Its short count sees clean bits and joins, and
    # the confirming window finds no peak, so it must leave.
    _, rise = restart(run, run.stations[3], t + 31500 * bit, 40, RATE_19M, checked=False)
    run.stations[3].inversions.append((rise + 482 * bit, rise + 1082 * bit))
    status_reads(run, t + 31600 * bit, t + 34500 * bit, 150 * bit, ["SRC_STATE3", "SRC_OFFSET3", "SRC_EVENTS3"])

    # beyond the bound: moved to a 1,960-bit lead, searched, then restarted unchanged
    restart(run, run.stations[2], t + 28000 * bit, 40, RATE_19M, delay=-1960, checked=False)
    restart(run, run.stations[2], t + 45000 * bit, 40, RATE_19M, checked=False)
    final_reads(run, t + 48500 * bit - 250 * RING_PS)

    # The leader band: restarts leading the latest sources, 0 and 1, by 1,450
    # (source 3) and 1,650 bits (source 2) with their delays unchanged, and by
    # 1,400 and 1,100 bits (source 3) with its delay moved 25 bits; then at
    # the design's limits, 1,340 bits unchanged and 960 bits moved. Each lead
    # is first set by a move that the full search finds, unheld.
    end = leader_band(run, t + 48500 * bit)
    final_reads(run, end - 250 * RING_PS)

    # Near the bound for any design: 1,800 bits ahead, with the delay moved
    # 25 bits and then unchanged
    run.end = bound_band(run, end)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def leader_band(run, t):
    """Held restarts of leading sources between the rejoin limits of release 1.3 and the bound.

    Returns the end of the part.
    """
    bit = RATE_19M
    # The first four lay beyond release 1.4's limits and were listed misses
    # there; the rejoin count of release 1.5 brings them inside, so every one
    # is held to 2,048 bits.
    steps = ((3, -1450, -1450, False), (3, -1375, -1400, False), (3, -1075, -1100, False),
             (2, -1650, -1650, False), (3, -1340, -1340, False), (3, -935, -960, False))
    # The full search that finds each move starts at the head of source 0 or
    # 1, the lead itself away, and takes up to about 20,000 bits.
    for i, lead_to, held, listed in steps:
        restart(run, run.stations[i], t, 40, RATE_19M, delay=lead_to, checked=False)
        t += 24000 * bit
        _, rise = restart(run, run.stations[i], t, 40, RATE_19M, delay=held)
        # the join and its offset as the output path shows them, from before
        # the rejoin count's join on, ending before the part's next reads
        status_reads(run, rise + 300 * bit, rise + 2600 * bit, 100 * bit, ["SRC_OFFSET%d" % i, "SRC_EVENTS%d" % i])
        if listed:
            run.listed_rejoins.add((i, len(run.stations[i].locks) - 1))
        t += 3000 * bit
    return t


def bound_band(run, t):
    """Held restarts of a source about 1,800 bits ahead, near the bound for any design.

    Source 2 is first moved from 1,650 to 1,775 bits ahead, which the full
    search finds, unheld. It then restarts with its delay moved 25 bits, to
    1,800 bits ahead, and again there with its delay unchanged. Returns the
    end of the part.
    """
    bit = RATE_19M
    # Both lie beyond the design's limits and inside the bound (1,838 bits at
    # quality 48), so they are held to 2,048 bits and their misses are listed
    # (signoff/pending). The moved delay may need two windows more, so the
    # next restart waits longer for its join.
    source = run.stations[2]
    restart(run, source, t, 40, RATE_19M, delay=-1775, checked=False)
    t += 24000 * bit
    for stretch in (3500, 3000):
        restart(run, source, t, 40, RATE_19M, delay=-1800)
        run.listed_rejoins.add((2, len(source.locks) - 1))
        t += stretch * bit
    return t


def scenario_late(seed):
    """A source 3,000 bits behind joins and stops for good; then another restarts."""
    run = base_run("late", seed, delays=(3000, 0, -4, 3))
    # As in lead, the choices come to far more than 64 combinations, so the
    # model varies them one at a time in the end; giving up the full
    # enumeration after 8 gives the same variants in less time.
    run.variant_limit = 8
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M
    late = run.stations[0]
    late.lock_fall(t + 39500 * bit)
    late.stop_after(late.locks[-1][1], 3)
    restart(run, run.stations[2], t + 40200 * bit, 40, RATE_19M)
    final_reads(run, t + 43000 * bit - 250 * RING_PS)

    # A reset, then a source 300 bits behind the others stops while the
    # window that tries it on the late side waits for its data
    end = stop_while_waiting(run, t + 43000 * bit)
    final_reads(run, end - 250 * RING_PS)

    # A reset and a source 3,000 bits behind again, then an outage of every
    # source soon after a restart moved the schedule on
    run.end = outage_after_move(run, end + 100 * bit)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def stop_while_waiting(run, t):
    """A lane's source stops while its window waits for its data; the output must go on.

    After a reset, source 1 is the reference and sources 2 and 3 are found at
    once. Source 0 locks last, 300 bits behind them, so its full search tries
    lag after lag without a peak, and each try on the late side (``+m * LAGS``)
    makes its window wait for source 0's data after the others' are written
    and the window before has finished. Source 0 stops for good in the middle
    of the first such wait that leaves room for it. The window must be set up
    again without it and start at once; kept as it was set up, it waits for
    data that never come, and the window barrier holds the output for good.
    Returns the end of the run.
    """
    bit = run.bit_period
    release = reset_with(run, t, ((300, 0.6), (0, 0.45), (-4, 0.55), (3, 0.65)), (1, 2, 3, 0))
    st = run.stations[0]
    lock_index = len(st.locks) - 1
    variant = preview(run, release + 4000 * bit)[0]
    windows = [w for w in variant.all_windows if w["start"][0] > release]
    tries = [(k, lane) for k, w in enumerate(windows) for lane in w["lanes"]
             if lane["source"] == 0 and lane["episode"].lock_index == lock_index]
    if not tries or tries[0][1]["state"] != bm.ACQUIRE:
        raise bm.Ambiguous("source 0 does not acquire after the reset")
    centre = tries[0][1]["centre"]
    for k, lane in tries:
        if lane["found"]:
            raise bm.Ambiguous("source 0 is found before a wait leaves room for its stop")
        if lane["centre"] <= centre or k == 0:
            continue
        window, before = windows[k], windows[k - 1]
        # From the later of the previous finish and the others' data, the
        # set-up waits for source 0 alone, until its data are written.
        ready = max(before["finish"][1], window["ref_episode"].view_time(
            window["N"] + bm.WINDOW + window["ref_offset"], run.core_ps)[1])
        for other in window["lanes"]:
            if other["source"] != 0:
                ready = max(ready, other["episode"].view_time(
                    window["N"] + bm.WINDOW + other["centre"] + bm.LAGS // 2, run.core_ps)[1])
        wait_from = ready + bm.SETUP_CORE * run.core_ps + bit
        wait_to = window["start"][0] - 3 * bit
        if wait_to - wait_from >= 30 * bit:
            break
    else:
        raise bm.Ambiguous("no window waits long enough for source 0")
    fall = quiet_stop_between(run, st, (wait_from + wait_to) // 2, wait_to, (1, 2, 3))
    outage(run, 0, fall, what="source 0 stops while window %d waits for its data" % window["k"])
    run.notes.append("source 0 stops at %d ns while window %d (N = %d) waits for its data at its try %d bits late: "
                     "the others' data are written and window %d has finished by %d ns, and source 0's would be "
                     "written from %d ns"
                     % (fall // 1000, window["k"], window["N"], lane["centre"] - centre, before["k"],
                        ready // 1000, window["start"][0] // 1000))
    # Source 0 is a lane in ACQUIRE as it stops, and the window count moves on
    run.check(fall - 40 * bit, "SRC_STATE0")
    run.ring_op(fall - 40 * bit + 12 * RING_PS, RING_WINDOWS, REGISTER["WINDOWS"])
    run.check(fall + 200 * bit, "STATUS")
    run.ring_op(fall + 200 * bit + 12 * RING_PS, RING_WINDOWS, REGISTER["WINDOWS"])
    return fall + 1500 * bit


def outage_after_move(run, t):
    """An outage of every source soon after a dating moved the window schedule on (design review, X1).

    After rst_n, source 0 locks 3,000 bits behind the others and is acquired.
    The windows and the output then wait for its data. Source 2 restarts,
    and its dating, early in a window, finds the next window far behind its
    first bit and moves the schedule on. Sources 2, 3, 1 and 0 stop before
    that window ends, so the new frame's first index follows source 0's
    data, while its first window with a lane is the one that the dating
    moved the schedule to. Source 2 restarts first as the reference of that
    frame, source 1 60 bits after it with its delay unchanged and source 3
    250 bits after it with its delay moved 25 bits. Both are held to 2,048
    bits (on release 1.4 they were listed misses). Returns the end of the
    part.
    """
    bit = RATE_19M
    what = "outage after a move"
    release = reset_with(run, t, ((3000, 0.6), (0, 0.45), (-4, 0.55), (3, 0.65)), (1, 0, 2, 3))
    st = run.stations
    variant = preview_phase(run, release + 40000 * bit)
    joined = [e for e in variant.log if e[0] == "join" and e[2] == 0]
    if not joined:
        raise bm.Ambiguous("%s: source 0 is not acquired" % what)
    acquired = [w for w in variant.all_windows if w["k"] == joined[0][1]][0]

    # Source 2's lock comes back just after a window starts, 16 bits after its
    # clock. The moved-on windows would start once that window ends, and the
    # model's bounds for them grow by a window's length each, so every stop
    # comes before.
    window = [w for w in variant.all_windows if w["start"][0] > acquired["finish"][1] + 1500 * bit][0]
    quiet_stop(run, st[2], window["start"][1] - 100 * bit, (0, 1, 3))
    stop = st[2].clock_runs[-1][0] + st[2].clock_runs[-1][2] * bit
    quiet_return(run, st[2], (window["start"][1] - stop) // bit - 14, RATE_19M, (0, 1, 3), checked=False)
    episode = trial_episodes(run, window["finish"][1] + 40 * bit)[2][-1]
    dated = episode.view_time(8, run.core_ps)
    variant = preview_phase(run, window["finish"][1] + 400 * bit)
    window = [w for w in variant.all_windows if w["k"] == window["k"]][0]
    if not window["start"][1] < dated[0] < dated[1] + 80 * bit < window["finish"][0]:
        raise bm.Ambiguous("%s: source 2 dates at %d to %d ns, not early in window %d (%d to %d ns)"
                           % (what, dated[0] // 1000, dated[1] // 1000, window["k"], window["start"][1] // 1000,
                              window["finish"][0] // 1000))

    # Source 0 stops last, where the output has sent all that its last word
    # allows, so that the old frame ends at one index.
    def ends(variant):
        member = [m for m in variant.seg.members if m.source == 0][-1]
        return member.leave_lo is not None and member.leave_lo == member.leave_hi

    quiet_stop_between(run, st[2], dated[1] + 10 * bit, dated[1] + 20 * bit, (0, 1, 3))
    quiet_stop_between(run, st[3], dated[1] + 25 * bit, dated[1] + 40 * bit, (0, 1))
    quiet_stop_between(run, st[1], dated[1] + 45 * bit, dated[1] + 60 * bit, (0,))
    last, _ = settled_stop(run, st[0], dated[1] + 65 * bit, window["finish"][0] - 20 * run.core_ps, (),
                           lambda f: (f - 2 * run.core_ps, f + bm.LOCK_HI_CORE * run.core_ps), ends)

    # The part tests X1 only while the outage follows a move of the schedule.
    log = preview_phase(run, last + 400 * bit).log
    stops = [k for k, e in enumerate(log) if e[0] == "stop"]
    datings = [k for k, e in enumerate(log) if e[:2] == ("date", 2)]
    if len(stops) < 4 or not datings or log[datings[-1] - 1][0] != "moved" or datings[-1] > stops[-4]:
        raise bm.Ambiguous("%s: source 2's dating does not move the schedule on before the outage: %s"
                           % (what, [e for e in log if e[0] in ("stop", "moved", "date")][-8:]))
    _, k_from, k_to = log[datings[-1] - 1]

    first = return_at(run, 2, last + 200 * bit, (), checked=False)
    # Both were listed misses on release 1.4; the rejoin count of release
    # 1.5 needs no window, so both are held to 2,048 bits.
    rises = [first, return_at(run, 1, first + 60 * bit, (2,)), return_at(run, 3, first + 250 * bit, (2, 1), 3 + 25)]
    variant = preview_phase(run, rises[-1] + 6000 * bit)
    log = variant.log
    origin = [e for e in log if e[:2] == ("date-ref", 2)]
    if not origin:
        raise bm.Ambiguous("%s: source 2 does not date as the reference of a new frame" % what)
    # joins by a window (source, effect index) or by the rejoin count (source, join index)
    joins = {}
    for e in log[log.index(origin[-1]):]:
        if e[0] == "join":
            joins.setdefault(e[2], e[4])
        elif e[0] == "count-join":
            joins.setdefault(e[1], e[5])
    if 1 not in joins or 3 not in joins:
        raise bm.Ambiguous("%s: sources 1 and 3 do not both join: %s" % (what, joins))
    n0 = origin[-1][2]
    k0 = min(w["k"] for w in variant.all_windows if w["start"][0] > first and w["lanes"])
    phi = k0 * bm.SPACING + bm.EFFECT - n0
    run.notes.append("%s: source 2's dating in window %d moves the schedule on to window %d; after the outage "
                     "the new frame starts at index %d and its first window with a lane, %d, has its effect at "
                     "%d (phi %d bits); sources 1 and 3 join at %d and %d"
                     % (what, k_from - 1, k_to, n0, k0, n0 + phi, phi, joins[1], joins[3]))
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in range(4)] + ["SRC_OFFSET%d" % i for i in (1, 3)]
    status_reads(run, first + 100 * bit, rises[-1] + 4500 * bit, 300 * bit, names)
    return rises[-1] + 5000 * bit


def scenario_spread(seed):
    """Delays -1,900, 0, +1,900 and +2,000: full searches, a 3,900-bit spread, the reference lost; hand-overs, long runs;
    restarts far ahead of the output, and leaders restarting together."""
    run = base_run("spread", seed, delays=(1900, 0, -1900, 2000))
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M
    ref = run.stations[1]
    fall = ref.lock_fall(t + 25500 * bit)
    ref.stop_after(fall, 3)
    run.gap = (fall - 40 * bit, fall + 2000 * bit, 8 * 6 + 6)
    final_reads(run, t + 28000 * bit - 250 * RING_PS)

    # A reset, with source 0 the best at delay 0, source 1 at 0, source 2
    # 200 bits ahead and source 3 120 bits ahead. Source 1 stops, source 2
    # becomes the reference by quality, and source 1 restarts with its delay
    # unchanged. Then the same again with source 3 taking over from source 2,
    # 80 bits away.
    release = reset_with(run, t + 28100 * bit, ((0, 0.35), (0, 0.45), (-200, 0.6), (-120, 0.65)), (0, 1, 2, 3))
    y = run.stations[1]
    fall = quiet_stop(run, y, release + 4000 * bit, (0, 2, 3))
    run.stations[0].sigma_changes.append((fall + 50 * bit, 0.75))
    run.stations[2].sigma_changes.append((fall + 50 * bit, 0.3))
    rise = quiet_return(run, y, 2600, RATE_19M, (0, 2, 3))
    fall = quiet_stop(run, y, rise + 5000 * bit, (0, 2, 3))
    run.stations[2].sigma_changes.append((fall + 50 * bit, 0.75))
    run.stations[3].sigma_changes.append((fall + 50 * bit, 0.3))
    rise = quiet_return(run, y, 2600, RATE_19M, (0, 2, 3))
    names = ["STATUS", "SRC_STATE1", "SRC_OFFSET1"]
    status_reads(run, release + 3800 * bit, rise + 4400 * bit, 300 * bit, names)
    final_reads(run, rise + 4500 * bit - 250 * RING_PS)

    # The hand-over waits for a window under way, and every stopped source's
    # lead must come through it unchanged.
    end = handover_in_window(run, rise + 4600 * bit, returns=False)
    final_reads(run, end - 250 * RING_PS)

    # A source that has written over 8,192 bits leaves on a delay move; the
    # hand-over makes it the reference, and after a reset the same move ends
    # in its join pending while the combined set is empty. Either must join
    # it at the next output index.
    end = long_run_handover(run, end + 100 * bit)
    final_reads(run, end - 250 * RING_PS)
    end = long_run_early_join(run, end + 100 * bit)
    final_reads(run, end - 250 * RING_PS)

    # Cases of the seventh design review: restarts far ahead of the output
    # while the reference leads the latest source, and two leaders that
    # restart together
    end = reference_ahead_restarts(run, end + 100 * bit)
    final_reads(run, end - 250 * RING_PS)
    run.end = leaders_restart_together(run, end + 100 * bit)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def preview_phase(run, t_end):
    """As preview, on the phase of the last reset alone; the phases before it do not reach it."""
    trial = copy.deepcopy(run)
    trial.end = t_end
    return model_run(trial, [(trial.resets[-1][1], t_end)])


def move_windows(run, source, moved):
    """The first window after a delay move of a tracked source that finds it off by more than a bit, and the next."""
    variant = preview_phase(run, moved + 1800 * run.bit_period)
    windows = [w for w in variant.all_windows if w["start"][0] > moved]
    found = [k for k, w in enumerate(windows)
             if any(lane["source"] == source and lane["state"] == bm.TRACKED and lane["found"]
                    and abs(lane["j"] - bm.LAGS // 2) > 1 for lane in w["lanes"])]
    if not found or found[0] + 1 >= len(windows):
        raise bm.Ambiguous("no window finds source %d off by more than a bit" % source)
    return variant, windows[found[0]], windows[found[0] + 1]


def written_by(run, source, t):
    """Bits that the core sees written by a source's running episode at t."""
    episodes = trial_episodes(run, t + 40 * run.bit_period)
    episode = [e for e in episodes[source] if e.rise_pin <= t and (e.fall_pin is None or t < e.fall_pin)][-1]
    return episode.view_range(t, t, run.core_ps)[0]


def long_run_move(run, t, what):
    """After rst_n at t, source 1 is the reference and source 0 the other one; 8,200 bits later source 0's delay moves 15 bits.

    Source 0 trails source 1 by 10 bits, so that it alone paces the output
    while both are combined. Sources 2 and 3 stay unlocked. Returns the time
    of the move, the window that finds it and the one after it.
    """
    bit = run.bit_period
    release = reset_with(run, t, ((10, 0.45), (0, 0.35), (0, 0.55), (0, 0.65)), (1, 0))
    st = run.stations[0]
    moved = st.clear_of_edges(release + 8200 * bit, 3000)
    st.delay_changes.append((moved, 25))
    variant, window, following = move_windows(run, 0, moved)
    run.notes.append("%s: source 0's delay moves 15 bits at %d ns; window %d (%d to %d ns) finds it off by %d, "
                     "its leave takes effect at index %d" % (what, moved // 1000, window["k"], window["start"][0] // 1000,
                                                            window["finish"][1] // 1000,
                                                            [l["j"] - bm.LAGS // 2 for l in window["lanes"]
                                                             if l["source"] == 0][0], window["N"] + bm.EFFECT))
    return moved, window, following


def long_run_position(run, what, source, index, offset, t):
    """A join at index with the offset of a source that has written 8,192 bits or more: bit 13 of index + offset set."""
    written = written_by(run, source, t)
    position = (index + offset) % bm.MOD
    if written < 8192 or position < 8192:
        raise bm.Ambiguous("%s: source %d has written %d bits and is read from bit %d, not a long run with bit 13 set"
                           % (what, source, written, position))
    run.notes.append("%s: source %d joins at index %d with offset %d, at its bit %d (bit 13 set), with %d bits "
                     "written by %d ns" % (what, source, index, offset, position, written, t // 1000))


def output_idle(variant, t_lo, t_hi):
    """True when, by the model's bounds, no output index may be sent between t_lo and t_hi."""
    seg = variant.seg
    for lo, hi in zip(seg.send_lo, seg.send_hi):
        if lo <= t_hi and hi > t_lo and lo != bm.INF:
            return False
    return True


def settled_stop(run, st, t_lo, t_hi, others, idle, fits, tries=8):
    """A stop of st between t_lo and t_hi, off its edges and quiet, whose outcome the model fixes.

    Candidates are taken where no output may be sent in the stretch that
    idle(fall) gives, by the sends of a preview without the stop (st must
    not pace the output there, or pace it alone); each is then tried in a
    preview of its own until fits(variant) holds.
    """
    bit = run.bit_period
    sends = preview_phase(run, t_hi + 400 * bit)
    episodes = trial_episodes(run, t_hi + 40 * bit)
    t = t_lo
    while t < t_hi and tries > 0:
        fall = st.clear_of_edges(t, 3000)
        t = fall + run.core_ps
        a, b = idle(fall)
        if fall >= t_hi or not output_idle(sends, a, b) or \
                not views_steady(episodes, [st.index] + list(others), fall - 3 * run.core_ps,
                                 fall + 6 * run.core_ps, run.core_ps):
            continue
        tries -= 1
        trial = copy.deepcopy(run)
        trial.stations[st.index].lock_fall_at(fall)
        trial.stations[st.index].stop_after(fall, 3)
        variant = preview_phase(trial, fall + 400 * bit)
        if fits(variant):
            st.lock_fall_at(fall)
            st.stop_after(fall, 3)
            return fall, variant.log
    raise bm.Ambiguous("no stop of source %d from %d to %d ns with one outcome" % (st.index, t_lo // 1000, t_hi // 1000))


def stop_in_window(run, st, t, others):
    """A quiet stop of st while the first window that starts after t runs, clear of its start and finish.

    A stop whose view the model cannot place before or after a window's
    start or finish doubles its variants. Returns the window and the stop.
    """
    bit = run.bit_period
    variant = preview_phase(run, t + 1800 * bit)
    windows = [w for w in variant.all_windows if w["start"][0] > t]
    if not windows:
        raise bm.Ambiguous("no window after %d ns" % (t // 1000))
    window = windows[0]
    fall = quiet_stop_between(run, st, window["start"][1] + 20 * run.core_ps, window["start"][1] + 200 * run.core_ps, others)
    return window, fall


def long_run_handover(run, t):
    """The hand-over goes to a source that has written 8,192 bits or more.

    Source 1, the reference, stops after the window that finds source 0's
    delay move and before the next one starts, so that source 0, searching,
    is made the reference. With over 8,192 bits written no bit it reads is
    negative, so it joins at the next output index, although bit 13 of its
    position is set. The stop is placed where no output may be sent until
    the hand-over, so that the model has one join index. Source 1 then
    restarts with its delay unchanged. Returns a time after its rejoin.
    """
    bit = run.bit_period
    what = "long-run hand-over"
    moved, window, following = long_run_move(run, t, what)

    def single(variant):
        handovers = [e for e in variant.log if e[0] == "handover"]
        return handovers and handovers[-1][1] == 0 and handovers[-1][3] == handovers[-1][4]

    fall, log = settled_stop(run, run.stations[1], window["finish"][1] + 8 * run.core_ps,
                             following["start"][0] - (bm.LOCK_HI_CORE + bm.HANDOVER_CORE + 4) * run.core_ps, (0,),
                             lambda f: (f + bm.LOCK_LO_CORE * run.core_ps - run.core_ps,
                                        f + (bm.LOCK_HI_CORE + bm.HANDOVER_CORE + 1) * run.core_ps), single)
    outage(run, 1, fall, what="source 0 searching after its leave, made the reference")
    _, _, offset, join, _ = [e for e in log if e[0] == "handover"][-1]
    long_run_position(run, what, 0, join, offset, fall)
    run.notes.append("%s: source 1 stops at %d ns, after window %d finishes (by %d ns) and before window %d "
                     "starts (from %d ns)" % (what, fall // 1000, window["k"], window["finish"][1] // 1000,
                                              following["k"], following["start"][0] // 1000))
    rise = quiet_return(run, run.stations[1], 300, RATE_19M, (0,))
    names = ["STATUS", "SRC_STATE0", "SRC_OFFSET0", "SRC_EVENTS0", "SRC_STATE1"]
    status_reads(run, moved, rise + 1200 * bit, 150 * bit, names)
    return rise + 1500 * bit


def long_run_early_join(run, t):
    """A pending join of a source that has written 8,192 bits or more, applied at once.

    As in long_run_handover, source 0 leaves on a delay move. Source 1, the
    last combined source, stops after the output has passed that leave's
    effect index and while the next window runs, which finds source 0 again.
    Its join is then pending with the combined set empty, and applies at the
    next output index, since no bit of a long run is negative. The stop is
    placed after the output has sent every index that source 1's last word
    allows, so that the model has one join index. Source 1 then restarts.
    Returns a time after its rejoin.
    """
    bit = run.bit_period
    what = "long-run join applied at once"
    moved, window, following = long_run_move(run, t, what)
    variant = preview_phase(run, following["finish"][1] + 600 * bit)
    effect = window["N"] + bm.EFFECT
    seg = variant.seg
    variant.ensure_send(seg, effect + 8)
    t_lo = max(following["start"][1], seg.send_hi[effect + 8 - seg.base]) + 20 * run.core_ps

    def single(variant):
        early = [e for e in variant.log if e[0] == "early-join"]
        return early and early[-1][1] == 0 and early[-1][2] == following["N"] + bm.EFFECT and early[-1][3] == early[-1][4]

    fall, log = settled_stop(run, run.stations[1], t_lo, following["finish"][0] - 20 * run.core_ps, (0,),
                             lambda f: (f - 2 * run.core_ps, f + bm.LOCK_HI_CORE * run.core_ps), single)
    outage(run, 1, fall, what="source 0 searching, its join found by the window under way")
    early = [e for e in log if e[0] == "early-join"][-1]
    joined = [l for l in following["lanes"] if l["source"] == 0][0]
    offset = joined["centre"] - bm.LAGS // 2 + joined["j"]
    long_run_position(run, what, 0, early[3], offset, following["finish"][1])
    run.notes.append("%s: source 1 stops at %d ns, while window %d runs (from %d to %d ns)"
                     % (what, fall // 1000, following["k"], following["start"][1] // 1000,
                        following["finish"][0] // 1000))
    rise = quiet_return(run, run.stations[1], 300, RATE_19M, (0,))
    names = ["STATUS", "SRC_STATE0", "SRC_OFFSET0", "SRC_EVENTS0", "SRC_STATE1"]
    status_reads(run, moved, rise + 1200 * bit, 150 * bit, names)
    return rise + 1500 * bit


def send_time(variant, index, what):
    """Bounds of the time at which the output sends an index of the last segment."""
    seg = variant.seg
    variant.ensure_send(seg, index)
    lo, hi = seg.send_lo[index - seg.base], seg.send_hi[index - seg.base]
    if hi == bm.INF:
        raise bm.Ambiguous("%s: the output may never send index %d" % (what, index))
    return lo, hi


def all_found(run, release, sources, t_end, what):
    """A time after the joins of every listed source since the reset have been sent."""
    variant = preview_phase(run, t_end)
    joined = {e[2]: e[4] for e in variant.log if e[0] == "join"}
    if not set(sources) <= set(joined):
        raise bm.Ambiguous("%s: sources %s are not all found by %d ns: %s" % (what, sources, t_end // 1000, joined))
    return send_time(variant, max(joined[i] for i in sources), what)[1]


def count_steps(log, source):
    """The count's steps and the joins of a source since its last restart, in order."""
    stop = max(k for k, e in enumerate(log) if e[:2] == ("stop", source))
    return [e for e in log[stop:] if (e[0].startswith("count") and e[0] != "count-abandoned" and e[1] == source)
            or (e[0] == "join" and e[2] == source)]


def reference_ahead_restarts(run, t):
    """Restarts far ahead of the output while the reference leads the latest source (design review, seventh round, Y1).

    After rst_n, source 3, the cleanest, is the reference and stays so,
    1,300 bits ahead of source 0, the latest. Sources 2 and 1 lie 1,600
    and 800 bits ahead of source 0 and are found by full searches. Then
    source 2 and later source 1 restart with their delays unchanged, each
    held to 2,048 bits. The count finds each long before the output reaches
    its first bit, and must hold the join until it does. Returns the end of
    the part.
    """
    bit = RATE_19M
    what = "reference ahead"
    release = reset_with(run, t, ((0, 0.6), (-800, 0.55), (-1600, 0.65), (-1300, 0.3)), (3, 0, 1, 2))
    found = all_found(run, release, (0, 1, 2), release + 20000 * bit, what)
    _, first = restart(run, run.stations[2], found + 500 * bit, 40, RATE_19M)
    _, second = restart(run, run.stations[1], first + 2600 * bit, 40, RATE_19M)

    # Each restart is found by the count, whose join waits for the output
    variant = preview_phase(run, second + 2500 * bit)
    if any(e[0] == "reference" and e[2] != 3 for e in variant.log):
        raise bm.Ambiguous("%s: source 3 does not stay the reference" % what)
    for i, rise in ((2, first), (1, second)):
        steps = count_steps(variant.log, i)
        if len(steps) < 2 or steps[0][0] != "count-offer" or steps[1][0] != "count-join" \
                or steps[1][5] != steps[0][4]:
            raise bm.Ambiguous("%s: the count's join of source %d is not held for the output: %s" % (what, i, steps))
        sent = send_time(variant, steps[0][4], what)
        run.notes.append("%s: source %d restarts at %d ns, and the count's join waits for the output to reach its "
                         "first bit, index %d, sent %d to %d bits after its lock"
                         % (what, i, rise // 1000, steps[0][4], (sent[0] - rise) // bit, (sent[1] - rise) // bit))
        status_reads(run, sent[0] - 100 * bit, sent[1] + 600 * bit, 40 * bit, ["STATUS", "SRC_STATE%d" % i])
    return second + 2600 * bit


def leaders_restart_together(run, t):
    """Two leading sources restart about 13 bits apart (design review, seventh round, Y3).

    After rst_n, source 0 is the reference, and sources 2 and 3, 1,690 bits
    behind it, are found by full searches, so that the window schedule ends
    up paced by them, as without the searches. Source 2, the cleanest, then
    becomes the reference by quality, with sources 0 and 1 1,690 and 1,600
    bits ahead of it. Source 0 restarts and source 1 locks 12 to 20 bits
    after it, both with their delays unchanged and held to 2,048 bits.
    Source 1's first try needs 90 fewer reference bits, so the count must
    take it while source 0 still waits for its data. STATUS is read every 20
    bits around both joins. Returns the end of the part.
    """
    bit = RATE_19M
    what = "leaders together"
    release = reset_with(run, t, ((-1690, 0.6), (-1600, 0.6), (0, 0.3), (0, 0.55)), (0, 1, 2, 3))
    found = all_found(run, release, (1, 2, 3), release + 25000 * bit, what)

    st = run.stations
    _, first = restart(run, st[0], found + 500 * bit, 40, RATE_19M)
    for shift in range(40):
        trial = copy.deepcopy(run)
        _, second = restart(trial, trial.stations[1], found + (500 + shift) * bit, 40, RATE_19M)
        if second - first >= 12 * bit:
            break
    _, second = restart(run, st[1], found + (500 + shift) * bit, 40, RATE_19M)
    if not 0 < second - first <= 20 * bit:
        raise bm.Ambiguous("%s: source 1 locks %.1f bits after source 0" % (what, (second - first) / bit))

    # The count must take source 1 first, whose data come first
    variant = preview_phase(run, second + 2600 * bit)
    references = [e[2] for e in variant.log if e[0] == "reference"]
    if not references or references[-1] != 2:
        raise bm.Ambiguous("%s: source 2 is not the reference at the restarts: %s" % (what, references))
    joins = [e for e in variant.log if e[0] == "count-join" and e[1] in (0, 1)][-2:]
    if [e[1] for e in joins] != [1, 0]:
        raise bm.Ambiguous("%s: the count does not join source 1 before source 0: %s"
                           % (what, [e for e in variant.log if e[0].startswith("count")][-8:]))
    early = send_time(variant, joins[0][6], what)
    late = send_time(variant, joins[1][6], what)
    run.notes.append("%s: source 0 locks at %d ns and source 1 %.1f bits later; the count joins source 1 at "
                     "index %d and source 0 at index %d, sent by %d and %d bits after their locks"
                     % (what, first // 1000, (second - first) / bit, joins[0][5], joins[1][5],
                        (early[1] - second) // bit, (late[1] - first) // bit))
    status_reads(run, send_time(variant, joins[0][5], what)[0] - 100 * bit, late[1] + 300 * bit, 20 * bit,
                 ["STATUS"])
    return second + 2600 * bit


def core_edge_clear_of(run, st, t, offset, margin=3000):
    """A time offset ps after a core edge at or after t, at least margin from st's rising edges."""
    base = run.core_phase + math.ceil((t - run.core_phase) / run.core_ps) * run.core_ps
    t0, p, _ = st.clock_runs[-1]
    for k in range(12):
        at = base + k * run.core_ps + offset
        phase = (at - t0) % p
        if margin <= phase <= p - margin:
            return at
    raise ValueError("no core edge clear of the source edges")


def scenario_lockstep(seed):
    """Lock falls stepped by 0.2 ns across one core period, each on a combined source; then a restart as the
    reference nears 8,192 bits, and lock pulses of the reference while a source acquires and of a searching source."""
    run = base_run("lockstep", seed)
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M
    at = t + 2600 * bit
    steps = run.core_ps // 200 + 1
    for step in range(steps):
        st = run.stations[(0, 2, 3)[step % 3]]
        fall = core_edge_clear_of(run, st, at, 200 * step)
        pulse(run, st, fall, exact=True)
        at += 25 * bit
        if step % 3 == 2:
            at += 1500 * bit
    # the last pulses rejoin before the reset
    final_reads(run, at + 2400 * bit - 250 * RING_PS)

    # After rst_n two stations lock 300 and 700 bits after the first
    end = late_locks(run, at + 2500 * bit)
    final_reads(run, end - 250 * RING_PS)

    # Cases of the seventh design review: a restart whose first bit meets
    # the reference's bit 8,192, the reference's lock pulse inside a window
    # with an acquiring lane, and a second lock pulse while a source searches
    end = restart_short_of_long_run(run, end + 100 * bit)
    final_reads(run, end - 250 * RING_PS)
    end = reference_pulse_in_acquisition(run, end + 100 * bit)
    final_reads(run, end - 250 * RING_PS)
    run.end = second_pulse_while_searching(run, end + 100 * bit)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def restart_short_of_long_run(run, t):
    """A restart whose first bit meets the reference's bit 8,192 or later (design review, seventh round, Y2).

    After rst_n, source 1 is the reference with its bit 1,024 at index 0, and
    source 2, 300 bits ahead, is found by the full search. Source 2 restarts
    with its delay unchanged when the reference has written about 7,950 bits,
    so that the reference's bit at its first bit lies past bit 8,191 while
    the reference has not yet written 8,192 bits. The count must still see
    that bit as written later, not before bit 0. Held to 2,048 bits, with
    STATUS and SRC_STATE2 read from its join on. Returns the end of the part.
    """
    bit = RATE_19M
    what = "restart short of a long run"
    reset_with(run, t, ((0, 0.6), (0, 0.3), (-300, 0.55), (0, 0.65)), (1, 0, 2, 3))
    reference = run.stations[1]

    def dating(trial, at):
        _, rise = restart(trial, trial.stations[2], at, 40, RATE_19M)
        episode = [e for e in trial_episodes(trial, rise + 100 * bit)[2] if e.rise_pin == rise][0]
        dated = episode.view_time(8, trial.core_ps)
        return rise, dated, (written_by(trial, 1, dated[0]), written_by(trial, 1, dated[1]))

    # A trial restart aims the dating at 7,950 bits written
    at = reference.locks[-1][0] + 7880 * bit
    _, _, written = dating(copy.deepcopy(run), at)
    at += (7950 - written[0]) * bit
    rise, dated, written = dating(run, at)
    if not 7800 <= written[0] <= written[1] <= 8150:
        raise bm.Ambiguous("%s: the reference has written %d to %d bits at source 2's dating"
                           % (what, written[0], written[1]))

    variant = preview_phase(run, rise + 2000 * bit)
    date = [e for e in variant.log if e[:3] == ("date", 2, "SEARCH")][-1]
    steps = count_steps(variant.log, 2)
    if not steps or steps[0][0] != "count-join":
        raise bm.Ambiguous("%s: the count does not join source 2: %s" % (what, steps))
    meets = -date[3] + variant.src[1].offset
    if meets < 8192:
        raise bm.Ambiguous("%s: the reference's bit at source 2's first bit is %d" % (what, meets))
    join = steps[0][5]
    sent = send_time(variant, join, what)
    run.notes.append("%s: source 2 dates at %d to %d ns with %d to %d reference bits written; the reference's "
                     "bit at its first bit is %d; the count joins it at index %d, sent %d to %d bits after its lock"
                     % (what, dated[0] // 1000, dated[1] // 1000, written[0], written[1], meets, join,
                        (sent[0] - rise) // bit, (sent[1] - rise) // bit))
    status_reads(run, sent[1] + 10 * bit, sent[1] + 700 * bit, 50 * bit, ["STATUS", "SRC_STATE2"])
    return sent[1] + 900 * bit


def reference_pulse_in_acquisition(run, t):
    """The reference's lock pulses inside a window with an acquiring lane (design review, seventh round, Y4).

    After rst_n, source 1 is the reference and source 3, 75 bits behind the
    others, is found by its full search a few windows on. The reference's lock
    falls and rises again, at its minimum length, while the window before the
    one that would find source 3 runs. That window changes nothing, so
    source 3 keeps its candidate and is found one window later than it would
    have been. STATUS and SRC_STATE3 are read from the pulse on. Returns the
    end of the part.
    """
    bit = RATE_19M
    what = "reference pulse in acquisition"
    release = reset_with(run, t, ((0, 0.6), (0, 0.3), (3, 0.55), (75, 0.65)), (1, 0, 2, 3))
    variant = preview_phase(run, release + 5000 * bit)
    joined = [e for e in variant.log if e[0] == "join" and e[2] == 3]
    if not joined:
        raise bm.Ambiguous("%s: source 3 is not found" % what)
    windows = [w for w in variant.all_windows if w["start"][0] > release]
    finding = [k for k, w in enumerate(windows) if w["k"] == joined[0][1]][0]
    window = windows[finding - 1]
    lane = lane_of(window, 3)
    if finding < 1 or lane is None or lane["state"] != bm.ACQUIRE:
        raise bm.Ambiguous("%s: no window with source 3 acquiring before the one that finds it" % what)
    fall, rise = pulse(run, run.stations[1], (window["start"][1] + window["finish"][0]) // 2)

    # The pulse must lie inside that window, which the model then discards
    variant = preview_phase(run, rise + 3000 * bit)
    window = [w for w in variant.all_windows if w["k"] == window["k"]][0]
    seen = rise + (bm.LOCK_HI_CORE + 2) * run.core_ps
    joined = [e for e in variant.log if e[0] == "join" and e[2] == 3]
    if not window["start"][1] < fall < seen < window["finish"][0] or not window.get("discarded") \
            or not lane_of(window, 3) or lane_of(window, 3)["state"] != bm.ACQUIRE or not joined:
        raise bm.Ambiguous("%s: the pulse from %d to %d ns is not inside window %d (%d to %d ns) with source 3 "
                           "acquiring" % (what, fall // 1000, rise // 1000, window["k"], window["start"][1] // 1000,
                                          window["finish"][0] // 1000))
    sent = send_time(variant, joined[0][4], what)
    run.notes.append("%s: source 1's lock falls at %d ns and rises at %d ns, inside window %d (%d to %d ns), "
                     "whose lane holds source 3 in ACQUIRE; window %d finds source 3, joined at index %d"
                     % (what, fall // 1000, rise // 1000, window["k"], window["start"][1] // 1000,
                        window["finish"][0] // 1000, joined[0][1], joined[0][4]))
    status_reads(run, fall + 20 * bit, sent[1] + 400 * bit, 60 * bit, ["STATUS", "SRC_STATE3"])
    return sent[1] + 600 * bit


def second_pulse_while_searching(run, t):
    """A restarted source's lock pulses again before it has rejoined (design review, seventh round, Y9).

    After rst_n every source is found at its delay. Source 2 restarts with
    its delay unchanged, and 300 bits after its lock, while it is in SEARCH
    and its count waits for its data, its lock falls and rises again at its
    minimum length. It must date into SEARCH again and rejoin, held to 2,048
    bits from the second rise. SRC_STATE2 is read after it. Returns the end
    of the part.
    """
    bit = RATE_19M
    what = "second pulse while searching"
    release = reset_with(run, t, ((5, 0.6), (0, 0.45), (-4, 0.55), (3, 0.65)), (1, 0, 2, 3))
    st = run.stations[2]
    _, rise = restart(run, st, release + 3000 * bit, 40, RATE_19M, checked=False)
    fall, back = pulse(run, st, rise + 300 * bit)

    # Source 2 is still searching, with its count under way, when its lock falls
    variant = preview_phase(run, back + 2000 * bit)
    log = variant.log
    stops = [k for k, e in enumerate(log) if e[:2] == ("stop", 2)][-2:]
    if len(stops) < 2 or log[stops[0] + 1][:3] != ("date", 2, "SEARCH") \
            or [e for e in log[stops[0]:stops[1]] if (e[0] == "join" and e[2] == 2)
                or (e[0] in ("count-join", "count-offer") and e[1] == 2)] \
            or ("count-abandoned", 2, 0) not in log[stops[1]:stops[1] + 3]:
        raise bm.Ambiguous("%s: source 2 is not searching with its count under way at %d ns" % (what, fall // 1000))
    steps = count_steps(log, 2)
    if not steps or steps[0][0] != "count-join":
        raise bm.Ambiguous("%s: the count does not join source 2 after its second rise: %s" % (what, steps))
    sent = send_time(variant, steps[0][5], what)
    run.notes.append("%s: source 2 locks at %d ns; its lock falls at %d ns and rises at %d ns, and the count "
                     "joins it at index %d, sent %d to %d bits after the second rise"
                     % (what, rise // 1000, fall // 1000, back // 1000, steps[0][5], (sent[0] - back) // bit,
                        (sent[1] - back) // bit))
    status_reads(run, back + 60 * bit, sent[1] + 300 * bit, 100 * bit, ["SRC_STATE2"])
    return sent[1] + 500 * bit


def scenario_slips(seed):
    """Lost and doubled bits on single stations and on the reference."""
    run = base_run("slips", seed)
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M
    plan = [(3000, 2, "lost"), (3500, 3, "double"), (4200, 1, "lost"), (5000, 1, "double"), (5800, 0, "lost"),
            (6800, 2, "double"), (7200, 3, "lost"), (8400, 0, "double"), (9800, 1, "lost"), (10800, 1, "double")]
    for at, i, kind in plan:
        st = run.stations[i]
        st.slips[st.edge_at(t + at * bit)] = kind

    # source 1 fades so that source 2 takes over as the reference before source 1 slips again
    run.stations[1].sigma_changes.append((t + 7400 * bit, 0.8))
    run.stations[2].sigma_changes.append((t + 7400 * bit, 0.35))
    names = ["STATUS"] + ["SRC_OFFSET%d" % i for i in range(4)] + ["SRC_STATE%d" % i for i in range(4)]
    status_reads(run, t + 2800 * bit, t + 12200 * bit, 400 * bit, names)
    final_reads(run, t + 12400 * bit - 250 * RING_PS)

    # Sources 0 and 3 stop for good and source 1 restarts, so that source 2,
    # the reference, is the last tracked source when it stops, with source 1
    # still searching. No source restarts after it.
    quiet_stop(run, run.stations[0], t + 12600 * bit, (1, 2, 3))
    quiet_stop(run, run.stations[3], t + 12700 * bit, (1, 2))
    _, rise = quiet_restart(run, run.stations[1], t + 12800 * bit, 40, RATE_19M, (2,))
    fall = quiet_stop(run, run.stations[2], rise + 120 * bit, (1,))
    outage(run, 2, fall, what="source 1 in SEARCH")
    final_reads(run, fall + 1500 * bit - 250 * RING_PS)

    # As above with the stop early in a window under way, so the hand-over
    # waits for it, and the reference's lock back before it comes
    run.end = handover_in_window(run, fall + 1600 * bit, returns=True)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def scenario_ring(seed):
    """Register ring: first access after reset, reset values, writes, hops, cut frames, counters; then stops
    and returns placed against the hand-over, the try marks, the output path's queue and the short level."""
    run = base_run("ring", seed, sigmas=(0.25, 0.22, 0.26, 0.24))
    t = power_up(run)
    step = 12 * RING_PS
    a = t + 100000
    run.ring_op(a, RING_STRAY, REGISTER["HYST"], data=0x21)
    a += step
    run.read(a, "HYST", [0x21])
    a += step
    for name, value in (("ID", 0xB550), ("PARAM", bm.LAGS), ("CONTROL", 3), ("THRESHOLD", 640), ("STATUS", 0),
                        ("WINDOWS", 0), ("OUT_COUNT", 0), ("CLEAR", 0)):
        run.read(a, name, [value])
        a += step
    for i in range(4):
        for kind in ("STATE", "QUALITY", "OFFSET", "EVENTS"):
            run.read(a, "SRC_%s%d" % (kind, i), [0])
            a += step
    for addr in (0x09, 0x0F, 0x20, 0x7F, 0xFF):
        run.ring_op(a, RING_READ, addr, alts=[0])
        a += step
    for name, value, back in (("CONTROL", 0, 0), ("CONTROL", 1, 1), ("CONTROL", 0xFFFF, 3), ("CONTROL", 2, 2),
                              ("CONTROL", 3, 3), ("THRESHOLD", 0xFFFF, 0x7FF),
                              ("THRESHOLD", 640, 640), ("HYST", 0x1234, 0x34), ("HYST", 16, 16), ("ID", 0x1111, 0xB550),
                              ("STATUS", 0xFFFF, 0)):
        run.write(a, name, value)
        a += step
        run.read(a, name, [back])
        a += step
    for hop in (1, 3, 7):
        run.write(a, "CONTROL", 0, hop=hop)
        a += step
        run.ring_op(a, RING_READ, REGISTER["ID"], alts=[0xB550], hop=hop)
        a += step
    run.read(a, "CONTROL", [3])
    a += step
    run.ring_op(a, RING_CUT1, REGISTER["CONTROL"], data=0)
    a += step
    run.read(a, "CONTROL", [3])
    a += step
    run.ring_op(a, RING_CUT_READ, REGISTER["ID"])
    a += step
    run.ring_op(a, RING_CUT, REGISTER["CONTROL"], data=0)
    a += step
    run.read(a, "CONTROL", [0])
    a += step
    run.write(a, "CONTROL", 1 | CONTROL_COUNT)
    a += step
    run.write(a, "HYST", 0x22)
    run.ring[-1]["kind"] |= RING_CHAIN
    run.read(a, "HYST", [0x22])
    a += step + 8 * RING_PS
    run.write(a, "HYST", 16)
    a += step

    # With clean stations every peak lies within a few counts of 1,024, so a
    # threshold of 1,000 leaves no room for a lost match in a lane.
    run.threshold = 1000
    run.write(a, "THRESHOLD", 1000)
    a += step

    start_all(run, a + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M
    busy = t + 2900 * bit
    run.ring_op(busy, RING_OUT_COUNT, REGISTER["OUT_COUNT"])
    run.ring_op(busy + step, RING_WINDOWS, REGISTER["WINDOWS"])
    run.write(busy + 2 * step, "CLEAR", 0)
    run.ring_op(busy + 3 * step, RING_OUT_COUNT, REGISTER["OUT_COUNT"])
    run.ring_op(busy + 4 * step, RING_OUT_COUNT, REGISTER["OUT_COUNT"])
    final_reads(run, t + 3400 * bit - 250 * RING_PS)

    # The parts from here on test joins by the windows after a restart, so
    # the rejoin count is turned off for the rest of the run (CONTROL.COUNT).
    run.write(t + 3750 * bit, "CONTROL", run.mode)

    # Sources 0 and 3 stop for good and source 2 restarts. Source 1, the last
    # combined source, stops after the window that finds source 2 and before
    # its join index, so the combined set is empty while a join is pending.
    quiet_stop(run, run.stations[0], t + 3600 * bit, (1, 2, 3))
    quiet_stop(run, run.stations[3], t + 3700 * bit, (1, 2))
    _, rise = quiet_restart(run, run.stations[2], t + 3800 * bit, 40, RATE_19M, (1,))
    found = first_join(preview(run, rise + 2500 * bit), (2,), rise)
    if found is None:
        raise bm.Ambiguous("source 2 does not join after its restart")
    window, effect, variant, seg, _ = found
    variant.ensure_send(seg, effect - 1)
    latest = seg.send_lo[effect - bm.LEAVE_AFTER - 8 - seg.base]
    # The model's bounds for the window's end are wider than the room before
    # the join index, so the stop goes early in them: the design may see it
    # just before the window ends or just after.
    fall = quiet_stop_between(run, run.stations[1], window["finish"][0] + 8 * run.core_ps, latest - 8 * run.core_ps, (2,))
    outage(run, 1, fall, what="join of source 2 pending")
    run.notes.append("source 1 stops at %d ns, as window %d (finishing from %d to %d ns) finds source 2, "
                     "whose join index %d the output may reach from %d ns"
                     % (fall // 1000, window["k"], window["finish"][0] // 1000, window["finish"][1] // 1000,
                        effect, latest // 1000))
    end = fall + 1500 * bit
    final_reads(run, end - 250 * RING_PS)

    # Parts for the survivors of release 1.2's mutant draw: the hand-over
    # falling due while a window that finds its source runs (mutant 105), a
    # search on whole windows from its centre after a new origin (23), a
    # leave pending in entry 2 of the output path's queue while its source is
    # the lowest searching one (101), and a short count of lane 1 whose peak
    # on lag 16 lies just under the level (100)
    t = stop_in_finding_window(run, end + 100 * bit)
    t = origin_then_search(run, t)
    t = leave_in_entry(run, t)
    run.end = short_count_below_level(run, t)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def lane_of(window, source):
    """A window's lane of one source, or None."""
    lanes = [lane for lane in window["lanes"] if lane["source"] == source]
    return lanes[0] if lanes else None


def stop_in_finding_window(run, t):
    """The last tracked source stops while the window that finds a searching source runs.

    Source 2 is the reference and the one tracked source; source 1, stopped
    before, comes back with its delay unchanged and is dated a few bits off.
    Source 2 stops while the window that finds source 1 runs, so that the
    hand-over to source 1 falls due while that window is under way. It must
    wait for the window, whose join then gives source 1 its offset as found,
    and applies at once. The return is placed where the window's lane finds
    source 1 at least two bits from its centre, so that a hand-over taken in
    the window would give an offset that differs from the one found.
    Returns a time after the rejoin.
    """
    bit = run.bit_period
    st = run.stations[1]
    stop = st.clock_runs[-1][0] + st.clock_runs[-1][2] * st.clock_runs[-1][1]
    base = (t - stop) // bit
    for extra in range(0, 400, 20):
        trial = copy.deepcopy(run)
        rise = quiet_return(trial, trial.stations[1], base + extra, RATE_19M, (2,))
        found = first_join(preview(trial, rise + 2500 * bit), (1,), rise)
        if found is not None and abs(lane_of(found[0], 1)["j"] - bm.LAGS // 2) >= 2:
            break
    else:
        raise bm.Ambiguous("source 1 is found at its centre after every return tried")
    rise = quiet_return(run, st, base + extra, RATE_19M, (2,))
    window, effect, _, _, _ = first_join(preview(run, rise + 2500 * bit), (1,), rise)
    lane = lane_of(window, 1)
    middle = (window["start"][1] + window["finish"][0]) // 2
    fall = quiet_stop_between(run, run.stations[2], middle, window["finish"][0] - 200 * run.core_ps, (1,))
    outage(run, 2, fall, what="source 1 found by the window under way")
    run.notes.append("source 2 stops at %d ns, while window %d (from %d to %d ns) finds source 1 %d bits from "
                     "its centre on a %s count, with join index %d"
                     % (fall // 1000, window["k"], window["start"][1] // 1000, window["finish"][0] // 1000,
                        lane["j"] - bm.LAGS // 2, "short" if lane["short"] else "whole", effect))
    names = ["STATUS", "SRC_STATE1", "SRC_OFFSET1", "SRC_EVENTS1"]
    status_reads(run, fall + 20 * bit, fall + 1200 * bit, 100 * bit, names)
    return fall + 1500 * bit


def origin_then_search(run, t, move=72):
    """A new origin, then a tracked source restarts with its delay moved and searches on whole windows.

    Source 1, the last source with lock, stops, and the output ends. Source 0
    restarts first and dates as the new origin; source 3, stopped while
    tracked, restarts 200 bits later with its delay moved by `move` bits. Its
    lead is taken over source 0's at the origin, and the schedule moves to
    the origin's index, so its first window finds its lane written: no short
    count comes before its tries at the centre, -LAGS and +LAGS, which all
    miss. The full search that follows finds it two steps out. Returns a
    time after that join.
    """
    bit = run.bit_period
    quiet_stop(run, run.stations[1], t, ())
    st = run.stations[0]
    stop = st.clock_runs[-1][0] + st.clock_runs[-1][2] * st.clock_runs[-1][1]
    rise = quiet_return(run, st, (t - stop) // bit + 300, RATE_19M, ())
    st = run.stations[3]
    stop = st.clock_runs[-1][0] + st.clock_runs[-1][2] * st.clock_runs[-1][1]
    rise3 = quiet_return(run, st, (rise - stop) // bit + 200, RATE_19M, (0,), delay=st.delay + move, checked=False)
    # The tries must run on whole windows from the centre, and the full
    # search must find the source after its first step.
    lanes = [(w, lane_of(w, 3)) for w in preview(run, rise3 + 4500 * bit)[0].all_windows
             if w["start"][0] > rise3 and lane_of(w, 3)]
    states = [lane["state"] for _, lane in lanes]
    if bm.ACQUIRE not in states:
        raise bm.Ambiguous("source 3 does not reach its full search after its return")
    # The new frame's first windows, whose reference is not wholly written,
    # may give it short counts first; they mark no try.
    tries = [lane for _, lane in lanes[:states.index(bm.ACQUIRE)]]
    shorts = [lane for lane in tries if not lane["written"]]
    whole = [(w, lane) for w, lane in lanes[:states.index(bm.ACQUIRE)] if lane["written"]]
    centre = tries[0]["centre"] if tries else None
    if any(lane["state"] != bm.SEARCH or not lane["short"] or lane["found"] for lane in shorts) or \
            tries[:len(shorts)] != shorts or \
            sorted((lane["state"], lane["centre"] - centre, lane["short"], lane["found"]) for _, lane in whole) != \
            sorted((bm.SEARCH, d, False, False) for d in (0, -bm.LAGS, bm.LAGS)):
        raise bm.Ambiguous("source 3's tries are not three whole windows from its centre")
    joined = [k for k, (_, lane) in enumerate(lanes) if lane["found"]]
    if not joined or joined[0] <= states.index(bm.ACQUIRE):
        raise bm.Ambiguous("source 3's full search does not find it after its first step")
    window = lanes[joined[0]][0]
    step = bm.ACQUIRE_STEPS[joined[0] - states.index(bm.ACQUIRE)]
    run.notes.append("source 0 dates as the new origin at %d ns; source 3 returns at %d ns with its delay moved %d "
                     "bits, misses %d short counts, then its tries at its centre, -%d and +%d on whole windows %d "
                     "to %d, and window %d finds it with the full search's lane at %+d bits"
                     % (rise // 1000, rise3 // 1000, move, len(shorts), bm.LAGS, bm.LAGS, whole[0][0]["k"],
                        whole[2][0]["k"], window["k"], step * bm.LAGS))
    names = ["STATUS", "SRC_STATE3", "SRC_OFFSET3"]
    status_reads(run, rise3 + 100 * bit, rise3 + 4000 * bit, 100 * bit, names)
    return rise3 + 4500 * bit


def applied_slot(variant, release, window):
    """Entry of the output path's queue that a window's changes take.

    Every window started since the reset takes the next entry, apart from the
    windows that a dating moved on, which push none.
    """
    since = [w for w in variant.all_windows if w["start"][0] > release and not w["moved_on"]]
    return [id(w) for w in since].index(id(window)) % 7


def leave_in_entry(run, t, source=2, move=5, slot=2):
    """A tracked source leaves on a delay move, with no lower source searching.

    Source 2, stopped while tracked, comes back with its delay unchanged and
    joins. Once it is confirmed, its delay moves `move` bits while it runs, so
    that a window finds it off by that much and it leaves at the window's
    effect index and searches. Sources 0 and 3 stay tracked and source 1
    stopped, so source 2 is the lowest searching source while its leave is
    pending. The move is placed so that the window's changes go to entry
    `slot` of the output path's queue, counted from the last reset. Returns
    a time after the source has joined again.
    """
    bit = run.bit_period
    st = run.stations[source]
    stop = st.clock_runs[-1][0] + st.clock_runs[-1][2] * st.clock_runs[-1][1]
    rise = quiet_return(run, st, (t - stop) // bit + 40, RATE_19M, (0, 3), checked=False)
    release = max(r for f, r in run.resets if r < rise)
    delay = sorted(st.delay_changes)[-1][1] if st.delay_changes else st.delay
    for shift in range(14):
        moved = st.clear_of_edges(rise + (2400 + bm.SPACING * shift) * bit, 3000)
        st.delay_changes.append((moved, delay + move))
        variant = preview(run, moved + 1500 * bit)[0]
        windows = [w for w in variant.all_windows if w["start"][0] > moved]
        found = [w for w in windows if any(lane["source"] == source and lane["state"] == bm.TRACKED and lane["found"]
                                           and abs(lane["j"] - bm.LAGS // 2) > 1 for lane in w["lanes"])]
        if found and applied_slot(variant, release, found[0]) == slot:
            break
        st.delay_changes.pop()
    else:
        raise bm.Ambiguous("the leave of source %d does not reach entry %d" % (source, slot))
    window = found[0]
    effect = window["N"] + bm.EFFECT
    run.notes.append("source %d's delay moves %d bits at %d ns; window %d (finishing from %d to %d ns) finds it "
                     "off by %d, and its leave takes effect at index %d from entry %d"
                     % (source, move, moved // 1000, window["k"], window["finish"][0] // 1000,
                        window["finish"][1] // 1000, lane_of(window, source)["j"] - bm.LAGS // 2, effect, slot))
    names = ["STATUS", "SRC_STATE%d" % source, "SRC_OFFSET%d" % source, "SRC_EVENTS%d" % source]
    status_reads(run, window["finish"][0], window["finish"][1] + 700 * bit, 60 * bit, names)
    return window["finish"][1] + 1000 * bit


def short_count_below_level(run, t, source=2, lag=bm.LAGS // 2 - 2, below=4):
    """A searching source's first short count peaks a few counts under the short level.

    With source 0 the reference, source 2 has lane 1. It stops and comes back
    with its delay moved so that its first short count, at its centre, finds
    it at lag `lag`. Of the source bits that this lag compares, the first
    SHORT - SHORT_THRESHOLD + `below` come inverted, so its peak falls
    `below` counts under the level and the count misses. Its next short
    counts try -LAGS and +LAGS, and the one after, at its centre again past
    the inverted bits, joins it. With THRESHOLD 1,000 the whole window that
    confirms it still holds the inverted bits and finds no peak, so it
    leaves and joins again on the next. Returns a time after that join.
    """
    bit = run.bit_period
    st = run.stations[source]
    quiet_stop(run, st, t, (0, 3))
    delay = sorted(st.delay_changes)[-1][1] if st.delay_changes else st.delay

    def first_short(trial, rise):
        for w in preview(trial, rise + 2500 * bit)[0].all_windows:
            lane = lane_of(w, source)
            if w["start"][0] > rise and lane is not None and lane["short"]:
                return w, lane
        raise bm.Ambiguous("source %d gets no short count after its return" % source)

    for move in sorted(range(-12, 13), key=abs):
        trial = copy.deepcopy(run)
        rise = quiet_return(trial, trial.stations[source], 300, RATE_19M, (0, 3), delay=delay + move, checked=False)
        window, lane = first_short(trial, rise)
        if lane["found"] and lane["j"] == lag:
            break
    else:
        raise bm.Ambiguous("no delay move puts source %d's first short count at lag %d" % (source, lag))
    rise = quiet_return(run, st, 300, RATE_19M, (0, 3), delay=delay + move, checked=False)
    window, lane = first_short(run, rise)
    episode = lane["episode"]
    first = window["N"] + lane["centre"] - bm.LAGS // 2 + bm.WINDOW - bm.SHORT + lag
    count = bm.SHORT - bm.SHORT_THRESHOLD + below
    st.inversions.append((episode.times[first] - 1000, episode.times[first + count - 1] + 1000))
    window, lane = first_short(run, rise)
    if lane["peak"] != bm.SHORT_THRESHOLD - below or lane["j"] != lag or lane["found"]:
        raise bm.Ambiguous("source %d's first short count peaks at %d on lag %d" % (source, lane["peak"], lane["j"]))
    run.notes.append("source %d returns at %d ns with its delay moved %d bits; its first short count, window %d, "
                     "peaks at %d on lag %d, with its bits %d to %d inverted"
                     % (source, rise // 1000, move, window["k"], lane["peak"], lane["j"], first, first + count - 1))
    names = ["STATUS", "SRC_STATE%d" % source]
    status_reads(run, window["finish"][0], window["finish"][1] + 1400 * bit, 60 * bit, names)
    return window["finish"][1] + 1600 * bit


def scenario_resets(seed):
    """Every reset alone and together at its minimum length, in traffic and across crossings."""
    run = base_run("resets", seed)
    run.resets.append((0, 35000))
    t = 35000

    # Reset values right after power-up, before any block sum. A run from a
    # random start shows a register that the reset missed: the quality
    # history behind a shut clock gate, or the settings after a stray write
    # from a ring domain that was never cleared.
    first = [("SRC_QUALITY%d" % i, 0) for i in range(4)] + [("CONTROL", 3), ("HYST", 16), ("THRESHOLD", 640)]
    for k, (name, value) in enumerate(first):
        run.read(t + 5000 + k * 12 * RING_PS, name, [value])

    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M

    # each lock alone at its minimum, in traffic (not the reference's, see the test plan)
    for k, i in enumerate((0, 2, 3)):
        pulse(run, run.stations[i], t + (2800 + 200 * k) * bit)

    # lock pulses at each core-cycle offset of a Gray pointer update of source 3
    st = run.stations[3]
    at = t + 4900 * bit
    for d in range(48):
        rise = st.locks[-1][0]
        update = st.edge_after(rise, 3 + 8)
        fall = st.clear_of_edges(max(update, at) + d * run.core_ps + 4000, 3000)
        pulse(run, st, fall, exact=True)
        at = st.locks[-1][0] + 2 * bit

    # rst_n at each phase of a ring write's handshake, then a read of the reset value
    a = at + 40 * bit
    for d in range(8):
        run.write(a, "CONTROL", 0)
        run.ring[-1]["kind"] |= 0x40
        edge_word1 = a + 3 * RING_PS + RING_PS // 2
        fall = run.snap(edge_word1 + d * run.core_ps + 1000)
        run.resets.append((fall, fall + 35000))
        a += 12 * RING_PS
        run.read(a, "CONTROL", [3])
        a += 12 * RING_PS
        run.write(a, "HYST", 0x30 + d)
        a += 12 * RING_PS
        run.read(a, "HYST", [0x30 + d])
        a += 12 * RING_PS

    # rst_n and every lock together, at their minimum lengths
    together = a + 20 * bit
    run.resets.append((run.snap(together), run.snap(together) + 35000))
    for st in run.stations:
        pulse(run, st, together - 2000, exact=True)
    a = together + 400000
    run.read(a, "HYST", [16])

    # rst_n alone once the output flows again
    again = together + 1700 * bit
    run.resets.append((run.snap(again), run.snap(again) + 35000))
    final_reads(run, again + 1450 * bit - 250 * RING_PS)

    # A reset with only source 1 locked, so that it alone dates. The others
    # lock once the output flows from it (about 1,124 bits after its dating)
    # and acquire, never tracked since the reset. Source 1 stops while all
    # three are still in ACQUIRE, about 1,200 bits before a window can find them.
    at = again + 1500 * bit
    for i in (0, 2, 3):
        run.stations[i].lock_fall(at)
    reset = run.snap(at + 40 * bit)
    run.resets.append((reset, reset + 35000))
    rises = [run.stations[i].lock_rise(reset + 35000 + (1100 + 32 * k) * bit) for k, i in enumerate((0, 2, 3))]
    st = run.stations[1]
    fall = st.lock_fall(max(rises) + 200 * bit)
    st.stop_after(fall, 3)
    trail = max(0, run.stations[0].delay - st.delay)
    outage(run, 1, fall, trail=trail, what="sources 0, 2 and 3 in ACQUIRE")
    run.end = fall + 1500 * bit
    final_reads(run, run.end - 250 * RING_PS)
    return run


def status_reads(run, t_from, t_to, every, names):
    """The same status registers read against the model at regular moments."""
    t = t_from
    while t < t_to:
        for k, name in enumerate(names):
            run.check(t + k * 12 * RING_PS, name)
        t += every
    return t


def scenario_search(seed):
    """Restarts beyond the centre try, a full search, a search abandoned, the best source restarting, a new frame."""
    run = base_run("search", seed, sigmas=(0.6, 0.35, 0.55, 0.65), delays=(5, 0, -4, 3))
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M
    restart(run, run.stations[2], t + 2600 * bit, 40, RATE_19M, delay=-4 - 30)
    restart(run, run.stations[3], t + 3500 * bit, 40, RATE_19M, delay=3 + 30)
    restart(run, run.stations[0], t + 4400 * bit, 40, RATE_19M, delay=5 + 150, checked=False)

    # source 3 stops for good during a full search
    restart(run, run.stations[3], t + 6400 * bit, 40, RATE_19M, delay=3 + 40 + 400, checked=False)
    st = run.stations[3]
    st.lock_fall(t + 7200 * bit)
    st.stop_after(st.locks[-1][1], 3)

    # the best source, the reference, restarts with its delay unchanged
    restart(run, run.stations[1], t + 7800 * bit, 400, RATE_19M)

    # source 1 restarts again with its delay moved 30 bits, so that it needs a second try
    restart(run, run.stations[1], t + 10200 * bit, 300, RATE_19M, delay=30)
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in range(4)]
    status_reads(run, t + 2500 * bit, t + 12600 * bit, 150 * bit, names)
    final_reads(run, t + 13000 * bit - 250 * RING_PS)

    # Every source stops, and the one with the largest lead dates first as the
    # reference of a new frame; the others restart after it and are dated by
    # their leads over it.
    run.end = new_frame_restarts(run, t + 13100 * bit)
    final_reads(run, run.end - 250 * RING_PS)

    # Outages of every station, the four coming back 100 to 300 and 100 to
    # 1,000 bits apart
    run.end = outage_restarts(run, run.end + 200 * bit, 300, "outage, close")
    final_reads(run, run.end - 250 * RING_PS)
    run.end = outage_restarts(run, run.end + 200 * bit, 1000, "outage, spread")
    final_reads(run, run.end - 250 * RING_PS)

    # The new reference stops before its frame's output has begun
    run.end = reference_stops_early(run, run.end + 200 * bit)
    final_reads(run, run.end - 250 * RING_PS)

    # Short counts that miss on wholly written lanes in a new frame's first windows
    run.end = partial_window_tries(run, run.end + 200 * bit)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def all_stop(run, t, what, ahead=200):
    """After rst_n at t, every source is tracked and then stops, the old frame ending at one index.

    Source 1 is the reference at delay 0 with source 0, source 2 is acquired
    200 bits ahead of them and source 3 200 bits behind. Sources 2 and 0
    stop, then sources 1 and 3 while one window runs, so that no source is
    left and the leads stay as they were taken over source 1: about 200 bits
    for source 2 and -200 for source 3. Returns the last stop.
    """
    bit = RATE_19M
    # Source 3, behind the others, holds every window once it is tracked and
    # stops last, so the model's bounds for the windows' starts stay narrow
    # where the last stops are placed (a stop of the source that holds the
    # windows lets them run back to back, and each widens the bounds).
    release = reset_with(run, t, ((0, 0.6), (0, 0.35), (-ahead, 0.55), (ahead, 0.65)), (1, 0, 2, 3))
    st = run.stations
    # the full searches take about 20 windows more for every 200 bits ahead
    found = release + (5400 + 20 * (ahead - 200)) * bit
    joined = [e for e in preview_phase(run, found).log if e[0] == "join"]
    if {e[2] for e in joined} != {0, 2, 3}:
        raise bm.Ambiguous("%s: sources 0, 2 and 3 are not all tracked after the reset" % what)
    stop_in_window(run, st[2], found, (1,))
    stop_in_window(run, st[0], found + 600 * bit, (1,))

    # Sources 1 and then 3 stop while one window runs. Source 3's stop comes
    # where the output has sent all that its last word allows, so that the
    # old frame ends at one index.
    window, fall = stop_in_window(run, st[1], found + 1200 * bit, (3,))

    def ends(variant):
        member = [m for m in variant.seg.members if m.source == 3][-1]
        return member.leave_lo is not None and member.leave_lo == member.leave_hi

    last, _ = settled_stop(run, st[3], fall + 40 * bit, window["finish"][0] - 20 * run.core_ps, (),
                           lambda f: (f - 2 * run.core_ps, f + bm.LOCK_HI_CORE * run.core_ps), ends)
    return last


def return_at(run, i, at, others, delay=None, checked=True):
    """Station i, stopped, comes back so that its lock rises near time at, where the dating is quiet."""
    clock = run.stations[i].clock_runs[-1]
    stop = clock[0] + clock[2] * clock[1]
    return quiet_return(run, run.stations[i], max(40, (at - stop) // RATE_19M), RATE_19M, others,
                        delay=delay, checked=checked)


def frame_restarts(run, last, plan, what):
    """Source 2 restarts first as the reference of a new frame; the others follow as the plan says.

    plan holds (source, bits after source 2's lock, delay or None). Checks
    that source 2 dates as the reference with its held lead and that every
    other source dates in SEARCH. Returns the lock rises and the model's log.
    """
    bit = RATE_19M
    first = return_at(run, 2, last + 200 * bit, ())
    rises = [first]
    others = [2]
    for i, at, delay in plan:
        rises.append(return_at(run, i, first + at * bit, tuple(others), delay))
        others.append(i)
    log = preview_phase(run, rises[-1] + 2000 * bit).log
    origin = [k for k, e in enumerate(log) if e[0] == "date-ref" and e[1] == 2]
    if not origin or log[origin[-1] - 1][:2] != ("rebase", 2):
        raise bm.Ambiguous("%s: source 2 does not date as the reference of a new frame" % what)
    lead = log[origin[-1] - 1][2]
    if abs(lead) < 150:
        raise bm.Ambiguous("%s: source 2's held lead is only %d bits" % (what, lead))
    datings = [e for e in log[origin[-1]:] if e[0] == "date"]
    if [e[1:3] for e in datings] != [(i, "SEARCH") for i, _, _ in plan]:
        raise bm.Ambiguous("%s: the restarts do not date in SEARCH after the new frame: %s" % (what, datings))
    run.notes.append("%s: source 2 dates as the reference of a new frame at index %d with a lead of %d bits held "
                     "over source 1, and every lead is taken over it; sources %s date in SEARCH at "
                     "expected offsets %s" % (what, log[origin[-1]][2], lead,
                                              ", ".join("%d" % i for i, _, _ in plan),
                                              ", ".join("%d" % e[3] for e in datings)))
    return rises, log


def new_frame_restarts(run, t):
    """Tracked sources restart after a new-frame dating, with their leads held.

    Every source stops (all_stop). Source 2 restarts first and dates as the
    reference of a new frame. Every lead is taken over it, so that source
    0's and source 1's become about -200 bits and source 3's about -400.
    Sources 0, 1 and 3 then restart with their delays unchanged, 1,200 to
    1,800 bits later, and must be dated within their tries and rejoin within
    2,048 bits. Had the leads stayed over source 1 while the base moved to
    source 2, each would be dated off by source 2's lead, about 200 bits,
    beyond its neighbouring tries. Returns the end of the part.
    """
    bit = RATE_19M
    what = "new frame"
    last = all_stop(run, t, what)
    rises, _ = frame_restarts(run, last, ((0, 1200, None), (1, 1500, None), (3, 1800, None)), what)
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in range(4)] + ["SRC_OFFSET%d" % i for i in (0, 1, 3)]
    status_reads(run, rises[0], rises[-1] + 1500 * bit, 150 * bit, names)
    return rises[-1] + 2000 * bit


def outage_restarts(run, t, widest, what):
    """An outage of every station: the four come back 100 to `widest` bits apart.

    Every source stops (all_stop), and source 2, 200 bits ahead of sources 0
    and 1 and 400 ahead of source 3, restarts first as the reference of a new
    frame. The others follow at random gaps: source 0 with its delay
    unchanged, source 3 with its delay 25 bits longer and source 1 with its
    delay 25 bits shorter, so that they need the -LAGS and +LAGS tries. Each
    restart lies before or near the new frame's first windows and is held to
    2,048 bits. Returns the end of the part.
    """
    bit = RATE_19M
    last = all_stop(run, t, what)
    gaps = [run.rng.randrange(100, widest + 1) for _ in range(3)]
    at = [sum(gaps[:k + 1]) for k in range(3)]
    plan = ((0, at[0], None), (3, at[1], 200 + 25), (1, at[2], -25))
    rises, _ = frame_restarts(run, last, plan, what)
    run.notes.append("%s: sources 0, 3 and 1 restart %s bits after source 2" % (what, ", ".join("%d" % a for a in at)))
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in range(4)] + ["SRC_OFFSET%d" % i for i in (0, 1, 3)]
    status_reads(run, rises[0], rises[-1] + 1500 * bit, 150 * bit, names)
    return rises[-1] + 2600 * bit


def reference_stops_early(run, t):
    """The new reference of a frame stops before the frame's output has begun, while a source searches.

    Every source stops (all_stop); source 0 restarts first as the reference of
    a new frame and source 1, at its delay, 30 bits later; source 0 stops
    about 110 bits after its lock. The hand-over to source 1 joins it at the
    frame's first index, which needs its bit X + M, so the output's first bit
    after the stop is held to G plus X + M less the bits source 0 accepted
    (specification, section No tracked source left; design review, X3).
    Returns the end of the part.
    """
    bit = RATE_19M
    what = "reference stops early"
    last = all_stop(run, t, what)
    first = return_at(run, 0, last + 200 * bit, (), checked=False)
    return_at(run, 1, first + 30 * bit, (0,))
    fall = quiet_stop(run, run.stations[0], first + 110 * bit, (1,))
    accepted = len(trial_episodes(run, fall + 200 * bit)[0][-1].softs)
    outage(run, 0, fall, trail=bm.ORIGIN_BIT + bm.MARGIN - accepted,
           what="the new reference stops %d bits after its lock, source 1 searching" % accepted)
    log = preview_phase(run, fall + 2000 * bit).log
    if not [e for e in log if e[0] == "handover" and e[1] == 1]:
        raise bm.Ambiguous("%s: no hand-over to source 1" % what)
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in range(2)] + ["SRC_OFFSET1"]
    status_reads(run, first, fall + 1500 * bit, 150 * bit, names)
    return fall + 2000 * bit


def partial_window_tries(run, t):
    """A source's tries miss in windows whose reference alone is not wholly written.

    Every source stops (all_stop, with sources 2 and 3 400 bits ahead of and
    behind sources 0 and 1); source 2 restarts first as the new reference and
    source 3 60 bits later with its delay 150 bits longer, so that its lead,
    as dated, puts its first bits about 740 bits before the reference's. The new frame's first windows then find source 3's lane
    wholly written and the reference's not: each try is a short count that
    misses and marks nothing (the move lies beyond the tries), and only the
    tries on wholly written windows lead to the full search, which finds it.
    Not held to 2,048 bits: the delay moved beyond the lag window. Returns
    the end of the part.
    """
    bit = RATE_19M
    what = "partial-window tries"
    last = all_stop(run, t, what, ahead=400)
    first = return_at(run, 2, last + 200 * bit, (), checked=False)
    return_at(run, 3, first + 60 * bit, (2,), 400 + 150, checked=False)
    # The full search starts at the reference's head, about 950 bits from the
    # source's delay, so its join can take some 60 windows.
    variant = preview_phase(run, first + 16000 * bit)
    lanes = [(w["k"], lane_of(w, 3)) for w in variant.all_windows if w["start"][0] > first and lane_of(w, 3)]
    partial = [(k, lane) for k, lane in lanes if lane["short"] and lane["lane_written"]]
    if len(partial) < 3 or any(lane["found"] for _, lane in partial[:3]):
        raise bm.Ambiguous("%s: source 3 misses no three short counts on written lanes: %s"
                           % (what, [(k, lane["state"], lane["short"], lane.get("found")) for k, lane in lanes[:8]]))
    joined = [e for e in variant.log if e[0] == "join" and e[2] == 3 and e[1] > partial[0][0]]
    if not joined:
        raise bm.Ambiguous("%s: source 3 is not found" % what)
    run.notes.append("%s: source 3 misses short counts on written lanes at windows %s, and joins at window %d"
                     % (what, ", ".join("%d" % k for k, _ in partial), joined[-1][1]))
    names = ["STATUS", "SRC_STATE3", "SRC_OFFSET3"]
    status_reads(run, first + 100 * bit, first + 8500 * bit, 100 * bit, names)
    return first + 16000 * bit


def scenario_select(seed):
    """Select mode with a small hysteresis and a high threshold: qualities cross, peaks fall below it."""
    run = base_run("select", seed, sigmas=(0.5, 0.6, 0.55, 0.7), delays=(2, 4, 9, 6))
    t = power_up(run)
    run.mode = 0
    run.hyst = 4
    run.threshold = 760
    run.write(t + 40000, "CONTROL", CONTROL_COUNT)
    run.write(t + 40000 + 12 * RING_PS, "HYST", 4)
    run.write(t + 40000 + 24 * RING_PS, "THRESHOLD", 760)
    # Station 0 locks first and stations 1 to 3 follow on its clock one block
    # later, so that from the second block on all four block sums arrive in one
    # core cycle, right after a lone one of source 0.
    start_all(run, t + 400000, RATE_19M, order=(0, 1, 2, 3), stagger=4,
              followers=((0, 1, 1024), (0, 2, 1024), (0, 3, 1024)))
    bit = RATE_19M

    # the best source moves from 0 to 3, to 2 and back to 0
    for at, i, sigma in ((2600, 0, 0.75), (2600, 3, 0.42), (3600, 3, 0.8), (3600, 2, 0.4),
                         (4600, 2, 0.7), (4600, 0, 0.45), (5600, 1, 0.38)):
        run.stations[i].sigma_changes.append((t + at * bit, sigma))

    # source 3 fades below the threshold and slips there, unseen
    run.stations[3].sigma_changes.append((t + 5000 * bit, 3.5))
    st = run.stations[3]
    st.slips[st.edge_at(t + 5600 * bit)] = "lost"
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in range(4)] + ["SRC_QUALITY%d" % i for i in range(4)]
    status_reads(run, t + 2400 * bit, t + 6800 * bit, 200 * bit, names)

    # All four at one noise, with qualities of 104 to 110, so that the choice
    # turns on a few counts of quality (bit 3 of each stored block included)
    for st in run.stations:
        st.sigma_changes.append((t + 7200 * bit, 0.6))
    final_reads(run, t + 16500 * bit - 250 * RING_PS)

    # A provisional source one bit off, kept out of the choice up to its
    # confirming window's effect index
    end = provisional_selected(run, t + 16500 * bit)
    final_reads(run, end - 250 * RING_PS)

    # the select rule's other cases, in the same phase up to the core reset
    t = false_short_peak(run, end + 100 * bit)
    t = hysteresis_after_confirm(run, t)
    reset = mode_and_stop(run, t)
    run.end = confirmed_source_leaves(run, reset)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def log_after(variant, kind, source, k_from):
    """Entries of one kind for one source in the model's log since its last new frame, from window k_from on."""
    start = max(i for i, e in enumerate(variant.log) if e[0] == "date-ref")
    return [e for e in variant.log[start:] if e[0] == kind and e[1] >= k_from and e[2] == source]


def selection_figures(variant, seg, source, first, last):
    """Indices from first to last - 1 at which a source has the highest quality of the combined set, and those
    at which the model lets select mode send it."""
    values = bm.segment_values(variant, seg, last - seg.base)
    best = []
    sent = []
    for n in range(first, last):
        qualities = {}
        for m in seg.members:
            if m.status(n) == 2:
                qualities[m.source] = m.episode.block_quality((n + m.offset_at(n)) // bm.WINDOW - 1)
        if source in qualities and all(q < qualities[source] for i, q in qualities.items() if i != source):
            best.append(n)
        if any(src == source for _, src in values[n - seg.base]):
            sent.append(n)
    return best, sent


def result_indices(variant, seg, k):
    """The range of the next index not yet sent while window k's result comes."""
    w = [w for w in variant.all_windows if w["k"] == k][-1]
    lo, _ = variant.last_sent(seg, w["finish"][0])
    _, hi = variant.last_sent(seg, w["finish"][1])
    return lo + 1, hi + 1


def since_stop(variant, source):
    """The model's log from the last stop of a source on."""
    start = max(i for i, e in enumerate(variant.log) if e[:2] == ("stop", source))
    return variant.log[start:]


JOIN_KIND = {"short": "a short count", "full": "a whole window", "rejoin": "the rejoin count"}


def rejoin_of(log, source):
    """A restarted source's first join in a log, (short, full or rejoin, window or None, join index), and the
    entry that confirms, undoes or ends it."""
    join = None
    for e in log:
        if join is None and e[0] == "join" and e[2] == source:
            join = (e[5], e[1], e[4])
        elif join is None and e[0] == "count-join" and e[1] == source:
            join = ("rejoin", None, e[5])
        elif join is not None and e[0] in ("confirmed", "unconfirmed", "lost") and e[2] == source:
            return join, e
        elif join is not None and e[0] == "reference" and e[2] == source:
            return join, e
    return join, None


def provisional_selected(run, t):
    """A source joins on a short count one bit off and is selected before its confirming window.

    After a reset source 0 is the reference and the best source, and source 2
    restarts much cleaner than all of them. Source 0 loses a bit about 500 output bits
    into the window that gives source 2 its short count, so that window
    counts source 2 against the reference's bits after the slip, while the
    reference's offset moves only at the first window that finds the slip
    (that window or the next). Source 2 then joins one bit off and is
    provisional. From its bit 1024 its quality exists and is the highest, so
    select mode picks it up to its confirming window, which finds it one bit
    off and moves its offset at that window's effect index. The model's
    outputs follow the specification there: source 2's bits at its offset as
    joined. Returns the end of the run.
    """
    bit = run.bit_period
    # A reset of its own, so that no dating in this part gives the earlier
    # changes of reference a choice of leads. The reset takes CONTROL, HYST
    # and THRESHOLD back to their reset values, so they are written again
    # before any source locks. The part needs a short count, so the rejoin
    # count stays off in it (CONTROL.COUNT 0).
    release = reset_with(run, t, ((2, 0.45), (4, 0.6), (9, 0.6), (6, 0.6)), (0, 1, 2, 3))
    run.write(release + 100000, "CONTROL", 0)
    run.write(release + 100000 + 12 * RING_PS, "HYST", 4)
    run.write(release + 100000 + 24 * RING_PS, "THRESHOLD", 760)
    ref, y = run.stations[0], run.stations[2]
    _, rise = quiet_restart(run, y, release + 3000 * bit, 40, RATE_19M, (0, 1, 3))
    y.sigma_changes.append((y.clock_runs[-1][0], 0.3))
    k_from = max(w["k"] for w in preview(run, rise)[0].all_windows if w["start"][0] > release) + 1

    def stretch(variant):
        """Join, reference slip and confirmation of source 2 after its restart, or None."""
        joins = [e for e in log_after(variant, "join", 2, k_from) if e[5] == "short"]
        if not joins:
            return None
        join = joins[0]
        ref_slips = log_after(variant, "ref-slip", 0, k_from)
        slips = log_after(variant, "slip", 2, join[1] + 1)
        if not ref_slips or not slips or not join[1] <= ref_slips[0][1] <= join[1] + 1 \
                or slips[0][1] <= ref_slips[0][1]:
            return None
        return join, ref_slips[0], slips[0]

    variant = preview(run, rise + 2500 * bit)[0]
    joins = [e for e in log_after(variant, "join", 2, k_from) if e[5] == "short"]
    if not joins:
        raise bm.Ambiguous("source 2 does not join on a short count")
    window = [w for w in variant.all_windows if w["k"] == joins[0][1]][0]
    member = [m for m in variant.segments[-1].members if m.source == 0][-1]
    episode = member.episode
    for into in (500, 450, 550, 600, 400):
        x = window["N"] + into + member.offset_at(window["N"] + into)
        edge = ref.edge_at(episode.times[x])
        ref.slips[edge] = "lost"
        variant = preview(run, rise + 2500 * bit)[0]
        found = stretch(variant)
        if found:
            break
        del ref.slips[edge]
    else:
        raise bm.Ambiguous("no reference slip puts source 2 one bit off")
    join, ref_slip, confirm = found
    seg = variant.segments[-1]
    mem = [m for m in seg.members if m.source == 2][-1]
    full = 1024 - mem.offset_at(join[4])
    effect = confirm[1] * bm.SPACING + bm.EFFECT
    variant.ensure_send(seg, effect + 300)
    best, sent = selection_figures(variant, seg, 2, join[4], effect)
    if sent:
        raise bm.Ambiguous("select mode may send provisional source 2 at %d indices" % len(sent))
    best_after, sent_after = selection_figures(variant, seg, 2, effect, effect + 300)
    result = result_indices(variant, seg, confirm[1])
    late = [n for n in best if n >= result[0]]
    if not late or not sent_after:
        raise bm.Ambiguous("source 2 is not the best between window %d's result and its effect index" % confirm[1])
    run.notes.append("source 0, the reference, loses a bit at %d ns (its bit %d, output index %d); window %d "
                     "gives source 2 its short count at offset %d and joins it at index %d; window %d finds the "
                     "reference's slip; source 2's bit 1024 is index %d; window %d finds source 2 off by %d, "
                     "its result comes as the output sends index %d to %d, and it moves and confirms source 2 "
                     "at index %d; source 2 has the highest quality at %d of indices %d to %d (%d of them from "
                     "the result on) and select mode sends it from index %d"
                     % (episode.times[x] // 1000, x, window["N"] + into, join[1], join[3], join[4], ref_slip[1],
                        full, confirm[1], confirm[3], result[0], result[1], effect, len(best), join[4], effect - 1,
                        len(late), sent_after[0]))
    names = ["STATUS", "SRC_STATE2", "SRC_OFFSET2", "SRC_QUALITY2", "SRC_EVENTS2", "SRC_OFFSET0", "SRC_EVENTS0"]
    end = seg.send_hi[effect + 300 - seg.base]
    status_reads(run, rise, end, 100 * bit, names)
    return end + 300 * bit

def reference_at(run, t):
    """The sources whose views a stop or dating near t must keep still: the reference of the model's base variant."""
    return (preview(run, t)[0].ref,)


def restart_joined(run, y, t_fall, t_end, sigma):
    """Source y restarts at t_fall with a new noise; the model's base variant, its segment and y's join and
    confirmation."""
    quiet_restart(run, y, t_fall, 40, RATE_19M, reference_at(run, t_fall))
    y.sigma_changes.append((y.clock_runs[-1][0], sigma))
    variant = preview(run, t_end)[0]
    join, confirm = rejoin_of(since_stop(variant, y.index), y.index)
    if join is None or join[0] == "full" or confirm is None:
        raise bm.Ambiguous("source %d does not join provisional and meet its confirming window" % y.index)
    return variant, variant.segments[-1], join, confirm


def index_time(run, variant, seg, n):
    """The middle of the model's send interval of index n."""
    variant.ensure_send(seg, n)
    return run.snap((seg.send_lo[n - seg.base] + seg.send_hi[n - seg.base]) / 2)


def false_short_peak(run, t):
    """A short count that its confirming window does not confirm.

    Source 3 restarts, the cleanest source, and its short count finds it at
    its old delay; right after the last bit that count reads, its delay
    jumps by 50 bits, more than LAGS, so that the first wholly written window
    meets the old delay on only part of its bits and finds no peak. Source 3
    leaves at that window's effect index, searches again and joins on a whole
    window. While it is provisional, select mode stays on the confirmed
    sources though source 3's quality is the highest. Returns the end of the part.
    """
    bit = run.bit_period
    run.stations[2].sigma_changes.append((t, 0.6))
    y = run.stations[3]
    # its delay moves beyond the lag window, so the rejoin limit does not hold it
    quiet_restart(run, y, t + 300 * bit, 40, RATE_19M, (0, 1, 2), checked=False)
    y.sigma_changes.append((y.clock_runs[-1][0], 0.3))
    variant = preview(run, t + 3000 * bit)[0]
    log = since_stop(variant, 3)
    join = [e for e in log if e[0] == "join" and e[2] == 3]
    if not join or join[0][5] != "short":
        raise bm.Ambiguous("source 3 does not join on a short count")
    window = [w for w in variant.all_windows if w["k"] == join[0][1]][-1]
    lane = lane_of(window, 3)
    last = window["N"] + bm.WINDOW - 1 + lane["centre"] + bm.LAGS // 2 - 1
    episode = lane["episode"]
    jump = y.clear_of_edges(episode.times[last] + 4 * bit, 3000)
    y.delay_changes.append((jump, y.delay + 50))
    variant = preview(run, t + 5200 * bit)[0]
    log = since_stop(variant, 3)
    join, undone = rejoin_of(log, 3)
    if join is None or join[0] != "short" or undone is None or undone[0] != "unconfirmed":
        raise bm.Ambiguous("source 3's short count is not undone: %s %s" % (join, undone))
    seg = variant.segments[-1]
    leave = undone[1] * bm.SPACING + bm.EFFECT
    rejoins = [e for e in log if e[0] == "join" and e[2] == 3 and e[1] > undone[1]]
    if not rejoins or rejoins[0][5] != "full":
        raise bm.Ambiguous("source 3 does not join again on a whole window")
    again = rejoins[0][4]
    variant.ensure_send(seg, again + 400)
    best, sent = selection_figures(variant, seg, 3, join[2], leave)
    if sent or not best:
        raise bm.Ambiguous("select mode may send source 3 while its short count stands (%d)" % len(sent))
    _, sent_after = selection_figures(variant, seg, 3, again, again + 400)
    run.notes.append("false short peak: source 3 restarts at noise 0.3; window %d joins it on a short count at "
                     "index %d; its delay jumps 50 bits at %d ns, after the count's last bit (its bit %d); window "
                     "%d finds no peak and it leaves at index %d; it has the highest quality at %d of indices %d "
                     "to %d and is never sent there; window %d joins it again at index %d and select mode sends "
                     "it from index %s"
                     % (join[1], join[2], jump // 1000, last, undone[1], leave, len(best), join[2], leave - 1,
                        rejoins[0][1], again, sent_after[0] if sent_after else "none"))
    return seg.send_hi[again + 400 - seg.base]


def hysteresis_after_confirm(run, t):
    """A provisional source is confirmed while another is selected, and takes over only by hysteresis.

    HYST is written to 24 while bits flow. Source 1 restarts at noise 0.42
    while source 0, at 0.5, is selected: its quality is above source 0's by
    less than 24, so from its confirming window's effect index it is a
    candidate but source 0 is kept. Source 0's noise then rises so that its
    quality drops at a block boundary some hundreds of bits later, and source
    1 takes over there. HYST goes back to 4 at the end. Returns the end of the part.
    """
    bit = run.bit_period
    for i, sigma in ((0, 0.5), (3, 0.7)):
        run.stations[i].sigma_changes.append((t, sigma))
    run.setting(t + 200 * bit, "HYST", 24)
    y = run.stations[1]
    variant, seg, join, confirm = restart_joined(run, y, t + 1500 * bit, t + 4500 * bit, 0.42)
    if confirm[0] != "confirmed":
        raise bm.Ambiguous("source 1 is not confirmed: %s" % (confirm,))
    effect = confirm[3]
    x = run.stations[0]
    member = [m for m in seg.members if m.source == 0][-1]
    o = member.offset_at(effect)
    boundary = -(-(effect + 150 + o - bm.WINDOW) // bm.WINDOW) * bm.WINDOW
    drop = boundary + bm.WINDOW - o
    x.sigma_changes.append((x.clear_of_edges(member.episode.times[boundary] - bit // 2, 3000), 0.65))
    variant = preview(run, t + 6000 * bit)[0]
    seg = variant.segments[-1]
    join, confirm = rejoin_of(since_stop(variant, 1), 1)
    if confirm is None or confirm[3] != effect:
        raise bm.Ambiguous("source 1's confirmation moved with source 0's noise")
    variant.ensure_send(seg, drop + 300)
    best, sent = selection_figures(variant, seg, 1, join[2], effect)
    kept_best, kept_sent = selection_figures(variant, seg, 1, effect, drop)
    _, taken = selection_figures(variant, seg, 1, drop, drop + 300)
    if sent or kept_sent or not kept_best or not taken:
        raise bm.Ambiguous("source 1 is not kept out by hysteresis: %d %d %d %d"
                           % (len(sent), len(kept_sent), len(kept_best), len(taken)))
    qualities = sorted({m.episode.block_quality((n + m.offset_at(n)) // bm.WINDOW - 1)
                        for n in (effect, drop) for m in seg.members if m.source in (0, 1) and m.status(n) == 2})
    run.notes.append("hysteresis after a confirmation: HYST 24; source 1 restarts at noise 0.42 and joins on %s "
                     "at index %d; window %d confirms it at index %d; it has the highest quality at %d of "
                     "indices %d to %d and is not sent; source 0 is kept from %d to %d, source 0's quality drops "
                     "at index %d and source 1 is sent from index %d (qualities of sources 0 and 1 there: %s)"
                     % (JOIN_KIND[join[0]], join[2], confirm[1], effect, len(kept_best), effect, drop - 1, effect, drop - 1,
                        drop, taken[0], qualities))
    end = seg.send_hi[drop + 300 - seg.base]
    run.setting(end, "HYST", 4)
    return end + 20 * bit


def mode_and_stop(run, t):
    """Mode writes while a provisional source is the best, its domain reset alone, and a core reset as it is confirmed again.

    Source 2 restarts at noise 0.3, the cleanest, while source 1 is selected.
    From its bit 1024 it has the highest quality while still provisional: a
    ring write sets combine mode and another select mode again, and the
    selection, tracked in combine mode too, stays on source 1. Source 2's
    lock then falls after its confirming window's result and before that
    window's effect index (or, where there is no room, just before the
    result), so the pending confirmation is dropped with it. It comes back,
    joins on a short count again, and rst_n falls in the core cycle after the
    model's send time of the index before its confirming window's effect
    index. Returns the time of that reset.
    """
    bit = run.bit_period
    y = run.stations[2]
    run.stations[0].sigma_changes.append((t, 0.65))
    variant, seg, join, confirm = restart_joined(run, y, t + 300 * bit, t + 3200 * bit, 0.3)
    if confirm is None or confirm[0] != "confirmed":
        raise bm.Ambiguous("source 2 is not confirmed after its restart: %s" % (confirm,))
    mem = [m for m in seg.members if m.source == 2][-1]
    full = bm.WINDOW - mem.offset_at(join[2])
    effect = confirm[3]
    result = result_indices(variant, seg, confirm[1])
    if full + 60 > result[0]:
        raise bm.Ambiguous("source 2's bit 1024 (index %d) comes too close to its window's result (%d)"
                           % (full, result[0]))
    combine_at = index_time(run, variant, seg, full + 10) - 4 * RING_PS
    select_at = max(index_time(run, variant, seg, full + 40) - 4 * RING_PS, combine_at + 12 * RING_PS)
    run.setting(combine_at, "CONTROL", 1)
    run.setting(select_at, "CONTROL", 0)

    # the stop: after the window's latest result and before the effect index's earliest send, with margins
    w = [w for w in variant.all_windows if w["k"] == confirm[1]][-1]
    variant.ensure_send(seg, effect)
    room = (w["finish"][1] + 4 * run.core_ps, seg.send_lo[effect - bm.LEAVE_AFTER - 8 - seg.base])
    where = "after the result"
    if room[1] - room[0] < 4 * bit:
        room = (select_at + 20 * RING_PS, w["finish"][0] - 20 * run.core_ps)
        where = "before the result"
    fall = quiet_stop_between(run, y, room[0], room[1], reference_at(run, room[0]))
    variant = preview(run, fall + 400 * bit)[0]
    seg = variant.segments[-1]
    stops = [m for m in seg.members if m.source == 2 and m.leave_lo is not None and m.join == join[2]]
    if not stops:
        raise bm.Ambiguous("source 2 does not leave at its stop")
    leave = stops[-1]
    best, sent = selection_figures(variant, seg, 2, join[2], leave.leave_lo)
    if sent or not best:
        raise bm.Ambiguous("select mode may send provisional source 2 (%d)" % len(sent))
    values = bm.segment_values(variant, seg, full + 80 - seg.base)
    combined = [n for n in range(full, full + 80) if any(src == 4 for _, src in values[n - seg.base])]
    run.notes.append("mode writes and a stop: source 2 restarts at noise 0.3 and joins on %s at index %d; "
                     "its bit 1024 is index %d; CONTROL.MODE is written 1 at %d ns and 0 at %d ns, and the model "
                     "allows combined outputs at indices %d to %d; window %d would confirm it at index %d (result "
                     "as index %d to %d is sent); its lock falls at %d ns, %s, and it leaves at index %d to %d; "
                     "it has the highest quality at %d of indices %d to %d and is never sent"
                     % (JOIN_KIND[join[0]], join[2], full, combine_at // 1000, select_at // 1000,
                        combined[0] if combined else -1, combined[-1] if combined else -1, confirm[1], effect,
                        result[0], result[1], fall // 1000, where, leave.leave_lo, leave.leave_hi, len(best),
                        join[2], leave.leave_lo - 1))

    # back again, and the core reset at its confirming window's effect
    quiet_return(run, y, 200, RATE_19M, reference_at(run, fall))
    variant = preview(run, fall + 3500 * bit)[0]
    seg = variant.segments[-1]
    join, confirm = rejoin_of(since_stop(variant, 2), 2)
    if join is None or join[0] == "full" or confirm is None or confirm[0] != "confirmed":
        raise bm.Ambiguous("source 2 is not confirmed after its return: %s %s" % (join, confirm))
    effect = confirm[3]
    variant.ensure_send(seg, effect)
    before = effect - 1 - seg.base
    reset = run.snap((seg.send_lo[before] + seg.send_hi[before]) / 2 + run.core_ps)
    run.notes.append("core reset: source 2 comes back and joins on %s at index %d; window %d confirms it "
                     "at index %d; the model sends index %d from %d to %d ns, and rst_n falls at %d ns"
                     % (JOIN_KIND[join[0]], join[2], confirm[1], effect, effect - 1, seg.send_lo[before] // 1000,
                        seg.send_hi[before] // 1000, reset // 1000))
    return reset


def confirmed_source_leaves(run, t):
    """After the core reset, the cleanest source is selected, then left alone with a provisional source.

    The reset clears every flag: source 2, at noise 0.3 and found by a whole
    window, is selected once its quality exists. Then sources 0 and 3 stop
    for good, source 1 restarts and the rejoin count joins it provisional,
    and source 2, the only confirmed source, stops: source 1 is sent from
    source 2's leave index, and the next window makes it the reference.
    Returns the end of the run.
    """
    bit = run.bit_period
    release = reset_with(run, t, ((2, 0.5), (4, 0.6), (9, 0.3), (6, 0.6)), (0, 1, 2, 3))
    run.write(release + 100000, "CONTROL", CONTROL_COUNT)
    run.write(release + 100000 + 12 * RING_PS, "HYST", 4)
    run.write(release + 100000 + 24 * RING_PS, "THRESHOLD", 760)
    variant = preview(run, release + 3000 * bit)[0]
    seg = variant.segments[-1]
    _, sent = selection_figures(variant, seg, 2, 1160, 1160 + 400)
    if not sent:
        raise bm.Ambiguous("source 2 is not selected after the reset")
    quiet_stop(run, run.stations[0], release + 2600 * bit, (1, 2, 3))
    quiet_stop(run, run.stations[3], release + 2700 * bit, (1, 2))
    y = run.stations[1]
    variant, seg, join, confirm = restart_joined(run, y, release + 2800 * bit, release + 4400 * bit, 0.6)
    variant.ensure_send(seg, join[2] + 150)
    fall = quiet_stop(run, run.stations[2], seg.send_hi[join[2] + 150 - seg.base] + 10 * bit, (1,))
    variant = preview(run, fall + 1500 * bit)[0]
    seg = variant.segments[-1]
    join, confirm = rejoin_of(since_stop(variant, 1), 1)
    leave = [m for m in seg.members if m.source == 2][-1]
    if confirm is None or confirm[0] != "reference" or leave.leave_lo is None:
        raise bm.Ambiguous("source 1 is not made the reference after source 2's stop: %s" % (confirm,))
    k = confirm[1]
    ref_effect = k * bm.SPACING + bm.EFFECT
    variant.ensure_send(seg, ref_effect + 200)
    _, sent_before = selection_figures(variant, seg, 1, join[2], leave.leave_lo)
    _, sent_after = selection_figures(variant, seg, 1, leave.leave_hi, ref_effect + 200)
    if sent_before or len(sent_after) != ref_effect + 200 - leave.leave_hi:
        raise bm.Ambiguous("source 1 is not sent from source 2's leave on")
    run.notes.append("only confirmed source stops: source 2 is sent from index %d after the reset; sources 0 and 3 "
                     "stop, source 1 restarts and joins on %s at index %d; source 2 stops at %d ns and "
                     "leaves at index %d to %d; source 1 is sent from there, and window %d makes it the "
                     "reference and confirms it at index %d"
                     % (sent[0], JOIN_KIND[join[0]], join[2], fall // 1000, leave.leave_lo, leave.leave_hi, k, ref_effect))
    return seg.send_hi[ref_effect + 200 - seg.base] + 300 * bit


def move_in_lane_zero(run, t, source=0, lag=bm.LAGS // 2 - 7):
    """A tracked source's delay moves while it runs, so that a window finds it at one lag.

    Source 1 is the reference, so source 0 has lane 0. Its delay moves by the
    amount that puts its peak in the next window at `lag`, seven bits below
    the centre: it leaves at the window's effect index, searches from the
    offset found, and its next window joins it there. Returns a time after
    that join.
    """
    bit = run.bit_period
    st = run.stations[source]
    delay = sorted(st.delay_changes)[-1][1] if st.delay_changes else st.delay
    for move in (7, -7):
        moved = st.clear_of_edges(t, 3000)
        st.delay_changes.append((moved, delay + move))
        variant = preview(run, moved + 3000 * bit)[0]
        # windows that began before the move still peak at the centre
        windows = [w for w in variant.all_windows if w["start"][0] > moved and lane_of(w, source) is not None
                   and lane_of(w, source)["j"] != bm.LAGS // 2]
        lane = lane_of(windows[0], source) if windows else None
        if lane is not None and lane["state"] == bm.TRACKED and lane["found"] and lane["j"] == lag \
                and windows[0]["ref"] == 1:
            break
        st.delay_changes.pop()
    else:
        raise bm.Ambiguous("no move of source %d's delay puts its peak at lag %d" % (source, lag))
    window = windows[0]
    joins = [entry for entry in variant.log if entry[0] == "join" and entry[1] > window["k"] and entry[2] == source]
    if ("lost", window["k"], source, lag - bm.LAGS // 2) not in variant.log or not joins:
        raise bm.Ambiguous("source %d does not leave and join again after its move" % source)
    run.notes.append("source %d's delay moves %d bits at %d ns; window %d (finishing from %d to %d ns) finds it "
                     "at lag %d, %d bits off, and window %d joins it again with effect index %d"
                     % (source, move, moved // 1000, window["k"], window["finish"][0] // 1000,
                        window["finish"][1] // 1000, lag, lag - bm.LAGS // 2, joins[0][1], joins[0][4]))
    names = ["STATUS", "SRC_STATE%d" % source, "SRC_OFFSET%d" % source, "SRC_EVENTS%d" % source]
    status_reads(run, window["finish"][0], window["finish"][1] + 1400 * bit, 100 * bit, names)
    return window["finish"][1] + 1700 * bit


def history_after_handover(run, t):
    """A source rejoins far ahead of the output, so that its quality is looked up eight blocks behind its newest.

    After rst_n source 1 is the reference and source 2, on a path 3,300 to
    3,500 bits longer, locks later and dates into ACQUIRE. While it still
    acquires, source 1's lock falls, and the hand-over makes source 2 the
    reference at its expected offset. Source 1 comes back 50 to 300 bits
    later with its delay unchanged, is dated in source 2's frame, misses its
    tries and is found by the full search, whose late candidates hold the
    output meanwhile. After the join, windows choose the reference from
    source 1's block eight behind its newest (specification, section
    Quality). The output stays within seven blocks here: with paths near
    3,900 bits its lookups reach eight, but the choices then ask for a block
    whose bits are no longer in the buffer. Returns the end of the part.
    """
    bit = RATE_19M
    what = "quality history"
    path = run.rng.randrange(3700, 3961)
    release = reset_with(run, t, ((0, 0.6), (0, 0.45), (path, 0.55), (0, 0.65)), (1,))
    rise = quiet_rise(run, run.stations[2], release + 2500 * bit, (1,))
    dropped = run.rng.randrange(1500, 8801)
    gap = run.rng.randrange(50, 301)
    fall, back = quiet_restart(run, run.stations[1], rise + dropped * bit, gap, RATE_19M, (2,), checked=False)

    # Source 1 joins by a whole window, and the choices after it look up its
    # block eight behind the newest that it has written
    variant = preview_phase(run, back + 90000 * bit)
    log = variant.log
    dated = [e for e in log if e[0] == "date"]
    handover = [e for e in log if e[0] == "handover"]
    joined = [e for e in log if e[0] == "join" and e[2] == 1]
    if [e[1:3] for e in dated] != [(2, "ACQUIRE"), (1, "SEARCH")] or [e[1] for e in handover] != [2] or not joined:
        raise bm.Ambiguous("%s: no hand-over to source 2 acquiring and full search of source 1: %s"
                           % (what, dated + handover + joined))
    lags = []
    for w in variant.all_windows:
        if w["k"] <= joined[0][1]:
            continue
        if w["ref"] == 1:
            first = w["N"] + w["ref_offset"]
            episode = w["ref_episode"]
        else:
            lane = lane_of(w, 1)
            first = w["N"] + lane["centre"]
            episode = lane["episode"]
        newest = sum(1 for done in episode.block_done if done <= w["start"][0]) - 1
        lags.append(newest - (first // bm.WINDOW - 1))
    if 8 not in lags:
        raise bm.Ambiguous("%s: no choice looks source 1's quality up eight blocks behind its newest: %s"
                           % (what, lags))
    sent = send_time(variant, joined[0][4], what)

    # the output's own lookups, at the latest time each index may be sent
    seg = variant.seg
    member = [m for m in seg.members if m.source == 1][-1]
    sends = []
    for n in range(member.join, member.join + 3000):
        t_send = send_time(variant, n, what)[1]
        newest = sum(1 for done in member.episode.block_done if done <= t_send) - 1
        sends.append(newest - ((n + member.offset_at(n)) // bm.WINDOW - 1))
    run.notes.append("%s: source 2's path is %d bits longer; source 1's lock falls %d bits after source 2's rise and "
                     "rises %d bits later; window %d joins source 1 at index %d; %d of the next %d choices and the "
                     "output at %d of the 3,000 indices from the join look its quality up eight blocks behind its "
                     "newest" % (what, path, dropped, (back - fall) // bit, joined[0][1], joined[0][4], lags.count(8),
                                 len(lags), sends.count(8)))
    names = ["STATUS", "SRC_STATE1", "SRC_OFFSET1", "SRC_QUALITY1"]
    status_reads(run, sent[1] + 100 * bit, sent[1] + 3000 * bit, 300 * bit, names)
    return sent[1] + 3200 * bit


def scenario_history(seed):
    """Combine mode; a source joined far ahead of the output, its quality looked up eight blocks behind its newest."""
    run = base_run("history", seed, sigmas=(0.6, 0.45, 0.55, 0.65), delays=(5, 0, -4, 3))
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    run.end = history_after_handover(run, t + 1500 * RATE_19M)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def overrun_part(run, t, path, r=1, s=2):
    """Windows that trail a source's writes by more than its buffer holds, after a far full search.

    After rst_n at t, source r locks alone on a path of 0 to 30 bits and is
    the reference. Source s, on a path the given number of bits longer, locks
    200 to 600 bits later and dates into ACQUIRE. While s still acquires, 1,500
    to 2,500 bits after its lock, r's lock drops with its clock running, and
    the hand-over makes s the reference at its expected offset. r's lock
    returns 50 to 300 bits later with its path unchanged. Dated in s's frame,
    r lies that many bits early of its expected offset, so it misses its tries
    and its full search finds it on the early side, after the late candidates
    of the same search have held the windows back. The part ends once the
    output has combined r for a while. Returns the end of the part.
    """
    bit = RATE_19M
    what = "overrun, path %d" % path
    delay = run.rng.randrange(0, 31)
    plan = [(0, 0.25), (0, 0.22), (0, 0.26), (0, 0.24)]
    plan[r] = (delay, plan[r][1])
    plan[s] = (delay + path, plan[s][1])
    reset_with(run, t, plan, (r,))
    first = run.stations[r].locks[-1][0]
    rise = quiet_rise(run, run.stations[s], first + run.rng.randrange(200, 601) * bit, (r,))
    fall = quiet_stop(run, run.stations[r], rise + run.rng.randrange(1500, 2501) * bit, (s,), keep_clock=True)
    back = quiet_rise(run, run.stations[r], fall + run.rng.randrange(50, 301) * bit, (s,))
    run.restarts.add((r, len(run.stations[r].locks) - 1))

    # The hand-over to s, r's dating into SEARCH and its join by the full
    # search, whenever the windows reach it
    variant = preview_phase(run, back + 90000 * bit)
    log = variant.log
    dated = [e[1:3] for e in log if e[0] == "date"]
    handover = [e[1] for e in log if e[0] == "handover"]
    joined = [e for e in log if e[0] == "join" and e[2] == r]
    if dated != [(s, "ACQUIRE"), (r, "SEARCH")] or handover != [s] or not joined or joined[0][5] != "full":
        raise bm.Ambiguous("%s: no hand-over to source %d acquiring and full search of source %d: %s"
                           % (what, s, r, dated + handover + joined))
    sent = send_time(variant, joined[0][4], what)
    run.notes.append("%s: source %d's path is %d bits and source %d's %d bits longer; source %d locks %d bits "
                     "after source %d; source %d's lock falls %d bits after that and rises %d bits later; its full "
                     "search joins it at index %d, sent by %d ns"
                     % (what, r, delay, s, path, s, (rise - first) // bit, r, r, (fall - rise) // bit,
                        (back - fall) // bit, joined[0][4], sent[1] // 1000))
    names = ["STATUS", "SRC_STATE%d" % r, "SRC_OFFSET%d" % r]
    status_reads(run, sent[1] + 100 * bit, sent[1] + 1000 * bit, 300 * bit, names)
    return sent[1] + 1200 * bit


def scenario_overrun(seed):
    """Clean sources; a source found by its full search far on the early side, read by windows that trail it."""
    run = base_run("overrun", seed, sigmas=(0.25, 0.22, 0.26, 0.24), delays=(0, 0, 0, 0))
    # Each full search meets a few catch-ups whose target window is a choice
    # of two, and each later target moves the join on by a window. Varied one
    # at a time, they miss a design that takes two later targets in one part,
    # so every combination is run within each part (at most 256 a part).
    run.by_phase = True
    run.variant_limit = 256
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    at = t + 1500 * RATE_19M
    for low, high in ((3725, 3736), (3800, 3881), (3938, 3947), (3952, 3959)):
        at = overrun_part(run, at, run.rng.randrange(low, high))
        final_reads(run, at - 250 * RING_PS)
    run.end = at
    return run


def scenario_moves(seed):
    """Delay moves of a tracked source that its lane finds seven bits below the centre."""
    run = base_run("moves", seed, sigmas=(0.45, 0.35, 0.55, 0.6), delays=(2, 0, -3, 4))
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M

    # Lag 11 of lane 0 is where mutant 29 of release 1.5's draw inverts the
    # reference bit, so each move leaves that lag the peak.
    end = move_in_lane_zero(run, t + 3000 * bit)
    final_reads(run, end - 250 * RING_PS)
    run.end = move_in_lane_zero(run, end + 200 * bit)
    final_reads(run, run.end - 250 * RING_PS)
    return run


def passed_entries(variant, source, stopped, t_from):
    """Effect indices of finished windows that the hand-over to source jumps over, with n before and after.

    The output stands at the leave of the last stopped source, somewhere in
    its leave window, until the hand-over moves it to the new reference's
    first bit. Only entries at or after the leave window's end are counted.
    """
    handovers = [e for e in variant.log if e[0] == "handover"]
    if not handovers or handovers[-1][1] != source:
        return None
    _, _, _, join_lo, join_hi = handovers[-1]
    left = [m for seg in variant.segments for m in seg.members
            if m.source == stopped and m.leave_lo is not None and m.episode.rise_pin < t_from]
    if not left:
        return None
    leave_hi = left[-1].leave_hi
    effects = sorted({w["N"] + bm.EFFECT for w in variant.all_windows
                      if w["finish"][1] > t_from and leave_hi <= w["N"] + bm.EFFECT < join_lo})
    return leave_hi, join_lo, join_hi, effects


def handover_jump(run, t, source, others, moves):
    """A searching source is made the reference with its first bit after n, and the jump passes queued entries.

    Source `source` drops its lock with its clock running, its delay moves by
    up to 10 bits while the lock is low, and the lock comes back 20 to 300
    bits later, so that it is dated into SEARCH. The other two tracked sources
    then stop 20 to 100 bits after that rise, one soon after the other, and
    the hand-over makes the source the reference with o = e. Its bit n + e is
    still negative, so the output index jumps to -e. Timings are drawn until
    the jump passes at least one effect index of a finished window. Returns
    the stop of the last of the others and the number of entries passed.
    """
    bit = run.bit_period
    st = run.stations[source]
    first, last = [run.stations[i] for i in others]
    delay = sorted(st.delay_changes)[-1][1] if st.delay_changes else st.delay
    for attempt in range(40):
        gap = run.rng.randrange(20, 301)
        after = run.rng.randrange(20, 101)
        apart = run.rng.randrange(2, 30)
        move = run.rng.choice(moves)
        trial = copy.deepcopy(run)
        trial_st = trial.stations[source]
        fall = trial_st.lock_fall(t)
        trial_st.delay_changes.append((fall, delay + move))
        rise = quiet_rise(trial, trial_st, fall + gap * bit, others)
        quiet_stop(trial, trial.stations[others[0]], rise + after * bit, (source, others[1]))
        stop = quiet_stop(trial, trial.stations[others[1]], rise + (after + apart) * bit, (source,))
        try:
            found = passed_entries(preview(trial, stop + 600 * bit)[0], source, others[1], t)
        except bm.Ambiguous:
            continue
        if found and found[3]:
            break
    else:
        raise bm.Ambiguous("no hand-over to source %d jumps over a queued entry" % source)

    # the same steps on the run itself
    fall = st.lock_fall(t)
    st.delay_changes.append((fall, delay + move))
    rise = quiet_rise(run, st, fall + gap * bit, others)
    run.restarts.add((source, len(st.locks) - 1))
    run.checked_rejoins.add((source, len(st.locks) - 1))
    quiet_stop(run, first, rise + after * bit, (source, others[1]))
    stop = quiet_stop(run, last, rise + (after + apart) * bit, (source,))
    last_delay = sorted(last.delay_changes)[-1][1] if last.delay_changes else last.delay
    outage(run, others[1], stop, trail=max(0, delay - last_delay) + max(0, move),
           what="source %d in SEARCH, made the reference with its first bit ahead" % source)
    n_old, join_lo, join_hi, effects = found
    run.notes.append("hand-over to source %d (delay moved %+d bits, lock back after %d bits, others stop %d and "
                     "%d bits later, draw %d): n jumps from %d to %d..%d past effect indices %s"
                     % (source, move, gap, after, after + apart, attempt + 1, n_old, join_lo, join_hi,
                        ", ".join(str(e) for e in effects)))
    names = ["STATUS", "SRC_STATE%d" % source, "SRC_OFFSET%d" % source]
    status_reads(run, stop + 300 * bit, stop + 3000 * bit, 300 * bit, names)
    return stop, len(effects)


def scenario_handover(seed):
    """Hand-overs to a restarted source whose first bit lies ahead of n, past queued window results."""
    delays = (0, 70, 150, 40)
    sigmas = (0.5, 0.45, 0.55, 0.6)
    run = base_run("handover", seed, sigmas=sigmas, delays=delays)
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M
    quiet_stop(run, run.stations[3], t + 1500 * bit, (0, 1, 2))
    at = t + 4000 * bit

    # Each sequence after the first starts from rst_n with the delays dealt
    # anew. Source 1 dates first and stays the reference, and the restarting
    # source always leads the latest one.
    plans = ((None, 0, (1, 2)), ((70, 0, 150, 40), 0, (2, 1)), ((150, 0, 70, 40), 2, (0, 1)))
    passed = 0
    for dealt, source, others in plans:
        if dealt:
            release = reset_with(run, at, list(zip(dealt, sigmas)), (1, 0, 2))
            at = release + 4000 * bit
        stop, entries = handover_jump(run, at, source, others, (-10, -4, 3, 8))
        passed += entries

        # WINDOWS stands still once the queue is full
        at = stop + 3500 * bit
        final_reads(run, at - 250 * RING_PS)
    run.notes.append("%d hand-overs jump over %d queued entries" % (len(plans), passed))
    run.end = at
    return run


def block_magnitudes(run, st, rng):
    """One magnitude over each block of every lock episode, never that of either block before."""
    t0, p, _ = st.clock_runs[-1]
    last = [None, None]
    for rise, fall in st.locks:
        x = 0
        while True:
            t = st.edge_after(rise, 3 + x)
            if fall is not None and t >= fall or t >= run.end:
                break
            if x % bm.WINDOW == 0:
                last = [rng.choice([m for m in range(1, 8) if m not in last]), last[0]]
            st.magnitudes[(t - t0) // p] = last[0]
            x += 1


def scenario_lockfall(seed):
    """Lock falls just after the edge that accepts a block's last bit, then rst_n with every block toggle at 1."""
    run = base_run("lockfall", seed, sigmas=(0.5, 0.45, 0.55, 0.65), delays=(3, 0, -4, 3))
    t = power_up(run)
    bit = RATE_19M
    reference, source = run.stations[1], run.stations[0]
    reference.lock_rise(reference.start(t + run.phase(bit), bit) + 20 * bit)
    source.lock_rise(source.start(t + run.phase(bit), bit) + 28 * bit)

    # Falls from 0.5 to 2.5 source cycles after the accepting edge of a
    # block's last bit, and within 1.0 to 1.5 cycles in steps of about a
    # third of a core cycle. The first comes while the source is tracked,
    # the others at the end of the second block after each restart, so that
    # the first is surely in before the stop.
    after = [1.02 + 0.04 * k for k in range(13)] + [0.55, 0.93, 1.75, 2.5]
    block = 5
    for k, cycles in enumerate(after):
        rise = source.locks[-1][0]
        done = source.edge_after(rise, 3 + bm.WINDOW * block + bm.WINDOW - 1)
        fall = run.snap(done + cycles * bit)
        run.check(done - 20 * bit, "SRC_QUALITY0")
        if k < len(after) - 1:
            pulse(run, source, fall, exact=True)
        else:
            source.lock_fall_at(fall)
        run.check(fall + 2 * bit, "SRC_QUALITY0")
        run.check(fall + 600 * bit, "SRC_QUALITY0")
        block = 1

    end = fall + 1400 * bit
    final_reads(run, end - 250 * RING_PS)
    run.end = held_toggle_reset(run, end)
    block_magnitudes(run, source, random.Random(seed))
    return run


def toggles(run, st, t):
    """Blocks that a source's toggle has counted before t since the last rst_n, and the nearest toggle edge.

    The toggle flips on the edge after the one that accepts a block's last
    bit. A lock fall before that edge loses the block, and a later one keeps
    it, since the lock's reset no longer clears the toggle.
    """
    episodes = trial_episodes(run, t + 80 * RATE_19M)
    phase = len(run.resets) - 1
    count = 0
    nearest = bm.INF
    for ep in episodes[st.index]:
        if ep.phase != phase:
            continue
        for done in ep.block_done:
            edge = done + ep.period
            if ep.fall_pin is not None and edge >= ep.fall_pin:
                continue
            nearest = min(nearest, abs(edge - t))
            if edge < t:
                count += 1
    return count, nearest


def held_toggle_reset(run, t):
    """rst_n while every source's block toggle is 1, with every lock held.

    Source 1 has run since power-up. Sources 0, 2 and 3 lock again or for the
    first time, each so that its toggle stands at 1 about 400 bits after a
    block ends. SRC_QUALITY0 to 3 must then read 0 from the core's reset
    until the first block after it.
    """
    bit = RATE_19M
    reference = run.stations[1]

    # reset midway through a block of the reference's, at an odd count
    at = t + 2600 * bit
    while True:
        count, nearest = toggles(run, reference, at)
        if count % 2 == 1 and nearest > 300 * bit:
            break
        at += 64 * bit
    reset = run.snap(at)

    # the others lock one or two blocks ahead of it
    locked = [1]
    for rank, i in enumerate((0, 2, 3)):
        st = run.stations[i]
        before, _ = toggles(run, st, t)
        blocks = 1 if before % 2 == 0 else 2
        target = reset - (blocks * bm.WINDOW + 400 + 30 * rank) * bit
        if not st.locks:
            st.start(target - 40 * bit + run.phase(bit), bit)
        quiet_rise(run, st, target, locked)
        if i == 0:
            run.restarts.add((0, len(st.locks) - 1))
            run.checked_rejoins.add((0, len(st.locks) - 1))
        locked.append(i)

    for st in run.stations:
        count, nearest = toggles(run, st, reset)
        if count % 2 == 0 or nearest < 200 * bit:
            raise bm.Ambiguous("source %d has toggled %d times, %d ns from rst_n"
                               % (st.index, count, nearest // 1000))
        run.notes.append("source %d's block toggle is 1 when rst_n falls at %d ns (blocks since the last rst_n: %d)"
                         % (st.index, reset // 1000, count))
    release = reset + 35000
    run.resets.append((reset, release))
    for k in range(4):
        run.check(release + 100000 + k * 12 * RING_PS, "SRC_QUALITY%d" % k)

    end = release + 1500 * bit
    final_reads(run, end - 250 * RING_PS)
    return end


def core_edge(run, m):
    return run.core_phase + m * run.core_ps


def word_shown(run, t):
    """The core edge from which the search unit's word count shows a Gray edge at t.

    The first synchronizer stage takes the pointer on the first core edge
    after t, and the count follows on the third edge after that. A Gray edge
    within a nanosecond of a core edge is refused, so that the cycle never
    hangs on the order in which the bench takes two events of one instant.
    """
    phase = (t - run.core_phase) % run.core_ps
    if phase < 1000 or run.core_ps - phase < 1000:
        raise bm.Ambiguous("a Gray edge at %d ps races the core clock" % t)
    return (t - run.core_phase) // run.core_ps + 4


def first_word(run, st, base, t0, delay):
    """A trial restart of st with its clock started at t0: Gray edges of its first word and of the base's words,
    and the start and finish bounds of the windows around it in the model's base variant."""
    trial = copy.deepcopy(run)
    trial_st = trial.stations[st.index]
    trial_st.start(t0, trial_st.clock_runs[-1][1], delay)
    rise = trial_st.lock_rise(t0 + 16 * trial_st.clock_runs[-1][1])
    t_end = rise + 80 * run.bit_period
    episodes = trial_episodes(trial, t_end)
    episode = [e for e in episodes[st.index] if e.rise_pin == rise][0]
    held = [e for e in episodes[base] if e.rise_pin < rise and e.fall_pin is None]
    if len(episode.word_lo) < 2 or not held:
        raise bm.Ambiguous("source %d has no first word near %d ns with source %d locked"
                           % (st.index, t0 // 1000, base))
    windows = [w[key] for w in preview_phase(trial, t_end).all_windows for key in ("start", "finish")]
    return episode.word_lo[1], held[-1].word_lo[1:], windows


def restart_on_base_word(run, st, base, t, delay=None, checked=True):
    """Source st restarts so that the core shows its first word one cycle after a new word of the base.

    The lock falls and the clock stops as in restart, and the clock starts
    again about 25 bits later. Its phase and start are shifted by up to a
    few words of the base so that the dating falls in the core cycle before
    the base's new word shows at the lead registers (two cycles after the
    word count). A window that starts or takes effect in that cycle or
    shortly before would hold the dating back or settle the heads anyway, so
    the words that the model's windows may meet are passed over. Returns the
    lock's rise and the core edge of the dating.
    """
    bit = st.clock_runs[-1][1]
    core = run.core_ps
    fall = st.lock_fall(t)
    stop = st.stop_after(fall, 3)
    t0 = stop + 25 * bit
    first, words, windows = first_word(run, st, base, t0, delay)

    # the base's word shown at edge m, the source's at m + 1
    for w in words:
        target = core_edge(run, word_shown(run, w) - 3) + core // 2
        dated = core_edge(run, word_shown(run, w) + 1)
        if target >= first and not any(lo <= dated + core and dated - 6 * core <= hi for lo, hi in windows):
            break
    else:
        raise bm.Ambiguous("no word of source %d clear of the windows for source %d's dating" % (base, st.index))
    t0 += target - first
    st.start(t0, bit, delay)
    rise = st.lock_rise(t0 + 16 * bit)
    run.restarts.add((st.index, len(st.locks) - 1))
    if checked:
        run.checked_rejoins.add((st.index, len(st.locks) - 1))

    episodes = trial_episodes(run, rise + 80 * bit)
    first = [e for e in episodes[st.index] if e.rise_pin == rise][0].word_lo[1]
    words = [e for e in episodes[base] if e.rise_pin < rise and e.fall_pin is None][-1].word_lo[1:]
    shown = word_shown(run, first)
    if shown - 1 not in [word_shown(run, w) for w in words]:
        raise bm.Ambiguous("source %d's first word does not follow a word of source %d" % (st.index, base))
    return rise, shown


def quiet_fall_between(run, st, t_lo, t_hi, others):
    """A lock fall with the clock running, between t_lo and t_hi, off the source's edges and where no view changes."""
    episodes = trial_episodes(run, t_hi + 40 * st.clock_runs[-1][1])
    t = t_lo
    while t < t_hi:
        fall = st.clear_of_edges(t, 3000)
        if fall < t_hi and views_steady(episodes, [st.index] + list(others), fall - 3 * run.core_ps,
                                        fall + 6 * run.core_ps, run.core_ps):
            return st.lock_fall_at(fall)
        t += run.core_ps
    raise bm.Ambiguous("no quiet fall of source %d from %d to %d ns" % (st.index, t_lo // 1000, t_hi // 1000))


def dating_then_pulse(run, st, base, t):
    """A restart dated in the cycle before the base's new word, whose lock pulses before the base's next word.

    The lead taken at that word must not carry the source's head at its old
    expected offset into its next dating. The lock falls about 20 core
    cycles after the dating, for three source cycles with the clock
    running, and the restart after it is held to 2,048 bits. Returns the
    second rise.
    """
    rise, shown = restart_on_base_word(run, st, base, t, checked=False)
    dated = core_edge(run, shown)
    fall = st.clear_of_edges(dated + 20 * run.core_ps, 3000)
    _, back = pulse(run, st, fall, low=3 * run.bit_period, exact=True)
    if fall + bm.LOCK_HI_CORE * run.core_ps >= core_edge(run, shown + 47):
        raise bm.Ambiguous("source %d's pulse comes after the base's next word" % st.index)
    run.notes.append("source %d dated at the core edge at %d ps, one cycle before the lead registers see a new "
                     "word of source %d; its lock falls %d ps later and rises at %d ns"
                     % (st.index, dated, base, fall - dated, back // 1000))
    return back


def dating_then_handover(run, t, plan, move):
    """After rst_n, source 1 restarts dated in the cycle before a new word of source 0, the reference, and then
    sources 3 and 0 lose lock before source 0's next word, so that the hand-over makes source 1 the reference.

    Source 1's delay moves by `move` bits while its clock is stopped. The
    hand-over takes every lead over source 1's, which must not be the one
    taken from its head at its old expected offset. Sources 0 and 3 lock
    again 200 to 400 bits later with their clocks running all along, and
    both are held to 2,048 bits. Returns the end of the part.
    """
    bit = run.bit_period
    release = reset_with(run, t, plan, (0, 1, 3))
    reference, st, other = run.stations[0], run.stations[1], run.stations[3]
    rise, shown = restart_on_base_word(run, st, 0, release + 3000 * bit, delay=plan[1][0] + move)
    dated = core_edge(run, shown)

    # Source 3 first, so that the base stays on source 0 until it stops
    stop_other = quiet_fall_between(run, other, dated + 16 * run.core_ps, dated + 30 * run.core_ps, (0, 1))
    stop = quiet_fall_between(run, reference, stop_other + 3 * run.core_ps, dated + 42 * run.core_ps, (1, 3))
    outage(run, 0, stop, trail=max(0, plan[1][0] - plan[0][0]) + max(0, move),
           what="source 1 in SEARCH, made the reference")

    rises = []
    for source, fell in ((0, stop), (3, stop_other)):
        returning = run.stations[source]
        rises.append(quiet_rise(run, returning, fell + run.rng.randrange(200, 401) * bit, (1,)))
        run.restarts.add((source, len(returning.locks) - 1))
        run.checked_rejoins.add((source, len(returning.locks) - 1))
    run.notes.append("after rst_n source 1 (delay moved %+d bits) dated at the core edge at %d ps, one cycle "
                     "before the lead registers see a new word of source 0; sources 3 and 0 lose lock %d and %d ps "
                     "after it and lock again at %d and %d ns"
                     % (move, dated, stop_other - dated, stop - dated, rises[1] // 1000, rises[0] // 1000))
    end = max(rises) + 2300 * bit
    names = ["STATUS"] + ["SRC_STATE%d" % i for i in (0, 1, 3)]
    status_reads(run, stop + 100 * bit, end - 400 * bit, 300 * bit, names)
    final_reads(run, end - 250 * RING_PS)
    return end


def scenario_dating(seed):
    """Datings in the core cycle before the base's new word, then a lock pulse or a hand-over before the next."""
    run = base_run("dating", seed, sigmas=(0.6, 0.35, 0.55, 0.65), delays=(5, 0, -4, 3))
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    bit = RATE_19M

    # Source 1, the cleanest, stays the reference while the others restart
    at = t + 3000 * bit
    for source in (2, 3, 0, 2):
        back = dating_then_pulse(run, run.stations[source], 1, at)
        at = back + 1300 * bit
    final_reads(run, at - 250 * RING_PS)

    # Hand-overs after rst_n, with the delays dealt anew
    sigmas = (0.35, 0.5, 0.55, 0.6)
    for delays, move in (((0, 20, 0, -30), 7), ((10, -15, 0, 25), -6), ((-20, 0, 0, 15), 9)):
        at = dating_then_handover(run, at + 100 * bit, list(zip(delays, sigmas)), move)
    run.end = at
    return run


def joined_by_window(variant, source, what, since=0):
    """The last window that joins a source after log entry since, and the log entry of the join."""
    joins = [e for e in variant.log[since:] if e[0] == "join" and e[2] == source]
    if not joins:
        raise bm.Ambiguous("%s: source %d is not found" % (what, source))
    return [w for w in variant.all_windows if w["k"] == joins[-1][1]][0], joins[-1]


def search_steps(variant, sources):
    """How many steps the first source's full search is ahead of the second's in the first window with both."""
    dated = {}
    for e in variant.log:
        if e[0] == "date":
            dated[e[1]] = e[3]
    for w in variant.all_windows:
        lanes = {lane["source"]: lane for lane in w["lanes"]
                 if lane["state"] == bm.ACQUIRE and lane["episode"] is variant.src[lane["source"]].episode}
        if all(i in lanes for i in sources):
            steps = [bm.ACQUIRE_STEPS.index((lanes[i]["centre"] - dated[i]) // bm.LAGS) for i in sources]
            return steps[0] - steps[1]
    return None


def quiet_stretches(run, t, what):
    """The first few stretches after t in which no window starts or finishes in the base variant."""
    windows = [w for w in preview_phase(run, t + 2000 * RATE_19M).all_windows if w["finish"][1] > t]
    stretches = []
    for before, after in zip(windows, windows[1:]):
        if before["lanes"]:
            stretches.append((before["start"][1], before["finish"][0]))
        stretches.append((before["finish"][1], after["start"][0]))
    stretches = [(max(lo, t), hi) for lo, hi in stretches if hi - max(lo, t) > 30 * RATE_19M][:6]
    if not stretches:
        raise bm.Ambiguous("%s: no stretch free of window starts and finishes after %d ns" % (what, t // 1000))
    return stretches


def stop_while_quiet(run, st, t, others, what):
    """A quiet stop of st in the first stretch after t where no window starts or finishes."""
    lo, hi = quiet_stretches(run, t, what)[0]
    return quiet_stop_between(run, st, lo + 20 * run.core_ps, hi - 20 * run.core_ps, others)


def dated_while_quiet(run, st, t, place, what):
    """A lock of st, placed by place(run, at), such that st dates where no window starts or finishes.

    A dating whose view the model cannot place before or after a window's
    start or finish doubles its variants, and a design that takes the other
    order may then follow neither. Returns the lock.
    """
    bit = RATE_19M
    core = run.core_ps
    for lo, hi in quiet_stretches(run, t, what):
        # the dating comes about 13 bits after the lock
        at = (lo + hi) // 2 - 13 * bit
        trial = copy.deepcopy(run)
        rise = place(trial, at)
        episode = [ep for ep in trial_episodes(trial, rise + 60 * bit)[st.index] if ep.rise_pin >= rise][0]
        dated = episode.view_time(8, core)
        if lo + 8 * core < dated[0] and dated[1] + 8 * core < hi:
            return place(run, at)
    raise bm.Ambiguous("%s: source %d dates in no stretch free of windows after %d ns" % (what, st.index, t // 1000))


def reach_left_out(run, t):
    """Two full searches at once, one step apart, both far ahead of the reference.

    After rst_n source 1 is the reference alone. Sources 0 and 2 lead it by
    3,948 and 3,940 bits and date into ACQUIRE at its head, source 2 between
    the starts of the first two windows that try source 0. From then on each
    window holds one of them on the late side and the other on the early
    side, 72 bits further apart at every step, and the late candidates hold
    the schedule back until it is caught up. Near step 98 the early lane's
    first bit comes to lie 8,128 bits behind its source's count while the
    window waits for the late one, and that lane is left out with its
    candidate kept. Both are found at the end of the pass. Returns the time
    of the later join.
    """
    bit = RATE_19M
    what = "left out"
    release = reset_with(run, t, ((-3948, 0.45), (0, 0.35), (-3940, 0.5), (-504, 0.6)), (1,))
    st = run.stations
    rise = quiet_rise(run, st[0], release + 300 * bit, (1,))
    windows = [w for w in preview_phase(run, rise + 2500 * bit).all_windows if lane_of(w, 0) is not None]
    if len(windows) < 2:
        raise bm.Ambiguous("%s: no two windows try source 0" % what)
    # the dating comes about 13 bits after the lock
    quiet_rise(run, st[2], (windows[0]["start"][1] + windows[1]["start"][0]) // 2 - 13 * bit, (1, 0))

    variant = preview_phase(run, rise + 74000 * bit)
    log = variant.log
    left = [e for e in log if e[0] == "left-out"]
    caught = [e for e in log if e[0] == "caught-up"]
    if not left or not caught or search_steps(variant, (0, 2)) != 1:
        raise bm.Ambiguous("%s: no lane is left out (%d catch-ups)" % (what, len(caught)))
    found, _ = joined_by_window(variant, 0, what)
    joined_window, joined = joined_by_window(variant, 2, what)
    window = [w for w in variant.all_windows if w["k"] == left[0][1]][0]
    late = [lane for lane in window["lanes"] if lane["source"] != left[0][2]][0]
    dated = [e for e in log if e[:2] == ("date", late["source"])][0][3]
    run.notes.append("%s: window %d waits for source %d's candidate %d bits late and leaves source %d out; the "
                     "schedule is caught up %d times before sources 0 and 2 join at index %d"
                     % (what, window["k"], late["source"], late["centre"] - dated, left[0][2], len(caught),
                        joined[4]))
    names = ["STATUS", "SRC_STATE0", "SRC_STATE2"]
    after = status_reads(run, window["start"][0] - 1500 * bit, window["finish"][1] + 1500 * bit, 300 * bit, names)
    run.ring_op(after, RING_WINDOWS, REGISTER["WINDOWS"])
    status_reads(run, joined_window["finish"][1] - 1200 * bit, joined_window["finish"][1] + 600 * bit, 150 * bit,
                 names)
    return max(found["finish"][1], joined_window["finish"][1]) + 700 * bit


def reach_ahead(run, t):
    """After rst_n, source 1 is the reference and sources 0, 2 and 3 are found 3,948, 3,940 and 3,948 bits ahead of it.

    The three date into ACQUIRE before the same window, so that their full
    searches take the same steps and only every other window holds. Returns
    the time of their joins.
    """
    bit = RATE_19M
    what = "far ahead"
    release = reset_with(run, t, ((-3948, 0.45), (0, 0.35), (-3940, 0.5), (-3948, 0.6)), (1,))
    rise = quiet_rise(run, run.stations[0], release + 300 * bit, (1,))
    rise = quiet_rise(run, run.stations[2], rise + 150 * bit, (1, 0))
    quiet_rise(run, run.stations[3], rise + 150 * bit, (1, 0, 2))
    variant = preview_phase(run, rise + 66000 * bit)
    found = [joined_by_window(variant, i, what) for i in (0, 2, 3)]
    if search_steps(variant, (0, 2)) != 0 or search_steps(variant, (0, 3)) != 0:
        raise bm.Ambiguous("%s: sources 0, 2 and 3 do not search in step" % what)
    run.notes.append("%s: sources 0, 2 and 3 join at index %d" % (what, found[0][1][4]))
    return max(window["finish"][1] for window, _ in found) + 700 * bit


def reach_beyond(run, t):
    """A source dated at the reference's head whose late candidates lie beyond the reach of a tracked source ahead.

    Source 3, never tracked since rst_n, locks and dates into ACQUIRE at
    source 1's head, 504 bits behind its true delay. From step 2 on, each of
    its late candidates lies more than 4,002 bits behind source 0's head: it
    takes no part in its window and counts as tried, so no window waits for
    it. The search finds source 3 at step -14. Returns a time after the
    join.
    """
    bit = RATE_19M
    what = "beyond reach"
    rise = dated_while_quiet(run, run.stations[3], t, lambda r, at: quiet_rise(r, r.stations[3], at, (1, 0, 2)),
                             what)
    variant = preview_phase(run, rise + 9000 * bit)
    since = max(k for k, e in enumerate(variant.log) if e[:2] == ("date", 3))
    beyond = [e for e in variant.log[since:] if e[0] == "beyond" and e[2] == 3]
    if not beyond:
        raise bm.Ambiguous("%s: no candidate of source 3 lies beyond reach" % what)

    # A lane on the first candidate beyond reach whose bits are written since
    # source 3's lock would find a peak, so that a design without the rule
    # joins source 3 there. Source 3's first candidates read bits from before
    # its lock, since the schedule trails source 1 by thousands of bits.
    episode = variant.src[3].episode
    steps = 0
    for w in variant.all_windows:
        if any(lane["source"] == 3 and lane["episode"] is episode for lane in w["lanes"]):
            steps += 1
        elif any(b[0] == 3 and b[2] is episode for b in w.get("beyond", [])):
            centre = variant.log[since][3] + bm.ACQUIRE_STEPS[steps] * bm.LAGS
            if w["N"] + centre - bm.LAGS // 2 >= 0:
                break
            steps += 1
    else:
        raise bm.Ambiguous("%s: no candidate of source 3 beyond reach would read its written bits" % what)
    repeat_stream(run, w["ref_episode"], w["N"] + w["ref_offset"], episode, w["N"] + centre, bm.WINDOW + bm.LAGS,
                  what)
    after = preview_phase(run, rise + 9000 * bit)
    if [e for e in after.log[since:] if e[0] in ("join", "beyond")] != \
            [e for e in variant.log[since:] if e[0] in ("join", "beyond")]:
        raise bm.Ambiguous("%s: the repeating stream changes the search of source 3" % what)
    window, joined = joined_by_window(variant, 3, what, since)
    run.notes.append("%s: %d of source 3's candidates lie beyond reach, from window %d; window %d joins it at "
                     "index %d" % (what, len(beyond), beyond[0][1], window["k"], joined[4]))
    names = ["STATUS", "SRC_STATE3"]
    near = status_reads(run, rise + 100 * bit, window["finish"][1] - 1000 * bit, 250 * bit, names)
    after = status_reads(run, near, window["finish"][1] + 500 * bit, 50 * bit, names)
    run.ring_op(after, RING_WINDOWS, REGISTER["WINDOWS"])
    return after + 300 * bit


def reach_far_lead(run, t):
    """Source 2 returns 3,956 bits ahead of its old delay, so that it leads sources 0 and 3 by 3,948 bits.

    Source 1 stops, and the next window makes source 0 the reference: source
    1 keeps a lead of about -3,948 bits over it. Source 2 stops and returns
    with its delay moved; it misses its three tries and its full search finds
    it at step -110, the last of the pass, while its late candidates hold the
    schedule back. Returns the time of the join.
    """
    bit = RATE_19M
    what = "far lead"
    st = run.stations
    fall = stop_while_quiet(run, st[1], t, (0, 2, 3), what)
    fall = stop_while_quiet(run, st[2], fall + 300 * bit, (0, 3), what)
    rise = dated_while_quiet(run, st[2], fall + 200 * bit,
                             lambda r, at: return_at(r, 2, at - 17 * bit, (0, 3), delay=-7896, checked=False), what)
    variant = preview_phase(run, rise + 72000 * bit)
    log = variant.log
    chosen = [k for k, e in enumerate(log) if e[0] == "reference" and e[2] == 0]
    datings = [e[1:3] for e in log[chosen[-1]:] if e[0] == "date"] if chosen else []
    if datings != [(2, "SEARCH")]:
        raise bm.Ambiguous("%s: source 2 does not date in SEARCH against source 0: %s" % (what, datings))
    window, joined = joined_by_window(variant, 2, what, chosen[-1])
    caught = [e for e in log[chosen[-1]:] if e[0] == "caught-up"]
    run.notes.append("%s: window %d finds source 2 at index %d, after %d catch-ups of the schedule"
                     % (what, window["k"], joined[4], len(caught)))
    return window["finish"][1] + 300 * bit


def repeat_stream(run, reference, first, source, bit, span, what):
    """The stream repeats where bit first of the reference's episode and bit bit of the source's lie, for span bits.

    So a count of the source at that offset against those reference bits
    finds a peak. Returns the period.
    """
    if first < 0 or bit < 0:
        raise bm.Ambiguous("%s: a bit from before its source's lock cannot repeat the stream" % what)
    start = reference.stream_index[first]
    shift = source.stream_index[bit] - start
    lo = min(start, start + shift) - 64
    hi = max(start, start + shift) + span + 64
    run.patterns.append((lo, hi, abs(shift)))
    run.notes.append("%s: the stream repeats every %d bits from position %d to %d" % (what, abs(shift), lo, hi))
    return abs(shift)


def reach_reference_gone(run, t):
    """A source restarts in SEARCH with a lead of about -7,900 bits over the reference.

    Source 0 stops, and the next window makes source 2 the reference, so
    that source 1's lead over it is about -7,896 bits. Source 1 returns
    3,936 bits behind source 2. The first reference bit of each of its tries
    in the rejoin count lies 8,128 bits behind source 2's count before the
    try's data are written, so each misses without a read. Its tries in the
    windows lie beyond reach. Returns the end of the part.
    """
    bit = RATE_19M
    what = "reference gone"
    st = run.stations
    fall = stop_while_quiet(run, st[0], t, (2, 3), what)
    rise = dated_while_quiet(run, st[1], fall + 300 * bit,
                             lambda r, at: return_at(r, 1, at - 17 * bit, (2, 3), delay=-3960, checked=False), what)

    def gone(variant):
        log = variant.log[max(k for k, e in enumerate(variant.log) if e[:2] == ("date", 1)):]
        return [e for e in log if e[0] == "count-miss" and e[3] == "reference gone"], \
            [e for e in log if e[0] == "beyond" and e[2] == 1], [e for e in log if e[0] in ("join", "count-join")]

    variant = preview_phase(run, rise + 2500 * bit)
    before = gone(variant)

    # A try that read its reference bits, still in the buffer here, would
    # find a peak at an offset about 3,960 bits from source 1's true one, so
    # that a design without the rule joins it there.
    if not before[0]:
        raise bm.Ambiguous("%s: no try of source 1 misses for its reference bits" % what)
    centre = [e for e in variant.log if e[:2] == ("date", 1)][-1][3] + (0, -bm.LAGS, bm.LAGS)[before[0][0][2]]
    ref = variant.src[2]
    repeat_stream(run, ref.episode, bm.LAGS // 2 - centre + ref.offset, variant.src[1].episode, bm.LAGS // 2,
                  bm.SHORT + bm.LAGS, what)
    variant = preview_phase(run, rise + 2500 * bit)
    after = gone(variant)
    if not after[0] or not after[1] or after[2] or after != before:
        raise bm.Ambiguous("%s: source 1's tries do not all miss for their reference bits: %s"
                           % (what, [e for e in variant.log if e[0].startswith("count")][-6:]))
    run.notes.append("%s: source 1 dates in SEARCH with a lead of %d bits over source 2; %d of its tries in the "
                     "rejoin count miss with the reference gone and %d of its window tries lie beyond reach"
                     % (what, variant.src[1].lead, len(after[0]), len(after[1])))
    status_reads(run, rise + 100 * bit, rise + 1500 * bit, 50 * bit, ["STATUS", "SRC_STATE1"])
    return rise + 2500 * bit


def scenario_reach(seed):
    """Reads within the buffer: a lane left out, candidates beyond reach, the rejoin count's reference gone."""
    run = base_run("reach", seed, sigmas=(0.45, 0.35, 0.5, 0.6), delays=(5, 0, -4, 3))
    run.variant_limit = 8
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(1, 0, 2, 3), stagger=4)
    end = reach_left_out(run, t + 1500 * RATE_19M)
    end = reach_beyond(run, end)
    final_reads(run, end - 250 * RING_PS)
    end = reach_ahead(run, end + 100 * RATE_19M)
    end = reach_far_lead(run, end)
    run.end = reach_reference_gone(run, end)
    final_reads(run, run.end - 250 * RING_PS)
    return run



def search_limit():
    """Bit times that the requirement allows a full search: 128 windows of 1,024 bits at 64 lags, as 1 / LAGS."""
    return 128 * 64 // bm.LAGS * bm.WINDOW


def far_search(run, source, rise, what):
    """A restart of source dated far from its new delay, in the model's base variant up to the search's horizon.

    The restart must date into SEARCH, and the count and the windows must
    miss it there, so that a window finds it in ACQUIRE. Returns the window
    and log entry of that join, or None where the model finds the source by
    no window before the horizon.
    """
    bit = RATE_19M
    variant = preview_phase(run, rise + 70000 * bit)
    log = variant.log
    since = max(k for k, e in enumerate(log) if e[:2] == ("date", source))
    if log[since][2] != "SEARCH":
        raise bm.Ambiguous("%s: source %d dates in %s" % (what, source, log[since][2]))
    episode = variant.src[source].episode
    joins = [e for e in log[since:] if (e[0] == "join" and e[2] == source) or (e[0] == "count-join" and e[1] == source)]
    count = [e for e in log[since:] if e[0].startswith("count-") and e[1] == source]
    if not count or (joins and joins[0][0] == "count-join"):
        raise bm.Ambiguous("%s: the rejoin count does not take and miss source %d: %s" % (what, source, count))
    run.notes.append("%s: the rejoin count on source %d: %s" % (what, source, count))
    acquired = [w for w in variant.all_windows
                if any(lane["source"] == source and lane["episode"] is episode and lane["state"] == bm.ACQUIRE
                       for lane in w["lanes"])
                or any(b[0] == source and b[1] == bm.ACQUIRE and b[2] is episode for b in w.get("beyond", []))]
    if not acquired:
        raise bm.Ambiguous("%s: source %d does not go to its full search" % (what, source))
    if not joins:
        return None
    if joins[0][5] != "full" or joins[0][1] < acquired[0]["k"]:
        raise bm.Ambiguous("%s: source %d is not found by its full search: %s" % (what, source, joins[0]))
    return [w for w in variant.all_windows if w["k"] == joins[0][1]][0], joins[0], variant


def far_end(run, source, rise, found, what):
    """Reads of the searching source and the end of the part, soon after its join or at the search's horizon."""
    bit = RATE_19M
    names = ["STATUS", "SRC_STATE%d" % source]
    if found is None:
        run.notes.append("%s: the model does not find source %d within 70,000 bits of its lock" % (what, source))
        status_reads(run, rise + 100 * bit, rise + 70000 * bit, 2000 * bit, names)
        return rise + 70000 * bit
    window, joined, variant = found
    sent = send_time(variant, joined[4], what)
    run.notes.append("%s: window %d finds source %d at index %d, sent by %d ns, %d bits after its lock"
                     % (what, window["k"], source, joined[4], sent[1] // 1000, (sent[1] - rise) // bit))
    near = status_reads(run, rise + 100 * bit, window["start"][0] - 600 * bit, 2000 * bit, names)
    status_reads(run, max(near, window["start"][0] - 500 * bit), sent[1] + 500 * bit, 100 * bit, names)
    return sent[1] + 800 * bit


def far_restart(run, t, lead, trail):
    """A source dated from a lead kept over the reference, far from where it returns.

    After rst_n source 3 locks alone and is the reference. Source 2, on a
    path `lead` bits shorter, locks a few bits later and its full search finds
    it. A few hundred bits after that join source 2 stops and returns on a
    path `trail` bits longer than source 3's. Dated at its kept lead, lead +
    trail bits from its delay, it misses its tries and those of the rejoin
    count, and its full search must find it. Returns the end of the part.
    """
    bit = RATE_19M
    what = "far restart, lead %d, trail %d" % (lead, trail)
    delay = run.rng.randrange(0, 31)
    plan = [(0, 0.25), (0, 0.22), (delay - lead, 0.26), (delay, 0.24)]
    reset_with(run, t, plan, (3,))
    st = run.stations
    first = st[3].locks[-1][0]
    rise = quiet_rise(run, st[2], first + run.rng.randrange(2, 7) * bit, (3,))
    if rise - first > 10 * bit:
        raise bm.Ambiguous("%s: source 2 locks %d bits after source 3" % (what, (rise - first) // bit))
    variant = preview_phase(run, rise + 70000 * bit)
    window, joined = joined_by_window(variant, 2, what)
    sent = send_time(variant, joined[4], what)

    fall = stop_while_quiet(run, st[2], sent[1] + run.rng.randrange(200, 500) * bit, (3,), what)
    back = quiet_return(run, st[2], run.rng.randrange(100, 301), RATE_19M, (3,), delay=delay + trail, checked=False)
    run.search_restarts.add((2, len(st[2].locks) - 1))
    run.notes.append("%s: window %d finds source 2 at index %d; it stops %d bits after that join is sent and "
                     "returns %d bits later" % (what, window["k"], joined[4], (fall - sent[1]) // bit,
                                                (back - fall) // bit))
    return far_end(run, 2, back, far_search(run, 2, back, what), what)


def far_reference_change(run, t, lead, trail, ahead):
    """A source whose kept lead is taken over a new reference far from it, and which returns near that one.

    After rst_n source 2 locks alone and is the reference, and source 3, on
    a path `lead` bits shorter, is found by its full search. Source 3 stops,
    and source 1, never tracked, locks on a path `trail` bits longer than
    source 2's and is found by its full search too. Source 2 stops, and the
    next window makes source 1 the reference, so that source 3's lead becomes
    about lead + trail bits. Source 3 returns `ahead` bits ahead of source 1
    (behind it where negative): dated in SEARCH at its lead, it is due for
    the rejoin count, misses its tries and must be found by its full search.
    Returns the end of the part.
    """
    bit = RATE_19M
    what = "reference change, lead %d, trail %d" % (lead, trail)
    delay = run.rng.randrange(0, 31)
    plan = [(0, 0.25), (delay + trail, 0.22), (delay, 0.26), (delay - lead, 0.24)]
    reset_with(run, t, plan, (2,))
    st = run.stations
    first = st[2].locks[-1][0]
    quiet_rise(run, st[3], first + run.rng.randrange(2, 7) * bit, (2,))
    variant = preview_phase(run, first + 60000 * bit)
    _, joined = joined_by_window(variant, 3, what)
    sent = send_time(variant, joined[4], what)

    fall = stop_while_quiet(run, st[3], sent[1] + run.rng.randrange(200, 500) * bit, (2,), what)
    rise = quiet_rise(run, st[1], fall + run.rng.randrange(100, 301) * bit, (2,))
    variant = preview_phase(run, rise + 70000 * bit)
    window, joined = joined_by_window(variant, 1, what)
    sent = send_time(variant, joined[4], what)

    stop = stop_while_quiet(run, st[2], sent[1] + run.rng.randrange(200, 500) * bit, (1,), what)
    back = return_at(run, 3, stop + run.rng.randrange(400, 801) * bit, (1,), delay=delay + trail - ahead,
                     checked=False)
    run.search_restarts.add((3, len(st[3].locks) - 1))
    variant = preview_phase(run, back + 60 * bit)
    log = variant.log
    chosen = [k for k, e in enumerate(log) if e[0] == "reference" and e[2] == 1]
    dated = [k for k, e in enumerate(log) if e[:2] == ("date", 3)]
    if not chosen or chosen[-1] > dated[-1]:
        raise bm.Ambiguous("%s: source 1 is not the reference when source 3 dates" % what)
    run.notes.append("%s: window %d finds source 1 at index %d; source 2 stops %d bits after that join is sent, "
                     "and source 3 returns %d bits later with a lead of %d bits over source 1"
                     % (what, window["k"], joined[4], (stop - sent[1]) // bit, (back - stop) // bit,
                        variant.src[3].lead))
    return far_end(run, 3, back, far_search(run, 3, back, what), what)


def scenario_far(seed):
    """Restarts dated by a kept lead far from their new delay, each held to the search time."""
    run = base_run("far", seed, sigmas=(0.25, 0.22, 0.26, 0.24), delays=(0, 0, 0, 0))
    run.variant_limit = 8
    t = power_up(run)
    start_all(run, t + 100000, RATE_19M, order=(3, 2, 1, 0), stagger=4)
    end = t + 1500 * RATE_19M
    for lead, trail in ((3202, 3045), (run.rng.randrange(3030, 3337), run.rng.randrange(3045, 3487))):
        end = far_restart(run, end, lead, trail)
        final_reads(run, end - 250 * RING_PS)
        end += 100 * RATE_19M
    lead = run.rng.randrange(1800, 2301)
    trail = run.rng.randrange(max(3400, 5754 - lead), min(3901, 6060 - lead))
    for lead, trail, ahead in ((2181, 3655, 43), (lead, trail, -run.rng.randrange(20, 71))):
        end = far_reference_change(run, end, lead, trail, ahead)
        final_reads(run, end - 250 * RING_PS)
        end += 100 * RATE_19M
    run.end = end - 100 * RATE_19M
    return run


SCENARIOS = {
    "workload": (scenario_workload, 11),
    "rate1m": (scenario_rate1m, 12),
    "fade": (scenario_fade, 13),
    "lead": (scenario_lead, 14),
    "late": (scenario_late, 20),
    "spread": (scenario_spread, 15),
    "lockstep": (scenario_lockstep, 16),
    "slips": (scenario_slips, 17),
    "ring": (scenario_ring, 18),
    "resets": (scenario_resets, 19),
    "search": (scenario_search, 21),
    "select": (scenario_select, 22),
    "moves": (scenario_moves, 23),
    "handover": (scenario_handover, 24),
    "history": (scenario_history, 24),
    "workload_127mhz": (scenario_workload_127mhz, 11),
    "lockfall": (scenario_lockfall, 24),
    "dating": (scenario_dating, 37),
    "overrun": (scenario_overrun, 25),
    "reach": (scenario_reach, 41),
    "far": (scenario_far, 43),
}

# the runs that take longest, longest first
LONGEST = ("far", "reach", "spread", "search", "lead", "late", "lockstep", "overrun")


def make_run(name, out):
    make, seed = SCENARIOS[name]
    run = make(seed)
    scenario, segments, variants, station_data, episodes = build(run)
    write(run, os.path.join(out, name), segments, variants, station_data, episodes)
    return "%s: %d variants, %s" % (name, len(variants),
                                   ", ".join("%d-%d" % (s["count_min"], s["count_max"]) for s in segments))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    names = args.runs or list(SCENARIOS)
    # The longest runs go to the pool first, so that none of them starts last.
    names.sort(key=lambda name: LONGEST.index(name) if name in LONGEST else len(LONGEST))
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for line in pool.map(make_run, names, [args.out] * len(names)):
            print(line, flush=True)


if __name__ == "__main__":
    main()
