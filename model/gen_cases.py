import argparse
import copy
import random
from pathlib import Path

import pxa_model as m
from pxa_model import Op, Push, Session

# COMMAND WORDS
# Bits 63:56 of each 64-bit word hold the command. The testbench reads the
# same layout.
CLEAR = 0x01
WAIT_CLEAR = 0x02
WRITE = 0x03
READ = 0x04
WAIT_IDLE = 0x05
SESSION = 0x06
EXPECT = 0x07
EXPECT_EITHER = 0x08
DRAIN = 0x09
READY = 0x0A
FIGURE = 0x0B
RESET_SWEEP = 0x0C
RESET = 0x0D
NOTE = 0x0E
WAIT = 0x0F
PIXEL_CHECK = 0x10
QUIET = 0x11
SERVICE_CHECK = 0x12
PUSH_CYCLES_CHECK = 0x13
PEAKSET = 0x20
END = 0xFF

ITEM_PUSH = 0x30
ITEM_TRIGGER = 0x31
ITEM_OP = 0x32
ITEM_READY = 0x33
ITEM_CORE_RESET = 0x34
ITEM_APB_RESET = 0x35
ITEM_END = 0x3F

READY_ALWAYS = 0
READY_RANDOM = 1
READY_HOLD = 2
READY_BURSTS = 3

RESET_CORE = 1
RESET_APB = 2
RESET_BOTH = 3

# A session starts its timeline this many cycles after the bench reads it.
RUN_SET = 20
FIRST_MARKER = 200


def command(code, value=0):
    return (code << 56) | value


class Program:
    def __init__(self, name, revision=m.BASE):
        self.name = name
        self.revision = revision
        self.words = []
        self.chip = m.Chip(revision)
        self.peaksets = {}
        # The slow words draw from a generator of their own, so that the final
        # revision's sessions are the base revision's.
        self.slow_rng = random.Random(name + " slow")
        # The eco1 revision runs the final revision's sessions with slow set,
        # and every CTRL write of the program carries it. Its own parts clear it.
        self.slow_mode = revision == m.ECO1

    def slow_bit(self):
        return m.SLOW if self.revision == m.ECO1 and self.slow_mode else 0

    def slow_words_used(self):
        return self.revision == m.FINAL or (self.revision == m.ECO1 and self.slow_mode)

    def begin(self):
        """The eco1 revision's slow bit reads 0 after the bench's first reset and
        is set while the engine is idle, before anything else."""
        if self.revision == m.ECO1:
            self.wait_idle()
            self.read(m.CTRL, 0)
            self.write(m.CTRL, m.SLOW)
            self.read(m.CTRL, m.SLOW)

    def emit(self, *words):
        for word in words:
            assert 0 <= word < (1 << 64)
            self.words.append(word)

    def note(self, number):
        self.emit(command(NOTE, number))

    # APB
    def clear(self, wait=True):
        """Bit 2 of the command is the slow bit of the bench's write."""
        ok, _ = self.chip.access(True, m.CTRL, 2 | self.slow_bit())
        assert ok
        self.emit(command(CLEAR, (0 if wait else 1) | self.slow_bit()))

    def wait_clear(self):
        self.emit(command(WAIT_CLEAR))

    def write(self, addr, data, error=None, idle=True, clearing=False):
        ok, _ = self.chip.access(True, addr, data, idle=idle, clearing=clearing)
        if error is not None:
            assert ok == (not error), "write 0x%04x" % addr
        self.emit(command(WRITE, ((0 if ok else 1) << 52) | (addr << 32) | (data & m.MAX32)))

    def read(self, addr, expect=None, mask=m.MAX32, error=None, idle=True, clearing=False):
        ok, data = self.chip.access(False, addr, idle=idle, clearing=clearing)
        if error is not None:
            assert ok == (not error), "read 0x%04x" % addr
        if expect is None:
            expect = data if ok else 0
        else:
            assert (expect & mask) == ((data if ok else 0) & mask), "read 0x%04x" % addr
        masked = mask != m.MAX32
        self.emit(command(READ, ((0 if ok else 1) << 52) | (int(masked) << 48) | (addr << 32)
                          | (expect & mask)))
        if masked:
            self.emit(mask)

    def wait_idle(self):
        self.emit(command(WAIT_IDLE))

    def write_word(self, memory, base, index, value):
        for half in (0, 1):
            data = (value >> (32 * half)) & m.MAX32
            if memory[index][half] != data:
                self.write(base + 8 * index + 4 * half, data)

    def configure(self, windows=None, matrix=None, tails=None, baseline=None, threshold=None,
                  slow_tails=None):
        """slow_tails go to tail words 128 to 255 in both revisions, where the base
        revision keeps them as spare words. The final and eco1 revisions draw
        their own when tails are given without them."""
        if windows is not None:
            for k, fields in enumerate(windows):
                self.write_word(self.chip.window, m.WINDOW_BASE, k, m.window_word(*fields))
        if matrix is not None:
            for r in range(m.ISOTOPES):
                for w in range(32):
                    value = 0
                    for i in range(4):
                        value |= m.coefficient_bits(matrix[r].get(4 * w + i, 0)) << (16 * i)
                    self.write_word(self.chip.matrix, m.MATRIX_BASE + 256 * r, w, value)
        if tails is not None:
            for k, fields in enumerate(tails):
                self.write_word(self.chip.tail, m.TAIL_BASE, k, m.tail_word(*fields))
            if self.revision != m.BASE and slow_tails is None:
                slow_tails = self.slow_tails(tails)
        if slow_tails is not None:
            for k, fields in enumerate(slow_tails):
                self.write_word(self.chip.tail, m.TAIL_BASE, m.ISOTOPES + k, m.tail_word(*fields))
        if baseline is not None:
            self.write(m.BASELINE, baseline)
        if threshold is not None:
            self.write(m.PEAK_THRESHOLD, threshold)

    def counters(self):
        for addr in m.COUNTERS:
            self.read(addr)

    def slow_tails(self, tails):
        """Slow words for the final revision. An isotope without a fast recharge
        gets no slow recharge, so that a membership choice still leaves the tail
        alone. One with the largest gets the largest from a state below 1.0, so
        that a large pixel total can saturate it."""
        rng = self.slow_rng
        slow = []
        for _, _, recharge in tails:
            if recharge == 0:
                slow.append((rng.randint(0, 1 << 18), rng.randint(0xF000, 0xFFFF), 0))
            elif recharge == 0xFFFF:
                slow.append((rng.randint(0, 0xFF), rng.choice([0, 0xFFFF]), 0xFFFF))
            else:
                slow.append((rng.randint(0, 1 << 18), rng.randint(0xF000, 0xFFFF), rng.randint(0x0020, 0x0400)))
        return slow

    def tail_states(self, isotopes=range(m.ISOTOPES), high=False, spare=False):
        words = list(isotopes)
        if self.revision != m.BASE or spare:
            words += [m.ISOTOPES + k for k in isotopes]
        for k in words:
            self.read(m.tail_address(k))
            if high:
                self.read(m.tail_address(k, True))

    # STREAM AND BENCH CONTROL
    def ready(self, mode, parameter=0):
        self.emit(command(READY, (mode << 48) | (parameter << 32)))

    def drain(self, timeout=200000):
        self.emit(command(DRAIN, timeout))

    def quiet(self, cycles):
        self.emit(command(QUIET, cycles))

    def wait(self, cycles):
        self.emit(command(WAIT, cycles))

    def figure(self):
        self.emit(command(FIGURE))

    def reset(self, kind):
        """In the eco1 revision slow is set before the reset and read after it,
        so that a reset that leaves it is told from one that clears it."""
        if self.revision == m.ECO1 and self.slow_mode:
            self.write(m.CTRL, m.SLOW)
        if kind & RESET_CORE:
            self.chip.core_reset()
        self.emit(command(RESET, kind << 52))
        if self.revision == m.ECO1:
            self.read(m.CTRL)

    def reset_sweep(self, kind, write, addr, offsets):
        memory, index = self.chip._memory(addr)
        neighbour = index + 1 if index % 2 == 0 else index - 1
        self.emit(command(RESET_SWEEP, (kind << 52) | (int(write) << 48) | (addr << 32) | offsets))
        if self.revision == m.ECO1:
            # the eco1 bench sets slow before each step of the sweep
            ok, _ = self.chip.access(True, m.CTRL, m.SLOW)
            assert ok
        if kind & RESET_CORE:
            self.chip.core_reset()
        memory[index] = [None, None]
        memory[neighbour] = [None, None]

    def pixel_check(self, record, isotopes):
        self.emit(command(PIXEL_CHECK, len(isotopes)))
        for k in isotopes:
            self.emit((k << 32) | record.totals[k])

    def service_check(self, closes):
        """closes holds (pixel number, boundary, way) for pixels of the last session.
        A header before the boundary cycle means that a pass of its own copied the
        pixel, and one after it that the next push did. way is 1 for a pass of
        its own, 2 for the next push and 0 for either, and the closes of way 0
        must show both."""
        self.emit(command(SERVICE_CHECK, len(closes)))
        for number, boundary, way in closes:
            self.emit((way << 56) | (number << 32) | boundary)

    def push_cycles_check(self, low, high):
        """PUSH_CYCLES of the last run from low to high, without a FIGURE line."""
        assert 0 < low <= high <= m.MAX16
        self.emit(command(PUSH_CYCLES_CHECK, (low << 32) | high))

    def peakset(self, number, peaks):
        peaks = sorted(peaks)
        self.peaksets[number] = peaks
        self.emit(command(PEAKSET, (number << 48) | len(peaks)))
        for center, amplitude, width in peaks:
            assert 0 <= center < (1 << 17) and 0 < amplitude < 256 and 0 <= width <= 15
            self.emit((width << 40) | (amplitude << 32) | center)

    # SESSIONS
    def expect(self, record):
        self.emit(command(EXPECT), *record.beats())

    def session(self, session):
        """Runs a session on the model and emits its expected pixels and timeline."""
        if self.revision == m.ECO1:
            for op in session.ops:
                if op.write and op.addr & 0xFFFC == m.CTRL and not op.exact:
                    op.data |= self.slow_bit()
        if self.slow_words_used():
            self.check_slow_words()
        first = copy.deepcopy(self.chip)
        outcome = m.simulate(first, session, self.peaksets)
        if outcome.ambiguous:
            second = copy.deepcopy(self.chip)
            other = m.simulate(second, session, self.peaksets, {j: 1 for j in outcome.ambiguous})
            assert first.tail == second.tail, "membership may not change the tail here"
            self.expect_either(outcome.records, other.records)
        else:
            for record in outcome.records:
                self.expect(record)
        self.chip = first

        self.emit(command(SESSION, session.end))
        for push in sorted(session.pushes, key=lambda p: p.start):
            self.emit(command(ITEM_PUSH, (int(push.marker) << 48) | (push.level << 40)
                              | (push.noise << 32) | push.start),
                      (push.seed << 48) | (push.cycles << 32) | (push.gap_start << 16) | push.gap_length,
                      (push.peakset << 48) | ((push.shift & 0xFFFFFF) << 24) | push.stray)
        for cycle, width in sorted(session.triggers):
            self.emit(command(ITEM_TRIGGER, (width << 32) | cycle))
        for cycle, mode, parameter in sorted(session.ready):
            self.emit(command(ITEM_READY, (mode << 48) | (parameter << 32) | cycle))
        timed = []
        for op in session.ops:
            masked = op.mask != m.MAX32
            code = WRITE if op.write else READ
            words = [command(ITEM_OP, op.cycle),
                     command(code, (int(op.error) << 52) | (int(masked) << 48) | (op.addr << 32)
                             | ((op.data & op.mask) & m.MAX32))]
            if masked:
                words.append(op.mask)
            timed.append((op.cycle, words))
        for cycle, offset in session.apb_resets:
            timed.append((cycle, [command(ITEM_APB_RESET, (offset << 32) | cycle)]))
        if session.core_reset is not None:
            timed.append((session.core_reset, [command(ITEM_CORE_RESET, session.core_reset)]))
        for _, words in sorted(timed, key=lambda item: item[0]):
            self.emit(*words)
        self.emit(command(ITEM_END))
        return outcome

    def check_slow_words(self):
        """Every session that uses the slow words has them in nearly every
        isotope, with a slow recharge wherever the fast one is nonzero. The limits run
        leaves isotopes 4 and 5 without one on purpose, and a slow decay is zero
        where the slow recharge is the largest."""
        slow = self.chip.slow_tails()
        fast = self.chip.tails()
        assert sum(1 for state, _, _ in slow if state) >= m.ISOTOPES - 8, "slow states zero"
        assert sum(1 for _, decay, _ in slow if decay) >= m.ISOTOPES - 8, "slow decays zero"
        missing = sum(1 for (_, _, b), (_, _, bs) in zip(fast, slow) if b and not bs)
        assert missing <= 2, "slow recharges zero where the fast ones are not"

    def expect_either(self, first, second):
        assert len(first) == len(second)
        i = 0
        while i < len(first):
            if first[i].beats() == second[i].beats():
                self.expect(first[i])
                i += 1
                continue
            assert i + 1 < len(first), "a membership choice changes the last pixel only"
            self.emit(command(EXPECT_EITHER))
            for record in (first[i], first[i + 1], second[i], second[i + 1]):
                self.emit(*record.beats())
            i += 2

    def save(self, path):
        self.emit(command(END))
        option = " --revision %d" % self.revision if self.revision != m.BASE else ""
        if m.LANES != 16:
            option += " --lanes %d" % m.LANES
        lines = ["// generated by model/gen_cases.py%s (%s), do not edit" % (option, self.name)]
        lines += ["%016x" % word for word in self.words]
        Path(path).write_text("\n".join(lines) + "\n")


