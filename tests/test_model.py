import copy
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pxa_model as m  # noqa: E402
from pxa_model import Op, Push, Session  # noqa: E402


def flat_windows(gain=0x1000, threshold=0):
    return [(64 * k, 64 * k + 63, gain, threshold) for k in range(m.WINDOWS)]


def identity():
    return [{r: 0x4000} for r in range(m.ISOTOPES)]


def test_peak_rule_and_neighbours():
    # flat samples: only sample 0 is a peak, because the sample before it counts as 0
    windows = flat_windows()
    windows[0] = (0, 63, 0x1000, 2)
    conversion = m.convert(Push(0, level=5, cycles=300), {}, windows, baseline=2, threshold=0)
    assert conversion.count[:3] == [1, 0, 0]
    assert conversion.intensity[0] == 64 * 3
    assert conversion.vector[0] == 1            # count below its threshold of 2
    assert conversion.vector[1] == 64 * 3       # 192 at gain 1.0
    assert conversion.end == 255 and not conversion.cut

    # a plateau counts once, at its first sample
    peaks = {0: [(100, 4, 0), (101, 4, 0)]}
    conversion = m.convert(Push(0, cycles=300), peaks, flat_windows(threshold=100), 0, 1)
    assert conversion.count[1] == 1

    # a gap of one cycle makes both sides of it see 0
    push = Push(0, level=3, cycles=300, gap_start=2, gap_length=1)
    conversion = m.convert(push, {}, flat_windows(threshold=100), 0, 1)
    assert conversion.count[:3] == [1, 1, 0]     # samples 0 and 64, the first after the gap
    assert conversion.end == 256


def test_window_value_and_gain():
    # 64 samples of 255 at gain 15.99 give 16,320 x 65,535 >> 12 = 261,116
    conversion = m.convert(Push(0, level=255, cycles=300), {}, flat_windows(gain=0xFFFF), 0, 0)
    assert conversion.vector[1] == 261116


def test_cut_and_timeout():
    windows = flat_windows()
    push = Push(0, level=1, cycles=100)
    conversion = m.convert(push, {}, windows, 0, 0, next_marker=150)
    assert conversion.cut and conversion.end == 150
    assert conversion.vector[49] == 64 and conversion.vector[50] == 0   # 100 cycles hold 3,200 samples
    conversion = m.convert(push, {}, windows, 0, 0)
    assert conversion.cut and conversion.end == m.PUSH_TIMEOUT

    # a marker inside window 50 closes it with the 32 samples that it holds
    conversion = m.convert(Push(0, level=1, cycles=101), {}, windows, 0, 0, next_marker=101)
    assert conversion.cut and conversion.end == 101
    assert conversion.vector[49:52] == [64, 32, 0]


def test_compensation_rounding_and_clamp():
    assert m.compensate([100], [{0: 0x4000}]) == [100]
    assert m.compensate([3], [{0: 0x2000}]) == [2]           # 1.5 rounds up
    assert m.compensate([1], [{0: 0x2000}]) == [1]           # 0.5 rounds up
    assert m.compensate([3], [{0: -0x2000}]) == [0]          # -1.5 clamps at 0
    assert m.compensate([m.MAX24], [{0: 0x7FFF}]) == [m.MAX24]
    assert m.compensate([10, 4], [{0: 0x4000, 1: -0x1000}]) == [9]


def test_tail_steps():
    state = 0x1000                                  # 16.0
    assert m.subtract(100, state) == 84
    assert m.subtract(10, state) == 0
    assert m.decay(state, 0x8000) == 0x800
    assert m.recharge(0x800, 1000, 0x0100) == 0x800 + 1000
    assert m.recharge(0xFFFFFF00, 1 << 20, 0xFFFF) == m.MAX32


def test_record_beats():
    record = m.Record(7, 70000, True, True, list(range(128)))
    beats = record.beats()
    assert len(beats) == m.BEATS
    assert beats[0] == 7 | (0xFFFF << 32) | (1 << 48) | (1 << 49)
    assert beats[1] == 0 | (1 << 32)
    assert beats[64] == 126 | (127 << 32)


