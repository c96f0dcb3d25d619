import sys
from pathlib import Path

import numpy as np
import pytest

import make_cases

from gbx_model import (
    AM0, AM1, CAUSES, HOST_BITS, LINE_BITS, LTX_DEPTH, LTX_STOP, START_WINDOW,
    Aligned, Deskew, HostAligner, LineLock, candidate_sets, corrupt_marker, host_bound, host_lane,
    lane_symbol, line_bound, line_marker_block, line_word, lock_bound_words, ltx_fifo_run,
    marker_block, rotate_line_stream, run_lane, swap_line_lanes, symbols_to_word, word_to_bits,
    word_to_symbols, bits_to_words,
)

PERIOD = 256


@pytest.fixture
def rng():
    return np.random.default_rng(20261220)


def lock_word(aligner, words):
    for word in words:
        aligner.step(word)
        if aligner.locked:
            break
    return aligner.first_event("lock")


# marker pattern

def test_lane_symbols():
    assert [lane_symbol(n) for n in range(8)] == [0x278, 0x271, 0x26A, 0x263, 0x25C, 0x255, 0x24E, 0x247]
    assert list(marker_block(False)) == [AM0] * 4 + [AM1] * 4 + [0x278, 0x271, 0x26A, 0x263]
    assert list(marker_block(True)[8:]) == [0x25C, 0x255, 0x24E, 0x247]


def test_line_marker_block():
    block = line_marker_block()
    assert list(block[:16]) == [AM0] * 8 + [AM1] * 8
    assert list(block[16:]) == [lane_symbol(n) for n in (0, 4, 1, 5, 2, 6, 3, 7)]
    lower = symbols_to_word(marker_block(False))
    upper = symbols_to_word(marker_block(True))
    assert line_word(lower, upper) == symbols_to_word(block)


def test_candidate_sets():
    assert candidate_sets(10) == [list(range(10))]
    assert candidate_sets(5) == [[0, 1, 2, 3, 4], [5, 6, 7, 8, 9]]
    assert candidate_sets(7) == [[0, 1, 2, 3, 4, 5, 6], [7, 8, 9, 0, 1, 2, 3]]
    with pytest.raises(ValueError):
        candidate_sets(4)


def test_stream_framing(rng):
    lane = host_lane(True, PERIOD, 3 * PERIOD, rng, bit_offset=3, symbol_position=7, lead_words=2)
    bits = np.concatenate([word_to_bits(word, HOST_BITS) for word in lane.words])
    start = 2 * HOST_BITS + 7 * 10 + 3
    marker = bits[start:start + HOST_BITS]
    assert bits_to_words(marker, HOST_BITS)[0] == symbols_to_word(marker_block(True))


# search and lock time

@pytest.mark.parametrize("offset,position,lead", [(0, 0, 0), (9, 11, 17), (4, 6, PERIOD - 1)])
def test_lock_at_ten_candidates(rng, offset, position, lead):
    lane = host_lane(False, PERIOD, 4 * PERIOD, rng, offset, position, lead)
    aligner = HostAligner(PERIOD, 10)
    locked_at = lock_word(aligner, lane.words)
    assert locked_at <= 2 * PERIOD
    assert aligner.bit_offset() == offset
    assert aligner.symbol_position() == position
    assert aligner.sightings[0] == lead + 1


def test_lock_worst_case_at_ten_candidates(rng):
    lane = host_lane(False, PERIOD, 4 * PERIOD, rng, 5, 0, PERIOD - 1)
    assert lock_word(HostAligner(PERIOD, 10), lane.words) == 2 * PERIOD == lock_bound_words(PERIOD, 10)


@pytest.mark.parametrize("candidates", [5, 6, 7, 8, 9])
def test_lock_below_ten_candidates(rng, candidates):
    for offset in range(10):
        lead = int(rng.integers(0, PERIOD))
        lane = host_lane(True, PERIOD, 5 * PERIOD, rng, offset, int(rng.integers(0, 12)), lead)
        locked_at = lock_word(HostAligner(PERIOD, candidates), lane.words)
        assert locked_at <= lock_bound_words(PERIOD, candidates) == 3 * PERIOD + 1


def test_lock_worst_case_at_five_candidates(rng):
    lane = host_lane(False, PERIOD, 5 * PERIOD, rng, 7, 2, 0)
    assert lock_word(HostAligner(PERIOD, 5), lane.words) == 3 * PERIOD + 1


