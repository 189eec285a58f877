"""Quick checks of the reference model (python3 tests/test_model.py, or pytest)."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import bss_model as bm

CORE = 8680
BIT = 52080


def stream(seed, length):
    rng = random.Random(seed)
    return [rng.getrandbits(1) for _ in range(length)]


def episode(source, bits, start, phase=0, index=0, rise=0, fall=None, errors=0.0, seed=1):
    """A source's episode that starts at stream bit `start`, one bit per 52.08 ns."""
    rng = random.Random(seed)
    softs = []
    for s in range(start, len(bits)):
        hard = bits[s] ^ (rng.random() < errors)
        softs.append(hard << 3 | rng.randrange(4, 8))
    times = [rise + (x + 3) * BIT for x in range(len(softs))]
    return bm.Episode(source, phase, index, rise, fall, BIT, times, softs, CORE)


def test_quality_end_points():
    assert bm.QUALITY_TABLE[0] == 16
    # The formula gives 161 here; the text's "runs to 162" matches x = 7.0 instead.
    assert bm.QUALITY_TABLE[7168] == 161
    assert bm.QUALITY_TABLE[8191] == 161


def test_word_counted_on_third_edge():
    # The eighth bit enters the input register at times[7]; the Gray register
    # counts its word three source edges later, and the core sees it 2 to 6
    # core cycles after that.
    bits = stream(5, 200)
    ep = episode(0, bits, 0)
    edge = ep.times[7] + 3 * BIT
    assert ep.view_time(8, CORE) == (edge + 2 * CORE, edge + 6 * CORE)
    assert ep.view_time(1, CORE) == ep.view_time(8, CORE)
    assert ep.view_time(9, CORE)[0] == ep.times[15] + 3 * BIT + 2 * CORE
    # a lock fall before the Gray edge of word 2 leaves one word shown
    cut = episode(0, bits, 0, fall=ep.times[15] + 3 * BIT - 10000)
    assert cut.words() == 1
    assert cut.view_time(9, CORE) == (bm.INF, bm.INF)


def test_single_source_passes_unchanged():
    bits = stream(3, 3000)
    ep = episode(0, bits, 0)
    scenario = bm.Scenario(core_period=CORE, resets=[(0, 3000 * BIT)], episodes=[[ep], [], [], []], mode=1,
                           hyst=bm.HYST, threshold=bm.THRESHOLD, probes=[], clears=[])
    segments, _, _ = bm.expected(scenario)
    allowed = segments[0]["allowed"]
    assert segments[0]["count_min"] > 1000
    for n, codes in enumerate(allowed[:segments[0]["count_min"]]):
        assert codes == {(ep.softs[n + 1024], 0)}


def tracked_variant(offsets, episodes):
    """A variant whose sources are all TRACKED at the given offsets."""
    scenario = bm.Scenario(core_period=CORE, resets=[(0, 10 ** 12)], episodes=[[e] for e in episodes], mode=1,
                           hyst=bm.HYST, threshold=bm.THRESHOLD, probes=[], clears=[])
    v = bm.Variant(scenario, [])
    v.mode, v.hyst, v.threshold = 1, bm.HYST, bm.THRESHOLD
    v.src = [bm.SourceState() for _ in range(4)]
    v.seg = bm.Segment(("reset", 0), 0, 0)
    v.segments = [v.seg]
    v.windows, v.all_windows, v.window_log = [], [], []
    v.k_next, v.ref, v.window, v.moved_until = 2, 0, None, 0
    v.setup_time, v.caught, v.setup_cache = (0, 0), None, None
    v.episodes, v.cursor = [[ep] for ep in episodes] + [[]] * (4 - len(episodes)), [1, 1, 1, 1]
    v.date_after, v.rebased, v.origin_pending = (-bm.INF, -bm.INF), False, False
    for i, (o, ep) in enumerate(zip(offsets, episodes)):
        s = v.src[i]
        s.state, s.lock, s.episode, s.offset, s.ever_tracked = bm.TRACKED, True, ep, o, True
        s.member = bm.Membership(i, ep, 0, o)
        s.shown = [(v.seg, 0, o)]
        v.seg.members.append(s.member)
    return v


def run_window(v):
    v.start_window(0, 0)
    v.finish_window(0, 0)


def test_planted_slip_moves_one_offset():
    bits = stream(5, 6000)
    eps = [episode(i, bits, 10 * i, seed=i + 1, errors=0.02) for i in range(4)]
    offsets = [1024 - 10 * i for i in range(4)]
    v = tracked_variant(offsets, eps)
    run_window(v)
    assert [s.offset for s in v.src] == offsets

    # source 2 loses one bit before the window
    slipped = bits[:1000] + bits[1001:]
    eps[2] = episode(2, slipped, 20, seed=3, errors=0.02)
    v = tracked_variant(offsets, eps)
    run_window(v)
    moved = [i for i in range(4) if v.src[i].offset != offsets[i]]
    assert moved == [2]
    assert v.src[2].offset == offsets[2] - 1
    assert v.src[2].member.offsets[-1] == (2 * bm.SPACING + bm.EFFECT, offsets[2] - 1)