# CONFIGURATIONS

def spread_windows(rng, first, last_end, width=(64, 300), gain=(0x0800, 0x1800), threshold=None):
    """128 windows with random widths, spread evenly from first to last_end."""
    pitch = (last_end - first + 1) // m.WINDOWS
    assert pitch >= width[1] + 1 and width[0] >= 64
    windows = []
    for k in range(m.WINDOWS):
        start = first + pitch * k
        size = rng.randint(*width)
        if k == m.WINDOWS - 1:
            start = last_end - size + 1
        if threshold is None:
            limit = rng.choice([0, 0, rng.randint(1, 40), 0x3FFF])
        else:
            limit = threshold
        windows.append((start, start + size - 1, rng.randint(*gain), limit))
    return windows


def random_windows(rng, first, last_end):
    """Windows of random widths and gaps, spanning first to last_end."""
    span = last_end - first + 1
    assert span >= 65 * m.WINDOWS
    extra = rng.randint(0, span - 65 * m.WINDOWS)
    weights = [rng.random() ** 3 for _ in range(m.WINDOWS)]
    widths = [64 + int(extra * w / sum(weights)) for w in weights]
    room = span - sum(widths)
    cuts = sorted(rng.sample(range(1, room), m.WINDOWS - 1))
    gaps = [b - a for a, b in zip([0] + cuts, cuts + [room])]
    windows, start = [], first
    for k in range(m.WINDOWS):
        start += gaps[k] - 1 if k else 0
        end = start + widths[k] - 1
        gain = rng.choice([0x1000, rng.randint(0, 0x2000), rng.randint(0, 0xFFFF)])
        threshold = rng.choice([0, rng.randint(1, 60), 0x3FFF])
        windows.append((start, end, gain, threshold))
        start = end + 1
    windows[-1] = (windows[-1][0], last_end, windows[-1][2], windows[-1][3])
    for (s0, e0, _, _), (s1, e1, _, _) in zip(windows, windows[1:]):
        assert s1 > e0 and e1 - s1 >= 63
    return windows


def spill_matrix(diagonal=0x3C00, left=-0x0200, right=-0x0100):
    rows = []
    for r in range(m.ISOTOPES):
        row = {r: diagonal}
        if r > 0 and left:
            row[r - 1] = left
        if r + 1 < m.ISOTOPES and right:
            row[r + 1] = right
        rows.append(row)
    return rows


def random_matrix(rng):
    rows = []
    for r in range(m.ISOTOPES):
        kind = rng.random()
        if kind < 0.05:
            row = {r: 0x7FFF}
        elif kind < 0.1:
            row = {(r + 1) % m.ISOTOPES: -0x3000, (r + 5) % m.ISOTOPES: 0x0800}
        else:
            row = {r: rng.randint(0x2000, 0x5000)}
            for _ in range(rng.randint(0, 3)):
                column = rng.randrange(m.ISOTOPES)
                if column != r:
                    row[column] = rng.randint(-0x0C00, 0x0C00)
        while sum(abs(v) for v in row.values()) >= 0x8000:
            column = max(row, key=lambda c: abs(row[c]))
            row[column] //= 2
        rows.append(row)
    return rows


