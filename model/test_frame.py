# ----------------------------------------------------------------------------
# test_frame.py  CRC-32, frame words and stream checker
# ----------------------------------------------------------------------------

import random
import zlib

import pytest

from model.crc import crc32, crc32_words
from model.frame import (FLAG_OUTSIDE, FLAG_REALIGNED, FLAG_RESTART, IDLE,
                         Frame, FrameError, Word, build_frame, check_frame,
                         check_stream, frame_bytes, header_word, is_header)


def random_frame(rng, bx=None, flags=0):
    bx = rng.randrange(3564) if bx is None else bx
    return Frame(bx, flags, rng.getrandbits(256), rng.getrandbits(256))


# ----------------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------------

def test_crc_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_crc_matches_zlib():
    rng = random.Random(11)
    for length in (0, 1, 7, 8, 72, 200):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert crc32(data) == zlib.crc32(data)


def test_crc_word_steps_match_bytes():
    rng = random.Random(12)
    words = [rng.getrandbits(64) for _ in range(9)]
    data = b"".join(word.to_bytes(8, "little") for word in words)
    assert crc32_words(words) == zlib.crc32(data)


# ----------------------------------------------------------------------------
# Frame words
# ----------------------------------------------------------------------------

def test_header_layout():
    word = header_word(0xABC, FLAG_RESTART | FLAG_OUTSIDE)
    assert word.control == 0x01
    assert word.data == 0xBC | 0xBC << 8 | 0x5A << 16


def test_idle_word():
    assert IDLE == Word(0x1CBC, 0x03)
    assert not is_header(IDLE)


def test_frame_layout_and_trailer():
    rng = random.Random(13)
    frame = random_frame(rng, flags=FLAG_REALIGNED)
    words = build_frame(*frame)
    assert len(words) == 10
    assert words[1].data == frame.first & (2**64 - 1)
    assert words[4].data == frame.first >> 192
    assert words[5].data == frame.second & (2**64 - 1)
    assert words[8].data == frame.second >> 192
    assert all(word.control == 0 for word in words[1:])
    assert words[9].data == zlib.crc32(frame_bytes(words))
    assert words[9].data >> 32 == 0
    assert check_frame(words) == frame


def test_outside_window_frame_has_zero_payload():
    words = build_frame(100, FLAG_OUTSIDE, 0, 0)
    assert all(word.data == 0 for word in words[1:9])
    assert check_frame(words).flags == FLAG_OUTSIDE


# ----------------------------------------------------------------------------
# Checker on bad input
# ----------------------------------------------------------------------------

def test_checker_rejects_bad_crc():
    rng = random.Random(14)
    words = build_frame(*random_frame(rng))
    words[3] = Word(words[3].data ^ 1 << 40, 0)
    with pytest.raises(FrameError, match="CRC"):
        check_frame(words)


def test_checker_rejects_cut_frame():
    rng = random.Random(15)
    first = build_frame(*random_frame(rng))
    second = build_frame(*random_frame(rng))
    stream = [IDLE] + first[:6] + second + [IDLE]
    with pytest.raises(FrameError):
        check_stream(stream)


def test_checker_rejects_idle_inside_frame():
    rng = random.Random(16)
    words = build_frame(*random_frame(rng))
    words[5] = IDLE
    with pytest.raises(FrameError):
        check_frame(words)


def test_checker_rejects_stray_word_and_open_end():
    rng = random.Random(17)
    words = build_frame(*random_frame(rng))
    with pytest.raises(FrameError):
        check_stream([IDLE, Word(5, 0), IDLE])
    with pytest.raises(FrameError):
        check_stream(words[:7])
    assert check_stream(words[:7], open_end=True) == []


def test_checker_accepts_good_stream():
    rng = random.Random(18)
    frames = [random_frame(rng) for _ in range(3)]
    stream = [IDLE, IDLE]
    for frame in frames:
        stream += build_frame(*frame) + [IDLE]
    assert [found for _, found in check_stream(stream)] == frames
