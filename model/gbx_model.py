from collections import deque
from dataclasses import dataclass
from math import ceil

import numpy as np

SYMBOL_BITS = 10
HOST_SYMBOLS = 12
LINE_SYMBOLS = 24
HOST_BITS = HOST_SYMBOLS * SYMBOL_BITS
LINE_BITS = LINE_SYMBOLS * SYMBOL_BITS

AM0 = 0x2D1
AM1 = 0x0E6

HOST_TOLERANCE = 2
LINE_TOLERANCE = 4
BAD_MARKERS_TO_UNLOCK = 3

RING_ENTRIES = 128
START_WINDOW = 124
INDEX_MODULO = 128

CAUSES = ("overrun", "pair", "lock", "inactive", "transmit")

LTX_DEPTH = 16
LTX_STOP = 10
LTX_START = 2


# marker pattern

def lane_symbol(lane):
    return (0b1001 << 6) | ((~lane & 7) << 3) | (lane & 7)


def marker_block(upper):
    first = 4 if upper else 0
    lane_symbols = [lane_symbol(first + fec) for fec in range(4)]
    return np.array([AM0] * 4 + [AM1] * 4 + lane_symbols, dtype=np.uint16)


def interleave(lower, upper):
    line = np.empty(2 * len(lower), dtype=np.uint16)
    line[0::2] = lower
    line[1::2] = upper
    return line


def line_marker_block():
    return interleave(marker_block(False), marker_block(True))


HOST_FIXED = marker_block(False)[:8]
LINE_FIXED = line_marker_block()[:16]


# bit and word conversion

def symbols_to_bits(symbols):
    symbols = np.asarray(symbols, dtype=np.uint16)
    return ((symbols[:, None] >> np.arange(SYMBOL_BITS)) & 1).astype(np.uint8).reshape(-1)


def bits_to_symbols(bits):
    weights = (1 << np.arange(SYMBOL_BITS)).astype(np.uint16)
    return (np.asarray(bits, dtype=np.uint16).reshape(-1, SYMBOL_BITS) * weights).sum(axis=1).astype(np.uint16)