def random_tails(rng, recharge=(0, 0x1000), decay=(0x8000, 0xFFFF), state=(0, 1 << 22)):
    return [(rng.randint(*state), rng.randint(*decay), rng.randint(*recharge)) for _ in range(m.ISOTOPES)]


def random_peaks(rng, count, span=None, amplitude=(8, 200), width=(0, 15)):
    span = span or m.PUSH_SAMPLES - 80
    return [(rng.randrange(span), rng.randint(*amplitude), rng.randint(*width)) for _ in range(count)]


# SESSION BUILDING

def run_ops(run_clear):
    return [Op(RUN_SET, True, m.CTRL, 1), Op(run_clear, True, m.CTRL, 0)]


def push_train(rng, count, start=FIRST_MARKER, period=None, peaksets=(0, 1, 2, 3),
               level=(4, 20), noise=(0x0F,), gap_chance=0.0, stray_chance=0.0, cycles=None):
    period = period or m.PUSH_PERIOD
    pushes = []
    for n in range(count):
        push = Push(start + period * n, level=rng.randint(*level), noise=rng.choice(noise),
                    seed=rng.randrange(1 << 16), cycles=cycles or period,
                    peakset=rng.choice(peaksets), shift=rng.randint(-3000, 3000))
        if rng.random() < gap_chance:
            push.gap_start = rng.randint(1, push.cycles - 60)
            push.gap_length = rng.randint(1, 40)
            if rng.random() < stray_chance:
                push.stray = push.gap_start + rng.randrange(push.gap_length)
        pushes.append(push)
    return pushes


def settle(program, session, rng):
    """Re-seeds pushes until no peak test at window 127's end depends on the sample after it."""
    for _ in range(200):
        try:
            m.simulate(copy.deepcopy(program.chip), session, program.peaksets)
            return
        except m.EndAmbiguous as problem:
            problem.push.seed = rng.randrange(1 << 16)
    raise RuntimeError("no settled session")


def push_ends(program, session):
    trial = copy.deepcopy(session)
    trial.triggers = []
    outcome = m.simulate(copy.deepcopy(program.chip), trial, program.peaksets)
    return [end for end, _ in outcome.conversions]


def place(cycle, ends, keep=4):
    """Moves a trigger cycle until no push ends within keep cycles of it."""
    while any(abs(cycle - end) < keep or cycle - 1 <= end <= cycle + 2 for end in ends):
        cycle += keep
    return cycle


def session_end(session, tail=3000):
    last = [p.start + p.cycles for p in session.pushes] + [c + w for c, w in session.triggers]
    last += [op.cycle for op in session.ops]
    return max(last) + tail


# TESTS

def workload(program, rng):
    program.note(1)
    program.clear()
    for n in range(4):
        program.peakset(n, random_peaks(rng, 48))
    windows = spread_windows(rng, 200, m.PUSH_SAMPLES - 180, width=(128, 400))
    program.configure(windows, spill_matrix(), random_tails(rng, recharge=(0x0200, 0x0A00)),
                      baseline=10, threshold=6)
    session = Session()
    session.pushes = push_train(rng, 24, noise=(0x0F, 0x1F))
    last_start = session.pushes[-1].start
    session.ops = run_ops(last_start + m.PUSH_PERIOD + 200)
    settle(program, session, rng)
    ends = push_ends(program, session)
    cycle = place(ends[1] + 900, ends)
    while cycle < ends[-1] - 1000:
        session.triggers.append((cycle, rng.randint(2, 6)))
        cycle = place(cycle + m.HOLD_OFF + 845 + rng.randint(-200, 200), ends)
    session.ready = [(0, READY_RANDOM, 192)]
    session.end = session_end(session)
    program.session(session)
    program.figure()
    program.counters()
    program.drain()


def random_test(program, rng, seed):
    program.note(100 + seed)
    program.clear()
    for n in range(4):
        program.peakset(n, random_peaks(rng, rng.randint(10, 60)))
    for part in range(2):
        late = rng.random() < 0.5 if part == 0 else seed % 2 == 0
        last_end = rng.randint(m.PUSH_SAMPLES - 4080, m.PUSH_SAMPLES - 80) if late else rng.randint(9000, 30000)
        tails = random_tails(rng)
        for k in rng.sample(range(m.ISOTOPES), 4):
            tails[k] = (rng.randint(0, m.MAX32), rng.choice([0, 0xFFFF]), 0xFFFF)
        # The first part writes the final revision's slow words in both
        # revisions, so that the base revision is seen to ignore them.
        slow = program.slow_tails(tails) if part == 0 or program.revision != m.BASE else None
        program.configure(random_windows(rng, rng.randint(0, 400), last_end), random_matrix(rng),
                          tails, baseline=rng.randint(0, 40), threshold=rng.randint(0, 30), slow_tails=slow)
        session = Session()
        count = rng.randint(10, 14)
        session.pushes = push_train(rng, count, level=(0, 60), noise=(0, 0x03, 0x0F, 0x3F),
                                    gap_chance=0.3, stray_chance=0.5)
        if rng.random() < 0.5:
            # a pause long enough for a timeout on a push whose data stops early
            pause = rng.randrange(2, count - 2)
            session.pushes[pause].cycles = rng.randint(300, 1200)
            session.pushes[pause].gap_length = 0
            session.pushes[pause].stray = 0
            for push in session.pushes[pause + 1:]:
                push.start += 5000
        last = session.pushes[-1]
        run_clear = last.start + rng.choice([300, 900, m.PUSH_PERIOD + 200])
        session.ops = run_ops(run_clear)
        change = session.pushes[rng.randrange(1, count - 1)].start + 700
        session.ops.append(Op(change, True, rng.choice([m.BASELINE, m.PEAK_THRESHOLD]), rng.randint(0, 40)))
        session.pushes.insert(0, Push(FIRST_MARKER - 60, level=30, noise=0x3F, seed=rng.randrange(1 << 16),
                                      cycles=40, marker=False))
        settle(program, session, rng)
        ends = push_ends(program, session)
        cycle = place(session.pushes[1].start + rng.randint(0, 3000), ends)
        while cycle < run_clear - 100:
            session.triggers.append((cycle, rng.randint(2, 8)))
            cycle = place(cycle + rng.randint(4000, 11000), ends)
        session.ready = [(0, rng.choice([READY_RANDOM, READY_BURSTS]), rng.choice([64, 128, 220]))]
        session.end = session_end(session)
        program.session(session)
        program.counters()
        program.tail_states(rng.sample(range(m.ISOTOPES), 16), spare=True)
    program.drain()


def spacing(program, rng):
    program.note(2)
    program.clear()
    for n in range(4):
        program.peakset(n, random_peaks(rng, 40, span=9000))
    windows = spread_windows(rng, 0, 9000, width=(64, 68))
    program.configure(windows, spill_matrix(0x4000, -0x0300, 0x0100),
                      random_tails(rng, recharge=(0x0400, 0x1800), decay=(0xA000, 0xF000)),
                      baseline=8, threshold=4)
    record = None
    for part in range(2):
        session = Session()
        count = 26 if part == 0 else 8
        session.pushes = push_train(rng, count, level=(8, 30))
        run_clear = session.pushes[-1].start + m.PUSH_PERIOD
        session.ops = run_ops(run_clear)
        settle(program, session, rng)
        ends = push_ends(program, session)
        first = ends[1] + 700
        session.triggers = [(10, 3)]
        if part == 0:
            t = first
            hold = m.HOLD_OFF
            steps = [hold, hold - 1, 1100, hold, 3000, hold - 3000, hold]
            for step in [0] + steps:
                t += step
                session.triggers.append((t, 2))
            session.triggers.append((run_clear + 200, 2))
        else:
            session.triggers += [(first, 2), (first + m.HOLD_OFF, 4)]
        for cycle, _ in session.triggers:
            assert all(abs(cycle - end) >= 4 for end in ends)
        session.ready = [(0, READY_BURSTS, 300)]
        session.end = session_end(session)
        outcome = program.session(session)
        record = outcome.records[-1]
        program.counters()
        program.tail_states(high=part == 0)
        program.pixel_check(record, list(range(0, m.ISOTOPES, 9)))

    # markers refused while both vector buffer halves are in use
    session = Session()
    starts = [FIRST_MARKER, FIRST_MARKER + 300, FIRST_MARKER + 600, FIRST_MARKER + 900,
              FIRST_MARKER + 1076 + m.COMPENSATION]
    starts += [starts[-1] + m.PUSH_PERIOD * n for n in range(1, 6)]
    session.pushes = [Push(start, level=rng.randint(8, 30), noise=0x0F, seed=rng.randrange(1 << 16),
                           cycles=290, peakset=rng.randrange(4), shift=rng.randint(-3000, 3000))
                      for start in starts]
    session.ops = run_ops(starts[-1] + m.PUSH_PERIOD)
    settle(program, session, rng)
    ends = push_ends(program, session)
    session.triggers = [(place(ends[0] + 40, ends), 2), (place(ends[3] + 500, ends), 2)]
    session.ready = [(0, READY_ALWAYS, 0)]
    session.end = session_end(session)
    outcome = program.session(session)
    assert outcome.counters["overruns"] == 2 and outcome.counters["pushes"] == 8
    program.counters()
    program.tail_states(range(0, m.ISOTOPES, 5))
    close_service(program, rng)
    if program.revision != m.BASE:
        held_push(program, rng)
    program.drain()
    restart(program, rng)


