# ----------------------------------------------------------------------------
# test_tx_start.py  Frame start and drop rule
# ----------------------------------------------------------------------------

import random

from model.frame import FLAG_RESTART
from model.tx_start import TxStart


def offer_all(starter, visible_words, flags=None):
    flags = flags or [0] * len(visible_words)
    return [starter.offer(word, flag)
            for word, flag in zip(visible_words, flags)]


def test_first_frame_starts_on_the_next_word():
    starter = TxStart()
    assert starter.offer(7, 0) == 8
    assert starter.resync is False


def test_steady_state_allows_one_word_of_wait():
    starter = TxStart()
    assert offer_all(starter, [0, 10, 19, 30]) == [1, 11, 21, 31]
    assert starter.sent == 4 and starter.dropped == 0


def test_steady_state_drops_two_words_of_wait():
    starter = TxStart()
    assert offer_all(starter, [0, 8, 20]) == [1, None, 21]
    assert starter.dropped == 1


def test_resync_drops_any_wait_after_reset():
    starter = TxStart()
    offer_all(starter, [0, 10])
    starter.reset()
    assert starter.offer(14, 0) == 15
    assert starter.offer(24, 0) == 25


def test_restart_flag_enters_resync():
    steady = TxStart()
    offer_all(steady, [0, 10])
    assert steady.offer(19, 0) == 21

    starter = TxStart()
    offer_all(starter, [0, 10])
    assert starter.offer(19, FLAG_RESTART) is None
    assert starter.offer(29, 0) == 30
    assert starter.dropped == 1
    assert starter.offer(39, 0) == 40


def test_slow_tx_clock_drops_one_frame_in_two_hundred():
    # tx_clk 0.1% below 10x the bunch clock: a frame every 9.99 words
    starter = TxStart()
    starts = []
    for frame in range(1000):
        visible = int(frame * 9.99 + 0.5)
        start = starter.offer(visible, 0)
        if start is not None:
            assert start - (visible + 1) <= 1
            starts.append(start)
    # the one-word allowance doubles the interval between drops
    assert 4 <= starter.dropped <= 6
    assert all(later - earlier >= 10
               for earlier, later in zip(starts, starts[1:]))


def test_jitter_at_ten_times_drops_nothing():
    # review case C1: +/-20 ps jitter on a 2495 ps word
    rng = random.Random(21)
    period = 2495.0
    edges = [index * period + rng.uniform(-20, 20) for index in range(20000)]
    starter = TxStart()
    edge = 0
    for frame in range(1900):
        commit = 3 + frame * 10 * period + 1000.0 + 12.0 * (frame % 2)
        while edges[edge] <= commit:
            edge += 1
        starter.offer(edge + 1, 0)
    assert starter.dropped == 0
    assert starter.sent == 1900


# ----------------------------------------------------------------------------
# One decision per word
# ----------------------------------------------------------------------------

def test_frame_seen_with_a_dropped_frame_waits_one_word():
    # review cases M1 and M2: the second frame is dropped in resync
    starter = TxStart()
    offer_all(starter, [0, 10])
    assert starter.offer(19, FLAG_RESTART) is None
    assert starter.offer(19, 0) is None
    assert starter.dropped == 2 and starter.resync is True
    assert starter.offer(29, 0) == 30
    assert starter.resync is False


def test_frame_seen_at_the_drop_word_waits_one_word():
    # the flagged frame waits for the frame on the wire and is dropped at
    # word 20, so a frame seen at word 20 is decided at word 21
    starter = TxStart()
    offer_all(starter, [0, 10])
    assert starter.offer(19, FLAG_RESTART) is None
    assert starter.offer(20, 0) is None
    assert starter.offer(30, 0) == 31

    later = TxStart()
    offer_all(later, [0, 10])
    assert later.offer(19, FLAG_RESTART) is None
    assert later.offer(21, 0) == 22
    assert later.dropped == 1


def test_second_frame_of_a_word_waits_for_the_first():
    starter = TxStart()
    starter.reset()
    assert starter.offer(5, 0) == 6
    assert starter.offer(5, 0) is None
    assert starter.offer(15, 0) == 16
    assert starter.sent == 2 and starter.dropped == 1


def test_steady_state_drops_both_frames_behind_the_wire():
    starter = TxStart()
    assert starter.offer(0, 0) == 1
    assert starter.offer(8, 0) is None
    assert starter.offer(8, 0) is None
    assert starter.offer(18, 0) == 19
    assert starter.dropped == 2
