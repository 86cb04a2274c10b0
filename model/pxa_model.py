from dataclasses import dataclass, field

import numpy as np

LANES = 16
BASE = 0
FINAL = 1
ECO1 = 2
SAMPLES_PER_CYCLE = 32
PUSH_PERIOD = 1690
PUSH_SAMPLES = SAMPLES_PER_CYCLE * PUSH_PERIOD
HOLD_OFF = 4 * PUSH_PERIOD
PUSH_TIMEOUT = 4096
WINDOWS = 128
ISOTOPES = 128
COMPENSATION = (ISOTOPES // LANES) * 128
# The digitizer's push period by lane count: 13 us at 16 lanes, 16 us at 8
PUSH_PERIODS = {16: 1690, 8: 2080}
QUEUE_SLOTS = 8
BEATS = 65

MAX16 = (1 << 16) - 1
MAX24 = (1 << 24) - 1
MAX32 = (1 << 32) - 1

# Register map
CTRL = 0x0000
SLOW = 0x4                 # CTRL bit 2 in the eco1 revision
STATUS = 0x0004
BASELINE = 0x0008
PEAK_THRESHOLD = 0x000C
PIXELS_CLOSED = 0x0010
PUSHES = 0x0014
TRIGGERS_IGNORED = 0x0018
PIXELS_DROPPED = 0x001C
PUSHES_CUT = 0x0020
OVERRUNS = 0x0024
PUSH_CYCLES = 0x0028
CONFIG = 0x002C
WINDOW_BASE = 0x1000
TAIL_BASE = 0x2000
PIXEL_BASE = 0x4000
MATRIX_BASE = 0x8000

COUNTERS = {
    PIXELS_CLOSED: ("pixels_closed", MAX32),
    PUSHES: ("pushes", MAX32),
    TRIGGERS_IGNORED: ("triggers_ignored", MAX16),
    PIXELS_DROPPED: ("pixels_dropped", MAX16),
    PUSHES_CUT: ("pushes_cut", MAX16),
    OVERRUNS: ("overruns", MAX16),
}


def window_address(k, high=False):
    return WINDOW_BASE + 8 * k + (4 if high else 0)


def tail_address(k, high=False):
    return TAIL_BASE + 8 * k + (4 if high else 0)


def matrix_address(row, word, high=False):
    return MATRIX_BASE + 256 * row + 8 * word + (4 if high else 0)


def pixel_address(half, k):
    return PIXEL_BASE + 4 * (128 * half + k)


# MEMORY WORD FIELDS

def window_word(start, end, gain, threshold):
    assert 0 <= start < (1 << 17) and 0 <= end < (1 << 17)
    assert 0 <= gain <= MAX16 and 0 <= threshold < (1 << 14)
    return start | (end << 17) | (gain << 34) | (threshold << 50)


def window_fields(word):
    return (word & 0x1FFFF, (word >> 17) & 0x1FFFF, (word >> 34) & MAX16, (word >> 50) & 0x3FFF)


def tail_word(state, decay, recharge):
    assert 0 <= state <= MAX32 and 0 <= decay <= MAX16 and 0 <= recharge <= MAX16
    return state | (decay << 32) | (recharge << 48)


def tail_fields(word):
    return (word & MAX32, (word >> 32) & MAX16, (word >> 48) & MAX16)


def coefficient_bits(value):
    assert -(1 << 15) <= value < (1 << 15)
    return value & MAX16


def coefficient_value(bits):
    return bits - (1 << 16) if bits & 0x8000 else bits


# SAMPLES

@dataclass
class Push:
    start: int                 # port cycle of the marker, from the session origin
    level: int = 0             # sample value under the noise and peaks
    noise: int = 0             # mask on the noise value
    seed: int = 0
    cycles: int = field(default_factory=lambda: PUSH_PERIOD)  # from the marker on, gap cycles included
    gap_start: int = 0         # cycles with smp_valid low, counted from the marker
    gap_length: int = 0
    peakset: int = 0
    shift: int = 0             # added to every peak centre
    marker: bool = True        # smp_push with the first cycle
    stray: int = 0             # gap cycle that carries smp_push with smp_valid low

    def __post_init__(self):
        assert 0 <= self.level <= 255 and 0 <= self.noise <= 255
        assert 0 <= self.seed <= MAX16 and 0 < self.cycles <= MAX16
        assert -(1 << 23) <= self.shift < (1 << 23)
        if self.gap_length:
            assert self.gap_start > 0
        if self.stray:
            assert self.gap_start <= self.stray < self.gap_start + self.gap_length

    def valid(self, offset):
        if offset < 0 or offset >= self.cycles:
            return False
        return not (self.gap_start <= offset < self.gap_start + self.gap_length)

    def valid_offsets(self, limit=None):
        last = self.cycles if limit is None else min(self.cycles, limit)
        return [c for c in range(last) if self.valid(c)]


def noise_values(seed, index, mask):
    index = np.asarray(index, dtype=np.uint64)
    h = (index * np.uint64(0x9E3779B1)) & np.uint64(MAX32)
    h ^= np.uint64((seed * 0x85EBCA77) & MAX32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & np.uint64(MAX32)
    h ^= h >> np.uint64(12)
    return ((h >> np.uint64(16)) & np.uint64(mask)).astype(np.int64)


def peak_values(peaks, shift, count):
    values = np.zeros(count, dtype=np.int64)
    for center, amplitude, width in peaks:
        for d in range(-width, width + 1):
            i = center + shift + d
            if 0 <= i < count:
                values[i] += amplitude - (amplitude * abs(d)) // (width + 1)
    return values


def push_samples(push, peaksets, count):
    """Raw 8-bit samples 0 to count-1 of a push, as the digitizer sends them."""
    index = np.arange(count, dtype=np.int64)
    values = push.level + noise_values(push.seed, index, push.noise)
    values += peak_values(peaksets.get(push.peakset, []), push.shift, count)
    return np.minimum(values, 255)


def cycle_words(push, peaksets, limit=None):
    """(offset, valid, marker, 256-bit word) for each port cycle of a push."""
    offsets = push.valid_offsets(limit)
    samples = push_samples(push, peaksets, SAMPLES_PER_CYCLE * len(offsets))
    position = {c: n for n, c in enumerate(offsets)}
    last = push.cycles if limit is None else min(push.cycles, limit)
    for c in range(last):
        if c in position:
            n = position[c]
            word = 0
            for lane in range(SAMPLES_PER_CYCLE):
                word |= int(samples[SAMPLES_PER_CYCLE * n + lane]) << (8 * lane)
            yield c, True, push.marker and c == 0, word
        else:
            yield c, False, push.stray == c and c > 0, 0


# CONVERTER

@dataclass
class Conversion:
    vector: list
    end: int                # end cycle, from the marker
    cut: bool
    end_ambiguous: bool     # the peak test of window 127's end sample depends on the sample after it
    intensity: list = field(default_factory=list)
    count: list = field(default_factory=list)


def convert(push, peaksets, windows, baseline, threshold, next_marker=None):
    """Vector of one push. windows holds (start, end, gain, threshold) per window,
    next_marker is the offset of the next accepted marker, if any."""
    limit = PUSH_TIMEOUT if next_marker is None else min(next_marker, PUSH_TIMEOUT)
    offsets = push.valid_offsets(limit)
    n = SAMPLES_PER_CYCLE * len(offsets)
    s = np.maximum(push_samples(push, peaksets, n) - baseline, 0)

    previous = np.concatenate(([0], s[:-1])) if n else s.copy()
    following = np.concatenate((s[1:], [0])) if n else s.copy()
    for q in range(1, len(offsets)):
        if offsets[q] != offsets[q - 1] + 1:
            previous[SAMPLES_PER_CYCLE * q] = 0
            following[SAMPLES_PER_CYCLE * q - 1] = 0

    last_end = windows[WINDOWS - 1][1]
    ended = last_end < n
    end_ambiguous = False
    if ended:
        beyond = following[last_end]
        following[last_end] = 0
        candidate = s[last_end] >= threshold and s[last_end] > previous[last_end]
        end_ambiguous = bool(candidate and beyond > s[last_end])

    peak = (s >= threshold) & (s > previous) & (s >= following)
    sums = np.concatenate(([0], np.cumsum(s)))
    peaks = np.concatenate(([0], np.cumsum(peak.astype(np.int64))))

    vector, intensities, counts = [], [], []
    for start, end, gain, window_threshold in windows:
        if start >= n:
            intensity = count = 0
        else:
            top = min(end, n - 1)
            intensity = min(int(sums[top + 1] - sums[start]), MAX24)
            count = min(int(peaks[top + 1] - peaks[start]), MAX16)
        if count < window_threshold:
            value = count
        else:
            value = min((intensity * gain) >> 12, MAX24)
        vector.append(value)
        intensities.append(intensity)
        counts.append(count)

    if ended:
        end = offsets[last_end // SAMPLES_PER_CYCLE]
    else:
        end = limit
    return Conversion(vector, end, not ended, end_ambiguous, intensities, counts)


# COMPENSATION AND TAIL

def compensate(vector, matrix):
    """matrix is a list of rows, each a dict from column to signed Q2.14 coefficient."""
    values = []
    for row in matrix:
        total = sum(coefficient * vector[column] for column, coefficient in row.items())
        values.append(min(max((total + (1 << 13)) >> 14, 0), MAX24))
    return values


def recharge(state, total, rate):
    return min(state + ((total * rate) >> 8), MAX32)


def subtract(value, state, slow=0):
    return max(value - (state >> 8) - (slow >> 8), 0)


def decay(state, rate):
    return (state * rate) >> 16


# APB VIEW

class Chip:
    """Registers and memories as the APB port sees them. A memory half of None is unknown."""

    def __init__(self, revision=BASE):
        assert revision in (BASE, FINAL, ECO1)
        self.revision = revision
        self.window = [[None, None] for _ in range(256)]
        self.tail = [[None, None] for _ in range(256)]
        self.matrix = [[None, None] for _ in range(128 * 32)]
        self.core_reset()

    def core_reset(self):
        self.run = False
        self.slow = False
        self.baseline = 0
        self.peak_threshold = 0
        self.counters = {name: 0 for name, _ in COUNTERS.values()}
        self.push_cycles = 0

    def slow_enabled(self):
        return self.revision == FINAL or (self.revision == ECO1 and self.slow)

    def tail_words_used(self, slow=None):
        if slow is None:
            slow = self.slow_enabled()
        return range(2 * ISOTOPES if slow else ISOTOPES)

    def forget_tail_states(self, slow=None):
        for index in self.tail_words_used(slow):
            self.tail[index][0] = None

    def clear(self):
        for memory in (self.window, self.tail, self.matrix):
            for word in memory:
                word[0] = word[1] = 0

    def _memory(self, addr):
        if WINDOW_BASE <= addr < WINDOW_BASE + 0x400:
            return self.window, (addr - WINDOW_BASE) >> 3
        if TAIL_BASE <= addr < TAIL_BASE + 0x800:
            return self.tail, (addr - TAIL_BASE) >> 3
        if addr >= MATRIX_BASE:
            return self.matrix, (addr - MATRIX_BASE) >> 3
        return None, None

    def access(self, write, addr, data=0, idle=True, clearing=False):
        """One APB transfer. Returns (ok, read data)."""
        addr &= 0xFFFC
        data &= MAX32
        if addr == CTRL:
            if not write:
                value = int(self.run) | (int(clearing) << 1)
                if self.revision == ECO1:
                    value |= int(self.slow) << 2
                return True, value
            run, clear = bool(data & 1), bool(data & 2)
            if clearing or (run and clear) or (clear and (self.run or not idle)):
                return False, 0
            # run is set again only once the engine has finished the run before
            if run and not self.run and not idle:
                return False, 0
            # slow follows a write only while the engine is idle
            if self.revision == ECO1 and idle and not self.run:
                self.slow = bool(data & SLOW)
            if clear:
                self.clear()
            if run and not self.run:
                self.counters = {name: 0 for name, _ in COUNTERS.values()}
                self.push_cycles = 0
            self.run = run
            return True, 0
        if addr == STATUS:
            return (False, 0) if write else (True, int(idle and not clearing) | (int(clearing) << 1))
        if addr in (BASELINE, PEAK_THRESHOLD):
            attribute = "baseline" if addr == BASELINE else "peak_threshold"
            if write:
                setattr(self, attribute, data & 0xFF)
                return True, 0
            return True, getattr(self, attribute)
        if addr in COUNTERS:
            name, _ = COUNTERS[addr]
            return (False, 0) if write else (True, self.counters[name])
        if addr == PUSH_CYCLES:
            return (False, 0) if write else (True, self.push_cycles)
        if addr == CONFIG:
            return (False, 0) if write else (True, LANES | (self.revision << 8))
        if PIXEL_BASE <= addr < PIXEL_BASE + 0x400:
            if write or not idle or clearing:
                return False, 0
            raise ValueError("the pixel memory content is not modelled")
        memory, word = self._memory(addr)
        if memory is None:
            return False, 0
        if not idle or clearing:
            return False, 0
        half = (addr >> 2) & 1
        if write:
            memory[word][half] = data
            return True, 0
        value = memory[word][half]
        if value is None:
            raise ValueError("read of an unknown memory word at 0x%04x" % addr)
        return True, value

    def word(self, memory, index):
        low, high = memory[index]
        if low is None or high is None:
            raise ValueError("unknown memory word %d" % index)
        return low | (high << 32)

    def windows(self):
        return [window_fields(self.word(self.window, k)) for k in range(WINDOWS)]

    def matrix_rows(self):
        rows = []
        for r in range(ISOTOPES):
            row = {}
            for w in range(32):
                word = self.word(self.matrix, 32 * r + w)
                for i in range(4):
                    value = coefficient_value((word >> (16 * i)) & MAX16)
                    if value:
                        row[4 * w + i] = value
            rows.append(row)
        return rows

    def tails(self):
        return [tail_fields(self.word(self.tail, k)) for k in range(ISOTOPES)]

    def slow_tails(self):
        return [tail_fields(self.word(self.tail, ISOTOPES + k)) for k in range(ISOTOPES)]


# SESSIONS

class EndAmbiguous(Exception):
    """The peak test of window 127's end sample depends on the sample after it."""

    def __init__(self, push):
        super().__init__("push at cycle %d" % push.start)
        self.push = push


# An APB write reaches the core a few pclk cycles after the bench starts it.
# Nothing in a session may depend on an event closer than this to a write.
APB_MARGIN = 80
# A closed pixel reaches the queue after its last push is compensated and
# its close is served, at most this long after the close itself.
CLOSE_TO_QUEUE = 3 * PUSH_PERIOD
# The sequencer reads a complete vector once for each group of LANES rows,
# 128 cycles a group, plus its fill, so the engine stays busy that long after
# a push ends: from RELEASE_MIN to RELEASE_MAX cycles, and up to
# RELEASE_MAX_FINAL where a stand-alone close pass may hold the push. At 16
# lanes RELEASE_MAX also covers the base revision's pass of 256 cycles.
# In the final and eco1 revisions the pass takes 512 cycles, with slow set or
# not. A pass serves a close that is still pending after the closing pixel's
# last push and starts only while no push is converted, so it can only hold a
# push when an accepted trigger that closes a pixel lies between the previous
# push's end, less one cycle, and the push's marker.
#
# At 8 lanes the 2,048 reads end about 2,062 cycles after a push's end.
# RELEASE_MAX must then stay under the push period of 2,080, or the bounds of
# pushes back to back would drift apart by the difference at every push.
# The 8-lane derivative carries revision 2 alone, whose holds are flagged.
RELEASES = {16: (1000, 1300, 1556), 8: (2024, 2076, 2590)}
# A stand-alone pass of the final and eco1 revisions, the latest the tail
# finishes a push after the sequencer's last read of it, and the converter's
# latency from a push's end to its vector being complete
PASS_CYCLES_FINAL = 512
TAIL_LAG = 150
CONVERTER_LATENCY = 12
RELEASE_MIN, RELEASE_MAX, RELEASE_MAX_FINAL = RELEASES[LANES]


def set_lanes(lanes):
    """Sets every constant that follows the lane count."""
    global LANES, PUSH_PERIOD, PUSH_SAMPLES, HOLD_OFF, COMPENSATION, CLOSE_TO_QUEUE
    global RELEASE_MIN, RELEASE_MAX, RELEASE_MAX_FINAL
    assert lanes in PUSH_PERIODS
    LANES = lanes
    PUSH_PERIOD = PUSH_PERIODS[lanes]
    PUSH_SAMPLES = SAMPLES_PER_CYCLE * PUSH_PERIOD
    HOLD_OFF = 4 * PUSH_PERIOD
    COMPENSATION = (ISOTOPES // LANES) * 128
    CLOSE_TO_QUEUE = 3 * PUSH_PERIOD
    RELEASE_MIN, RELEASE_MAX, RELEASE_MAX_FINAL = RELEASES[lanes]


@dataclass
class Op:
    cycle: int
    write: bool
    addr: int
    data: int = 0
    error: bool = False
    mask: int = MAX32
    exact: bool = False        # a CTRL write whose slow bit the generator leaves as given


@dataclass
class Session:
    pushes: list = field(default_factory=list)
    triggers: list = field(default_factory=list)   # (cycle, width)
    ops: list = field(default_factory=list)
    ready: list = field(default_factory=list)      # (cycle, mode, parameter)
    core_reset: int = None                         # cycle after which a core reset comes
    apb_resets: list = field(default_factory=list)  # (cycle, pclk cycles into a read)
    hold_until: int = None                         # pix_ready low from the start until this cycle
    end: int = 0


@dataclass
class Record:
    number: int
    pushes: int
    last: bool
    cut: bool
    totals: list
    closed: int = 0

    def beats(self):
        header = (self.number & MAX32) | (min(self.pushes, MAX16) << 32)
        header |= (int(self.last) << 48) | (int(self.cut) << 49)
        words = [header]
        for n in range(ISOTOPES // 2):
            words.append(self.totals[2 * n] | (self.totals[2 * n + 1] << 32))
        return words


@dataclass
class Outcome:
    records: list
    ambiguous: list              # triggers whose membership allows either pixel
    counters: dict
    conversions: list            # (end cycle, conversion) of each accepted push


def _run_window(session):
    """Cycles of the writes that set and clear run, and the slow bit of the
    first, which the engine keeps for the whole run."""
    run_set = run_clear = None
    slow = False
    for op in sorted(session.ops, key=lambda op: op.cycle):
        if op.write and op.addr & 0xFFFC == CTRL and not op.error:
            assert run_set is not None or op.data & 1, "a write that clears run before the run"
            if op.data & 1:
                assert run_clear is None, "one run per session"
                if run_set is None:
                    run_set, slow = op.cycle, bool(op.data & SLOW)
            elif run_clear is None:
                run_clear = op.cycle
    if run_clear is None and session.core_reset is not None:
        run_clear = session.core_reset + (1 << 40)
    assert run_set is not None and run_clear is not None and run_clear > run_set
    return run_set, run_clear, slow


def _inside_run(cycle, run_set, run_clear, what):
    assert not (run_set <= cycle < run_set + APB_MARGIN), "%s too close to run set" % what
    assert not (run_clear <= cycle < run_clear + APB_MARGIN), "%s too close to run clear" % what
    return run_set + APB_MARGIN <= cycle < run_clear


def simulate(chip, session, peaksets, variant=None):
    """Runs one session on the chip model. variant maps an ambiguous trigger
    index to 0 (its push joins the closing pixel) or 1 (the opening one)."""
    variant = variant or {}
    run_set, run_clear, run_slow = _run_window(session)
    # The eco1 revision's engine uses the slow words only with slow set, which
    # the write that sets run also sets while the engine is idle.
    slow_on = chip.revision == FINAL or (chip.revision == ECO1 and run_slow)
    limit = session.core_reset
    start_baseline, start_threshold = chip.baseline, chip.peak_threshold
    ops = sorted(session.ops, key=lambda op: op.cycle)
    if limit is not None:
        assert all(op.cycle < limit for op in ops), "no write after the core reset"

    # register writes by the time they reach the core
    def setting(cycle):
        baseline, threshold = start_baseline, start_threshold
        for op in ops:
            if not op.write or op.error or op.addr & 0xFFFC not in (BASELINE, PEAK_THRESHOLD):
                continue
            assert not (op.cycle <= cycle < op.cycle + APB_MARGIN), "marker close to a register write"
            if op.cycle + APB_MARGIN <= cycle:
                if op.addr & 0xFFFC == BASELINE:
                    baseline = op.data & 0xFF
                else:
                    threshold = op.data & 0xFF
        return baseline, threshold

    # accepted triggers
    triggers, ignored, last_accepted = [], 0, None
    previous_end = -10
    for cycle, width in sorted(session.triggers):
        assert width >= 2 and cycle > previous_end, "trigger pulses overlap"
        previous_end = cycle + width
        if not _inside_run(cycle, run_set, run_clear, "trigger"):
            continue
        if limit is not None and cycle >= limit:
            continue
        if last_accepted is not None and cycle - last_accepted < HOLD_OFF:
            ignored += 1
            continue
        triggers.append(cycle)
        last_accepted = cycle

    # accepted markers
    pushes = sorted(session.pushes, key=lambda p: p.start)
    for a, b in zip(pushes, pushes[1:]):
        assert a.start + a.cycles <= b.start, "pushes overlap"
    candidates = [p for p in pushes if p.marker and _inside_run(p.start, run_set, run_clear, "marker")]
    if limit is not None:
        candidates = [p for p in candidates if p.start < limit]
    windows = chip.windows()

    def conversion_of(push, following):
        baseline, threshold = setting(push.start)
        conversion = convert(push, peaksets, windows, baseline, threshold,
                             None if following is None else following - push.start)
        if conversion.end_ambiguous:
            raise EndAmbiguous(push)
        return conversion

    # A marker is refused while both vector buffer halves are in use. A half
    # is in use from its push's marker until the sequencer's last read of it,
    # which comes between RELEASE_MIN and RELEASE_MAX cycles after the vector
    # is complete or the previous vector's last read, whichever is later.
    accepted, releases, refused = [], [], 0
    held = []

    def release(end, may_hold):
        before = releases[-1] if releases else (0, 0)
        late = RELEASE_MAX_FINAL if may_hold else RELEASE_MAX
        return (max(end, before[0]) + RELEASE_MIN, max(end, before[1]) + late)

    # The pass also waits for the tail to finish the previous push, after the
    # sequencer's last read of it, so a push that begins before that serves
    # the close. At 8 lanes that holds for every push at the push period. A
    # push is held only if its vector is complete before the pass ends, and
    # the push ends at the latest at the next marker.
    def may_hold(trigger, finished, push, following):
        end = push.start + conversion_of(push, None).end
        if following is not None:
            end = min(end, following.start)
        return max(trigger + 2, finished + TAIL_LAG) + PASS_CYCLES_FINAL > end + CONVERTER_LATENCY

    for index, push in enumerate(candidates):
        following = candidates[index + 1] if index + 1 < len(candidates) else None
        halves = []
        if accepted:
            last = accepted[-1]
            natural = last.start + conversion_of(last, None).end
            if releases:
                halves.append(releases[-1])
            if natural >= push.start:
                halves.append((1 << 40, 1 << 40))
            else:
                halves.append(release(natural, held[-1]))
        busy = sum(1 for low, _ in halves if low > push.start + 2)
        free = sum(1 for _, high in halves if high < push.start - 2) + 2 - len(halves)
        assert busy == 2 or free > 0, "marker at %d may or may not be refused" % push.start
        if busy == 2:
            assert natural < push.start, "a refused marker while a push is open"
            refused += 1
            continue
        if accepted:
            previous = accepted[-1]
            releases.append(release(previous.start + conversion_of(previous, push.start).end, held[-1]))
        if chip.revision == BASE:
            held.append(False)
        else:
            after = min(natural, push.start) - 1 if accepted else run_set
            finished = releases[-1] if accepted else (run_set, run_set)
            held.append(push.start > finished[0]
                        and any(after <= cycle <= push.start and may_hold(cycle, finished[1], push, following)
                                for cycle in triggers[1:]))
        accepted.append(push)

    # Every marker ends the push in progress, one that comes while run is
    # clear too. Samples without a marker must not reach an open push.
    conversions = []
    markers = sorted(p.start for p in pushes if p.marker)
    for push in accepted:
        following = next((start for start in markers if start > push.start), None)
        conversion = conversion_of(push, following)
        conversions.append((push.start + conversion.end, conversion))
    for push in pushes:
        if any(push is other for other in accepted):
            continue
        for (end, _), other in zip(conversions, accepted):
            if push.marker:
                assert not (other.start < push.start < end), "a marker inside a push that it does not end"
            else:
                assert not (other.start < push.start <= end), "samples sent while a push is open"

    # membership by end cycle
    members, ambiguous = [], set()
    for end, conversion in conversions:
        pixel = -1
        for j, trigger in enumerate(triggers):
            if end >= trigger + 2:
                pixel = j
            elif end in (trigger, trigger + 1):
                ambiguous.add(j)
                if variant.get(j, 0) == 1:
                    pixel = j
        members.append(pixel)

    # closes as (time, pixel, last)
    last_end = max([end for end, _ in conversions], default=run_clear)
    closes = []
    for j in range(len(triggers)):
        if j + 1 < len(triggers):
            closes.append((triggers[j + 1], j, False))
        elif limit is None:
            closes.append((max(run_clear + APB_MARGIN, last_end), j, True))

    # tail and pixels in order of events
    states = [list(t) for t in chip.tails()]
    if slow_on:
        slow = [list(t) for t in chip.slow_tails()]
    else:
        slow = [[0, 0, 0] for _ in range(ISOTOPES)]
    rows = chip.matrix_rows()
    totals, pushes_in, cut_in = {}, {}, {}
    records = []
    closed = dropped = occupancy = 0

    def close(time, pixel, last):
        nonlocal closed, dropped, occupancy
        pixel_totals = totals.get(pixel, [0] * ISOTOPES)
        for k in range(ISOTOPES):
            states[k][0] = recharge(states[k][0], pixel_totals[k], states[k][2])
            slow[k][0] = recharge(slow[k][0], pixel_totals[k], slow[k][2])
        closed += 1
        if session.hold_until is not None:
            if time + CLOSE_TO_QUEUE < session.hold_until:
                if occupancy == QUEUE_SLOTS:
                    dropped += 1
                    return
                occupancy += 1
            else:
                assert time > session.hold_until, "close too near the end of the ready hold"
        records.append(Record(pixel, pushes_in.get(pixel, 0), last, cut_in.get(pixel, False),
                              list(pixel_totals), time))

    pending = list(closes)
    for (end, conversion), pixel in zip(conversions, members):
        while pending and pending[0][1] < pixel:
            close(*pending.pop(0))
        values = compensate(conversion.vector, rows)
        out = []
        for k in range(ISOTOPES):
            out.append(subtract(values[k], states[k][0], slow[k][0]))
            states[k][0] = decay(states[k][0], states[k][1])
            slow[k][0] = decay(slow[k][0], slow[k][1])
        if pixel >= 0:
            pixel_totals = totals.setdefault(pixel, [0] * ISOTOPES)
            for k in range(ISOTOPES):
                pixel_totals[k] = min(pixel_totals[k] + out[k], MAX32)
            pushes_in[pixel] = pushes_in.get(pixel, 0) + 1
            cut_in[pixel] = cut_in.get(pixel, False) or conversion.cut
    while pending:
        close(*pending.pop(0))

    counters = {
        "pixels_closed": closed,
        "pushes": len(accepted),
        "triggers_ignored": min(ignored, MAX16),
        "pixels_dropped": min(dropped, MAX16),
        "pushes_cut": min(sum(1 for _, c in conversions if c.cut), MAX16),
        "overruns": min(refused, MAX16),
    }

    # APB transfers of the session, in the engine state of their time
    busy_until = last_end + RELEASE_MIN if conversions else run_clear
    for op in ops:
        if run_set < op.cycle < run_set + APB_MARGIN:
            raise AssertionError("transfer too close to run set")
        if chip.run:
            idle = False
        elif run_clear <= op.cycle < busy_until:
            idle = False
        elif op.cycle <= run_set:
            idle = True
        else:
            idle = None
        address = op.addr & 0xFFFC
        if not op.write and (address in COUNTERS or address == PUSH_CYCLES):
            raise AssertionError("counters are only read after a session")
        slow_change = chip.revision == ECO1 and bool(op.data & SLOW) != chip.slow
        run_change = address == CTRL and op.write and bool(op.data & 1) and not chip.run
        if idle is None and (address >= WINDOW_BASE or (address == CTRL and op.write and (op.data & 2 or slow_change or run_change))):
            raise AssertionError("transfer at 0x%04x while the engine may or may not be idle" % address)
        ok, data = chip.access(op.write, op.addr, op.data, idle=bool(idle))
        assert ok == (not op.error), "transfer at 0x%04x: model gives %s" % (op.addr, ok)
        if not op.write:
            op.data = data if ok else 0
    if limit is not None:
        chip.core_reset()
        chip.forget_tail_states(slow_on)
    else:
        assert not chip.run, "a session ends with run clear"
        chip.counters = counters
        chip.push_cycles = None
        for k in range(ISOTOPES):
            chip.tail[k][0] = states[k][0]
            if slow_on:
                chip.tail[ISOTOPES + k][0] = slow[k][0]
    return Outcome(records, sorted(ambiguous), counters, conversions)