# Every push of these sessions ends when window 127 closes, 1,600 cycles
# after its marker. A close that is pending then gets a pass of its own
# 1,087 cycles after that end in the base revision and 1,118 in the final
# (both measured on their 16-lane RTL), unless the next marker has come by then.
PUSH_END = 1600
CLOSE_PASS_MARKER = 1087
CLOSE_PASS_MARKER_FINAL = 1118
# At 8 lanes the tail finishes a push 1,024 cycles later, less 32 because the
# last group has 8 results, which is about 2,110 cycles after its end. That is
# an estimate, so the sweep spans 150 cycles on either side of it.
CLOSE_PASS_MARKER_DERIVATIVE = 2110
# A header this long after its close was copied by the next push. A pass of
# its own copies the pixel about 1,650 cycles after the close (2,650 at 8
# lanes), and the next push 2,800 or more (5,600 at 8 lanes).
SERVICE_SPLIT = {16: 2200, 8: 4000}


def close_service(program, rng):
    """Closes one cycle after a push's end, served by the next push or by a pass of their own."""
    windows = [(start, end, gain, 0) for start, end, gain, _ in program.chip.windows()]
    end = 32 * PUSH_END + rng.randrange(32)
    windows[-1] = (end - 95, end, windows[-1][2], 0)
    states = rng.sample(range(1 << 8, 1 << 18), m.ISOTOPES)
    tails = [(state, rng.randint(0xC000, 0xF800), rng.randint(0x0800, 0x2000)) for state in states]
    program.configure(windows, tails=tails)

    # In the first part the next marker comes at the push period, 90 cycles
    # after the close. In the second no marker comes for three push periods,
    # and then the markers fall around the cycle in which the pass starts, so
    # that both ways are taken, as is a pass that starts just after its marker.
    usual = m.PUSH_PERIOD - PUSH_END
    around = [CLOSE_PASS_MARKER + d for d in (-20, -2, -1, 0, 1, 2, 20)]
    if program.revision != m.BASE:
        # from 20 before the base revision's start to 60 after it, in steps of
        # one cycle around the final revision's own
        around = [CLOSE_PASS_MARKER + d for d in (-20, 0, 60)]
        around += [CLOSE_PASS_MARKER_FINAL + d for d in (-20, -2, -1, 0, 1, 2, 20)]
        around.sort()
    if m.LANES == 8:
        around = [CLOSE_PASS_MARKER_DERIVATIVE + d for d in (-150, -60, -20, -2, -1, 0, 1, 2, 20, 60, 150)]
    for part, delays in enumerate([[usual] * 2, [3 * m.PUSH_PERIOD] + around]):
        session = Session()
        # the first close comes at least a hold-off after the trigger that opens pixel 0
        start = max(FIRST_MARKER, FIRST_MARKER - 100 + m.HOLD_OFF - 3 * m.PUSH_PERIOD - PUSH_END + 9)
        for delay in delays + [usual]:
            train = push_train(rng, 4, start=start, level=(8, 30))
            session.pushes += train
            start = train[-1].start + PUSH_END + delay
        session.ops = run_ops(start + 200)
        settle(program, session, rng)
        ends = push_ends(program, session)
        assert all(end == push.start + PUSH_END for end, push in zip(ends, session.pushes))
        session.triggers = [(FIRST_MARKER - 100, 2)] + [(ends[4 * n + 3] + 1, 2) for n in range(len(delays))]
        session.ready = [(0, READY_RANDOM, 200)]
        session.end = session_end(session)
        outcome = program.session(session)
        assert outcome.counters["pixels_closed"] == len(delays) + 1
        assert outcome.counters["triggers_ignored"] == 0
        program.counters()
        program.tail_states(high=part == 1)
        if program.revision != m.BASE:
            # Closes at the push period and after a break of three push
            # periods are served one way only, those of the sweep either way.
            ways = [2 if delay == usual else 1 if delay == 3 * m.PUSH_PERIOD else 0 for delay in delays]
            program.drain()
            program.service_check([(record.number, record.closed + SERVICE_SPLIT[m.LANES], way)
                                   for record, way in zip(outcome.records, ways + [1])])


# Without a hold the sequencer reads a vector 1,025 cycles after it is
# complete at 16 lanes (2,049 at 8). A held push takes up to 512 cycles
# longer in the final revision.
PASS_CYCLES_FINAL = 512
# At 8 lanes the next marker comes this long after the early push's end,
# after the pass has started and early enough for the vector to be complete
# while it runs, for any start from 2,057 to 2,299 cycles after the end.
HELD_MARKER_DERIVATIVE = 2300


def held_push(program, rng):
    """A close after a push that ends early in its period gets a pass of its own,
    which holds the next push although the markers keep the push period. At 8
    lanes the tail finishes the early push only after the next marker at the
    push period, so the next marker comes after a break instead."""
    free = m.COMPENSATION + 1
    windows = [(64 * k, 64 * k + 63, gain, 0) for k, (_, _, gain, _) in enumerate(program.chip.windows())]
    program.configure(windows)

    # The first push with a gap is the interface note's example. It ends 555
    # cycles after its marker, the second 455.
    for gap in (300, 200):
        session = Session()
        session.pushes = push_train(rng, 8, level=(8, 30))
        early = session.pushes[4]
        early.gap_start = 100
        early.gap_length = gap
        if m.LANES == 8:
            for push in session.pushes[5:]:
                push.start += 255 + gap + HELD_MARKER_DERIVATIVE - m.PUSH_PERIOD
        session.ops = run_ops(session.pushes[-1].start + m.PUSH_PERIOD)
        settle(program, session, rng)
        ends = push_ends(program, session)
        assert ends[4] == early.start + 255 + gap
        assert all(end == push.start + 255 for end, push in zip(ends[5:], session.pushes[5:]))
        session.triggers = [(FIRST_MARKER - 100, 2), (ends[4] + 5, 2)]
        session.ready = [(0, READY_ALWAYS, 0)]
        session.end = session_end(session)
        outcome = program.session(session)
        assert outcome.counters["pixels_closed"] == 2 and outcome.counters["overruns"] == 0
        program.counters()
        program.push_cycles_check(free + 1, free + PASS_CYCLES_FINAL)
        program.tail_states(range(0, m.ISOTOPES, 7))


# In the first two restart cases window 127 ends this many cycles after the
# marker, in the third this many, so that the last push has ended before run
# is cleared.
RESTART_PUSH_END = 1515
RESTART_SHORT_PUSH_END = 421