def test_period_170_at_five_candidates(rng):
    period = 170
    lane = host_lane(False, period, 12 * period, rng, bit_offset=7, symbol_position=4, lead_words=0)
    alternating = HostAligner(period, 5, dwell=1)
    assert lock_word(alternating, lane.words) is None
    assert alternating.sightings == []
    dwelling = HostAligner(period, 5)
    assert lock_word(dwelling, lane.words) <= 3 * period + 1


# aligned stream

def test_aligned_words_and_tags(rng):
    lane = host_lane(False, PERIOD, 6 * PERIOD, rng, 6, 9, 40)
    outputs = run_lane(HostAligner(PERIOD, 10), lane.words)
    locked = [(k, out) for k, out in enumerate(outputs) if out is not None and out.locked]
    first = locked[0][0]
    assert outputs[first].marker and outputs[first].index == 0
    for k, out in locked:
        aligned_index = k - 1 - lane.lead_words
        assert out.data == lane.aligned_word(aligned_index)
        assert out.index == aligned_index % PERIOD
        assert out.marker == (aligned_index % PERIOD == 0)
        assert out.tagged() >> 121 == out.index % 128


# marker errors

def locked_aligner(rng, markers=8):
    lane = host_lane(False, PERIOD, markers * PERIOD + 2, rng, 2, 5, 0)
    return lane, HostAligner(PERIOD, 10)


def marker_outputs(aligner, lane):
    outputs = run_lane(aligner, lane.words)
    return {(k - 1 - lane.lead_words) // PERIOD: out for k, out in enumerate(outputs)
            if out is not None and (k - 1 - lane.lead_words) % PERIOD == 0}


def test_two_wrong_symbols_are_tolerated(rng):
    lane, aligner = locked_aligner(rng)
    corrupt_marker(lane, 1, 2, rng)
    corrupt_marker(lane, 4, 2, rng)
    outputs = marker_outputs(aligner, lane)
    assert outputs[1].locked and outputs[1].marker
    assert outputs[4].locked and outputs[4].marker
    assert aligner.first_event("bad") is None


def test_three_wrong_symbols_refuse_confirmation(rng):
    lane, aligner = locked_aligner(rng)
    corrupt_marker(lane, 1, 3, rng)
    outputs = marker_outputs(aligner, lane)
    assert not outputs[1].locked
    assert aligner.first_event("refused") == PERIOD + 1
    assert aligner.first_event("lock") == 3 * PERIOD + 1


def test_bad_marker_while_locked_is_flagged(rng):
    lane, aligner = locked_aligner(rng)
    corrupt_marker(lane, 3, 3, rng)
    corrupt_marker(lane, 5, 8, rng)
    corrupt_marker(lane, 6, 8, rng)
    outputs = marker_outputs(aligner, lane)
    for marker in (3, 5, 6):
        assert outputs[marker].locked and outputs[marker].marker
    assert aligner.first_event("unlock") is None


def test_three_bad_markers_end_lock(rng):
    lane, aligner = locked_aligner(rng)
    for marker in (3, 4, 5):
        corrupt_marker(lane, marker, 3, rng)
    outputs = marker_outputs(aligner, lane)
    assert outputs[4].locked and outputs[4].marker
    assert not outputs[5].locked and not outputs[5].marker
    assert aligner.first_event("unlock") == 5 * PERIOD + 1
    assert aligner.sightings[-1] > 5 * PERIOD + 1


def test_sighting_needs_an_exact_match(rng):
    lane, aligner = locked_aligner(rng)
    corrupt_marker(lane, 0, 1, rng)
    lock_word(aligner, lane.words)
    assert aligner.sightings[0] == PERIOD + 1


# deskew

def lane_writes(count, marker_at, period=PERIOD):
    return [Aligned(k, (k - marker_at) % period == 0, (k - marker_at) % period, True) for k in range(count)]


def run_deskew(skew, cycles=3 * PERIOD, ready=lambda cycle: True, error_at=None, unlock_at=None,
               inactive_at=None, deskew=None):
    deskew = Deskew() if deskew is None else deskew
    lower = lane_writes(cycles, 10)
    upper = lane_writes(cycles, 10 + skew)
    pairs, restarts = [], []
    for cycle in range(cycles):
        locked = (cycle != unlock_at, True)
        pair, causes, flushed = deskew.step((lower[cycle], upper[cycle]), locked, active=cycle != inactive_at,
                                            ready=ready(cycle), error=cycle == error_at)
        if flushed:
            restarts.append((cycle, causes))
        if pair is not None:
            pairs.append(pair)
    return deskew, pairs, restarts


