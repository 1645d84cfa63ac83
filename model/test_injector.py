# ----------------------------------------------------------------------------
# test_injector.py  Short scenarios through the whole injector
# ----------------------------------------------------------------------------

import random
from fractions import Fraction

import pytest

from model.enc8b10b import RD_NEGATIVE, decode_word
from model.frame import (FLAG_OUTSIDE, FLAG_REALIGNED, FLAG_RESTART,
                         FrameError, Word, check_stream)
from model.injector import TX_PERIOD, Config, Injector
from model.load_port import Beat
from model.schedule import LINKS, SLOTS, TTC_LATENCY, WINDOW

TX_WORD_NS = 2.495
LATENCY_LIMIT_NS = 30.0


def signature(link, index, generation):
    return generation << 16 | link << 8 | index


def halves(link, index, generation=0, tag=None):
    tag = index if tag is None else tag
    mark = signature(link, index, generation)
    return (tag << 248 | mark << 8 | 0xA5), (mark << 224 | mark)


def first_mark(frame):
    return frame.first >> 8 & 0xFFFFFF


def second_mark(frame):
    return frame.second & 0xFFFFFF


def filled(config, generation=0, **options):
    injector = Injector(config, **options)
    for link in range(LINKS):
        for index in range(WINDOW):
            injector.load_frame(link, index, *halves(link, index, generation))
    return injector


def run(injector, edges, bx_reset=(), orbit=(), loads=None):
    for _ in range(edges):
        edge = injector.edge + 1
        beat = None
        if loads and loads[0][0] <= edge and injector.ld_ready():
            beat = loads.pop(0)[1]
        injector.core_step(orbit=edge in orbit, bx_reset=edge in bx_reset,
                           load_beat=beat)


def whole(frame):
    return first_mark(frame) == second_mark(frame)


# ----------------------------------------------------------------------------
# Playback
# ----------------------------------------------------------------------------

def test_playback_sends_recorded_frames():
    offsets = tuple(3 * link for link in range(LINKS))
    injector = filled(Config(window_start=0, offsets=offsets), first_bx=40)
    run(injector, 60 * SLOTS)

    for link, lane in enumerate(injector.lanes):
        sent = lane.sent
        assert len(sent) >= 55
        assert sent[0].frame.flags == FLAG_RESTART
        for record in sent:
            frame = record.frame
            index = (frame.bx - offsets[link]) % 3564
            assert first_mark(frame) == signature(link, index, 0)
            assert whole(frame)
        assert [record.frame.bx for record in sent] == \
            list(range(sent[0].frame.bx, sent[0].frame.bx + len(sent)))
        assert all(record.frame.flags == 0 for record in sent[1:])

        latencies = [record.latency_ns for record in sent]
        assert max(latencies) <= LATENCY_LIMIT_NS
        assert max(latencies) - min(latencies) < TX_WORD_NS


def test_outside_window_sends_zero_payload_with_flag():
    injector = filled(Config(window_start=100), first_bx=95)
    run(injector, 30 * SLOTS)
    for lane in injector.lanes:
        for record in lane.sent:
            frame = record.frame
            outside = not 100 <= frame.bx < 356
            assert bool(frame.flags & FLAG_OUTSIDE) == outside
            if outside:
                assert frame.first == 0 and frame.second == 0


def test_tag_mismatch_redirects_second_half_and_updates_slip():
    injector = filled(Config(), first_bx=20)
    # link 2 holds index i at row i + 3
    for index in range(WINDOW):
        row = (index + 3) % WINDOW
        first, second = halves(2, index, 1)
        injector.memory[4][row] = first
        injector.memory[5][row] = second
    run(injector, 20 * SLOTS)

    sent = injector.lanes[2].sent
    assert injector.slip[2] == 3
    head = sent[0].frame
    assert head.flags == FLAG_RESTART | FLAG_REALIGNED
    assert first_mark(head) == signature(2, 17, 1)
    assert second_mark(head) == signature(2, 20, 1)
    for record in sent[1:]:
        assert record.frame.flags == 0
        assert first_mark(record.frame) == \
            signature(2, record.frame.bx, 1)
        assert whole(record.frame)


def test_tag_check_off_reads_slipped_rows_unflagged():
    injector = filled(Config(tag_check=False), first_bx=20)
    injector.memory[4][20] = halves(2, 99, 0)[0]
    run(injector, 10 * SLOTS)
    assert injector.slip[2] == 0
    assert injector.lanes[2].sent[0].frame.flags == FLAG_RESTART


