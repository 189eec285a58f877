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


def quiet_time(ep, words):
    """A time at which the core's view of ep is exactly `words` words."""
    return ep.times[8 * words - 1] + 4 * BIT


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
        s.state, s.lock, s.episode, s.tracked_at_stop, s.lead = bm.FILLING, True, eps[3], True, 0
        v.date(3, t, t)
        assert -s.expected == n1
        assert v.moved_until == (moved_to if fires else 0)
        v.start_window(0, 0)
        assert (v.window["lanes"] == []) == fires
        assert v.window["moved_on"] == fires


def test_stopping_reference_lead_over_successor():
    bits = stream(11, 8000)
    eps = [episode(i, bits, 0, seed=i + 1, errors=0.02) for i in range(4)]
    offsets = [1024, 1014, 1004, 994]
    eps[2].blocks = [8000] * len(eps[2].blocks)
    v = tracked_variant(offsets, eps)
    v.src[0].member = None
    t = quiet_time(eps[0], 500)
    v.fall(0, t + CORE, t + CORE)
    assert v.src[0].lead == offsets[2] - offsets[0]

    # with no other tracked source the lead is zero
    v = tracked_variant(offsets[:1], eps[:1])
    v.src[0].member = None
    v.fall(0, t + CORE, t + CORE)
    assert v.src[0].lead == 0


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
