"""Bit-exact reference model of the Balsas-MOD superframe modulator.

The model turns a list of testbench commands (register accesses, stream traffic,
resets and waits) into the sample pairs and register answers that the interface
specification requires.  Where the specification lets an outcome depend on timing
(frame choice, underrun, stop and commit), the model bounds the cycle in which
each command can act and refuses, with ModelError, a stimulus whose decision
falls inside a tolerance window, so that every expectation it gives is the only
correct one.
"""

from __future__ import annotations

import copy
import functools
import zlib

import numpy as np

MASK32 = (1 << 32) - 1

# Fields and layout
AMPLITUDE = 362
SOF_BITS = 0x18D2E82
PLSC_MASK = 0x719D83C953422DFA
PLS_ROWS = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)
BLOCK_SYMBOLS = 1476
PL_BLOCK_END = 1440
SOSF_SYMBOLS = 270
SFFI_SYMBOLS = 450
FIRST_PL = SOSF_SYMBOLS + SFFI_SYMBOLS
HEADER_SYMBOLS = 90
SLOT_SYMBOLS = 90
PILOT_SYMBOLS = 36
PILOT_PERIOD_SLOTS = 16
DUMMY_SLOTS = 36
DUMMY_FRAME_SYMBOLS = HEADER_SYMBOLS + SLOT_SYMBOLS * DUMMY_SLOTS
BUFFER_WORDS = 2048
START_WORDS = 683
TAG_DESCRIPTOR = 0x8
VERSION = 3

# Register map
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
STEP = 0x010
SF_BLOCKS = 0x014
SF_FORMAT = 0x018
SOSF_INDEX = 0x01C
SCRAMBLE_REF = 0x020
SCRAMBLE_DATA = 0x024
SPECTRUM = 0x028
FRAMES = 0x030
DUMMIES = 0x034
UNDERRUNS = 0x038
DROPPED = 0x03C
COEF_ROW = 0x040
COEF_CMD = 0x044
COEF_STAGE = 0x080
COEF_READBACK = 0x0C0

OKAY = 0
SLVERR = 2
DECERR = 3

CONFIG_MASKS = {
    STEP: MASK32,
    SF_BLOCKS: 0x1FF,
    SF_FORMAT: 0xF,
    SOSF_INDEX: 0xFF,
    SCRAMBLE_REF: 0x3FFFF,
    SCRAMBLE_DATA: 0x3FFFF,
    SPECTRUM: 0x1,
}
CONFIG_RESET = {
    STEP: 0x80000000,
    SF_BLOCKS: 415,
    SF_FORMAT: 0,
    SOSF_INDEX: 0,
    SCRAMBLE_REF: 0x00001,
    SCRAMBLE_DATA: 0x00001,
    SPECTRUM: 0,
}
COUNTERS = (FRAMES, DUMMIES, UNDERRUNS, DROPPED)
COUNTER_NAMES = {FRAMES: "FRAMES", DUMMIES: "DUMMIES", UNDERRUNS: "UNDERRUNS", DROPPED: "DROPPED"}

STATUS_RUNNING = 1
STATUS_COMMIT_PENDING = 2
STATUS_CORE_RESET = 4
STATUS_STOPPING = 8
STATUS_SF_TOGGLE = 0x10
SPECTRUM_INVERT = 1

# Timing bounds that keep the stimulus out of the tolerance windows.  Times are
# NCO cycles of the run: pair k is made in NCO cycle k.
LEAD_SYMBOLS = 128       # how far the assembler may run ahead of lane 1's base
TOLERANCE_CYCLES = 64    # the specification's window on frame choice and underrun
MARGIN_CYCLES = 32
STOP_WINDOW = 64         # stop and commit act on frames 64 symbols past lane 1's base
POSITION_MARGIN = 16
WAIT_PAIRS_SPREAD = 24   # NCO cycle when the bench has seen N pairs: N to N + 24
MARK_LEAD = 40           # port cycles from a STATUS read at a pair to its planned sampling cycle
MARK_SPAN = 16           # that read's sampling cycle is planned within 16 cycles
ACCESS_MIN = 2
ACCESS_MAX = 40          # core cycles of one register access, response included
ENABLE_LATENCY = 64      # pair 0 leaves the port at most 64 cycles after the enable write
PORT_LATENCY = 16        # NCO cycle to port, upper bound
WRITE_CYCLES_PER_WORD = 1.25
STREAM_START = 32
NEG_INF = float("-inf")
POS_INF = float("inf")


class ModelError(Exception):
    """A stimulus with no single correct answer, or one the model cannot follow."""


def zero_flush_symbols(taps):
    count = taps // 2 + 2
    return count + (count & 1)


def parity(value):
    return bin(value).count("1") & 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Symbol fields

def pi2_bpsk(bits):
    bits = np.asarray(bits, dtype=np.int64)
    value = AMPLITUDE * (1 - 2 * bits)
    index = np.arange(len(bits))
    return np.where(index % 2 == 0, value, -value), value.copy()


@functools.lru_cache(maxsize=None)
def pl_header(pls_code):
    b = [(pls_code >> (6 - n)) & 1 for n in range(7)]
    y = 0
    for n in range(6):
        if b[n]:
            y ^= PLS_ROWS[n]
    bits = [(SOF_BITS >> (25 - n)) & 1 for n in range(26)]
    plsc = []
    for n in range(32):
        yn = (y >> (31 - n)) & 1
        plsc += [yn, yn ^ b[6]]
    bits += [bit ^ ((PLSC_MASK >> (63 - n)) & 1) for n, bit in enumerate(plsc)]
    return pi2_bpsk(bits)


@functools.lru_cache(maxsize=None)
def sosf_field(index):
    chips = [parity(index & k) for k in range(256)] + [0] * (SOSF_SYMBOLS - 256)
    return pi2_bpsk(chips)


@functools.lru_cache(maxsize=None)
def sffi_field(sf_format):
    r = 16 * sf_format + 15
    return pi2_bpsk([parity(r & (k % 256)) for k in range(SFFI_SYMBOLS)])


# Scrambler

_rotation_cache = {}


def rotation_sequence(x_init, length):
    """Rotation R of superframe symbols 0 to length-1 for the generator whose x starts at x_init."""
    cached = _rotation_cache.get(x_init)
    if cached is not None and len(cached) >= length:
        return cached[:length]
    n = max(length, 4096)
    xs = np.zeros(n + 18, dtype=np.uint8)
    ys = np.zeros(n + 18, dtype=np.uint8)
    xs[:18] = [(x_init >> j) & 1 for j in range(18)]
    ys[:18] = 1
    # bit j of the state at symbol i is sequence[i + j]; chunks stay clear of the taps
    for start in range(0, n, 11):
        count = min(11, n - start)
        xs[start + 18:start + 18 + count] = xs[start:start + count] ^ xs[start + 7:start + 7 + count]
    for start in range(0, n, 8):
        count = min(8, n - start)
        ys[start + 18:start + 18 + count] = (ys[start:start + count] ^ ys[start + 5:start + 5 + count]
                                            ^ ys[start + 7:start + 7 + count] ^ ys[start + 10:start + 10 + count])
    zi = xs[:n] ^ ys[:n]
    zq = xs[4:n + 4] ^ xs[6:n + 6] ^ xs[15:n + 15]
    for j in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15):
        zq = zq ^ ys[j:n + j]
    sequence = (2 * zq + zi).astype(np.uint8)
    _rotation_cache[x_init] = sequence
    return sequence[:length]