# ----------------------------------------------------------------------------
# Restart phase and latency (review case R1)
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("slot", range(SLOTS))
def test_bx_reset_at_each_slot_keeps_latency(slot):
    injector = filled(Config(bx_preset=100))
    reset_edge = 20 * SLOTS + slot - TTC_LATENCY
    run(injector, 45 * SLOTS, bx_reset={reset_edge})

    restart_edge = reset_edge + TTC_LATENCY
    for lane in injector.lanes:
        before = [record for record in lane.sent
                  if record.first_access < restart_edge - SLOTS]
        after = [record for record in lane.sent
                 if record.first_access >= restart_edge]
        assert len(before) >= 15 and len(after) >= 20
        # the restart-flagged frame itself can be dropped by the start rule
        assert after[0].frame.bx in (100, 101)
        if after[0].frame.bx == 100:
            assert after[0].frame.flags & FLAG_RESTART
        assert all(whole(record.frame) for record in lane.sent)

        reference = before[-1].latency_ns
        for record in after:
            assert record.latency_ns <= LATENCY_LIMIT_NS
            assert abs(record.latency_ns - reference) <= TX_WORD_NS


def test_slow_tx_clock_drops_and_keeps_latency():
    slow = TX_PERIOD * Fraction(1001, 1000)
    injector = filled(Config(), tx_periods=[slow] * LINKS)
    run(injector, 700 * SLOTS)
    for lane in injector.lanes:
        assert lane.starter.dropped >= 2
        latencies = [record.latency_ns for record in lane.sent]
        assert max(latencies) <= LATENCY_LIMIT_NS
        # a wait of one word comes on top of the synchronizer phase
        assert max(latencies) - min(latencies) < 2 * TX_WORD_NS


# ----------------------------------------------------------------------------
# Reload while playing (review cases R6 and C3)
# ----------------------------------------------------------------------------

def reload_beats(rng, rows, generation, lone_second=False):
    loads = []
    edge = 0
    for link, index in rows:
        first, second = halves(link, index, generation)
        edge += rng.randrange(0, 6)
        if not lone_second:
            loads.append((edge, Beat(link, 0, index, first)))
        edge += rng.randrange(0, 20)
        loads.append((edge, Beat(link, 1, index, second)))
    return loads


def test_reload_in_play_sends_whole_frames():
    rng = random.Random(61)
    injector = filled(Config(), first_bx=0)
    rows = [(rng.randrange(LINKS), rng.randrange(40)) for _ in range(200)]
    loads = reload_beats(rng, rows, 1)
    resets = {rng.randrange(100, 90 * SLOTS) for _ in range(12)}
    run(injector, 100 * SLOTS, bx_reset=resets, loads=loads)

    assert loads == []
    assert injector.load.pairs == 200 and injector.load.alone == 0
    for lane in injector.lanes:
        assert all(whole(record.frame) for record in lane.sent)


def test_lone_second_half_gives_mixed_frame():
    # outcome stated for a half written alone; also shows the check failing
    injector = filled(Config(), first_bx=0)
    loads = [(0, Beat(3, 1, 30, halves(3, 30, 1)[1]))]
    run(injector, 40 * SLOTS, loads=loads)
    assert injector.load.alone == 1
    frame = next(record.frame for record in injector.lanes[3].sent
                 if record.frame.bx == 30)
    assert not whole(frame)


# ----------------------------------------------------------------------------
# Transmit reset
# ----------------------------------------------------------------------------

def decoded_words(encoded):
    rd = RD_NEGATIVE
    words = []
    for code in encoded:
        data, control, rd = decode_word(code, rd)
        words.append(Word(data, control))
    return words


def test_tx_reset_restarts_from_negative_disparity():
    injector = filled(Config())
    run(injector, 30 * SLOTS + 11)
    cut = injector.tx_reset(5)
    run(injector, 30 * SLOTS)

    lane = injector.lanes[5]
    before = decoded_words(lane.encoded[:cut])
    after = decoded_words(lane.encoded[cut:])
    frames_after = check_stream(after, open_end=True)
    assert len(frames_after) >= 25
    assert all(whole(frame) for _, frame in frames_after)

    # the frame on the wire at the reset is cut short
    with pytest.raises(FrameError):
        check_stream(before)
    assert len(check_stream(before, open_end=True)) >= 25