def test_start_at_124_entries():
    deskew, pairs, restarts = run_deskew(START_WINDOW)
    assert deskew.state == "running" and deskew.skew == START_WINDOW
    assert restarts == []
    assert all(a.index == b.index and a.marker == b.marker for a, b in pairs)
    assert pairs[0][0].marker and pairs[0][0].data == 10


def test_no_start_at_125_entries():
    deskew, pairs, restarts = run_deskew(START_WINDOW + 1)
    assert deskew.state == "armed" and deskew.starts == 0 and pairs == []


def test_start_in_the_same_cycle():
    deskew, pairs, _ = run_deskew(0)
    assert deskew.skew == 0 and len(pairs) > 0


def test_start_from_either_lane():
    deskew, _, _ = run_deskew(-40)
    assert deskew.state == "running" and deskew.skew == 40


def test_overrun_on_a_stall():
    deskew, _, restarts = run_deskew(START_WINDOW, ready=lambda cycle: not 300 <= cycle < 310)
    assert restarts[0][1] == ["overrun"]
    assert deskew.restart_bits["overrun"]


def test_pair_mismatch():
    deskew = Deskew()
    lower = lane_writes(3 * PERIOD, 10)
    upper = lane_writes(3 * PERIOD, 20)
    del upper[100]
    restarts = []
    for cycle in range(3 * PERIOD - 1):
        _, causes, flushed = deskew.step((lower[cycle], upper[cycle]), (True, True))
        if flushed:
            restarts.append(causes)
    assert restarts[0] == ["pair"]


@pytest.mark.parametrize("cause,options", [
    ("lock", {"unlock_at": 200}),
    ("inactive", {"inactive_at": 200}),
    ("transmit", {"error_at": 200}),
])
def test_restart_causes(cause, options):
    deskew, _, restarts = run_deskew(30, **options)
    assert restarts[0] == (200, [cause])
    assert deskew.restart_register() == 1 << CAUSES.index(cause)
    assert deskew.state == "running" and deskew.starts == 2


# ltx FIFO depth and stop level

def test_ltx_normal_flow_stays_below_stop(rng):
    for _ in range(60):
        trace = ltx_fifo_run(2500, rng.uniform(0, 1129.4), rng.uniform(0, 1129.4), rng)
        assert trace.max_seen_fill < LTX_STOP
        assert trace.overflows == 0 and trace.underflows == 0


def test_ltx_stall_cannot_overflow(rng):
    highest = 0
    for _ in range(60):
        trace = ltx_fifo_run(1000, rng.uniform(0, 1129.4), rng.uniform(0, 1129.4), rng,
                             stall_ltx_from=rng.uniform(100_000, 300_000))
        assert trace.overflows == 0
        highest = max(highest, trace.max_fill)
    assert highest <= LTX_DEPTH


# line path and loopback

def line_path(rng, skew=37, candidates=10, periods=5):
    lower = host_lane(False, PERIOD, periods * PERIOD, rng, 3, 8, 20)
    upper = host_lane(True, PERIOD, periods * PERIOD, rng, 9, 1, 20 + skew)
    return lower, upper, line_bound(lower, upper, PERIOD, candidates)


