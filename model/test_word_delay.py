# ----------------------------------------------------------------------------
# test_word_delay.py  Delay changes at every word of a frame
# ----------------------------------------------------------------------------

import random

import pytest

from model.enc8b10b import RD_NEGATIVE, decode_word, encode_word
from model.frame import (IDLE, Frame, FrameError, build_frame, check_stream,
                         is_header)
from model.word_delay import WordDelay

DEPTH = 16


def frame_stream(rng, count, gap_every=0):
    frames = []
    words = [IDLE] * 3
    for index in range(count):
        frame = Frame(index, 0, rng.getrandbits(256), rng.getrandbits(256))
        frames.append(frame)
        words += build_frame(*frame)
        if gap_every and index % gap_every == gap_every - 1:
            words.append(IDLE)
    return frames, words + [IDLE] * (DEPTH + 12)


def run_line(words, old, new, request_at):
    line = WordDelay(DEPTH, old)
    output = []
    for position, word in enumerate(words):
        if position == request_at:
            line.request(new)
        output.append(line.step(word))
    return line, output


def through_encoder(words):
    """Encode and decode again with disparity checking across words."""
    rd = RD_NEGATIVE
    encoded = []
    for word in words:
        code, rd = encode_word(word.data, word.control, rd)
        encoded.append(code)
    rd = RD_NEGATIVE
    decoded = []
    for code in encoded:
        data, control, rd = decode_word(code, rd)
        decoded.append((data, control))
    return decoded


CHANGES = [(0, 1), (1, 0), (2, 3), (3, 2), (0, 10), (10, 0), (4, 9),
           (9, 4), (0, 16), (16, 6), (7, 7)]


@pytest.mark.parametrize("old, new", CHANGES)
@pytest.mark.parametrize("gap_every", [0, 3])
def test_change_at_every_word_keeps_frames_whole(old, new, gap_every):
    rng = random.Random(old * 31 + new)
    frames, words = frame_stream(rng, 12, gap_every)
    frame_starts = [position for position, word in enumerate(words)
                    if is_header(word)]

    for word_index in range(10):
        request_at = frame_starts[5] + word_index
        line, output = run_line(words, old, new, request_at)

        assert [tuple(word) for word in output] == through_encoder(output)
        received = [frame for _, frame in check_stream(output)]

        missing = [frame for frame in frames if frame not in received]
        assert received == [frame for frame in frames if frame in received]
        assert len(missing) == line.replaced
        assert line.delay == new
        if new >= old:
            assert missing == []
        elif old - new <= 10 and gap_every == 0:
            assert len(missing) == 1
        else:
            assert len(missing) <= (old - new + 9) // 10


def test_steady_delay_shifts_the_stream():
    rng = random.Random(41)
    _, words = frame_stream(rng, 4)
    _, output = run_line(words, 5, 5, None)
    assert output[5:] == words[:-5]


def test_increase_inserts_idle_words_at_a_boundary():
    rng = random.Random(42)
    _, words = frame_stream(rng, 4)
    line, output = run_line(words, 2, 6, 14)
    # first boundary from word 14 on is the header at input 13, output 15
    assert output[:15] == [IDLE] * 2 + words[:13]
    assert output[15:19] == [IDLE] * 4
    assert output[19:] == words[13:-6]
    assert line.replaced == 0


def test_decrease_replaces_one_frame():
    rng = random.Random(43)
    _, words = frame_stream(rng, 4)
    line, output = run_line(words, 3, 2, 14)
    # the header at input 13 would leave at 16: it is skipped, and the rest
    # of its frame is sent as idle words
    assert output[:16] == [IDLE] * 3 + words[:13]
    assert output[16:25] == [IDLE] * 9
    assert output[25:] == words[23:-2]
    assert line.replaced == 1


def test_decrease_on_idle_line_replaces_nothing():
    line = WordDelay(DEPTH, 8)
    for _ in range(30):
        line.step(IDLE)
    line.request(0)
    assert line.step(IDLE) == IDLE
    assert line.replaced == 0 and line.delay == 0


def test_decrease_by_more_than_a_frame_loses_two():
    rng = random.Random(44)
    frames, words = frame_stream(rng, 6)
    line, output = run_line(words, 16, 0, 20)
    received = [frame for _, frame in check_stream(output)]
    assert len(frames) - len(received) == 2
    assert line.replaced == 2


def naive_tap_change(words, old, new, request_at):
    """The rejected arrangement: the tap moves at once, mid-frame."""
    history = [IDLE] * DEPTH
    output = []
    delay = old
    for position, word in enumerate(words):
        if position == request_at:
            delay = new
        history.insert(0, word)
        output.append(history[delay])
    return output


def test_checker_catches_a_tap_change_inside_a_frame():
    rng = random.Random(45)
    _, words = frame_stream(rng, 5)
    output = naive_tap_change(words, 3, 2, 17)
    with pytest.raises(FrameError):
        check_stream(output)
    output = naive_tap_change(words, 2, 3, 17)
    with pytest.raises(FrameError):
        check_stream(output)