def test_registers():
    chip = m.Chip()
    assert chip.access(False, 0x0030) == (False, 0)
    assert chip.access(True, m.BASELINE + 3, 0x1FF) == (True, 0)
    assert chip.access(False, m.BASELINE) == (True, 0xFF)
    assert chip.access(False, m.CONFIG) == (True, 0x10)
    assert chip.access(True, m.CTRL, 3)[0] is False
    assert chip.access(True, m.CTRL, 2, clearing=True)[0] is False
    assert chip.access(True, m.CTRL, 2)[0] is True
    assert chip.access(True, m.CTRL, 1)[0] is True
    assert chip.access(True, m.CTRL, 2, idle=False)[0] is False
    assert chip.access(False, m.tail_address(3), idle=False)[0] is False
    assert chip.access(True, m.pixel_address(0, 1), 5)[0] is False


def test_run_set_again_only_when_idle():
    chip = m.Chip()
    assert chip.access(True, m.CTRL, 1)[0] is True
    assert chip.access(True, m.CTRL, 1, idle=False)[0] is True
    assert chip.access(True, m.CTRL, 0, idle=False)[0] is True
    assert chip.access(True, m.CTRL, 1, idle=False)[0] is False
    assert chip.run is False
    assert chip.access(True, m.CTRL, 1)[0] is True and chip.run


def test_marker_while_run_is_clear_cuts_the_push():
    chip = tail_chip()
    session = Session()
    session.pushes = [Push(200, level=1, cycles=400), Push(700, level=1, cycles=300)]
    session.ops = [Op(20, True, m.CTRL, 1), Op(400, True, m.CTRL, 0)]
    session.triggers = [(100, 2)]
    # windows end at sample 8,191, cycle 256, so the first push ends there
    (end, _), = m.simulate(copy.deepcopy(chip), session, {}).conversions
    assert end == 200 + 255
    # windows past the second marker: the first push is cut by it
    for k in range(m.WINDOWS):
        word = m.window_word(64 * k, 64 * k + 63 + 20000, 0x1000, 0)
        chip.window[k] = [word & m.MAX32, word >> 32]
    outcome = m.simulate(chip, session, {})
    (end, conversion), = outcome.conversions
    assert end == 700 and conversion.cut
    assert outcome.records[-1].cut and outcome.records[-1].last


