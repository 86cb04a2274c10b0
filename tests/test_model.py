import sys
from pathlib import Path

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


def test_session_membership_and_tail_order():
    chip = m.Chip()
    chip.clear()
    for k, fields in enumerate(flat_windows()):
        word = m.window_word(*fields)
        chip.window[k] = [word & m.MAX32, word >> 32]
    for r in range(m.ISOTOPES):
        chip.matrix[32 * r + r // 4][(r % 4) // 2] = 0x4000 << (16 * (r % 2))
    # isotope 0 keeps 1.0 of its state and recharges at 1/256 of the pixel total
    chip.tail[0] = [0, 0xFFFF | (0x0100 << 16)]
    session = Session()
    session.pushes = [Push(200 + m.PUSH_PERIOD * n, level=1, cycles=300) for n in range(7)]
    session.ops = [Op(20, True, m.CTRL, 1), Op(200 + m.PUSH_PERIOD * 7, True, m.CTRL, 0)]
    ends = [200 + m.PUSH_PERIOD * n + 255 for n in range(7)]
    session.triggers = [(ends[0] + 2, 2), (ends[5] - 2, 2)]  # push 0 joins no pixel, push 5 the second
    outcome = m.simulate(chip, session, {})
    first, second = outcome.records
    assert (first.number, first.pushes, first.last) == (0, 4, False)
    assert (second.number, second.pushes, second.last) == (1, 2, True)
    assert first.totals[:2] == [256, 256]
    # pixel 0 recharges isotope 0 by 256 x 256 >> 8 = 256 (1.0), push 5 loses 1 and push 6 nothing
    assert second.totals[:2] == [127, 128]
    # decayed twice by 65535 / 65536 to 254, then recharged by 127
    assert chip.tail[0][0] == 381
    assert outcome.counters["pushes"] == 7 and outcome.counters["pixels_closed"] == 2