def restart(program, rng):
    """A write that sets run while the engine still finishes the run before
    ends with PSLVERR and changes nothing: during the last push, during a
    last push that serves a close, and after the last push while it is
    compensated, with a marker after the write. The last pixel then holds
    every push of its run and leaves after the pixels before it."""
    for case in range(3):
        push_end = RESTART_SHORT_PUSH_END if case == 2 else RESTART_PUSH_END
        width = (64, 100) if case == 2 else (64, 300)
        program.configure(spread_windows(rng, 0, 32 * push_end - 1, width=width))
        session = Session()
        session.pushes = push_train(rng, 8, level=(8, 30))
        last = session.pushes[-1]
        run_clear = last.start + (260, 414, 470)[case]
        restart_write = run_clear + (44, 21, 20)[case]
        session.ops = run_ops(run_clear)
        session.ops.append(Op(restart_write, True, m.CTRL, 1, error=True))
        session.ops.append(Op(restart_write + 60, False, m.CTRL))
        if case == 2:
            last.cycles = push_end + 30
            session.pushes.append(Push(run_clear + m.APB_MARGIN + 20, level=20, noise=0x0F,
                                       seed=rng.randrange(1 << 16), cycles=400))
        settle(program, session, rng)
        ends = push_ends(program, session)
        assert ends[7] < run_clear if case == 2 else ends[7] > restart_write
        session.triggers = [(FIRST_MARKER - 100, 2)]
        if case == 0:
            session.triggers.append((place(ends[4] + 300, ends), 2))
        else:
            session.triggers.append((place(last.start + 110, ends), 2))
        session.ready = [(0, READY_ALWAYS, 0)]
        session.end = session_end(session)
        outcome = program.session(session)
        assert outcome.counters["pixels_closed"] == 2 and outcome.counters["pushes"] == 8
        assert outcome.records[-1].last and outcome.records[-1].pushes == (3 if case == 0 else 1)
        program.counters()
        program.tail_states(range(0, m.ISOTOPES, 11))
        program.pixel_check(outcome.records[-1], list(range(0, m.ISOTOPES, 13)))
    program.drain()


def membership(program, rng):
    program.note(3)
    program.clear()
    for n in range(4):
        program.peakset(n, random_peaks(rng, 48))
    windows = spread_windows(rng, 100, m.PUSH_SAMPLES - 280, width=(100, 300))
    tails = random_tails(rng, recharge=(0, 0))
    program.configure(windows, spill_matrix(), tails, baseline=6, threshold=10)
    session = Session()
    session.pushes = push_train(rng, 25, gap_chance=0.2)
    run_clear = session.pushes[-1].start + m.PUSH_PERIOD + 100
    session.ops = run_ops(run_clear)
    settle(program, session, rng)
    ends = push_ends(program, session)
    # trigger against the end cycle of pushes 1, 6, 11, 16 and 21
    offsets = [1, 0, -2, -1, 1]
    for n, offset in zip(range(1, 25, 5), offsets):
        session.triggers.append((ends[n] + offset, 2))
    session.ready = [(0, READY_RANDOM, 100)]
    session.end = session_end(session)
    outcome = program.session(session)
    assert outcome.ambiguous == [1, 3]
    program.counters()
    program.drain()


def cut(program, rng):
    program.note(4)
    program.clear()
    for n in range(4):
        program.peakset(n, random_peaks(rng, 40))
    windows = spread_windows(rng, 300, m.PUSH_SAMPLES - 30, width=(64, 400))
    program.configure(windows, spill_matrix(0x4000, 0x0400, -0x0400), random_tails(rng),
                      baseline=12, threshold=5)

    # cut by the next marker, junk before the first marker, settings per marker
    session = Session()
    session.pushes = push_train(rng, 12, level=(10, 30), gap_chance=0.5, stray_chance=1.0)
    session.pushes.insert(0, Push(FIRST_MARKER - 120, level=50, noise=0x7F, seed=7, cycles=100, marker=False))
    session.pushes.insert(0, Push(0, level=50, noise=0x7F, seed=5, cycles=10))
    last = session.pushes[-1]
    run_clear = last.start + 800
    session.ops = run_ops(run_clear)
    session.ops.append(Op(session.pushes[5].start + 500, True, m.BASELINE, 20))
    session.ops.append(Op(session.pushes[8].start + 500, True, m.PEAK_THRESHOLD, 12))
    settle(program, session, rng)
    ends = push_ends(program, session)
    cycle = place(ends[1] + 400, ends)
    while cycle < run_clear - 200:
        session.triggers.append((cycle, 3))
        cycle = place(cycle + m.HOLD_OFF + 240, ends)
    session.ready = [(0, READY_RANDOM, 160)]
    session.end = session_end(session)
    outcome = program.session(session)
    assert outcome.counters["pushes_cut"] > 0 and outcome.records[-1].last
    program.counters()

    # timeouts, one in a pause and one after run clear
    session = Session()
    session.pushes = push_train(rng, 10, level=(10, 30))
    session.pushes[4].cycles = 900
    for push in session.pushes[5:]:
        push.start += 3000
    session.pushes[-1].cycles = 700
    run_clear = session.pushes[-1].start + 400
    session.ops = run_ops(run_clear)
    settle(program, session, rng)
    ends = push_ends(program, session)
    assert ends[4] == session.pushes[4].start + m.PUSH_TIMEOUT
    assert ends[-1] == session.pushes[-1].start + m.PUSH_TIMEOUT
    session.triggers = [(place(ends[0] + 500, ends), 2), (place(ends[5] + 500, ends), 2)]
    session.ready = [(0, READY_ALWAYS, 0)]
    session.end = session_end(session) + m.PUSH_TIMEOUT
    outcome = program.session(session)
    assert outcome.records[-1].cut and outcome.records[-1].last
    program.counters()

    # Markers that cut a push inside an open window, while window 0 starts
    # in the first cycle of every push. The new push's window 0 must open in
    # the same cycle in which the old window closes.
    _, end, gain, threshold = program.chip.windows()[0]
    program.write_word(program.chip.window, m.WINDOW_BASE, 0, m.window_word(7, end, gain, threshold))
    windows = program.chip.windows()
    session = Session()
    session.pushes = push_train(rng, 8, level=(10, 30))
    start = FIRST_MARKER
    for n, push in enumerate(session.pushes[:-1]):
        length = rng.randint(1400, 1650)
        while not any(first + 64 <= 32 * length and 32 * length + 64 <= last for first, last, _, _ in windows):
            length += 1
        push.start = start
        push.cycles = length
        if m.LANES == 8 and n % 2:
            # At 8 lanes compensation takes nearly the whole push period, so
            # a push cut short is followed by a whole one and a pause.
            push.cycles = m.PUSH_PERIOD
            start += 700
        start += push.cycles
    session.pushes[-1].start = start
    run_clear = start + m.PUSH_PERIOD + 200
    session.ops = run_ops(run_clear)
    settle(program, session, rng)
    ends = push_ends(program, session)
    session.triggers = [(150, 2), (place(ends[4] + 300, ends), 2)]
    session.ready = [(0, READY_RANDOM, 200)]
    session.end = session_end(session)
    outcome = program.session(session)
    assert outcome.counters["pushes_cut"] == (7 if m.LANES == 16 else 4)
    assert outcome.counters["pixels_closed"] == 2
    assert all(conversion.vector[0] for _, conversion in outcome.conversions)
    program.counters()
    program.drain()

    # Windows reach past the push period, so that the next marker cuts every
    # push, the one that comes after run is cleared too.
    program.configure(spread_windows(rng, 300, m.PUSH_SAMPLES + 20000, width=(64, 400)))
    session = Session()
    session.pushes = push_train(rng, 6, level=(10, 30))
    last = session.pushes[4]
    run_clear = last.start + 313
    session.ops = run_ops(run_clear)
    settle(program, session, rng)
    ends = push_ends(program, session)
    assert ends[4] == session.pushes[5].start
    session.triggers = [(FIRST_MARKER - 100, 2)]
    session.ready = [(0, READY_RANDOM, 200)]
    session.end = session_end(session)
    outcome = program.session(session)
    assert outcome.counters["pushes"] == 5 and outcome.counters["pushes_cut"] == 5
    assert outcome.records[-1].last and outcome.records[-1].cut and outcome.records[-1].pushes == 5
    program.counters()
    program.pixel_check(outcome.records[-1], list(range(0, m.ISOTOPES, 7)))
    program.drain()