def rotate(i, q, r):
    choices = [r == 0, r == 1, r == 2, r == 3]
    return np.select(choices, [i, -q, -i, q]), np.select(choices, [q, i, -q, -i])


# Stream words

def payload_words(seed, first, count):
    """Generated data words of a frame: three 20-bit symbols each, tag 0."""
    index = np.arange(first, first + count, dtype=np.uint64)
    words = np.zeros(count, dtype=np.uint64)
    mask = np.uint64(MASK32)
    for n in range(3):
        h = (np.uint64(seed) + (np.uint64(3) * index + np.uint64(n + 1)) * np.uint64(0x9E3779B9)) & mask
        h ^= h >> np.uint64(16)
        h = (h * np.uint64(0x85EBCA6B)) & mask
        h ^= h >> np.uint64(13)
        h = (h * np.uint64(0xC2B2AE35)) & mask
        h ^= h >> np.uint64(16)
        words |= (h & np.uint64(0xFFFFF)) << np.uint64(20 * n)
    return words


def word_symbols(words):
    """I and Q of each word's three symbols in time order, after the input clamp."""
    words = np.asarray(words, dtype=np.uint64)
    fields = np.stack([(words >> np.uint64(20 * n)) & np.uint64(0xFFFFF) for n in range(3)], axis=1)
    fields = fields.reshape(-1).astype(np.int64)
    i = fields >> 10
    q = fields & 0x3FF
    i = np.where(i >= 512, i - 1024, i)
    q = np.where(q >= 512, q - 1024, q)
    return np.maximum(i, -511), np.maximum(q, -511)


def symbol_field(i, q):
    return ((i & 0x3FF) << 10) | (q & 0x3FF)


def data_word(symbols, tag=0):
    value = tag << 60
    for n, (i, q) in enumerate(symbols):
        value |= symbol_field(i, q) << (20 * n)
    return value


def descriptor(pls_code, slots, pilots=False, ignored=0):
    return ((TAG_DESCRIPTOR << 60) | ignored | ((slots & 0x1FF) << 16)
            | ((1 if pilots else 0) << 8) | (pls_code & 0x7F))


def frame_symbol_count(slots, pilots):
    pilot_blocks = (slots - 1) // PILOT_PERIOD_SLOTS if pilots and slots else 0
    return HEADER_SYMBOLS + SLOT_SYMBOLS * slots + PILOT_SYMBOLS * pilot_blocks


# Coefficients and samples

def pack_row(coefficients, taps):
    value = 0
    for t in range(taps):
        value |= (int(coefficients[t]) & 0xFFF) << (12 * t)
    return value


def unpack_row(value, taps):
    return [to_signed(value >> (12 * t), 12) for t in range(taps)]


def round_saturate(total):
    total = np.asarray(total, dtype=np.int64)
    y = (total + 256 - (total < 0)) >> 9
    return np.clip(y, -2048, 2047)


def block_crcs(words, block):
    raw = np.asarray(words, dtype="<u8").tobytes()
    return [zlib.crc32(raw[8 * start:8 * min(start + block, len(words))]) for start in range(0, len(words), block)]


# Write side and frame buffer

class Word:
    __slots__ = ("value", "last", "release_session", "release_min", "release_max", "segment_index",
                 "stored", "frame", "data_index", "dropped", "settled", "arrival")

    def __init__(self, value, last):
        self.value = value
        self.last = last
        self.release_session = 0
        self.release_min = NEG_INF
        self.release_max = 0
        self.segment_index = 0
        self.stored = None          # buffer index since the last core reset
        self.frame = None
        self.data_index = None      # None for a descriptor
        self.dropped = False
        self.settled = False        # surely arrived, and counted if dropped
        self.arrival = {}           # run index -> (earliest, latest)


class StoredFrame:
    def __init__(self, word):
        self.descriptor = word
        self.pls_code = word.value & 0x7F
        self.pilots = bool((word.value >> 8) & 1)
        self.slots = (word.value >> 16) & 0x1FF
        self.words = []
        self.needed = min(START_WORDS, 30 * self.slots)
        self.started = False
        self.underrun_at = None


class WriteSide:
    """The write side's framing of the stream, and what the buffer holds."""

    def __init__(self):
        self.words = []
        self.frames = []
        self.expect_descriptor = True
        self.remaining = 0
        self.current = None
        self.stored_count = 0
        self.framed = 0
        self.next_frame = 0
        self.read_time = {}         # stored index -> (run index, earliest, latest)
        self.settled = 0            # words before this index are settled

    def frame_all(self):
        while self.framed < len(self.words):
            word = self.words[self.framed]
            self.framed += 1
            if self.expect_descriptor:
                if (word.value >> 60) == TAG_DESCRIPTOR:
                    frame = StoredFrame(word)
                    word.frame = frame
                    word.stored = self.stored_count
                    self.stored_count += 1
                    self.frames.append(frame)
                    self.current = frame
                    self.remaining = 30 * frame.slots
                    self.expect_descriptor = self.remaining == 0
                else:
                    word.dropped = True
            else:
                frame = self.current
                word.frame = frame
                word.data_index = len(frame.words)
                frame.words.append(word)
                if frame.underrun_at is not None:
                    word.dropped = True
                else:
                    word.stored = self.stored_count
                    self.stored_count += 1
                self.remaining -= 1
                if self.remaining == 0:
                    self.expect_descriptor = True

    def underrun(self, frame, data_index):
        """Words of the frame from data_index on are dropped as they arrive."""
        frame.underrun_at = data_index
        moved = [w for w in frame.words[data_index:] if w.stored is not None]
        if not moved:
            return
        first = moved[0].stored
        for w in moved:
            w.stored = None
            w.dropped = True
        for w in self.words:
            if w.stored is not None and w.stored > first:
                w.stored -= len(moved)
        self.stored_count -= len(moved)

    def unread_stored(self):
        count = 0
        for word in self.words:
            if word.stored is not None and word.stored not in self.read_time:
                count += 1
        return count


# NCO and superframe schedule of one run

class Commit:
    def __init__(self, t_min, t_max, config):
        self.t_min = t_min
        self.t_max = t_max
        self.config = dict(config)
        self.target = None
        self.cancelled = False