def test_partial_reference_counts_only_short_counts():
    # Window 2 reads reference bits -116 .. 907 of source 0 (a new frame's
    # first windows): searching source 1, wholly written itself, takes a short
    # count and joins provisional; source 2 keeps its candidate and source 3
    # its offset, one bit off.
    bits = stream(17, 8000)
    eps = [episode(0, bits, 1000, seed=1, errors=0.02)] + \
          [episode(i, bits, 0, seed=i + 1, errors=0.02) for i in range(1, 4)]
    v = tracked_variant([-500, 500, 500, 501], eps)
    for i, state in ((1, bm.SEARCH), (2, bm.ACQUIRE)):
        s = v.src[i]
        s.state, s.expected, s.try_index, s.acquire_index, s.tried = state, 500, 0, 0, set()
        v.seg.members.remove(s.member)
        s.member = None
    run_window(v)
    lanes = {lane["source"]: lane for lane in v.windows[-1]["lanes"]}
    assert lanes[1]["short"] and not lanes[1]["written"]
    assert (v.src[1].state, v.src[1].provisional, v.src[1].offset) == (bm.TRACKED, True, 500)
    assert (v.src[2].state, v.src[2].acquire_index) == (bm.ACQUIRE, 0)
    assert v.src[3].offset == 501 and v.src[0].offset == -500


def test_offset_register_follows_the_output():
    bits = stream(5, 6000)
    eps = [episode(i, bits, 10 * i, seed=i + 1, errors=0.02) for i in range(4)]
    offsets = [1024 - 10 * i for i in range(4)]
    eps[2] = episode(2, bits[:1000] + bits[1001:], 20, seed=3, errors=0.02)
    v = tracked_variant(offsets, eps)
    run_window(v)
    effect = 2 * bm.SPACING + bm.EFFECT

    # the last index sent against the effect index
    assert v.offset_register(2, effect - 2, effect - 2) == [offsets[2]]
    assert v.offset_register(2, effect - 2, effect - 1) == [offsets[2] - 1, offsets[2]]
    assert v.offset_register(2, effect - 1, effect + 5) == [offsets[2] - 1]
    assert v.offset_register(1, effect - 2, effect + 5) == [offsets[1]]


def test_reference_slip_moves_only_the_reference():
    bits = stream(7, 6000)
    offsets = [1024 - 10 * i for i in range(4)]
    for kind in ("lost", "doubled"):
        ref_bits = bits[:1100] + bits[1101:] if kind == "lost" else bits[:1100] + [bits[1100]] + bits[1100:]
        eps = [episode(0, ref_bits, 0, seed=1, errors=0.02)]
        eps += [episode(i, bits, 10 * i, seed=i + 1, errors=0.02) for i in range(1, 4)]
        v = tracked_variant(offsets, eps)
        run_window(v)
        step = 1 if kind == "lost" else -1
        assert v.src[0].offset == offsets[0] - step
        assert [s.offset for s in v.src[1:]] == offsets[1:]