def queue(program, rng):
    program.note(5)
    program.clear()
    for n in range(4):
        program.peakset(n, random_peaks(rng, 30, span=8000))
    windows = spread_windows(rng, 0, 8500, width=(64, 64))
    program.configure(windows, spill_matrix(0x4000, 0, 0),
                      random_tails(rng, recharge=(0x0800, 0x2000), decay=(0xC000, 0xFFFF)),
                      baseline=5, threshold=3)
    session = Session()
    hold = m.HOLD_OFF
    triggers = [2000 + hold * n for n in range(11)]
    session.triggers = [(t, 2) for t in triggers]
    # pushes in pixels 0, 8 and 10, pixels 1 to 7 and 9 stay empty
    pushes = []
    for pixel in (0, 8, 10):
        train = push_train(rng, 3, start=triggers[pixel] + 800)
        pushes += train
    session.pushes = pushes
    run_clear = pushes[-1].start + m.PUSH_PERIOD
    session.ops = run_ops(run_clear)
    session.hold_until = triggers[10] + m.CLOSE_TO_QUEUE + 200
    session.ready = [(0, READY_HOLD, 0), (session.hold_until, READY_RANDOM, 128)]
    settle(program, session, rng)
    session.end = session_end(session)
    outcome = program.session(session)
    assert outcome.counters["pixels_dropped"] == 2
    assert [r.number for r in outcome.records] == list(range(8)) + [10]
    program.counters()
    program.tail_states()
    program.drain()


def reset_core(program, rng):
    program.note(6)
    program.clear()
    for n in range(4):
        program.peakset(n, random_peaks(rng, 40, span=20000))
    windows = spread_windows(rng, 0, 20000, width=(64, 150))
    tails = random_tails(rng)
    program.configure(windows, spill_matrix(), tails, baseline=7, threshold=5)

    # The reset comes in the middle of pixel 1 on the stream, which is held
    # back until then. Pixel 0 is checked before it.
    session = Session()
    session.pushes = push_train(rng, 14)
    session.ops = [Op(RUN_SET, True, m.CTRL, 1)]
    session.core_reset = session.pushes[-1].start + 10 * m.PUSH_PERIOD
    settle(program, session, rng)
    ends = push_ends(program, session)
    first = place(ends[0] + 600, ends)
    spacing = m.HOLD_OFF + 240
    session.triggers = [(first, 2), (place(first + spacing, ends), 3), (place(first + 2 * spacing, ends), 3)]
    reset_at = session.triggers[-1][0] + m.CLOSE_TO_QUEUE + 500
    session.core_reset = reset_at
    session.pushes = [p for p in session.pushes if p.start < reset_at - m.PUSH_PERIOD]
    session.ready = [(0, READY_RANDOM, 60), (session.triggers[-1][0] - 200, READY_HOLD, 0),
                     (reset_at, READY_RANDOM, 60)]
    session.end = reset_at + 20000
    outcome = program.session(session)
    assert [r.number for r in outcome.records] == [0, 1]
    program.read(m.CTRL)
    program.read(m.STATUS, 1, mask=1)
    program.counters()
    program.quiet(4000)

    # a clean restart after rewriting the tail states and settings
    program.configure(tails=tails, baseline=9, threshold=6)
    session = Session()
    session.pushes = push_train(rng, 12)
    session.ops = run_ops(session.pushes[-1].start + m.PUSH_PERIOD)
    settle(program, session, rng)
    ends = push_ends(program, session)
    first = place(ends[0] + 600, ends)
    spacing = m.HOLD_OFF + 240
    session.triggers = [(first, 2), (place(first + spacing, ends), 3), (place(first + 2 * spacing, ends), 3)]
    session.ready = [(0, READY_RANDOM, 200)]
    session.end = session_end(session)
    program.session(session)
    program.counters()
    program.drain()


def reset_apb(program, rng):
    program.note(7)
    program.clear()
    for n in range(4):
        program.peakset(n, random_peaks(rng, 40, span=20000))
    windows = spread_windows(rng, 0, 20000, width=(64, 150))
    program.configure(windows, spill_matrix(), random_tails(rng), baseline=9, threshold=7)
    session = Session()
    session.pushes = push_train(rng, 16)
    run_clear = session.pushes[-1].start + m.PUSH_PERIOD
    session.ops = run_ops(run_clear)
    settle(program, session, rng)
    ends = push_ends(program, session)
    first = place(ends[0] + 600, ends)
    session.triggers = [(place(first + (m.HOLD_OFF + 240) * n, ends), 2) for n in range(4)]
    session.apb_resets = [(1000 + 3000 * n, n) for n in range(9)]
    if program.revision == m.ECO1:
        # slow, set at run, is kept through presetn alone
        session.ops += [Op(cycle + 400, False, m.CTRL) for cycle, _ in session.apb_resets]
    session.ready = [(0, READY_RANDOM, 40)]
    session.end = session_end(session)
    program.session(session)
    program.counters()
    for kind in (RESET_APB, RESET_CORE, RESET_BOTH, RESET_APB):
        program.reset(kind)
        program.read(m.CTRL)
        program.read(m.STATUS, 1, mask=1)
    program.drain()


def reset_sweep(program, rng):
    program.note(8)
    program.clear()
    targets = [m.window_address(5), m.tail_address(17, True), m.matrix_address(9, 3),
               m.window_address(100, True), m.tail_address(200), m.matrix_address(127, 31, True)]
    n = 0
    for kind in (RESET_CORE, RESET_APB, RESET_BOTH):
        for write in (True, False):
            program.reset_sweep(kind, write, targets[n % len(targets)], 14)
            n += 1
    for kind in (RESET_BOTH, RESET_CORE, RESET_APB):
        program.reset(kind)

    # the engine still works on the words that the sweep left
    for n in range(2):
        program.peakset(n, random_peaks(rng, 30, span=9000))
    program.clear()
    program.configure(spread_windows(rng, 0, 9000, width=(64, 68)), spill_matrix(),
                      random_tails(rng), baseline=4, threshold=2)
    session = Session()
    session.pushes = push_train(rng, 6, peaksets=(0, 1))
    session.ops = run_ops(session.pushes[-1].start + m.PUSH_PERIOD)
    settle(program, session, rng)
    ends = push_ends(program, session)
    session.triggers = [(place(ends[0] + 500, ends), 2)]
    session.ready = [(0, READY_ALWAYS, 0)]
    session.end = session_end(session)
    program.session(session)
    program.counters()
    program.drain()