class Timeline:
    """NCO cycles and superframe starts of one run, extended on demand."""

    def __init__(self, taps, config, commits):
        self.taps = taps
        self.acc = 0
        self.step = config[STEP]
        self.S = [0]
        self.c0 = []
        self.phase0 = []
        self.phase1 = []
        self.steps = []
        self.sf_start = [0]
        self.sf_config = [dict(config)]
        self.pl_base = [0]
        self.marks = []
        self.change_at = None
        self.change_step = None
        self.commits = [c for c in commits if not c.cancelled]
        self.resolved = 0
        self._array = None

    def S_array(self):
        if self._array is None or len(self._array) != len(self.S):
            self._array = np.asarray(self.S, dtype=np.int64)
        return self._array

    def base1(self, t):
        if t < 0:
            return 0
        self.extend(int(t) + 1)
        return self.S[int(t) + 1]

    def start(self, j):
        while len(self.sf_start) <= j:
            blocks = self.sf_config[-1][SF_BLOCKS]
            self.sf_start.append(self.sf_start[-1] + BLOCK_SYMBOLS * blocks)
            self.pl_base.append(self.pl_base[-1] + PL_BLOCK_END * blocks - FIRST_PL)
            self.sf_config.append(dict(self.sf_config[-1]))
        return self.sf_start[j]

    def superframe_at(self, position):
        j = 0
        while self.start(j + 1) <= position:
            j += 1
        return j

    def resolve(self, commit):
        low = self.base1(commit.t_min) - POSITION_MARGIN
        high = self.base1(commit.t_max) + STOP_WINDOW + POSITION_MARGIN
        j = 0
        while self.start(j) < high:
            if self.start(j) >= low:
                raise ModelError(f"commit in cycles {commit.t_min}..{commit.t_max} meets the superframe start "
                                 f"at symbol {self.start(j)}")
            j += 1
        commit.target = j
        del self.sf_start[j + 1:]
        del self.pl_base[j + 1:]
        del self.sf_config[j + 1:]
        self.sf_config[j] = dict(commit.config)
        self.resolved += 1

    def extend(self, count):
        while len(self.c0) < count:
            k = len(self.c0)
            while self.resolved < len(self.commits) and self.commits[self.resolved].t_max < k:
                self.resolve(self.commits[self.resolved])
            if self.change_at == k:
                self.step = self.change_step
                self.change_at = None
            sum0 = self.acc + self.step
            sum1 = self.acc + 2 * self.step
            c0 = sum0 >> 32
            self.c0.append(c0)
            self.phase0.append(sum0 & MASK32)
            self.phase1.append(sum1 & MASK32)
            self.steps.append(self.step)
            self.acc = sum1 & MASK32
            base0 = self.S[k] + c0
            self.S.append(self.S[k] + (sum1 >> 32))
            j = len(self.marks)
            if base0 >= self.start(j) + self.taps // 2 + 1:
                self.marks.append(k)
                self.change_at = k + 8
                self.change_step = self.sf_config[j][STEP]

    def resolve_all(self):
        while self.resolved < len(self.commits):
            self.extend(max(len(self.c0), int(self.commits[self.resolved].t_max) + 2))

    def time_of(self, position):
        """First NCO cycle whose lane 1 window holds stream symbol `position`."""
        if position < 0:
            return NEG_INF
        while self.S[-1] <= position:
            self.extend(len(self.c0) + max(4096, len(self.c0) // 2))
        return int(np.searchsorted(self.S_array()[1:], position, side="right"))

    def times_of(self, positions):
        positions = np.asarray(positions, dtype=np.int64)
        if len(positions) == 0:
            return positions
        self.time_of(int(positions.max()))
        times = np.searchsorted(self.S_array()[1:], positions, side="right").astype(np.float64)
        times[positions < 0] = NEG_INF
        return times

    def pl_positions(self, pl_indices):
        pl_indices = np.asarray(pl_indices, dtype=np.int64)
        if len(pl_indices) == 0:
            return pl_indices
        top = int(pl_indices.max())
        j = 0
        while True:
            self.start(j + 1)
            if self.pl_base[j + 1] > top:
                break
            j += 1
        bases = np.asarray(self.pl_base, dtype=np.int64)
        starts = np.asarray(self.sf_start, dtype=np.int64)
        sf = np.searchsorted(bases, pl_indices, side="right") - 1
        offset = pl_indices - bases[sf]
        first_block = offset < PL_BLOCK_END - FIRST_PL
        later = offset - (PL_BLOCK_END - FIRST_PL)
        return np.where(first_block, starts[sf] + FIRST_PL + offset,
                        starts[sf] + BLOCK_SYMBOLS * (1 + later // PL_BLOCK_END) + later % PL_BLOCK_END)

    def pl_position(self, pl_index):
        return int(self.pl_positions([pl_index])[0])

    def pl_end(self, j):
        self.start(j + 1)
        return self.pl_base[j + 1]

    def decision_window(self, position):
        return (self.time_of(position - LEAD_SYMBOLS) - TOLERANCE_CYCLES - MARGIN_CYCLES,
                self.time_of(position) + TOLERANCE_CYCLES + MARGIN_CYCLES)


# One run, from the enable to the stop or a core reset

class PlFrame:
    def __init__(self, kind, pl_start, length, stored=None, window=None):
        self.kind = kind
        self.pl_start = pl_start
        self.length = length
        self.stored = stored
        self.window = window
        self.underrun_window = None


class Session:
    def __init__(self, model, index, config):
        self.model = model
        self.index = index
        self.taps = model.taps
        self.config = dict(config)
        self.table = None
        self.commit_log = []
        self.stop = None
        self.reset = None
        self.timeline = Timeline(self.taps, config, [])
        self.frames = []
        self.end_position = None
        self.stop_superframe = None
        self.last_pair = None
        self.pairs = None
        self.marks = []
        self.events = {c: [] for c in COUNTERS}
        self.first_word = 0
        self.arrival_done = 0
        self.laid_out = False

    def rebuild(self):
        self.timeline = Timeline(self.taps, self.config, self.commit_log)

    # arrival bounds, in NCO cycles of this run

    def compute_arrivals(self, upto):
        write = self.model.write_side
        write.frame_all()
        for n in range(self.arrival_done, upto + 1):
            word = write.words[n]
            self.arrival_done = n + 1
            if word.settled:
                word.arrival[self.index] = (NEG_INF, NEG_INF)
                continue
            if word.release_session > self.index:
                word.arrival[self.index] = (POS_INF, POS_INF)
                continue
            if word.release_session < self.index:
                release_min, release_max, segment = NEG_INF, 0, n - self.first_word
            else:
                release_min, release_max, segment = word.release_min, word.release_max, word.segment_index
            previous = write.words[n - 1].arrival.get(self.index, (NEG_INF, NEG_INF)) if n else (NEG_INF, NEG_INF)
            earliest = max(release_min + 1, previous[0] + 1)
            latest = max(release_max + STREAM_START + WRITE_CYCLES_PER_WORD * (segment + 1),
                         previous[1] + WRITE_CYCLES_PER_WORD)
            if word.stored is not None:
                latest = max(latest, self.read_bound(word.stored - BUFFER_WORDS + 16)[1] + 16)
                earliest = max(earliest, self.read_bound(word.stored - BUFFER_WORDS)[0])
            word.arrival[self.index] = (earliest, latest)

    def read_bound(self, stored_index):
        if stored_index < 0:
            return NEG_INF, NEG_INF
        entry = self.model.write_side.read_time.get(stored_index)
        if entry is None:
            return POS_INF, POS_INF
        run, earliest, latest = entry
        if run < self.index:
            return NEG_INF, NEG_INF
        return earliest, latest

    def arrival_of(self, word_index):
        word = self.model.write_side.words[word_index]
        if word.settled:
            return NEG_INF, NEG_INF
        self.compute_arrivals(word_index)
        return word.arrival[self.index]

    # frame choice, underruns and the stop

    def layout(self, horizon_time=None):
        write = self.model.write_side
        timeline = self.timeline
        timeline.resolve_all()
        write.frame_all()
        self.index_of = {id(w): n for n, w in enumerate(write.words)}
        if self.stop is not None:
            stop_low = timeline.base1(self.stop[0]) - POSITION_MARGIN
            stop_high = timeline.base1(self.stop[1]) + STOP_WINDOW + POSITION_MARGIN
        horizon = None
        if horizon_time is not None:
            horizon = timeline.base1(horizon_time) + LEAD_SYMBOLS + 4096
        pl = 0
        end_pl = None
        while True:
            position = timeline.pl_position(pl)
            if end_pl is None and self.stop is not None and position >= stop_low:
                if position < stop_high:
                    raise ModelError(f"stop in cycles {self.stop[0]}..{self.stop[1]} meets the frame start at "
                                     f"symbol {position}")
                j = timeline.superframe_at(position)
                if position == timeline.start(j) + FIRST_PL:
                    raise ModelError(f"the stop is taken at the first PL symbol of superframe {j}")
                self.stop_superframe = j
                end_pl = timeline.pl_end(j)
                self.end_position = timeline.start(j + 1) + zero_flush_symbols(self.taps)
            if end_pl is not None and pl >= end_pl:
                break
            if horizon is not None and position > horizon:
                break
            window = timeline.decision_window(position)
            frame = None
            if end_pl is None and write.next_frame < len(write.frames):
                candidate = write.frames[write.next_frame]
                if self.frame_ready(candidate, window, position):
                    frame = candidate
            if frame is None:
                length = DUMMY_FRAME_SYMBOLS if end_pl is None else min(DUMMY_FRAME_SYMBOLS, end_pl - pl)
                self.frames.append(PlFrame("dummy", pl, length, window=window))
                self.events[DUMMIES].append(window)
                pl += length
                continue
            write.next_frame += 1
            frame.started = True
            entry = PlFrame("data", pl, frame_symbol_count(frame.slots, frame.pilots), stored=frame, window=window)
            self.frames.append(entry)
            self.events[FRAMES].append(window)
            write.read_time[frame.descriptor.stored] = (self.index, window[0], window[1])
            self.payload(entry)
            pl += entry.length
        self.laid_out = True

    def frame_ready(self, frame, window, position):
        if len(frame.words) < frame.needed:
            return False
        last = frame.words[frame.needed - 1] if frame.needed else frame.descriptor
        earliest, latest = self.arrival_of(self.index_of[id(last)])
        if latest < window[0]:
            return True
        if earliest > window[1]:
            return False
        raise ModelError(f"frame choice at symbol {position} (cycles {window[0]}..{window[1]}) meets the arrival "
                         f"of its start words (cycles {earliest}..{latest})")

    def payload(self, entry):
        write = self.model.write_side
        frame = entry.stored
        timeline = self.timeline
        count = 30 * frame.slots
        if count == 0:
            return
        symbol = 3 * np.arange(count)
        pilots = (symbol // SLOT_SYMBOLS) // PILOT_PERIOD_SLOTS if frame.pilots else 0
        pl_index = entry.pl_start + HEADER_SYMBOLS + symbol + PILOT_SYMBOLS * pilots
        positions = timeline.pl_positions(pl_index)
        need_low = timeline.times_of(positions - LEAD_SYMBOLS) - TOLERANCE_CYCLES - MARGIN_CYCLES
        need_high = timeline.times_of(positions) + TOLERANCE_CYCLES + MARGIN_CYCLES
        first_index = self.index_of[id(frame.words[0])] if frame.words else None
        for j in range(count):
            if j < len(frame.words):
                earliest, latest = self.arrival_of(first_index + j)
            else:
                earliest, latest = POS_INF, POS_INF
            if latest < need_low[j]:
                write.read_time[frame.words[j].stored] = (self.index, need_low[j], need_high[j])
                continue
            if earliest <= need_high[j]:
                raise ModelError(f"data word {j} of the frame at PL symbol {entry.pl_start} is needed in cycles "
                                 f"{need_low[j]}..{need_high[j]} and arrives in {earliest}..{latest}")
            write.underrun(frame, j)
            entry.underrun_window = (need_low[j], need_high[j])
            self.events[UNDERRUNS].append(entry.underrun_window)
            return

    # symbols and samples

    def build_stream(self):
        timeline = self.timeline
        pl_length = self.frames[-1].pl_start + self.frames[-1].length if self.frames else 0
        if self.end_position is not None:
            total = self.end_position
            last_sf = self.stop_superframe
        else:
            total = timeline.pl_position(pl_length - 1) + 1
            last_sf = timeline.superframe_at(total - 1)
        pl_i = np.zeros(pl_length, dtype=np.int64)
        pl_q = np.zeros(pl_length, dtype=np.int64)
        for frame in self.frames:
            i, q = self.frame_symbols(frame)
            pl_i[frame.pl_start:frame.pl_start + frame.length] = i[:frame.length]
            pl_q[frame.pl_start:frame.pl_start + frame.length] = q[:frame.length]
        stream_i = np.zeros(total, dtype=np.int64)
        stream_q = np.zeros(total, dtype=np.int64)
        used = 0
        self.superframes = []
        for j in range(last_sf + 1):
            config = timeline.sf_config[j]
            start = timeline.start(j)
            length = BLOCK_SYMBOLS * config[SF_BLOCKS]
            self.superframes.append(start)
            field_i = np.zeros(length, dtype=np.int64)
            field_q = np.zeros(length, dtype=np.int64)
            reference = np.zeros(length, dtype=bool)
            field_i[:SOSF_SYMBOLS], field_q[:SOSF_SYMBOLS] = sosf_field(config[SOSF_INDEX])
            field_i[SOSF_SYMBOLS:FIRST_PL], field_q[SOSF_SYMBOLS:FIRST_PL] = sffi_field(config[SF_FORMAT])
            reference[:FIRST_PL] = True
            pilot = (np.arange(length) % BLOCK_SYMBOLS) >= PL_BLOCK_END
            field_i[pilot] = AMPLITUDE
            field_q[pilot] = AMPLITUDE
            reference |= pilot
            slots = np.nonzero(~reference)[0]
            available = min(len(slots), pl_length - used)
            if available < len(slots) and self.end_position is not None:
                raise ModelError("the PL stream does not fill the last superframe")
            field_i[slots[:available]] = pl_i[used:used + available]
            field_q[slots[:available]] = pl_q[used:used + available]
            used += available
            r = np.where(reference, rotation_sequence(config[SCRAMBLE_REF], length),
                         rotation_sequence(config[SCRAMBLE_DATA], length))
            rot_i, rot_q = rotate(field_i, field_q, r)
            # conjugate, with the setting of its own superframe
            if config[SPECTRUM] & SPECTRUM_INVERT:
                rot_q = -rot_q
            stop = min(length, total - start)
            stream_i[start:start + stop] = rot_i[:stop]
            stream_q[start:start + stop] = rot_q[:stop]
        self.stream_i = stream_i
        self.stream_q = stream_q
        self.stream_length = total

    def frame_symbols(self, frame):
        if frame.kind == "dummy":
            header_i, header_q = pl_header(0)
            fill = np.full(DUMMY_SLOTS * SLOT_SYMBOLS, AMPLITUDE)
            return np.concatenate([header_i, fill]), np.concatenate([header_q, fill])
        stored = frame.stored
        header_i, header_q = pl_header(stored.pls_code)
        count = 30 * stored.slots
        values = np.zeros(count, dtype=np.uint64)
        present = min(count, len(stored.words))
        values[:present] = [w.value for w in stored.words[:present]]
        data_i, data_q = word_symbols(values)
        if stored.underrun_at is not None:
            data_i[3 * stored.underrun_at:] = AMPLITUDE
            data_q[3 * stored.underrun_at:] = AMPLITUDE
        parts_i = [header_i]
        parts_q = [header_q]
        for slot in range(0, stored.slots, PILOT_PERIOD_SLOTS):
            if slot and stored.pilots:
                parts_i.append(np.full(PILOT_SYMBOLS, AMPLITUDE))
                parts_q.append(np.full(PILOT_SYMBOLS, AMPLITUDE))
            stop = min(stored.slots, slot + PILOT_PERIOD_SLOTS)
            parts_i.append(data_i[SLOT_SYMBOLS * slot:SLOT_SYMBOLS * stop])
            parts_q.append(data_q[SLOT_SYMBOLS * slot:SLOT_SYMBOLS * stop])
        return np.concatenate(parts_i), np.concatenate(parts_q)

    def make_pairs(self, limit=None):
        timeline = self.timeline
        taps = self.taps
        end = self.stream_length
        timeline.time_of(end + 4)
        S = timeline.S_array()
        count = int(np.searchsorted(S[1:], end, side="right"))
        if limit is not None:
            count = min(count, limit)
        if self.end_position is not None and limit is None:
            self.last_pair = count - 1
        c0 = np.asarray(timeline.c0[:count], dtype=np.int64)
        base0 = S[:count] + c0
        base1 = S[1:count + 1]
        row0 = np.asarray(timeline.phase0[:count], dtype=np.int64) >> 26
        row1 = np.asarray(timeline.phase1[:count], dtype=np.int64) >> 26
        padded_i = np.concatenate([np.zeros(taps, np.int64), self.stream_i])
        padded_q = np.concatenate([np.zeros(taps, np.int64), self.stream_q])
        coefficients = np.asarray(self.table, dtype=np.int64)
        lanes = []
        for base, row in ((base0, row0), (base1, row1)):
            index = base[:, None] - 1 - np.arange(taps)[None, :] + taps
            tap_i = padded_i[index]
            tap_q = padded_q[index]
            coef = coefficients[row]
            lanes.append(round_saturate((coef * tap_i).sum(axis=1)))
            lanes.append(round_saturate((coef * tap_q).sum(axis=1)))
        marker = np.zeros(count, dtype=np.uint64)
        self.marks = []
        for p in self.superframes:
            hits = np.nonzero(base0 >= p + taps // 2 + 1)[0]
            if len(hits):
                marker[hits[0]] = 1
                self.marks.append(int(hits[0]))
        mask = np.uint64(0xFFF)
        self.pairs = ((marker << np.uint64(48))
                      | ((lanes[0].astype(np.uint64) & mask) << np.uint64(36))
                      | ((lanes[1].astype(np.uint64) & mask) << np.uint64(24))
                      | ((lanes[2].astype(np.uint64) & mask) << np.uint64(12))
                      | (lanes[3].astype(np.uint64) & mask))
        self.base0 = base0
        self.base1 = base1
        self.rows = (row0, row1)
        self.steps = np.asarray(timeline.steps[:count], dtype=np.int64)
        return self.pairs


# Register port and the command walk

class Model:
    """Walks the command list as the testbench runs it and fills in every expectation."""

    def __init__(self, taps=16, tables=None):
        self.taps = taps
        self.tables = tables or []
        self.shadow = dict(CONFIG_RESET)
        self.active = dict(CONFIG_RESET)
        self.enable = False
        self.commit_pending = False
        self.pending_commit = None
        self.coef_row = 0
        self.coef_stage = [0] * 8
        self.coef_readback = [0] * 8
        self.sram = [[None] * 64, [None] * 64]
        self.counters = {c: 0 for c in COUNTERS}
        self.core_reset = False
        self.axi_reset = False
        self.write_side = WriteSide()
        self.sessions = []
        self.session = None
        self.next_session = None
        self.time = None
        self.port = None
        self.sampling = None
        self.toggle = 0
        self.stream_idle = True
        self.prescan = False
        self.commit_cursor = 0

    # helpers

    def stage_mask(self, i):
        bits = 12 * self.taps - 32 * i
        if bits >= 32:
            return MASK32
        if bits <= 0:
            return 0
        return (1 << bits) - 1

    def staged_row(self):
        value = 0
        for i in range(8):
            value |= (self.coef_stage[i] & self.stage_mask(i)) << (32 * i)
        return value

    def table_row(self, table, row):
        return pack_row(self.tables[table][row], self.taps)

    def advance(self, low, high):
        if self.time is not None:
            self.time = (self.time[0] + low, self.time[1] + high)
            self.port = (self.port[0] + low, self.port[1] + high)

    def in_run(self):
        return self.session is not None and self.time is not None

    def running_now(self):
        """RUNNING as an access sees it now; raises when the access meets the end of the run."""
        if not self.in_run():
            return False
        session = self.session
        if self.prescan or session.stop is None:
            return True
        if self.time[1] < session.last_pair:
            return True
        if self.time[0] > session.last_pair + PORT_LATENCY + 16:
            return False
        raise ModelError(f"access in cycles {self.time} meets the last pair {session.last_pair}")

    def pending_now(self):
        if not self.commit_pending:
            return False
        commit = self.pending_commit
        if not self.in_run() or commit.cancelled:
            return True
        timeline = self.session.timeline
        timeline.extend(int(max(self.time[1], commit.t_max)) + 2)
        window = timeline.decision_window(timeline.start(commit.target))
        if self.time[1] < window[0]:
            return True
        if self.time[0] > window[1]:
            self.commit_pending = False
            return False
        raise ModelError(f"access in cycles {self.time} meets the start of the committed superframe "
                         f"(cycles {window[0]}..{window[1]})")

    def toggle_now(self):
        """SF_TOGGLE for a read whose sampling cycle starts in port cycles self.sampling of the run.

        Port cycle n is the cycle in which the port shows pair n, and a marked pair counts for a read if
        it is shown in the first clk_core cycle of the read's sampling cycle or before.
        """
        if self.core_reset:
            return 0
        if self.prescan or not self.in_run():
            return self.toggle
        low, high = self.sampling
        counted = 0
        for mark in self.session.marks:
            if mark <= low:
                counted += 1
            elif mark <= high:
                raise ModelError(f"STATUS read sampled in port cycles {low}..{high} meets the marked pair {mark}")
        return self.toggle ^ (counted & 1)

    def active_now(self):
        if not self.in_run():
            return dict(self.active)
        timeline = self.session.timeline
        config = timeline.sf_config[0]
        j = 1
        while True:
            window = timeline.decision_window(timeline.start(j))
            if window[1] < self.time[0]:
                # a new step reaches the NCO only at m + 8, after the superframe start
                config = timeline.sf_config[j]
                j += 1
                continue
            if window[0] <= self.time[1] and timeline.sf_config[j] != config:
                raise ModelError(f"access in cycles {self.time} meets a superframe start with a new configuration")
            return dict(config)

    # accesses

    def access_write(self, addr, data, strb):
        addr &= 0xFFC
        mask = 0
        for n in range(4):
            if (strb >> n) & 1:
                mask |= 0xFF << (8 * n)
        if addr in CONFIG_MASKS:
            if self.pending_now():
                return SLVERR
            value = ((self.shadow[addr] & ~mask) | (data & mask)) & CONFIG_MASKS[addr]
            if addr == STEP and value < (1 << 24):
                return SLVERR
            if addr in (SF_BLOCKS, SCRAMBLE_REF, SCRAMBLE_DATA) and value == 0:
                return SLVERR
            self.shadow[addr] = value
            return OKAY
        if addr == CONTROL:
            if self.core_reset:
                return SLVERR
            if not strb & 1:
                return OKAY
            enable = bool(data & 1)
            commit = bool(data & 2)
            running = self.running_now()
            if enable and running and not self.enable:
                return SLVERR
            if enable and not running:
                self.start_session()
                return OKAY
            if not enable:
                if self.enable and self.in_run():
                    self.enable = False
                    if self.session.stop is None:
                        self.session.stop = self.time
                return OKAY
            if commit and not self.commit_pending:
                self.commit_pending = True
                if self.prescan:
                    self.pending_commit = Commit(self.time[0], self.time[1], self.shadow)
                    self.session.commit_log.append(self.pending_commit)
                    self.session.rebuild()
                else:
                    self.pending_commit = self.session.commit_log[self.commit_cursor]
                self.commit_cursor += 1
            return OKAY
        if addr == COEF_ROW:
            self.coef_row = ((self.coef_row & ~mask) | (data & mask)) & 0x3F
            return OKAY
        if COEF_STAGE <= addr < COEF_STAGE + 32:
            i = (addr - COEF_STAGE) // 4
            self.coef_stage[i] = ((self.coef_stage[i] & ~mask) | (data & mask)) & self.stage_mask(i)
            return OKAY
        if addr == COEF_CMD:
            if self.core_reset or self.running_now():
                return SLVERR
            if not strb & 1:
                return OKAY
            if data & 1:
                row = self.staged_row()
                self.sram[0][self.coef_row] = row
                self.sram[1][self.coef_row] = row
            if data & 2:
                row = self.sram[(data >> 2) & 1][self.coef_row]
                if row is None:
                    raise ModelError(f"readback of coefficient row {self.coef_row}, which was never loaded")
                self.coef_readback = [(row >> (32 * i)) & MASK32 for i in range(8)]
            return OKAY
        if addr in (ID, STATUS) or addr in COUNTERS or COEF_READBACK <= addr < COEF_READBACK + 32:
            return SLVERR
        return DECERR

    def access_read(self, addr):
        addr &= 0xFFC
        if addr == ID:
            return OKAY, 0xBA150000 | (VERSION << 8) | self.taps
        if addr == CONTROL:
            return OKAY, (1 if self.enable else 0) | (2 if self.pending_now() else 0)
        if addr == STATUS:
            if self.core_reset:
                return OKAY, STATUS_CORE_RESET
            running = self.running_now()
            value = STATUS_RUNNING if running else 0
            if self.pending_now():
                value |= STATUS_COMMIT_PENDING
            if running and not self.enable:
                value |= STATUS_STOPPING
            if self.toggle_now():
                value |= STATUS_SF_TOGGLE
            return OKAY, value
        if addr in CONFIG_MASKS:
            return OKAY, self.shadow[addr]
        if addr in COUNTERS:
            if self.core_reset:
                return SLVERR, None
            return OKAY, self.counter_now(addr)
        if addr == COEF_ROW:
            return OKAY, self.known(self.coef_row)
        if addr == COEF_CMD:
            return OKAY, 0
        if COEF_STAGE <= addr < COEF_STAGE + 32:
            return OKAY, self.known(self.coef_stage[(addr - COEF_STAGE) // 4])
        if COEF_READBACK <= addr < COEF_READBACK + 32:
            return OKAY, self.known(self.coef_readback[(addr - COEF_READBACK) // 4])
        return DECERR, None

    def known(self, value):
        if value is None:
            raise ModelError("read of a register that a coefficient trial left undefined")
        return value

    def counter_now(self, addr):
        if self.prescan:
            return 0
        value = self.counters[addr]
        if self.in_run():
            session = self.session
            for low, high in session.events[addr]:
                if high < self.time[0]:
                    value += 1
                elif low <= self.time[1]:
                    raise ModelError(f"{COUNTER_NAMES[addr]} read in cycles {self.time} meets a count in "
                                     f"cycles {low}..{high}")
            if addr == DROPPED:
                value += self.dropped_in_run(session)
        elif addr == DROPPED and not self.stream_idle:
            raise ModelError("DROPPED read while stopped with stream words in flight")
        return value & MASK32

    def dropped_in_run(self, session):
        write = self.write_side
        count = 0
        for n in range(write.settled, len(write.words)):
            word = write.words[n]
            if word.release_session > session.index:
                break
            earliest, latest = session.arrival_of(n)
            if not word.dropped:
                continue
            if latest < self.time[0]:
                count += 1
            elif earliest <= self.time[1]:
                raise ModelError(f"DROPPED read in cycles {self.time} meets the arrival of word {n}")
        return count

    # runs

    def start_session(self):
        session = self.next_session
        if session is None:
            raise ModelError("enable that the walk did not foresee")
        self.enable = True
        self.commit_pending = False
        self.active = dict(self.shadow)
        self.session = session
        self.time = (-ENABLE_LATENCY, ACCESS_MAX)
        self.port = self.time
        self.commit_cursor = 0
        if not self.prescan:
            self.sessions.append(session)
            self.next_session = None

    def settle_session(self, session):
        write = self.write_side
        for counter in (FRAMES, DUMMIES, UNDERRUNS):
            self.counters[counter] += len(session.events[counter])
        for n in range(write.settled, len(write.words)):
            word = write.words[n]
            if word.release_session > session.index:
                break
            if session.arrival_of(n)[1] == POS_INF:
                break
            word.settled = True
            if word.dropped:
                self.counters[DROPPED] += 1
            write.settled = n + 1
        if self.commit_pending:
            commit = self.pending_commit
            if commit.cancelled or commit.target > session.stop_superframe:
                raise ModelError("a commit is still pending at the end of the run")
            self.commit_pending = False
        last = session.timeline.sf_config[session.stop_superframe]
        self.active = dict(last)
        self.toggle ^= len(session.marks) & 1
        self.stream_idle = write.settled == len(write.words)

    # the walk

    def run(self, commands):
        n = 0
        while n < len(commands):
            command = commands[n]
            if self.starts_session(command):
                end = self.session_end(commands, n)
                self.prepare_session(commands[n:end + 1])
            self.step_command(command)
            n += 1
        if self.session is not None:
            raise ModelError("the commands end inside a run")
        return commands

    def starts_session(self, command):
        if command["op"] != "write" or (command["addr"] & 0xFFC) != CONTROL:
            return False
        if self.core_reset or not (command.get("strb", 0xF) & 1) or not (command["data"] & 1):
            return False
        return self.session is None

    def session_end(self, commands, start):
        for n in range(start + 1, len(commands)):
            op = commands[n]["op"]
            if op == "wait_end" or (op == "reset_assert" and commands[n].get("core")):
                return n
        raise ModelError("a run with no wait_end or core reset")

    def prepare_session(self, commands):
        session = Session(self, len(self.sessions), self.shadow)
        session.first_word = self.write_side.settled
        session.arrival_done = session.first_word
        self.next_session = session
        scan = copy.copy(self)
        scan.shadow = dict(self.shadow)
        scan.active = dict(self.active)
        scan.coef_stage = list(self.coef_stage)
        scan.coef_readback = list(self.coef_readback)
        scan.sram = [list(self.sram[0]), list(self.sram[1])]
        scan.counters = dict(self.counters)
        scan.prescan = True
        for command in commands:
            scan.step_command(command)
        session.rebuild()
        session.timeline.resolve_all()
        if any(row is None for row in self.sram[0]):
            raise ModelError("enable with coefficient rows never loaded")
        session.table = [unpack_row(row, self.taps) for row in self.sram[0]]
        if session.reset is not None:
            horizon = int(session.reset[1]) + 64
            session.layout(horizon_time=horizon)
            session.build_stream()
            session.make_pairs(limit=horizon)
        else:
            session.layout()
            session.build_stream()
            session.make_pairs()

    def check(self, command, key, value):
        given = command.get(key)
        if given is not None and given != value:
            raise ModelError(f"{command['op']} {command.get('addr', 0):#x}: the model gives {key} = {value:#x}, "
                             f"the case asks {given:#x}")
        command[key] = value

    def step_command(self, command):
        op = command["op"]
        handler = getattr(self, "do_" + op, None)
        if handler is None:
            raise ModelError(f"unknown command {op}")
        handler(command)

    def do_write(self, command):
        before = self.session
        self.advance(ACCESS_MIN, ACCESS_MAX)
        resp = self.access_write(command["addr"], command["data"], command.get("strb", 0xF))
        if not self.prescan:
            self.check(command, "resp", resp)
            if self.session is not before:
                command["starts"] = self.session

    def do_read(self, command):
        self.advance(ACCESS_MIN, ACCESS_MAX)
        if self.port is not None:
            self.sampling = (self.port[0] - ACCESS_MIN, self.port[1])
        resp, value = self.access_read(command["addr"])
        if not self.prescan:
            self.check(command, "resp", resp)
            if value is None:
                command["data"] = 0
                command["mask"] = 0
            else:
                mask = command.get("mask", MASK32)
                if command.get("data") is not None and (command["data"] & mask) != (value & mask):
                    raise ModelError(f"read {command['addr']:#x}: the model gives {value:#x}, the case asks "
                                     f"{command['data']:#x}")
                command["data"] = value
                command["mask"] = mask

    def do_rw_same(self, command):
        self.advance(ACCESS_MIN, ACCESS_MAX)
        if self.port is not None:
            self.sampling = (self.port[0] - ACCESS_MIN, self.port[1])
        resp, value = self.access_read(command["addr"])
        write_resp = self.access_write(command["addr"], command["data"], 0xF)
        if not self.prescan:
            command["old"] = value
            command["read_resp"] = resp
            command["resp"] = write_resp

    def do_wait_pairs(self, command):
        if not self.in_run():
            raise ModelError("wait_pairs outside a run")
        n = command["n"]
        self.time = (max(self.time[0], n), max(self.time[1], n + WAIT_PAIRS_SPREAD))
        self.port = (max(self.port[0], n), max(self.port[1], n))

    def do_read_status_at(self, command):
        """A STATUS read placed so that its sampling cycle starts `offset` port cycles after pair `pair` of
        the run. The bench can only aim, since the register port takes a read a few cycles after it is
        presented, so SF_TOGGLE is given for every start from offset - 16 to offset + 15."""
        if not self.in_run():
            raise ModelError("STATUS read at a pair outside a run")
        target = command["pair"] + command["offset"]
        if self.port[1] > target - MARK_LEAD:
            raise ModelError(f"STATUS read at port cycle {target} while the port may already be at {self.port[1]}")
        if not self.prescan and self.session.stop is not None and target + MARK_SPAN > self.session.last_pair:
            raise ModelError(f"STATUS read at port cycle {target} too near the last pair")
        before = self.time
        rest = set()
        toggles = 0
        for n, start in enumerate(range(target - MARK_SPAN, target + MARK_SPAN)):
            self.time = (start, start + PORT_LATENCY)
            self.sampling = (start, start)
            _, value = self.access_read(STATUS)
            rest.add(value & ~STATUS_SF_TOGGLE)
            if value & STATUS_SF_TOGGLE:
                toggles |= 1 << n
        if len(rest) != 1:
            raise ModelError(f"STATUS read at port cycle {target} meets a change of another bit")
        self.time = (max(before[0], target - MARK_SPAN + ACCESS_MIN), target + MARK_SPAN + PORT_LATENCY + ACCESS_MAX)
        self.port = (target - MARK_SPAN + ACCESS_MIN, target + MARK_SPAN + ACCESS_MAX)
        if not self.prescan:
            command["data"] = rest.pop()
            command["toggles"] = toggles

    def do_wait_cycles(self, command):
        self.advance(command["n"], command["n"] + 2)

    def do_stream(self, command):
        if self.prescan or "words" not in command:
            words = []
            for item in command["items"]:
                if "word" in item:
                    words.append(Word(item["word"], item.get("last", False)))
                else:
                    total = 30 * item["slots"]
                    values = payload_words(item["seed"], item["first"], item["count"])
                    for n, value in enumerate(values):
                        words.append(Word(int(value), item["first"] + n == total - 1))
            for n, word in enumerate(words):
                word.segment_index = n
                if self.in_run():
                    word.release_session = self.session.index
                    word.release_min, word.release_max = self.time
                else:
                    word.release_session = len(self.sessions)
                    word.release_min, word.release_max = NEG_INF, 0
                self.write_side.words.append(word)
            command["words"] = words
        self.stream_idle = False
        self.advance(0, 2)

    def do_stream_wait(self, command):
        write = self.write_side
        if self.in_run():
            if not self.prescan:
                session = self.session
                if len(write.words) > write.settled:
                    latest = session.arrival_of(len(write.words) - 1)[1]
                    if not latest < self.time[0]:
                        raise ModelError(f"stream wait in cycles {self.time} before the last word arrives "
                                         f"(cycle {latest})")
            self.stream_idle = True
            return
        if self.prescan:
            self.stream_idle = True
            return
        write.frame_all()
        if write.unread_stored() > BUFFER_WORDS - 16:
            raise ModelError("stream wait while stopped with more words than the buffer holds")
        for n in range(write.settled, len(write.words)):
            word = write.words[n]
            word.settled = True
            if word.dropped:
                self.counters[DROPPED] += 1
        write.settled = len(write.words)
        self.stream_idle = True

    def do_wait_end(self, command):
        if not self.in_run() or self.session.stop is None:
            raise ModelError("wait_end with no stopped run")
        if not self.prescan:
            session = self.session
            command["session"] = session
            self.settle_session(session)
        self.session = None
        self.time = None
        self.port = None
        self.commit_pending = False

    def do_reset_assert(self, command):
        if not command.get("core"):
            self.advance(0, 2)
        if command.get("axi"):
            self.axi_reset = True
            if self.commit_pending:
                if self.in_run() and not self.pending_commit.cancelled and not self.pending_now():
                    raise ModelError("register-port reset after the commit took effect")
                if self.prescan:
                    self.pending_commit.cancelled = True
                    self.session.rebuild()
                self.commit_pending = False
            self.shadow = self.active_now()
            self.coef_row = 0
            self.coef_stage = [0] * 8
            self.coef_readback = [0] * 8
        if command.get("core"):
            if self.in_run():
                session = self.session
                session.reset = self.time
                write = self.write_side
                if not self.prescan and not command.get("preview"):
                    for n in range(write.settled, len(write.words)):
                        if not session.arrival_of(n)[1] < self.time[0]:
                            raise ModelError("core reset with stream words in flight")
                    command["session"] = session
                self.session = None
            elif not self.stream_idle and not self.prescan:
                raise ModelError("core reset while stopped with stream words in flight")
            self.time = None
            self.port = None
            self.toggle = 0
            self.core_reset = True
            self.enable = False
            self.commit_pending = False
            if not self.prescan:
                self.write_side = WriteSide()
            self.stream_idle = True
        if command.get("core") and command.get("axi"):
            self.shadow = dict(CONFIG_RESET)

    def do_reset_release(self, command):
        length = command.get("length", 0)
        self.advance(length, length + 2)
        if command.get("core"):
            self.core_reset = False
            self.active = dict(CONFIG_RESET)
            self.counters = {c: 0 for c in COUNTERS}
        if command.get("axi"):
            self.axi_reset = False
        access = command.get("access")
        if access is not None:
            # the access is taken within 16 cycles of the reset's end
            if self.port is not None:
                self.sampling = (self.port[0], self.port[1] + 16)
            self.advance(0, 16)
            resp, value = self.access_read(access["addr"])
            self.advance(ACCESS_MIN, ACCESS_MAX)
            if not self.prescan:
                self.check(access, "resp", resp)
                self.check(access, "data", value if value is not None else 0)

    def do_coef_table(self, command):
        if self.core_reset or self.running_now():
            raise ModelError("coefficient table load while running")
        for row in range(64):
            value = self.table_row(command["table"], row)
            self.sram[0][row] = value
            self.sram[1][row] = value
        self.coef_row = 63
        self.coef_stage = [(value >> (32 * i)) & MASK32 for i in range(8)]

    def do_coef_check(self, command):
        if self.core_reset or self.running_now():
            raise ModelError("coefficient check while running")
        for row in range(64):
            expected = self.table_row(command["table"], row)
            if self.sram[0][row] != expected or self.sram[1][row] != expected:
                raise ModelError(f"coefficient check of table {command['table']} row {row} against another row")
        self.coef_row = 63
        last = self.sram[1][63]
        self.coef_readback = [(last >> (32 * i)) & MASK32 for i in range(8)]

    def do_coef_trial(self, command):
        if self.in_run():
            raise ModelError("coefficient trial inside a run")
        row = command["row"]
        old = self.table_row(command["old"], row)
        new = self.table_row(command["new"], row)
        if self.sram[0][row] != old or self.sram[1][row] != old:
            raise ModelError("coefficient trial on a row that does not hold the old value")
        if not self.prescan:
            command["old_value"] = old
            command["new_value"] = new
        # the bench loads the old row again after judging the outcome
        self.coef_row = None
        self.coef_stage = [None] * 8
        self.coef_readback = [None] * 8
        if command["kind"] == "axi":
            self.shadow = dict(self.active)
        else:
            self.active = dict(CONFIG_RESET)
            self.counters = {c: 0 for c in COUNTERS}
            self.write_side = WriteSide()
            self.enable = False
            self.toggle = 0

    def do_session(self, command):
        pass

    def do_end(self, command):
        if self.session is not None:
            raise ModelError("end inside a run")