def test_stop_sets_a_waiting_window_up_again():
    # Window 2 waits for source 3's data at a try 300 bits late, with the
    # others' data written. Source 3 stops: the window is set up again without
    # it, and starts only once the stop is seen and the set-up has run.
    bits = stream(15, 6000)
    eps = [episode(i, bits, 0, seed=i + 1, errors=0.02) for i in range(4)]
    v = tracked_variant([1024, 1024, 1024], eps[:3])
    s = v.src[3]
    s.state, s.lock, s.episode, s.expected, s.acquire_index = bm.ACQUIRE, True, eps[3], 1324, 0
    v.episodes[3], v.cursor[3] = [eps[3]], 1
    n = 2 * bm.SPACING
    waiting = v.window_ready()
    # the window waits for the lane's last bit, N + 1023 + c + LAGS/2 - 1
    assert waiting[0] == eps[3].view_time(n + 1023 + 1324 + bm.LAGS // 2 - 1 + 1, CORE)[0]
    t = eps[0].view_time(n + bm.WINDOW + 1024 + 100, CORE)[1]
    assert t < waiting[0]
    v.fall(3, t, t + 3 * CORE)
    assert v.window_ready() == (t, t + 3 * CORE + bm.SETUP_CORE * CORE)
    v.start_window(*v.window_ready())
    assert [lane["source"] for lane in v.window["lanes"]] == [1, 2]


def quiet_time(ep, words):
    """A time at which the core's view of ep is exactly `words` words."""
    return ep.times[8 * words - 1] + 4 * BIT


def test_stopped_pacing_source_holds_the_output_until_its_fall_is_seen():
    # Source 1 trails source 0 by 200 bits, so it paces the output. Its clock
    # stops after 300 words and its lock falls 100 bits later. The output
    # waits at the end of its data until the core sees the fall, and only then
    # catches up on source 0.
    bits = stream(19, 6000)
    ahead = episode(0, bits, 0, seed=1)
    late = episode(1, bits[:2400], 0, seed=2, rise=200 * BIT)
    t_pin = late.times[-1] + 100 * BIT
    late = episode(1, bits[:2400], 0, seed=2, rise=200 * BIT, fall=t_pin)
    v = tracked_variant([1024, 1024], [ahead, late])
    v.k_next = 10 ** 6
    mem = v.src[1].member
    seen_lo = t_pin + bm.LOCK_LO_CORE * CORE
    seen_hi = t_pin + bm.LOCK_HI_CORE * CORE
    v.fall(1, seen_lo, seen_hi)

    seg = v.seg
    last = 8 * 300 - 1024 - bm.MARGIN
    assert (mem.leave_lo, mem.leave_hi) == (last + 1, last + 1)
    assert v.last_sent(seg, t_pin) == (last, last)
    v.ensure_send(seg, last + 40)
    assert min(seg.send_lo[last + 1 - seg.base:]) >= seen_lo
    assert seg.send_hi[last + 1 - seg.base] >= seen_hi



def test_lagging_schedule_moves_on():
    bits = stream(9, 8000)
    eps = [episode(i, bits, 10 * i, seed=i + 1, errors=0.02) for i in range(4)]
    offsets = [1024 - 10 * i for i in range(3)]
    t = quiet_time(eps[0], 600)
    n1 = 8 * 600 - offsets[0] - 8
    moved_to = -(-(n1 - bm.WINDOW - bm.SPACING) // bm.SPACING)
    for k_next, fires in ((2, True), (-(-(n1 - 1408) // bm.SPACING), False)):
        v = tracked_variant(offsets, eps[:3])
        v.k_next = k_next
        s = v.src[3]
        late = episode(3, bits, 30, rise=t - 13 * BIT - 6 * CORE, seed=4, errors=0.02)
        s.state, s.lock, s.episode, s.tracked_at_stop, s.lead = bm.FILLING, True, late, True, 0
        v.date(3, t, t)
        assert -s.expected == n1
        assert v.moved_until == (moved_to if fires else 0)
        v.start_window(0, 0)
        assert (v.window["lanes"] == []) == fires
        assert v.window["moved_on"] == fires


def restarting(v, i, ep):
    """Source i is STOPPED and has one more episode in the phase, so its lead is kept."""
    v.episodes[i] = [v.src[i].episode or ep, ep]
    v.cursor[i] = 1
    s = v.src[i]
    s.state, s.lock, s.member = bm.STOPPED, False, None


def test_stopping_reference_lead_over_successor():
    # Source 1's words are shown 4 bits ahead of source 0's and source 2's 2 bits
    # ahead of source 1's, so that no part-word is left open in the leads.
    bits = stream(11, 8000)
    rises = [0, -4 * BIT, -6 * BIT, -8 * BIT]
    eps = [episode(i, bits, 0, seed=i + 1, errors=0.02, rise=rises[i]) for i in range(4)]
    offsets = [1024, 1014, 1004, 994]
    eps[2].blocks = [8000] * len(eps[2].blocks)
    v = tracked_variant(offsets, eps)
    restarting(v, 0, eps[0])
    v.src[0].state, v.src[0].lock = bm.TRACKED, True
    t = quiet_time(eps[0], 500)
    before = v.base_view()
    v.fall(0, t + CORE, t + CORE)
    v.follow_base(before, t + CORE, t + CORE)

    # the stopped reference keeps lead 0, the base moves to source 1 with its frozen lead
    assert v.src[0].lead == 0
    assert v.base_source() == 1
    assert v.src[1].lead == offsets[0] - offsets[1]

    # the next window chooses source 2 by quality, and every lead is taken over it
    v.start_window(t + 2 * CORE, t + 2 * CORE)
    assert v.ref == 2
    assert v.src[0].lead == offsets[2] - offsets[0]
    assert v.src[2].lead == 0


def test_lead_rebased_at_a_change_of_reference():
    # Source 2 stops 40 bits ahead of reference 0. Source 1, 200 bits ahead of
    # source 0, becomes the reference by quality, so source 2 leads it by -160.
    bits = stream(12, 8000)
    eps = [episode(0, bits, 0, seed=1, errors=0.02),
           episode(1, bits, 0, seed=2, errors=0.02, rise=-4 * BIT),
           episode(2, bits, 0, seed=3, errors=0.02)]
    eps[1].blocks = [8000] * len(eps[1].blocks)
    offsets = [1024, 824, 984]
    v = tracked_variant(offsets, eps)
    restarting(v, 2, eps[2])
    v.src[2].lead = 40
    t = quiet_time(eps[0], 500)
    v.start_window(t, t)
    assert v.ref == 1
    assert [s.lead for s in v.src[:3]] == [-200, 0, -160]


def test_lead_rebased_at_a_new_frame_dating():
    # Every source stopped: source 1 restarts first and starts a new frame.
    bits = stream(13, 8000)
    eps = [episode(i, bits, 0, seed=i + 1, errors=0.02) for i in range(3)]
    v = tracked_variant([1024, 824, 984], eps)
    for i in range(3):
        restarting(v, i, eps[i])
    v.src[1].lead, v.src[2].lead = 200, 40
    fresh = episode(1, bits, 0, seed=5, rise=10 ** 9)
    s = v.src[1]
    s.state, s.lock, s.episode = bm.FILLING, True, fresh
    t = fresh.view_time(8, CORE)[1]
    v.date(1, t, t)
    assert v.ref == 1 and s.state == bm.TRACKED
    assert [x.lead for x in v.src[:3]] == [-200, 0, -160]
    assert v.date_after == (t + bm.SETTLE_CORE * CORE, t + bm.SETTLE_CORE * CORE)


def handover_variant(first_bits):
    """Reference 0 left the output at index 2000; sources 1 to 3 have lock and are not tracked."""
    bits = stream(14, 9000)
    eps = [episode(i, bits, 0, seed=i + 1, errors=0.02) for i in range(4)]
    v = tracked_variant([1024, 1024, 1024, 1024], eps)
    v.k_next = 12
    v.src[0].member.leave_lo = v.src[0].member.leave_hi = 2000
    for i in range(1, 4):
        v.seg.members.remove(v.src[i].member)
        v.src[i].member, v.src[i].shown = None, []
    restarting(v, 0, eps[0])
    for i, (state, first) in enumerate(first_bits, start=1):
        v.src[i].state, v.src[i].expected = state, -first
    return v, eps


def test_handover_prefers_search_then_acquire():
    v, eps = handover_variant([(bm.ACQUIRE, 2100), (bm.SEARCH, 2100), (bm.SEARCH, 2100)])
    assert v.handover_due()
    t = quiet_time(eps[0], 1000)
    v.handover(t, t)
    assert v.ref == 2 and v.src[2].state == bm.TRACKED and not v.src[2].provisional
    assert v.src[2].offset == -2100
    assert [v.src[i].state for i in (1, 3)] == [bm.ACQUIRE, bm.SEARCH]
    assert not v.handover_due()

    v, eps = handover_variant([(bm.ACQUIRE, 2100), (bm.STOPPED, 0), (bm.ACQUIRE, 2100)])
    v.src[2].lock = False
    v.handover(t, t)
    assert v.ref == 1 and v.src[1].state == bm.TRACKED


def test_handover_join_index_skips_to_the_first_bit():
    v, eps = handover_variant([(bm.SEARCH, 2500), (bm.STOPPED, 0), (bm.STOPPED, 0)])
    t = quiet_time(eps[0], 1000)
    v.src[1].events = []
    v.handover(t, t)
    mem = v.src[1].member
    assert (mem.join, mem.join_hi) == (2500, 2500)
    assert v.k_next == 14
    assert v.src[1].events == [(v.seg, 2500, "join")]
    v.ensure_send(v.seg, 2600)
    assert set(range(2000, 2500)) <= v.seg.skipped
    assert 2500 not in v.seg.skipped
    values = bm.segment_values(v, v.seg, 2501)
    assert values[2500] == {(eps[1].softs[0], 1)}

    # with its first bit before n, it joins at n and nothing is skipped
    v, eps = handover_variant([(bm.SEARCH, 1500), (bm.STOPPED, 0), (bm.STOPPED, 0)])
    v.handover(t, t)
    assert v.src[1].member.join == 2000
    v.ensure_send(v.seg, 2200)
    assert not v.seg.skipped
    assert bm.segment_values(v, v.seg, 2001)[2000] == {(eps[1].softs[500], 1)}


def test_handover_drops_pending_changes():
    # Source 1 was lost by a window whose leave takes effect at 2500, with a
    # slip at 2300 still pending; the hand-over at n, before both, drops them.
    v, eps = handover_variant([(bm.SEARCH, 1500), (bm.STOPPED, 0), (bm.STOPPED, 0)])
    old = bm.Membership(1, eps[1], 0, 1024)
    old.leave_lo = old.leave_hi = 2500
    v.seg.members.append(old)
    v.src[1].events = [(v.seg, 2300, "slip")]
    t = quiet_time(eps[0], 415)
    n_lo, n_hi = v.output_next(t, t)
    assert 2000 < n_lo <= n_hi < 2300
    v.handover(t, t)
    assert (old.leave_lo, old.leave_hi) == (n_lo, n_hi)
    assert v.src[1].events == [(v.seg, n_lo, "join")]
    assert v.src[1].member.offset_at(n_lo) == -1500
    values = bm.segment_values(v, v.seg, n_hi + 1)
    assert values[n_lo] == {(eps[1].softs[n_lo - 1500], 1), (eps[1].softs[n_lo + 1024], 1)}
    assert values[n_hi] == {(eps[1].softs[n_hi - 1500], 1)}


def test_pending_join_applied_early():
    # Source 0 has left at 2000; source 1's join waits in the output path for 2900.
    for first, join in ((1800, 2000), (2400, 2900)):
        v, eps = handover_variant([(bm.TRACKED, 0), (bm.STOPPED, 0), (bm.STOPPED, 0)])
        v.src[1].offset = -first
        mem = bm.Membership(1, eps[1], 2900, -first)
        v.src[1].member = mem
        v.seg.members.append(mem)
        v.seg.joins.append((1, eps[1], 2900))
        v.src[1].events = [(v.seg, 2900, "join")]
        v.early_joins()
        assert mem.join == join
        assert v.src[1].events == [(v.seg, join, "join")]
        v.ensure_send(v.seg, 3000)
        assert v.seg.skipped == set(range(2000, join))
        assert bm.segment_values(v, v.seg, join + 1)[join] == {(eps[1].softs[join - first], 1)}


def test_dating_waits_for_a_handover():
    # Source 1 searches when reference 0 stops; source 2 restarts in between
    # and is dated against source 1 once it has been made the reference.
    v, eps = handover_variant([(bm.SEARCH, 1500), (bm.STOPPED, 0), (bm.STOPPED, 0)])
    fresh = episode(2, stream(14, 9000), 0, seed=9, rise=10 ** 9)
    s = v.src[2]
    s.state, s.lock, s.episode, s.tracked_at_stop, s.lead = bm.FILLING, True, fresh, True, 24
    v.episodes[2], v.cursor[2] = [eps[2], fresh], 2
    assert v.handover_due()
    t = fresh.view_time(8, CORE)[1] + 100 * CORE
    v.handover(t, t)
    assert v.date_after == (t + bm.SETTLE_CORE * CORE, t + bm.SETTLE_CORE * CORE)
    t_date = t + bm.SETTLE_CORE * CORE
    v.date(2, t_date, t_date)
    w_2 = fresh.view_range(t_date, t_date, CORE)[0]
    w_1 = eps[1].view_range(t_date, t_date, CORE)[0]
    assert s.state == bm.SEARCH
    assert s.expected == w_2 - (w_1 + 1500) - 24


def test_handover_in_a_run():
    # Sources 1 and 2 stop; source 1 restarts and searches. Reference 0 stops
    # while a window runs, so source 1 is made the reference as that window
    # ends. Source 2 restarts in between and is dated only after the hand-over.
    bits = stream(21, 6000)
    eps = [[episode(0, bits, 0, seed=1, errors=0.02, fall=3250 * BIT)],
           [episode(1, bits, 40, rise=40 * BIT, fall=3000 * BIT, seed=2, errors=0.02),
            episode(1, bits, 3100, rise=3100 * BIT, index=1, seed=3, errors=0.02)],
           [episode(2, bits, 80, rise=80 * BIT, fall=3050 * BIT, seed=4, errors=0.02),
            episode(2, bits, 3260, rise=3260 * BIT, index=1, seed=5, errors=0.02)],
           []]
    scenario = bm.Scenario(core_period=CORE, resets=[(0, 5200 * BIT)], episodes=eps, mode=1, hyst=bm.HYST,
                           threshold=bm.THRESHOLD, probes=[], clears=[])
    v = bm.Variant(scenario, []).run()
    steps = [x for x in v.log if x[0] in ("stop", "handover", "date", "join")]
    stop = steps.index(("stop", 0))
    handover = steps[stop + 1]
    assert handover[:2] == ("handover", 1)
    assert steps[stop + 2][:3] == ("date", 2, "SEARCH")

    # read at its expected offset from nj = max(n, -e) on, and source 2 joins after
    expected = next(x for x in steps if x[:3] == ("date", 1, "SEARCH"))[3]
    _, _, offset, join_lo, join_hi = handover
    assert offset == expected
    assert -expected <= join_lo <= join_hi
    assert any(x[0] == "join" and x[2] == 2 for x in steps[stop:]) or ("count-join", 2) in [x[:2] for x in v.log]
    assert v.ref == 1


def restart_scenario(lead_bits, moved=0, seed=23):
    """Source 0 is the reference from the start; source 1 leads it by lead_bits,
    is tracked, stops at 4,000 bits and restarts 200 bits later, its delay moved
    by `moved` bits."""
    bits = stream(seed, 12000)
    eps = [[episode(0, bits, 0, seed=1, errors=0.02)],
           [episode(1, bits, lead_bits, fall=4000 * BIT, seed=2, errors=0.02),
            episode(1, bits, 4200 + lead_bits + moved, rise=4200 * BIT, index=1, seed=3, errors=0.02)],
           [], []]
    return bm.Scenario(core_period=CORE, resets=[(0, 8000 * BIT)], episodes=eps, mode=1, hyst=bm.HYST,
                       threshold=bm.THRESHOLD, probes=[], clears=[])


def test_phases_alone_give_the_union_of_every_combination():
    # The restart of restart_scenario twice, with rst_n between: six to eight
    # choices, 144 combinations over both phases, 24 runs of one phase each.
    bits = stream(23, 12000)
    eps = [[], [], [], []]
    for phase, t0 in ((0, 0), (1, 9000 * BIT)):
        eps[0].append(episode(0, bits, 0, phase=phase, rise=t0, seed=1 + phase, errors=0.02))
        eps[1].append(episode(1, bits, -300, phase=phase, index=2 * phase, rise=t0, fall=t0 + 4000 * BIT,
                              seed=2, errors=0.02))
        eps[1].append(episode(1, bits, 3940, phase=phase, index=2 * phase + 1, rise=t0 + 4200 * BIT, seed=3,
                              errors=0.02))
    scenario = bm.Scenario(core_period=CORE, resets=[(0, 8000 * BIT), (9000 * BIT, 17000 * BIT)], episodes=eps,
                           mode=1, hyst=bm.HYST, threshold=bm.THRESHOLD, probes=[], clears=[])
    every, variants, complete = bm.expected(scenario, limit=256)
    assert complete and len(variants) == 144
    alone, variants, _ = bm.expected(scenario, by_phase=True)
    assert len(variants) == 24
    fields = ("label", "count_min", "count_max", "allowed", "joins")
    assert [[seg[f] for f in fields] for seg in alone] == [[seg[f] for f in fields] for seg in every]


def test_rejoin_count_joins_before_the_windows():
    # A restart of a source 100 bits ahead: the count's first try finds it at
    # its old offset and joins it provisional at the next output index, before
    # any window could.
    v = bm.Variant(restart_scenario(100), []).run()
    restart = [x for x in v.log if x[0] == "count-join"]
    assert restart, v.log
    _, source, attempt, offset, peak, join_lo, join_hi = restart[0]
    # output index n reads the reference's stream bit n + 1024
    assert (source, attempt, offset) == (1, 0, 1024 - 4300) and peak >= bm.SHORT_THRESHOLD
    # n1 = 3,276: the reference writes the count's last bit, n1 + 273, about
    # 373 bits after the restart, and the output trails it by M
    assert 3276 + 273 - bm.MARGIN <= join_lo <= join_hi <= 3276 + 273 - bm.MARGIN + 100
    windows = [x for x in v.log if x[0] == "join" and x[2] == 1]
    assert all(x[4] < join_lo for x in windows)


def test_rejoin_count_finds_a_moved_delay_at_its_second_try():
    # The delay moved 25 bits further ahead than the lead says: the centre try
    # misses and the -LAGS try finds it.
    v = bm.Variant(restart_scenario(100, moved=25), []).run()
    steps = [x for x in v.log if x[0].startswith("count") and x[1] == 1]
    assert steps[0][:4] == ("count-miss", 1, 0, "no peak"), steps
    assert steps[1][:4] == ("count-join", 1, 1, 1024 - 4325), steps


def test_full_search_is_centred_on_the_reference():
    # Source 1 leads by 3,200 bits, stops and restarts 3,045 bits behind: its
    # kept lead dates it 6,245 bits from its delay, beyond the spread around
    # its dated position. Its tries miss, and the full search, centred on
    # source 0, finds it.
    bits = stream(29, 110000)
    eps = [[episode(0, bits, 0, seed=1, errors=0.02)],
           [episode(1, bits, 3200, fall=45000 * BIT, seed=2, errors=0.02),
            episode(1, bits, 45200 - 3045, rise=45200 * BIT, index=1, seed=3, errors=0.02)],
           [], []]
    scenario = bm.Scenario(core_period=CORE, resets=[(0, 100000 * BIT)], episodes=eps, mode=1, hyst=bm.HYST,
                           threshold=bm.THRESHOLD, probes=[], clears=[])
    v = bm.Variant(scenario, []).run()
    dates = [x for x in v.log if x[0] == "date" and x[1] == 1]
    assert dates[-1][2] == "SEARCH" and abs(dates[-1][3] - (1024 - 45200 - 3200)) <= 16, dates
    assert any(x[0] == "centred" and x[2] == 1 for x in v.log), v.log
    joins = [x for x in v.log if x[0] == "join" and x[2] == 1]
    assert joins[-1][3] == 1024 - 45200 + 3045, joins


def test_count_try_beyond_reach_misses_without_a_read():
    # Source 1 leads source 0 by 1,000 bits and stops; source 2 locks 3,655
    # bits behind source 0 and is found; source 0 stops and source 2 becomes
    # the reference, so source 1's lead over it is 4,655. Source 1 restarts
    # 43 bits ahead of source 2: each of the count's tries lies beyond the
    # reach of source 2 and misses without a read. The full search, centred on
    # source 2, meets the true candidate before the source's bits are written
    # and finds it on its second pass.
    bits = stream(31, 160000)
    eps = [[episode(0, bits, 0, fall=72000 * BIT, seed=1, errors=0.02)],
           [episode(1, bits, 1000, fall=14000 * BIT, seed=2, errors=0.02),
            episode(1, bits, 72600 - 3655 + 43, rise=72600 * BIT, index=1, seed=3, errors=0.02)],
           [episode(2, bits, 14200 - 3655, rise=14200 * BIT, seed=4, errors=0.02)],
           []]
    scenario = bm.Scenario(core_period=CORE, resets=[(0, 150000 * BIT)], episodes=eps, mode=1, hyst=bm.HYST,
                           threshold=bm.THRESHOLD, probes=[], clears=[])
    v = bm.Variant(scenario, []).run()
    beyond = [x for x in v.log if x[0] == "count-beyond" and x[1] == 1]
    assert [x[2] for x in beyond] == [0, 1, 2], v.log
    assert not any(x[0] == "count-join" and x[1] == 1 for x in v.log)
    joins = [x for x in v.log if x[0] == "join" and x[2] == 1]
    assert joins and joins[-1][3] == 1024 - 72600 + 3655 - 43, joins


def test_window_started_before_a_count_join_changes_nothing():
    # A window that started with the source in a lane as SEARCH leaves it as
    # the count joined it.
    v = bm.Variant(restart_scenario(100), []).run()
    assert any(x[0] == "count-join" for x in v.log)
    for w in v.all_windows:
        for lane in w["lanes"]:
            if lane["source"] == 1 and lane["state"] == bm.SEARCH and lane.get("found") and not lane.get("discarded"):
                assert False, "a searching lane of source 1 took effect: %r" % (lane,)


def test_rejoin_count_off():
    # With CONTROL.COUNT cleared before the restart the count takes no
    # source, and the windows join it; set again, the next restart's count
    # runs.
    sc = restart_scenario(100)
    sc["count_writes"] = [(3000 * BIT, 3000 * BIT + 4 * CORE, 0)]
    v = bm.Variant(sc, []).run()
    assert not any(x[0].startswith("count-") and x[0] != "count-on" for x in v.log), v.log
    assert any(x[0] == "join" and x[2] == 1 and x[4] > 3276 for x in v.log)
    sc["count_writes"] = [(3000 * BIT, 3000 * BIT + 4 * CORE, 0), (4100 * BIT, 4100 * BIT + 4 * CORE, 2)]
    v = bm.Variant(sc, []).run()
    assert any(x[0] == "count-join" for x in v.log), v.log



def test_held_join_taken_when_the_output_reaches_the_first_bit():
    # Source 0, the reference, leads source 2 by 1,300 bits, and source 1
    # restarts 1,600 bits ahead of source 2. The count finds source 1 long
    # before the output, paced by source 2, reaches its first bit, and before
    # the window that the output then waits for has started. The join is held
    # until the output gets there, and no window's short count takes it first.
    bits = stream(29, 28000)
    eps = [[episode(0, bits, 1300, seed=1, errors=0.02)],
           [episode(1, bits, 1600, fall=19000 * BIT, seed=2, errors=0.02),
            episode(1, bits, 19200 + 1600, rise=19200 * BIT, index=1, seed=3, errors=0.02)],
           [episode(2, bits, 0, seed=4, errors=0.05)], []]
    sc = bm.Scenario(core_period=CORE, resets=[(0, 23000 * BIT)], episodes=eps, mode=1, hyst=bm.HYST,
                     threshold=bm.THRESHOLD, probes=[], clears=[])
    v = bm.Variant(sc, []).run()
    restart = v.log.index(("stop", 1))
    offers = [x for x in v.log[restart:] if x[0] == "count-offer"]
    joins = [x for x in v.log[restart:] if x[0] in ("count-join", "join") and x[1 if x[0] == "count-join" else 2] == 1]
    assert offers and joins, v.log[restart:]
    first = offers[0][4]
    assert joins[0][0] == "count-join" and joins[0][5] == first, joins


def test_select_skips_a_provisional_source_while_a_confirmed_one_is_combined():
    # (source, soft, quality, provisional)
    members = [(0, 0x9, 100, False), (2, 0x5, 140, True)]
    assert bm.combine_value(members, 0, {None}, 4) == [(0x9, 0, 0)]
    assert bm.combine_value(members, 0, {2}, 4) == [(0x9, 0, 0)]
    # with no confirmed source the provisional ones are chosen among
    alone = [(1, 0x3, 90, True), (2, 0x5, 140, True)]
    assert bm.combine_value(alone, 0, {None}, 4) == [(0x5, 2, 2)]
    # once confirmed, it takes over only by hysteresis
    confirmed = [(0, 0x9, 100, False), (2, 0x5, 103, False)]
    assert bm.combine_value(confirmed, 0, {0}, 4) == [(0x9, 0, 0)]
    assert bm.combine_value(confirmed, 0, {0}, 3) == [(0x5, 2, 2)]
    # combine mode keeps the provisional source's weight and still selects
    [(soft, src, sel)] = bm.combine_value(members, 1, {None}, 4)
    assert src == 4 and sel == 0


def test_confirming_window_confirms_at_its_effect_index():
    # Source 3 joined on a short count and is held; the first wholly written
    # window confirms it, and the output sees it confirmed from that window's
    # effect index, not from the window's result.
    bits = stream(5, 6000)
    eps = [episode(i, bits, 10 * i, seed=i + 1, errors=0.02) for i in range(4)]
    offsets = [1024 - 10 * i for i in range(4)]
    v = tracked_variant(offsets, eps)
    v.src[3].provisional = True
    v.seg.members.remove(v.src[3].member)
    v.src[3].member = bm.Membership(3, eps[3], 0, offsets[3], provisional=True)
    v.seg.members.append(v.src[3].member)
    run_window(v)
    effect = 2 * bm.SPACING + bm.EFFECT
    assert not v.src[3].provisional
    assert v.src[3].member.provisional(effect - 1) == (True,)
    assert v.src[3].member.provisional(effect) == (False,)
    values = bm.segment_values(v, v.seg, effect + 5)
    # sources 0 to 2 have no quality yet before bit 1024 + 1024 of source 0
    assert all(src != 3 for codes in values[:effect] for _, src in codes if src < 4)


def test_window_that_chooses_a_provisional_reference_confirms_it():
    bits = stream(5, 6000)
    eps = [episode(i, bits, 10 * i, seed=i + 1, errors=0.02) for i in range(2)]
    v = tracked_variant([1024, 1014], eps)
    v.src[0].lock = False
    v.src[1].provisional = True
    v.seg.members.remove(v.src[1].member)
    v.src[1].member = bm.Membership(1, eps[1], 0, 1014, provisional=True)
    v.seg.members.append(v.src[1].member)
    v.start_window(0, 0)
    effect = 2 * bm.SPACING + bm.EFFECT
    assert v.ref == 1 and not v.src[1].provisional
    assert (v.src[1].member.confirmed_lo, v.src[1].member.confirmed_hi) == (effect, effect)


def test_mode_write_applies_from_the_next_index_sent():
    bits = stream(3, 4000)
    eps = [[episode(0, bits, 0)], [episode(1, bits, 0, seed=2)], [], []]
    write = 2600 * BIT
    sc = bm.Scenario(core_period=CORE, resets=[(0, 3800 * BIT)], episodes=eps, mode=1, hyst=bm.HYST,
                     threshold=bm.THRESHOLD, probes=[], clears=[],
                     setting_writes=[(write, write + 4 * CORE, 0, None)])
    v = bm.Variant(sc, []).run()
    seg = v.segments[0]
    options = bm.setting_options(v, seg, 1800)
    before = [u for u in range(1800) if options[u] == {(1, bm.HYST)}]
    both = [u for u in range(1800) if len(options[u]) == 2]
    after = [u for u in range(1800) if options[u] == {(0, bm.HYST)}]
    assert before and after and 1 <= len(both) <= 8
    assert max(before) < min(both) <= max(both) < min(after)
    values = bm.segment_values(v, seg, 1800)
    assert all(src == 0 for codes in values[min(after):] for _, src in codes)
    assert any(src == 4 for _, src in values[max(before)])


def test_block_ended_just_before_a_lock_fall():
    # Block 1 ends on the source edge after its last bit. A lock falling
    # before that edge loses it, and one falling less than two source cycles
    # after the bit may lose it; the register then keeps block 0's quality.
    bits = stream(9, 2100)
    done = episode(0, bits, 0).block_done[1]
    t_lo = done + 40 * BIT
    for cycles, values in ((0.5, [31]), (1.02, [31, 161]), (1.9, [31, 161]), (2.1, [161])):
        ep = episode(0, bits, 0, fall=done + int(cycles * BIT))
        ep.blocks = [1024, 7168]
        v = tracked_variant([1024], [ep])
        v.phase = 0
        assert v.quality_register(0, t_lo, t_lo + CORE) == values, (cycles, values)


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("pass", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    sys.exit(1 if failed else 0)