def apb(program, rng):
    program.note(9)
    program.clear(wait=False)
    program.read(m.STATUS, 2, mask=2, clearing=True)
    slow = program.slow_bit()
    program.read(m.CTRL, 2 | slow, clearing=True)
    program.write(m.CTRL, 1 | slow, error=True, clearing=True)
    program.write(m.CTRL, slow, error=True, clearing=True)
    program.read(m.tail_address(0), error=True, clearing=True)
    program.wait_clear()
    program.read(m.CTRL, slow)
    program.read(m.STATUS, 1)

    # registers
    config = m.LANES | (program.revision << 8)
    program.read(m.CONFIG, config)
    program.write(m.CONFIG, 0, error=True)
    program.read(m.CONFIG, config)
    for addr in (m.STATUS, m.PIXELS_CLOSED, m.PUSHES, m.TRIGGERS_IGNORED, m.PIXELS_DROPPED,
                 m.PUSHES_CUT, m.OVERRUNS, m.PUSH_CYCLES):
        program.write(addr, 0xFFFFFFFF, error=True)
    program.write(m.BASELINE, 0xFFFFFFFF)
    program.read(m.BASELINE, 0xFF)
    program.write(m.PEAK_THRESHOLD + 3, 0x12345678)
    program.read(m.PEAK_THRESHOLD + 1, 0x78)
    program.write(m.CTRL, 3 | slow, error=True)
    program.read(m.CTRL, slow)
    for addr in (0x0030, 0x0FFC, 0x1400, 0x1FFC, 0x2800, 0x3000, 0x4400, 0x7FFC):
        program.read(addr, error=True)
        program.write(addr, 0xA5A5A5A5, error=True)
    program.write(m.pixel_address(0, 3), 1, error=True)
    program.write(m.pixel_address(1, 127), 1, error=True)

    # memory windows: halves, tail words 128 to 255, the matrix edges
    words = [m.window_address(0), m.window_address(127, True), m.tail_address(128), m.tail_address(255, True),
             m.matrix_address(0, 0), m.matrix_address(127, 31, True), m.matrix_address(64, 17)]
    for n, addr in enumerate(words):
        program.read(addr, 0)
        program.write(addr, 0x1234567 * (n + 3))
        program.read(addr ^ 4, 0)
    for n, addr in enumerate(words):
        program.read(addr)

    # a word in the rows of every lane, so that every place in the matrix
    # read-back chain answers once, with halves that differ
    words = [m.matrix_address(lane + m.LANES * (lane % 8), (5 * lane) % 32) for lane in range(m.LANES)]
    for n, addr in enumerate(words):
        program.write(addr, (0x13579BDF * (2 * n + 1)) & m.MAX32)
        program.write(addr + 4, (0x2468ACE1 * (2 * n + 2)) & m.MAX32)
    for addr in words:
        program.read(addr)
        program.read(addr + 4)

    # a short run with transfers at each state of the engine
    program.clear()
    for n in range(2):
        program.peakset(n, random_peaks(rng, 30))
    program.configure(spread_windows(rng, 0, 50000, width=(64, 300)), spill_matrix(),
                      random_tails(rng), baseline=3, threshold=9)
    session = Session()
    session.pushes = push_train(rng, 6, peaksets=(0, 1))
    run_clear = session.pushes[-1].start + 600
    session.ops = run_ops(run_clear)
    busy = session.pushes[2].start + 300
    session.ops += [
        Op(busy, False, m.STATUS, 0, mask=1),
        Op(busy + 100, False, m.CTRL, 1),
        Op(busy + 200, True, m.CTRL, 2, error=True),
        Op(busy + 300, True, m.tail_address(3), 77, error=True),
        Op(busy + 400, False, m.window_address(3), error=True),
        Op(busy + 500, False, m.matrix_address(3, 0), error=True),
        Op(busy + 600, False, m.pixel_address(0, 0), error=True),
        Op(busy + 700, True, m.CTRL, 3, error=True),
        Op(busy + 800, False, m.CONFIG, config),
        Op(run_clear + 200, False, m.STATUS, 0, mask=1),
        Op(run_clear + 300, True, m.CTRL, 2, error=True),
        Op(run_clear + 400, True, m.matrix_address(1, 0), 5, error=True),
        Op(run_clear + 500, False, m.tail_address(1), error=True),
    ]
    settle(program, session, rng)
    ends = push_ends(program, session)
    session.triggers = [(place(ends[0] + 500, ends), 2)]
    session.ready = [(0, READY_ALWAYS, 0)]
    session.end = session_end(session)
    program.session(session)
    program.counters()
    program.read(m.tail_address(3))
    program.read(m.matrix_address(1, 0))
    words = [m.window_address(127, True), m.window_address(0), m.matrix_address(127, 31, True),
             m.matrix_address(5, 7), m.tail_address(128), m.tail_address(255, True)]
    for n, addr in enumerate(words):
        program.write(addr, 0x5A5A0000 + n)
    program.write(m.CTRL, 2 | slow)
    program.wait_clear()
    program.read(m.tail_address(3), 0)
    for addr in words:
        program.read(addr, 0)
    program.drain()
    if program.revision == m.ECO1:
        slow_control(program, rng)
    if m.LANES == 8:
        derivative(program, rng)


def limits(program, rng):
    program.note(10)
    program.clear()
    program.peakset(0, random_peaks(rng, 60, span=130000, amplitude=(20, 120)))
    program.peakset(1, [(1000 + 7 * n, 100, 0) for n in range(40)])

    # Window 0 sums over 2^24 - 1 and window 1 saturates its gain. The other
    # windows fill the end of a push that lasts about 4,000 cycles.
    windows = [(0, 99999, 0x1000, 0), (100000, 119999, 0xFFFF, 0)]
    start = 120001
    for k in range(2, m.WINDOWS):
        windows.append((start, start + 63, rng.randint(0x0800, 0xFFFF), rng.choice([0, 5, 0x3FFF])))
        start += 65
    matrix = spill_matrix(0x4000, -0x0400, 0x0200)
    matrix[0] = {0: 0x7FFF}
    matrix[1] = {1: 0x4000}
    matrix[2] = {0: -0x4000, 2: 0x3FFF}
    matrix[3] = {1: -0x2000, 3: 0x2000, 127: 0x1000}
    tails = random_tails(rng, recharge=(0, 0x2000))
    tails[0] = (0xFFFF0000, 0xFFFF, 0xFFFF)
    tails[1] = (0x12345678, 0x0000, 0xFFFF)
    tails[2] = (0, 0xFFFF, 0x8000)
    tails[3] = (0xFFFFFFFF, 0x8000, 0x0001)
    slow = None
    if program.revision != m.BASE:
        slow = program.slow_tails(tails)
        slow[0] = (0x00000100, 0xFFFF, 0x0001)   # 1.0 off what T leaves, then a tiny recharge
        slow[1] = (0xFF000000, 0xFFFF, 0xFFFF)   # saturates at the first close, while T does not
        slow[2] = (0xFFFFFFFF, 0x0000, 0x8000)   # full, and empty after the first decay
        slow[3] = (0xFFFFFFFF, 0xFFFF, 0xFFFF)   # both states full
        slow[4] = (0x000000FF, 0xFFFF, 0x0000)   # a fraction alone subtracts nothing
        slow[5] = (0, 0, 0)
    program.configure(windows, matrix, tails, baseline=0, threshold=255, slow_tails=slow)

    session = Session()
    period = 4200
    for n in range(8):
        push = Push(FIRST_MARKER + period * n, level=rng.choice([255, 250, 200]), noise=rng.choice([0, 0x07, 0x3F]),
                    seed=rng.randrange(1 << 16), cycles=4010, peakset=n % 2, shift=rng.randint(-500, 500))
        if n == 5:
            push.cycles = 3000
        session.pushes.append(push)
    session.ops = run_ops(session.pushes[-1].start + period)
    session.ops.append(Op(session.pushes[3].start + 2000, True, m.PEAK_THRESHOLD, 90))
    session.ops.append(Op(session.pushes[4].start + 2000, True, m.BASELINE, 120))
    settle(program, session, rng)
    ends = push_ends(program, session)
    assert ends[5] == session.pushes[5].start + m.PUSH_TIMEOUT
    session.triggers = [(place(ends[0] + 100, ends), 2), (place(ends[2] + 100, ends), 2),
                        (place(ends[4] + 100, ends), 2), (place(ends[6] + 100, ends), 2)]
    session.ready = [(0, READY_BURSTS, 40)]
    session.end = session_end(session)
    outcome = program.session(session)
    program.counters()
    program.tail_states(range(8), high=True)
    program.drain()
    if program.revision == m.ECO1:
        slow_switch(program, rng)


# ECO1 REVISION

def slow_control(program, rng):
    """CTRL's slow bit is written only while the engine is idle. A write at any
    other time keeps it and still acts on run, and a refused write keeps it."""
    program.note(21)
    program.write(m.CTRL, 0)
    program.read(m.CTRL, 0)
    program.write(m.CTRL, m.SLOW)
    program.read(m.CTRL, m.SLOW)
    program.write(m.CTRL, m.SLOW ^ 3, error=True)
    program.read(m.CTRL, m.SLOW)

    # a clear that clears slow, a refused write while it runs, one that sets it
    program.write(m.CTRL, 2)
    program.read(m.CTRL, 2, clearing=True)
    program.write(m.CTRL, m.SLOW, error=True, clearing=True)
    program.read(m.CTRL, 2, clearing=True)
    program.wait_clear()
    program.read(m.CTRL, 0)
    program.write(m.CTRL, m.SLOW | 2)
    program.wait_clear()
    program.read(m.CTRL, m.SLOW)

    # writes of slow in a run and after run is cleared, with slow set and clear
    for n in (2, 3):
        program.peakset(n, random_peaks(rng, 30, span=9000))
    program.configure(spread_windows(rng, 0, 9000, width=(64, 68)), spill_matrix(),
                      random_tails(rng, recharge=(0x0400, 0x1000)), baseline=6, threshold=5)
    for slow in (True, False):
        program.slow_mode = slow
        other = 0 if slow else m.SLOW
        session = Session()
        session.pushes = push_train(rng, 5, level=(8, 30), peaksets=(2, 3))
        run_clear = session.pushes[-1].start + 600
        busy = session.pushes[1].start + 150
        session.ops = [
            Op(RUN_SET, True, m.CTRL, 1),
            Op(busy, True, m.CTRL, other | 1, exact=True),
            Op(busy + 100, False, m.CTRL),
            Op(busy + 200, True, m.CTRL, other | 2, error=True, exact=True),
            Op(busy + 300, False, m.CTRL),
            Op(busy + 400, True, m.CTRL, other | 3, error=True, exact=True),
            Op(run_clear, True, m.CTRL, other, exact=True),
            Op(run_clear + 150, False, m.CTRL),
            Op(run_clear + 300, True, m.CTRL, other, exact=True),
            Op(run_clear + 400, False, m.CTRL),
        ]
        settle(program, session, rng)
        ends = push_ends(program, session)
        session.triggers = [(place(ends[0] + 400, ends), 2)]
        session.ready = [(0, READY_ALWAYS, 0)]
        session.end = session_end(session)
        program.session(session)
        assert program.chip.slow == slow
        program.read(m.CTRL, program.slow_bit())
        program.counters()
        program.tail_states(range(0, m.ISOTOPES, 11))
    program.drain()

    # slow set after a run with it clear
    program.write(m.CTRL, m.SLOW)
    program.read(m.CTRL, m.SLOW)
    program.slow_mode = True