def find_start(lane, words):
    # every marker word is the same, so match the data word after it too
    for index in range(0, len(lane.symbols) // 12 - 1, PERIOD):
        if lane.aligned_word(index) == words[0] and lane.aligned_word(index + 1) == words[1]:
            return index
    raise AssertionError("no marker word matches")


def test_line_words_interleave_the_pair(rng):
    lower, upper, result = line_path(rng)
    assert result.restarts == []
    first = word_to_symbols(result.line_words[0], LINE_BITS)
    assert list(first) == list(line_marker_block())
    start_lower = find_start(lower, [split_even(word) for word in result.line_words[:2]])
    start_upper = find_start(upper, [split_odd(word) for word in result.line_words[:2]])
    for k, word in enumerate(result.line_words):
        assert word == line_word(lower.aligned_word(start_lower + k), upper.aligned_word(start_upper + k))


def split_even(word):
    return symbols_to_word(word_to_symbols(word, LINE_BITS)[0::2])


def split_odd(word):
    return symbols_to_word(word_to_symbols(word, LINE_BITS)[1::2])


@pytest.mark.parametrize("rotation,swapped", [(0, False), (7, False), (13, True), (23, True)])
def test_loopback_identity(rng, rotation, swapped):
    lower, upper, result = line_path(rng, candidates=5, periods=8)
    words = swap_line_lanes(result.line_words) if swapped else result.line_words
    words = rotate_line_stream(words, rotation, rng)
    back = host_bound(words, PERIOD)
    assert back.lock.locked and back.lock.swapped == swapped
    assert back.lock.symbol_position() == rotation
    host_lower, host_upper = back.host_words
    assert len(host_lower) > PERIOD
    start_lower = find_start(lower, host_lower)
    start_upper = find_start(upper, host_upper)
    for k in range(len(host_lower)):
        assert host_lower[k] == lower.aligned_word(start_lower + k)
        assert host_upper[k] == upper.aligned_word(start_upper + k)


def corrupt_line_marker(words, marker, symbols, rng):
    stream = np.concatenate([word_to_symbols(word, LINE_BITS) for word in words])
    chosen = rng.choice(16, size=symbols, replace=False)
    stream[marker * PERIOD * 24 + chosen] ^= 1
    return [symbols_to_word(stream[k * 24:(k + 1) * 24]) for k in range(len(words))]


def test_line_marker_tolerance(rng):
    _, _, result = line_path(rng, periods=9)
    words = corrupt_line_marker(result.line_words, 2, 4, rng)
    words = corrupt_line_marker(words, 3, 5, rng)
    back = host_bound(words, PERIOD)
    assert back.lock.locked
    assert back.lock.first_event("bad") is not None
    assert back.lock.first_event("unlock") is None


def test_three_bad_line_markers_end_lock(rng):
    _, _, result = line_path(rng, periods=9)
    words = result.line_words
    for marker in (2, 3, 4):
        words = corrupt_line_marker(words, marker, 5, rng)
    lock = LineLock(PERIOD)
    for word in words:
        lock.step(word)
    assert lock.first_event("unlock") == 4 * PERIOD + 1


def test_single_bad_marker_keeps_the_pair(rng):
    lower = host_lane(False, PERIOD, 6 * PERIOD, rng, 3, 8, 20)
    upper = host_lane(True, PERIOD, 6 * PERIOD, rng, 9, 1, 50)
    corrupt_marker(lower, 4, 6, rng)
    result = line_bound(lower, upper, PERIOD)
    assert result.restarts == [] and result.deskew.state == "running"


def near_line_markers(count, rng):
    # the fixed part with one wrong bit, back to back, which no exact search takes
    words = []
    for k in range(count):
        symbols = np.concatenate([line_marker_block()[:16], line_marker_block()[:8]])
        symbols[k % 16] ^= 1 << (k % 10)
        symbols[16 + k % 8] ^= 1 << (k % 10)
        words.append(symbols_to_word(symbols))
    return words


def locked_line(rng, rotation, swapped):
    _, _, result = line_path(rng, periods=6)
    words = swap_line_lanes(result.line_words) if swapped else result.line_words
    words = rotate_line_stream(words, rotation, rng)
    lock = LineLock(PERIOD)
    for word in words[:3 * PERIOD]:
        lock.step(word)
    assert lock.locked
    return lock, words


def test_line_fields_zero_before_any_sighting(rng):
    lock = LineLock(PERIOD)
    for word in near_line_markers(40, rng):
        lock.step(word)
        assert lock.status_bits() == 0


@pytest.mark.parametrize("rotation,swapped", [(13, True), (5, False)])
def test_line_fields_hold_the_last_sighting_while_searching(rng, rotation, swapped):
    lock, _ = locked_line(rng, rotation, swapped)
    held = (int(swapped) << 3) | (rotation << 4)
    assert lock.status_bits() == held | 0b100
    lock.restart()
    for word in near_line_markers(2 * PERIOD, rng):
        lock.step(word)
        assert lock.state == "search"
        assert lock.status_bits() == held


def test_line_fields_follow_a_new_sighting_before_lock(rng):
    lock, _ = locked_line(rng, 13, True)
    lock.restart()
    _, _, result = line_path(rng, periods=4)
    words = rotate_line_stream(result.line_words, 7, rng)
    for word in words[:PERIOD]:
        lock.step(word)
        if lock.state == "confirm":
            break
    assert lock.state == "confirm"
    assert lock.status_bits() == 7 << 4


def test_core_reset_clears_the_line_fields(rng):
    lock, _ = locked_line(rng, 13, True)
    lock.reset()
    assert lock.status_bits() == 0


def test_cases_match_the_generator(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["make_cases.py", "--out", str(tmp_path)])
    make_cases.main()
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for generated in tmp_path.iterdir():
        assert generated.read_text() == (committed / generated.name).read_text()