def tail_chip(revision=m.BASE):
    chip = m.Chip(revision)
    chip.clear()
    for k, fields in enumerate(flat_windows()):
        word = m.window_word(*fields)
        chip.window[k] = [word & m.MAX32, word >> 32]
    for r in range(m.ISOTOPES):
        chip.matrix[32 * r + r // 4][(r % 4) // 2] = 0x4000 << (16 * (r % 2))
    # isotope 0 keeps 1.0 of its state and recharges at 1/256 of the pixel total
    chip.tail[0] = [0, 0xFFFF | (0x0100 << 16)]
    return chip


def tail_session():
    """Seven pushes of 64 in every isotope. Push 0 joins no pixel, pushes 1 to 4
    pixel 0, whose close push 5 serves, and pushes 5 and 6 pixel 1."""
    session = Session()
    session.pushes = [Push(200 + m.PUSH_PERIOD * n, level=1, cycles=300) for n in range(7)]
    session.ops = [Op(20, True, m.CTRL, 1), Op(200 + m.PUSH_PERIOD * 7, True, m.CTRL, 0)]
    ends = [200 + m.PUSH_PERIOD * n + 255 for n in range(7)]
    session.triggers = [(ends[0] + 2, 2), (ends[5] - 2, 2)]
    return session


def test_session_membership_and_tail_order():
    chip = tail_chip()
    outcome = m.simulate(chip, tail_session(), {})
    first, second = outcome.records
    assert (first.number, first.pushes, first.last) == (0, 4, False)
    assert (second.number, second.pushes, second.last) == (1, 2, True)
    assert first.totals[:2] == [256, 256]
    # pixel 0 recharges isotope 0 by 256 x 256 >> 8 = 256 (1.0), push 5 loses 1 and push 6 nothing
    assert second.totals[:2] == [127, 128]
    # decayed twice by 65535 / 65536 to 254, then recharged by 127
    assert chip.tail[0][0] == 381
    assert outcome.counters["pushes"] == 7 and outcome.counters["pixels_closed"] == 2


# SLOW TAIL COMPONENT

def test_slow_subtract():
    assert m.subtract(100, 0x1000, 0x0A00) == 74        # 100 - 16 - 10
    assert m.subtract(20, 0x1000, 0x0A00) == 0          # -6 clamps at 0
    # each state loses its fraction on its own: 1.99 + 1.99 subtracts 2, not 3
    assert m.subtract(10, 0x01FF, 0x01FF) == 8
    assert m.subtract(10, 0x0080, 0x0080) == 10
    assert m.subtract(m.MAX24, 0, 0) == m.MAX24
    assert m.subtract(0, m.MAX32, m.MAX32) == 0
    # one clamp after both equals a clamp after each
    for value in (0, 5, 16, 17, 26, 27, 1000, m.MAX24):
        for state in (0, 0x00FF, 0x1000, 0x10FF, m.MAX32):
            for slow in (0, 0x0100, 0x0A00, m.MAX32):
                assert m.subtract(value, state, slow) == m.subtract(m.subtract(value, state), 0, slow)


def test_slow_recharge_and_decay():
    assert m.decay(0x0A00, 0x8000) == 0x0500
    assert m.decay(m.MAX32, 0xFFFF) == 0xFFFEFFFF       # 48-bit product, truncated
    assert m.decay(0x01FF, 0xFFFF) == 0x01FE
    assert m.decay(0x1234, 0) == 0
    assert m.recharge(0x50, 248, 0x0200) == 0x50 + 496
    assert m.recharge(0xFFFFFF00, 0x100, 0xFFFF) == m.MAX32   # 0x1_0000_FEFF saturates
    assert m.recharge(0xFFFFFF00, 1, 0x00FF) == 0xFFFFFF00    # 255 >> 8 adds nothing
    assert m.recharge(0, m.MAX32, 0xFFFF) == m.MAX32


def slow_words(chip):
    # isotope 0: 10.0 halved every push, recharged at 2/256 of the pixel total
    chip.tail[128] = [0x0A00, 0x8000 | (0x0200 << 16)]
    # isotope 1: 1.996, just below 2.0, decaying slowly and never recharged
    chip.tail[129] = [0x01FF, 0xFFFF]


def test_slow_session():
    chip = tail_chip(m.FINAL)
    slow_words(chip)
    outcome = m.simulate(chip, tail_session(), {})
    first, second = outcome.records
    # isotope 0: pushes 1 to 4 lose 5, 2, 1 and 0 to the slow state (push 0 lost 10)
    # isotope 1: every push loses 1
    assert first.totals[:3] == [59 + 62 + 63 + 64, 4 * 63, 256]
    # the close of pixel 0 recharges T to 248 (0.97) and Ts to 80 + 496 = 576 (2.25)
    # before push 5, which loses 2 and push 6 1
    assert second.totals[:3] == [62 + 63, 2 * 63, 128]
    # T: 248 decays to 247 and 246, then gains 125. Ts: 576 halves twice to 144, then gains 250
    assert chip.tail[0][0] == 371
    assert chip.tail[128][0] == 394
    # Ts of isotope 1 loses 1 at each of the seven decays
    assert chip.tail[129][0] == 0x01FF - 7
    # the engine writes only the states
    assert chip.tail[128][1] == 0x8000 | (0x0200 << 16) and chip.tail[129][1] == 0xFFFF


def test_slow_words_ignored_in_base_revision():
    chip = tail_chip(m.BASE)
    slow_words(chip)
    outcome = m.simulate(chip, tail_session(), {})
    assert [r.totals[:2] for r in outcome.records] == [[256, 256], [127, 128]]
    assert chip.tail[0][0] == 381
    assert chip.tail[128] == [0x0A00, 0x8000 | (0x0200 << 16)]
    assert chip.tail[129] == [0x01FF, 0xFFFF]


def test_final_revision_without_slow_words_gives_base_results():
    results = []
    for revision in (m.BASE, m.FINAL):
        chip = tail_chip(revision)
        outcome = m.simulate(chip, tail_session(), {})
        results.append(([r.beats() for r in outcome.records], [word[:] for word in chip.tail]))
    assert results[0] == results[1]


def test_slow_words_from_the_host():
    for revision, config in ((m.BASE, 0x0010), (m.FINAL, 0x0110)):
        chip = m.Chip(revision)
        assert chip.access(False, m.CONFIG) == (True, config)
        assert chip.access(True, m.tail_address(128), 0x12345678) == (True, 0)
        assert chip.access(True, m.tail_address(255, True), 0x9ABCDEF0) == (True, 0)
        assert chip.access(False, m.tail_address(128)) == (True, 0x12345678)
        assert chip.access(False, m.tail_address(255, True)) == (True, 0x9ABCDEF0)
        assert chip.access(True, m.tail_address(200), 1, idle=False) == (False, 0)
        assert chip.access(False, m.tail_address(200), idle=False) == (False, 0)
        assert chip.access(True, m.CTRL, 2)[0] is True
        assert chip.access(False, m.tail_address(128)) == (True, 0)
        assert chip.access(False, m.tail_address(255, True)) == (True, 0)

        # a core reset in a run leaves unknown the states of the words the engine uses
        chip.tail[200] = [5, 6]
        chip.forget_tail_states()
        assert chip.tail[3] == [None, 0]
        assert chip.tail[200] == ([5, 6] if revision == m.BASE else [None, 6])


def release_session(triggers, second=8500):
    # Push 1 follows push 0 after a break and push 3 meets push 1's half.
    session = Session()
    session.pushes = [Push(start, level=1, cycles=300) for start in (7200, second, 8800, 10200)]
    session.ops = [Op(20, True, m.CTRL, 1), Op(12000, True, m.CTRL, 0)]
    session.triggers = triggers
    return session


@pytest.mark.parametrize("triggers", [[], [(400, 2)], [(400, 2), (7300, 2)]])
def test_final_revision_without_a_pending_close_releases_as_the_base(triggers):
    # No trigger, one that closes nothing before run is cleared, or a close
    # that push 0 serves: no stand-alone pass can hold push 1
    for revision in (m.BASE, m.FINAL):
        outcome = m.simulate(tail_chip(revision), release_session(triggers), {})
        assert outcome.counters["pushes"] == 4 and outcome.counters["overruns"] == 0


def test_final_revision_releases_later_after_a_pending_close():
    # The trigger at 7,470 closes pixel 0 after push 0 ends at 7,455, and
    # push 1 comes after the tail has finished push 0 (at least 1,000 cycles
    # after its end), so a stand-alone pass may hold push 1. Its half is free
    # at push 3's marker only in the base revision.
    triggers = [(400, 2), (7470, 2)]
    outcome = m.simulate(tail_chip(m.BASE), release_session(triggers), {})
    assert outcome.counters["pushes"] == 4 and outcome.counters["overruns"] == 0
    with pytest.raises(AssertionError, match="marker at 10200 may or may not be refused"):
        m.simulate(tail_chip(m.FINAL), release_session(triggers), {})


def test_push_before_the_tail_finishes_serves_the_close():
    # Push 1 at 7,500 begins before the tail can have finished push 0, so it
    # serves the close and no pass holds it
    for revision in (m.BASE, m.FINAL, m.ECO1):
        outcome = m.simulate(tail_chip(revision), release_session([(400, 2), (7470, 2)], 7500), {})
        assert outcome.counters["pushes"] == 4 and outcome.counters["overruns"] == 0


def test_longer_close_pass_leaves_a_refusal_open():
    # Push A ends at 7,155 and the trigger at 7,160 closes its pixel, which
    # gets a stand-alone pass. B at 8,300 is cut by C at 8,458. The base has
    # read B before D's marker at 9,761 and accepts D. The final's longer
    # pass may still hold B's half then, so D may be refused.
    session = Session()
    session.pushes = [Push(6900, level=1, cycles=300), Push(8300, level=1, cycles=158),
                      Push(8458, level=1, cycles=300), Push(9761, level=1, cycles=300)]
    session.ops = [Op(20, True, m.CTRL, 1), Op(12000, True, m.CTRL, 0)]
    session.triggers = [(300, 2), (7160, 2)]
    outcome = m.simulate(tail_chip(m.BASE), session, {})
    assert outcome.counters["pushes"] == 4 and outcome.counters["overruns"] == 0
    with pytest.raises(AssertionError, match="marker at 9761 may or may not be refused"):
        m.simulate(tail_chip(m.FINAL), session, {})


# ECO1 REVISION

def test_eco1_slow_bit():
    chip = m.Chip(m.ECO1)
    assert chip.access(False, m.CONFIG) == (True, 0x0210)
    assert chip.access(False, m.CTRL) == (True, 0)
    assert chip.access(True, m.CTRL, m.SLOW) == (True, 0)
    assert chip.access(False, m.CTRL) == (True, m.SLOW)

    # refused writes leave it: run and clear together, any write while clearing
    assert chip.access(True, m.CTRL, 3)[0] is False
    assert chip.access(True, m.CTRL, 0, clearing=True)[0] is False
    assert chip.access(False, m.CTRL, clearing=True) == (True, m.SLOW | 2)
    assert chip.slow

    # a clear while idle takes the bit with it
    assert chip.access(True, m.CTRL, 2) == (True, 0)
    assert not chip.slow
    assert chip.access(True, m.CTRL, m.SLOW | 2) == (True, 0)
    assert chip.slow

    # set together with run, then kept by every write until the engine is idle
    assert chip.access(True, m.CTRL, 1) == (True, 0)
    assert chip.access(False, m.CTRL) == (True, 1)
    assert chip.access(True, m.CTRL, m.SLOW | 1, idle=False) == (True, 0)
    assert chip.access(True, m.CTRL, m.SLOW | 2, idle=False)[0] is False
    assert chip.access(True, m.CTRL, m.SLOW, idle=False) == (True, 0)
    assert chip.access(False, m.CTRL, idle=False) == (True, 0)
    assert chip.access(True, m.CTRL, m.SLOW, idle=False) == (True, 0)
    assert not chip.slow
    assert chip.access(True, m.CTRL, m.SLOW | 1) == (True, 0)
    assert chip.access(False, m.CTRL) == (True, m.SLOW | 1)

    # the core reset clears it
    chip.core_reset()
    assert chip.access(False, m.CTRL) == (True, 0)


def test_other_revisions_have_no_slow_bit():
    for revision in (m.BASE, m.FINAL):
        chip = m.Chip(revision)
        assert chip.access(True, m.CTRL, m.SLOW) == (True, 0)
        assert chip.access(False, m.CTRL) == (True, 0)


def slow_session(ctrl):
    session = tail_session()
    session.ops = [Op(op.cycle, True, m.CTRL, op.data | ctrl) for op in session.ops]
    return session


def run_revisions(ctrl):
    results = {}
    for revision in (m.BASE, m.FINAL, m.ECO1):
        chip = tail_chip(revision)
        slow_words(chip)
        outcome = m.simulate(chip, slow_session(ctrl), {})
        results[revision] = ([r.beats() for r in outcome.records], [word[:] for word in chip.tail], chip)
    return results


def test_eco1_slow_clear_gives_base_results():
    results = run_revisions(0)
    assert results[m.ECO1][:2] == results[m.BASE][:2]
    assert results[m.ECO1][0] != results[m.FINAL][0]
    assert results[m.ECO1][1][128] == [0x0A00, 0x8000 | (0x0200 << 16)]
    assert not results[m.ECO1][2].slow


def test_eco1_slow_set_gives_final_results():
    # the write that sets run also sets slow, and the one that clears run keeps it
    results = run_revisions(m.SLOW)
    assert results[m.ECO1][:2] == results[m.FINAL][:2]
    assert results[m.ECO1][2].slow


def test_eco1_slow_written_in_a_run_is_kept():
    chip = tail_chip(m.ECO1)
    slow_words(chip)
    session = tail_session()
    session.ops.append(Op(3000, True, m.CTRL, m.SLOW | 1))
    session.ops.append(Op(3100, False, m.CTRL))
    outcome = m.simulate(chip, session, {})
    assert outcome.counters["pushes"] == 7
    assert session.ops[-1].data == 1
    assert chip.tail[128] == [0x0A00, 0x8000 | (0x0200 << 16)]
    with pytest.raises(AssertionError, match="one run per session"):
        session.ops.append(Op(13000, True, m.CTRL, 1))
        m.simulate(tail_chip(m.ECO1), session, {})


def test_eco1_core_reset_forgets_only_the_words_in_use():
    for ctrl, forgotten in ((0, False), (m.SLOW, True)):
        chip = tail_chip(m.ECO1)
        slow_words(chip)
        session = tail_session()
        session.ops = [Op(20, True, m.CTRL, 1 | ctrl)]
        session.core_reset = 5000
        m.simulate(chip, session, {})
        assert chip.tail[0][0] is None and not chip.slow
        assert (chip.tail[128][0] is None) == forgotten


def test_eco1_timing_stays_final_with_slow_clear():
    triggers = [(400, 2), (7470, 2)]
    with pytest.raises(AssertionError, match="marker at 10200 may or may not be refused"):
        m.simulate(tail_chip(m.ECO1), release_session(triggers), {})


# 8-LANE DERIVATIVE

@pytest.fixture
def eight_lanes():
    m.set_lanes(8)
    yield
    m.set_lanes(16)


def test_derivative_constants(eight_lanes):
    assert (m.LANES, m.PUSH_PERIOD, m.PUSH_SAMPLES) == (8, 2080, 66560)
    assert (m.HOLD_OFF, m.COMPENSATION, m.CLOSE_TO_QUEUE) == (8320, 2048, 6240)
    assert m.Push(0).cycles == 2080
    assert m.Chip(m.ECO1).access(False, m.CONFIG) == (True, 0x0208)
    # the reads end about 2,062 cycles after a push's end, inside the push period
    assert m.RELEASE_MIN < 2062 < m.RELEASE_MAX < m.PUSH_PERIOD - 2
    assert m.RELEASE_MAX_FINAL >= 2062 + 512


def test_sixteen_lanes_restored(eight_lanes):
    m.set_lanes(16)
    assert (m.LANES, m.PUSH_PERIOD, m.HOLD_OFF, m.COMPENSATION) == (16, 1690, 6760, 1024)
    assert (m.RELEASE_MIN, m.RELEASE_MAX, m.RELEASE_MAX_FINAL) == (1000, 1300, 1556)
    assert m.Push(0).cycles == 1690
    assert m.Chip(m.ECO1).access(False, m.CONFIG) == (True, 0x0210)


def hold_off_session():
    session = Session()
    session.pushes = [Push(200 + 2080 * n, level=1, cycles=300) for n in range(14)]
    session.ops = [Op(20, True, m.CTRL, 1), Op(200 + 2080 * 14, True, m.CTRL, 0)]
    session.triggers = [(1000, 2), (1000 + 8320, 2), (1000 + 2 * 8320 - 1, 2), (1000 + 8320 + 10000, 2)]
    return session


def test_derivative_hold_off(eight_lanes):
    # accepted at exactly 8,320 cycles and ignored at 8,319, so that push 9,
    # which ends at 19,175, joins pixel 1
    outcome = m.simulate(tail_chip(m.ECO1), hold_off_session(), {})
    assert outcome.counters["triggers_ignored"] == 1
    assert [r.pushes for r in outcome.records] == [4, 5, 4]


def test_hold_off_at_sixteen_lanes():
    # 6,760 cycles: the third trigger is accepted, the fourth ignored
    outcome = m.simulate(tail_chip(m.ECO1), hold_off_session(), {})
    assert outcome.counters["triggers_ignored"] == 1
    assert [r.pushes for r in outcome.records] == [4, 4, 5]


def full_period_chip():
    # window 127 ends at the last sample of the push period
    chip = tail_chip(m.ECO1)
    for k in range(m.WINDOWS):
        start = 520 * k if k < m.WINDOWS - 1 else m.PUSH_SAMPLES - 64
        word = m.window_word(start, start + 63, 0x1000, 0)
        chip.window[k] = [word & m.MAX32, word >> 32]
    return chip


def full_period_session():
    session = Session()
    session.pushes = [Push(200 + m.PUSH_PERIOD * n, level=1) for n in range(12)]
    session.ops = [Op(20, True, m.CTRL, 1), Op(200 + m.PUSH_PERIOD * 12 + 100, True, m.CTRL, 0)]
    session.triggers = [(200 + m.PUSH_PERIOD * n - 1, 2) for n in (2, 6, 10)]
    return session


def test_derivative_pushes_fill_the_push_period(eight_lanes):
    outcome = m.simulate(full_period_chip(), full_period_session(), {})
    assert all(end == 200 + 2080 * n + 2079 for n, (end, _) in enumerate(outcome.conversions))
    assert outcome.counters["pushes"] == 12 and outcome.counters["overruns"] == 0
    assert [r.pushes for r in outcome.records] == [4, 4, 2]


def test_derivative_release_bound_must_stay_under_the_push_period(eight_lanes, monkeypatch):
    # a bound past the push period drifts by the difference at every push
    # until a marker may or may not be refused
    monkeypatch.setattr(m, "RELEASE_MAX", 2090)
    with pytest.raises(AssertionError, match="may or may not be refused"):
        m.simulate(full_period_chip(), full_period_session(), {})