def slow_switch(program, rng):
    """Runs with slow clear and every slow word at all ones, which the engine
    must neither use nor write, then a run after slow is set."""
    program.note(22)
    program.slow_mode = False
    program.clear()
    program.read(m.CTRL, 0)
    for n in (2, 3):
        program.peakset(n, random_peaks(rng, 30, span=9000))
    windows = spread_windows(rng, 0, 9000, width=(64, 68))
    matrix = spill_matrix(0x4000, -0x0300, 0x0100)
    full = [(m.MAX32, m.MAX16, m.MAX16)] * m.ISOTOPES
    for slow in (False, True):
        if slow:
            program.write(m.CTRL, m.SLOW)
            program.read(m.CTRL, m.SLOW)
            program.slow_mode = True
        tails = random_tails(rng, recharge=(0x0400, 0x1800), decay=(0xA000, 0xF000))
        program.configure(windows, matrix, tails, baseline=8, threshold=4,
                          slow_tails=None if slow else full)
        session = Session()
        session.pushes = push_train(rng, 8, level=(8, 30), peaksets=(2, 3))
        session.ops = run_ops(session.pushes[-1].start + m.PUSH_PERIOD)
        settle(program, session, rng)
        ends = push_ends(program, session)
        first = place(ends[0] + 500, ends)
        session.triggers = [(first, 2), (place(first + m.HOLD_OFF, ends), 2)]
        session.ready = [(0, READY_RANDOM, 200)]
        session.end = session_end(session)

        # the same session on the base and final models
        others = []
        for revision in (m.BASE, m.FINAL):
            chip = copy.deepcopy(program.chip)
            chip.revision = revision
            others.append((chip, m.simulate(chip, copy.deepcopy(session), program.peaksets)))
        outcome = program.session(session)
        beats = [[r.beats() for r in o.records] for o in (outcome, others[0][1], others[1][1])]
        assert outcome.counters["pixels_closed"] == 2
        if slow:
            assert beats[0] == beats[2] and beats[0] != beats[1]
            assert program.chip.tail == others[1][0].tail
        else:
            assert beats[0] == beats[1] and beats[0] != beats[2]
            assert program.chip.tail == others[0][0].tail
            assert program.chip.slow_tails() == full
        program.counters()
        program.tail_states(high=not slow)
        program.drain()

        # the final revision's timing with slow clear, and the host's clear
        # still reaching every slow word
        if not slow:
            held_push(program, rng)
            program.clear()
            for k in range(m.ISOTOPES, 2 * m.ISOTOPES):
                program.read(m.tail_address(k), 0)
                program.read(m.tail_address(k, True), 0)


# 8-LANE DERIVATIVE

def derivative(program, rng):
    """Matrix rows on both sides of the boundary between each lane's two
    memories, pushes that fill the push period exactly, and triggers at the
    hold-off and one cycle on either side of it."""
    program.note(23)
    program.clear()
    for n in (4, 5):
        program.peakset(n, random_peaks(rng, 48))

    # Rows 56 to 63 are the last rows of each lane's first memory, rows 64 to
    # 71 the first of its second, and row 127 the last of lane 7. Each is
    # dense and its own, so that a row read from the other memory, or
    # written into it, changes its isotope.
    rows = list(range(56, 72)) + [m.ISOTOPES - 1]
    matrix = spill_matrix()
    for r in rows:
        matrix[r] = {j: rng.randint(-180, 180) for j in range(m.ISOTOPES)}
        matrix[r][r] = rng.randint(0x1800, 0x2000)
        assert sum(abs(value) for value in matrix[r].values()) < 0x8000

    # Window 127 ends at the last sample of the push period, so that every
    # push ends in the cycle before the next marker.
    windows = spread_windows(rng, 0, m.PUSH_SAMPLES - 1, width=(64, 400))
    program.configure(windows, matrix, random_tails(rng, recharge=(0x0400, 0x2000)), baseline=10, threshold=6)
    for r in range(m.ISOTOPES):
        words = range(32) if r in rows else [r // 4]
        for w in words:
            program.read(m.matrix_address(r, w))
            program.read(m.matrix_address(r, w, True))

    # The hold-off is 4 push periods. Pixel 0 closes at exactly the hold-off,
    # in the cycle after its last push ends, in which the next push begins.
    # From push 6 on the pushes come 10 cycles later, so that the trigger one
    # cycle inside the next hold-off comes before push 8 ends. It is ignored,
    # and would otherwise take push 8 into pixel 2. Pixel 1 closes in the
    # cycle after push 8 ends, and pixel 2 one cycle after the hold-off.
    session = Session()
    session.pushes = push_train(rng, 17, peaksets=(4, 5), noise=(0x0F, 0x1F))
    for push in session.pushes[6:]:
        push.start += 10
    session.ops = run_ops(session.pushes[-1].start + m.PUSH_PERIOD + 200)
    settle(program, session, rng)
    ends = push_ends(program, session)
    assert all(end == push.start + m.PUSH_PERIOD - 1 for end, push in zip(ends, session.pushes))
    first = ends[0] + 1
    close = first + m.HOLD_OFF
    ignored = close + m.HOLD_OFF - 1
    second = ends[8] + 1
    third = second + m.HOLD_OFF + 1
    assert close == ends[4] + 1 and ignored == ends[8] - 10 and third == ends[12] + 2
    session.triggers = [(cycle, 2) for cycle in (first, close, ignored, second, third)]
    session.ready = [(0, READY_RANDOM, 192)]
    session.end = session_end(session)
    outcome = program.session(session)
    assert [record.pushes for record in outcome.records] == [4, 4, 4, 4]
    assert outcome.counters["triggers_ignored"] == 1 and outcome.counters["overruns"] == 0
    program.counters()
    program.push_cycles_check(m.COMPENSATION, m.PUSH_PERIOD)
    program.tail_states(range(0, m.ISOTOPES, 3))
    program.pixel_check(outcome.records[-1], rows)
    program.drain()


TESTS = {
    "workload": workload,
    "spacing": spacing,
    "membership": membership,
    "cut": cut,
    "queue": queue,
    "reset_core": reset_core,
    "reset_apb": reset_apb,
    "reset_sweep": reset_sweep,
    "apb": apb,
    "limits": limits,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench's case files.")
    parser.add_argument("--revision", type=int, choices=(m.BASE, m.FINAL, m.ECO1), default=m.BASE)
    parser.add_argument("--lanes", type=int, choices=sorted(m.PUSH_PERIODS), default=16)
    parser.add_argument("--out")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    folder = {m.BASE: "cases", m.FINAL: "cases_final", m.ECO1: "cases_eco1"}[arguments.revision]
    if arguments.lanes == 8:
        if arguments.revision != m.ECO1:
            parser.error("the 8-lane derivative carries revision 2 alone")
        folder = "cases_pxa8"
    m.set_lanes(arguments.lanes)
    out = Path(arguments.out or Path(__file__).resolve().parent.parent / "tests" / folder)
    out.mkdir(parents=True, exist_ok=True)
    names = list(TESTS) + ["random_1", "random_2"]
    for name in arguments.only or names:
        rng = random.Random(name)
        program = Program(name, arguments.revision)
        program.begin()
        if name.startswith("random_"):
            random_test(program, rng, int(name.split("_")[1]))
        else:
            TESTS[name](program, rng)
        program.save(out / (name + ".hex"))
        print("%-12s %6d words" % (name, len(program.words)))


if __name__ == "__main__":
    main()