def bits_to_word(bits):
    return int.from_bytes(np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").tobytes(), "little")


def word_to_bits(word, width):
    raw = np.frombuffer(word.to_bytes(width // 8, "little"), dtype=np.uint8)
    return np.unpackbits(raw, bitorder="little")


def symbols_to_word(symbols):
    return bits_to_word(symbols_to_bits(symbols))


def word_to_symbols(word, width):
    return bits_to_symbols(word_to_bits(word, width))


def bits_to_words(bits, width):
    count = len(bits) // width
    return [bits_to_word(bits[k * width:(k + 1) * width]) for k in range(count)]


# host lane stream

@dataclass
class HostLane:
    symbols: np.ndarray
    words: list
    upper: bool
    period: int
    bit_offset: int
    symbol_position: int
    lead_words: int

    def aligned_word(self, index):
        return symbols_to_word(self.symbols[index * HOST_SYMBOLS:(index + 1) * HOST_SYMBOLS])


def host_lane(upper, period, words, rng, bit_offset=0, symbol_position=0, lead_words=0):
    aligned_words = words - lead_words
    symbols = rng.integers(0, 1 << SYMBOL_BITS, size=aligned_words * HOST_SYMBOLS, dtype=np.uint16)
    block = marker_block(upper)
    for word in range(0, aligned_words, period):
        symbols[word * HOST_SYMBOLS:(word + 1) * HOST_SYMBOLS] = block

    lead_bits = lead_words * HOST_BITS + symbol_position * SYMBOL_BITS + bit_offset
    prefix = rng.integers(0, 2, size=lead_bits, dtype=np.uint8)
    stream = np.concatenate([prefix, symbols_to_bits(symbols)])
    return HostLane(symbols, bits_to_words(stream, HOST_BITS), upper, period, bit_offset, symbol_position, lead_words)


def corrupt_marker(lane, marker, symbols_to_break, rng):
    # flip one bit in each chosen fixed symbol of the given marker
    start = lane.lead_words * HOST_BITS + lane.symbol_position * SYMBOL_BITS + lane.bit_offset
    start += marker * lane.period * HOST_BITS
    chosen = rng.choice(8, size=symbols_to_break, replace=False)
    bits = np.concatenate([word_to_bits(word, HOST_BITS) for word in lane.words])
    for symbol in chosen:
        bits[start + symbol * SYMBOL_BITS + int(rng.integers(0, SYMBOL_BITS))] ^= 1
    lane.words = bits_to_words(bits, HOST_BITS)
    return sorted(int(symbol) for symbol in chosen)


# aligner and marker lock

def candidate_sets(candidates):
    if not 5 <= candidates <= 10:
        raise ValueError("BOUNDARY_CANDIDATES must be 5 to 10")
    count = ceil(SYMBOL_BITS / candidates)
    return [[(first * candidates + k) % SYMBOL_BITS for k in range(candidates)] for first in range(count)]


def lock_bound_words(period, candidates):
    # exact worst case, in valid words searched, from the first searched pair to the confirming marker
    sets = ceil(SYMBOL_BITS / candidates)
    return (sets + 1) * period + sets - 1


@dataclass
class Aligned:
    data: int
    marker: bool
    index: int
    locked: bool

    def tagged(self):
        return self.data | (int(self.marker) << 120) | ((self.index % INDEX_MODULO) << 121)


class MarkerLock:
    def __init__(self, period, fixed, tolerance, word_symbols, offset_sets, dwell):
        self.period = period
        self.fixed = np.asarray(fixed, dtype=np.uint16)
        self.fixed_bits = symbols_to_bits(self.fixed)
        self.tolerance = tolerance
        self.word_symbols = word_symbols
        self.width = word_symbols * SYMBOL_BITS
        self.offset_sets = offset_sets
        self.dwell = dwell
        self.reset()

    def reset(self):
        self.previous = None
        self.shift = 0
        self.words_seen = 0
        self.sightings = []
        self.events = []
        self._search()

    def restart(self):
        # an lrx or hrx FIFO reset or overflow: back to search, with no pair across the gap. the fields of
        # the last sighting are kept
        self.previous = None
        self._search()

    def _search(self):
        # every return to search starts again at the first candidate set
        self.state = "search"
        self.set_index = 0
        self.dwell_count = 0
        self.bad_in_row = 0
        self.position = 0

    @property
    def locked(self):
        return self.state == "locked"

    def _find(self, pair):
        windows = np.lib.stride_tricks.sliding_window_view(pair, len(self.fixed_bits))
        offsets = self.offset_sets[self.set_index]
        for symbol in range(self.word_symbols):
            for offset in offsets:
                start = symbol * SYMBOL_BITS + offset
                if np.array_equal(windows[start], self.fixed_bits):
                    return start
        return None

    def _wrong_symbols(self, aligned_bits):
        symbols = bits_to_symbols(aligned_bits[:len(self.fixed_bits)])
        return int(np.count_nonzero(symbols != self.fixed))

    def _sighted(self, pair, start):
        pass

    def step(self, word):
        bits = word_to_bits(word, self.width)
        if self.previous is None:
            self.previous = bits
            return None

        pair = np.concatenate([self.previous, bits])
        self.previous = bits
        self.words_seen += 1
        aligned_bits = pair[self.shift:self.shift + self.width]
        marker = False
        index = 0

        if self.state == "search":
            start = self._find(pair)
            self.dwell_count += 1
            if self.dwell_count == self.dwell:
                self.set_index = (self.set_index + 1) % len(self.offset_sets)
                self.dwell_count = 0
            if start is not None:
                self.shift = start
                self.state = "confirm"
                self.position = 0
                self.sightings.append(self.words_seen)
                self.events.append(("sighting", self.words_seen))
                self._sighted(pair, start)
        else:
            self.position = (self.position + 1) % self.period
            index = self.position
            if self.position == 0:
                good = self._wrong_symbols(aligned_bits) <= self.tolerance
                if self.state == "confirm":
                    if good:
                        self.state = "locked"
                        self.bad_in_row = 0
                        marker = True
                        self.events.append(("lock", self.words_seen))
                    else:
                        self.events.append(("refused", self.words_seen))
                        self._search()
                elif good:
                    self.bad_in_row = 0
                    marker = True
                else:
                    self.bad_in_row += 1
                    if self.bad_in_row == BAD_MARKERS_TO_UNLOCK:
                        self.events.append(("unlock", self.words_seen))
                        self._search()
                    else:
                        self.events.append(("bad", self.words_seen))
                        marker = True

        return Aligned(bits_to_word(aligned_bits), marker, index, self.locked)

    def first_event(self, name):
        for event, word in self.events:
            if event == name:
                return word
        return None

    def symbol_position(self):
        return self.shift // SYMBOL_BITS

    def bit_offset(self):
        return self.shift % SYMBOL_BITS


class HostAligner(MarkerLock):
    def __init__(self, period, candidates=10, dwell=None):
        dwell = period + 1 if dwell is None else dwell
        super().__init__(period, HOST_FIXED, HOST_TOLERANCE, HOST_SYMBOLS, candidate_sets(candidates), dwell)


class LineLock(MarkerLock):
    def __init__(self, period):
        super().__init__(period, LINE_FIXED, LINE_TOLERANCE, LINE_SYMBOLS, [[0]], 1)

    def reset(self):
        super().reset()
        self.swapped = False

    def _sighted(self, pair, start):
        follower = bits_to_symbols(pair[start + 16 * SYMBOL_BITS:start + 17 * SYMBOL_BITS])[0]
        self.swapped = bool(follower & 0b100)

    def status_bits(self):
        # LOCK_STATUS bits 8:2. only a sighting loads the position and lane order, so they read the last
        # sighting's values while the line searches, and zero when there was none since the core reset
        return (int(self.locked) << 2) | (int(self.swapped) << 3) | (self.symbol_position() << 4)


def run_lane(aligner, words):
    return [aligner.step(word) for word in words]


# deskew

class Deskew:
    def __init__(self):
        self.state = "idle"
        self.restart_bits = {cause: False for cause in CAUSES}
        self.skew = 0
        self.starts = 0
        self._empty()

    def _empty(self):
        self.rings = [deque(), deque()]
        self.candidates = [None, None]

    def step(self, writes, locked, active=True, ready=True, error=False):
        # writes are ignored while the registered active flag is low
        if not active:
            writes = (None, None)
        causes = []
        pair = None

        if self.state in ("armed", "running"):
            if not all(locked):
                causes.append("lock")
            if not active:
                causes.append("inactive")
            if error:
                causes.append("transmit")

        if self.state == "running":
            # an overrun is judged on the fill before this cycle's read, because the macro can't read and
            # overwrite one entry in the same cycle
            held = [len(ring) for ring in self.rings]
            if ready and held[0] and held[1]:
                pair = (self.rings[0].popleft(), self.rings[1].popleft())
                if (pair[0].marker, pair[0].index) != (pair[1].marker, pair[1].index):
                    causes.append("pair")
            for lane in (0, 1):
                if writes[lane] is None:
                    continue
                if held[lane] >= RING_ENTRIES:
                    causes.append("overrun")
                else:
                    self.rings[lane].append(writes[lane])
        else:
            self._track_candidates(writes)
            if self.state == "armed" and not causes:
                self._try_start(writes)

        if causes:
            for cause in causes:
                self.restart_bits[cause] = True
            self.state = "idle"
            self._empty()
            return pair, causes, True

        if self.state == "idle" and all(locked) and active:
            self.state = "armed"
        return pair, causes, False

    def _track_candidates(self, writes):
        for lane in (0, 1):
            word = writes[lane]
            if word is None:
                continue
            if word.marker:
                self.candidates[lane] = [word]
            elif self.candidates[lane] is not None:
                self.candidates[lane].append(word)
                if len(self.candidates[lane]) > START_WINDOW + 1:
                    self.candidates[lane] = None

    def _try_start(self, writes):
        for lane in (0, 1):
            word = writes[lane]
            other = self.candidates[1 - lane]
            if word is None or not word.marker or other is None:
                continue
            self.skew = len(other) - 1
            self.rings = [deque(self.candidates[0]), deque(self.candidates[1])]
            self.candidates = [None, None]
            self.state = "running"
            self.starts += 1
            return

    def restart_register(self):
        return sum(1 << k for k, cause in enumerate(CAUSES) if self.restart_bits[cause])


# line-bound and host-bound word streams

def line_word(lower, upper):
    return symbols_to_word(interleave(word_to_symbols(lower, HOST_BITS), word_to_symbols(upper, HOST_BITS)))


def split_line_word(word, swapped=False):
    symbols = word_to_symbols(word, LINE_BITS)
    even = symbols_to_word(symbols[0::2])
    odd = symbols_to_word(symbols[1::2])
    return (odd, even) if swapped else (even, odd)


@dataclass
class LineBound:
    line_words: list
    aligners: tuple
    deskew: Deskew
    restarts: list


def line_bound(lower, upper, period, candidates=10, cycles=None, ready=None):
    aligners = (HostAligner(period, candidates), HostAligner(period, candidates))
    deskew = Deskew()
    cycles = min(len(lower.words), len(upper.words)) if cycles is None else cycles
    line_words = []
    restarts = []
    for cycle in range(cycles):
        writes = (aligners[0].step(lower.words[cycle]), aligners[1].step(upper.words[cycle]))
        locked = (aligners[0].locked, aligners[1].locked)
        go = True if ready is None else ready(cycle)
        pair, causes, flushed = deskew.step(writes, locked, ready=go)
        if flushed:
            restarts.append((cycle, causes))
        elif pair is not None:
            line_words.append(line_word(pair[0].data, pair[1].data))
    return LineBound(line_words, aligners, deskew, restarts)


def rotate_line_stream(words, symbols, rng):
    # delay the stream by a number of symbols, filling the front with random symbols
    stream = np.concatenate([word_to_symbols(word, LINE_BITS) for word in words])
    front = rng.integers(0, 1 << SYMBOL_BITS, size=symbols, dtype=np.uint16)
    stream = np.concatenate([front, stream])
    count = len(stream) // LINE_SYMBOLS
    return [symbols_to_word(stream[k * LINE_SYMBOLS:(k + 1) * LINE_SYMBOLS]) for k in range(count)]


def swap_line_lanes(words):
    return [line_word(*reversed(split_line_word(word))) for word in words]


@dataclass
class HostBound:
    host_words: tuple
    lock: LineLock


def host_bound(line_words, period):
    lock = LineLock(period)
    lower, upper = [], []
    for word in line_words:
        out = lock.step(word)
        if out is None or not out.locked:
            continue
        first, second = split_line_word(out.data, lock.swapped)
        lower.append(first)
        upper.append(second)
    return HostBound((lower, upper), lock)


# line transmit FIFO timing

@dataclass
class LtxTrace:
    max_seen_fill: int
    max_fill: int
    overflows: int
    underflows: int
    writes: int
    reads: int


def ltx_fifo_run(core_cycles, ltx_phase_ps, host_phase_ps, rng, ltx_period_ps=1129.4,
                 stall_ltx_from=None, metastable_ps=20.0):
    # seven core edges from the seen fill to the FIFO write: ready register, top input register,
    # read decision, macro read, top output register, port input register and FIFO write
    core_ps = 1000.0
    available = 0
    next_host = host_phase_ps
    ready_register = True
    top_ready = True
    in_flight = deque([False] * 5)
    write_count = 0
    read_count = 0
    started = False
    next_ltx = ltx_phase_ps
    read_sync = [0, 0]
    write_sync = [0, 0]
    trace = LtxTrace(0, 0, 0, 0, 0, 0)

    def sample(value_now, value_before, edge_ps, event_ps):
        if edge_ps - event_ps < metastable_ps:
            return value_now if rng.random() < 0.5 else value_before
        return value_now

    for cycle in range(1, core_cycles):
        edge = cycle * core_ps

        # ltx edges up to this core edge
        while next_ltx <= edge:
            stopped = stall_ltx_from is not None and next_ltx >= stall_ltx_from
            if not stopped:
                if started:
                    if write_count - read_count > 0:
                        read_count += 1
                        trace.reads += 1
                    else:
                        trace.underflows += 1
                else:
                    if write_sync[1] - read_count >= LTX_START:
                        started = True
                write_sync = [write_count, write_sync[0]]
            next_ltx += ltx_period_ps

        # host words reach the rings two core cycles after their edge
        while next_host + 2 * core_ps <= edge:
            available += 1
            next_host += ltx_period_ps

        # core edge: FIFO write, pipeline, ready path
        if in_flight.popleft():
            if write_count - read_count >= LTX_DEPTH:
                trace.overflows += 1
            else:
                write_count += 1
                trace.writes += 1
        read_now = top_ready and available > 0
        if read_now:
            available -= 1
        in_flight.append(read_now)
        top_ready = ready_register
        last_ltx = next_ltx - ltx_period_ps
        read_sync = [sample(read_count, read_sync[0], edge, last_ltx), read_sync[0]]
        seen = write_count - read_sync[1]
        ready_register = seen < LTX_STOP

        trace.max_seen_fill = max(trace.max_seen_fill, seen)
        trace.max_fill = max(trace.max_fill, write_count - read_count)
    return trace
