# ----------------------------------------------------------------------------
# frame.py  Lane frame words, idle word and stream checker
# ----------------------------------------------------------------------------
"""A lane frame is ten 64-bit words: header, eight payload words, trailer.

Byte i of a word is bits 8i+7:8i, and bit i of the control flags marks byte i
as a control character.
"""

from typing import NamedTuple

from model.crc import crc32_words
from model.enc8b10b import K28_0, K28_5

FRAME_WORDS = 10
HALF_BITS = 256
WORD_MASK = (1 << 64) - 1

FLAG_OUTSIDE = 0x1
FLAG_REALIGNED = 0x2
FLAG_RESTART = 0x4


class Word(NamedTuple):
    data: int
    control: int


IDLE = Word(K28_5 | K28_0 << 8, 0x03)


class FrameError(ValueError):
    """The word stream breaks the frame format."""


class Frame(NamedTuple):
    bx: int
    flags: int
    first: int
    second: int


# ----------------------------------------------------------------------------
# Word builders
# ----------------------------------------------------------------------------

def header_word(bx, flags):
    if not 0 <= bx < 4096 or not 0 <= flags < 8:
        raise ValueError("bx or flags out of range")
    data = K28_5 | (bx & 0xFF) << 8 | ((flags << 4) | (bx >> 8)) << 16
    return Word(data, 0x01)


def payload_words(first, second):
    words = []
    for half in (first, second):
        for index in range(4):
            words.append(Word(half >> (64 * index) & WORD_MASK, 0))
    return words


def trailer_word(header, payload):
    crc = crc32_words([header.data] + [word.data for word in payload])
    return Word(crc, 0)


def build_frame(bx, flags, first, second):
    header = header_word(bx, flags)
    payload = payload_words(first, second)
    return [header] + payload + [trailer_word(header, payload)]


def frame_bytes(words):
    """The 72 bytes covered by the CRC, in order."""
    return b"".join(word.data.to_bytes(8, "little") for word in words[:9])


# ----------------------------------------------------------------------------
# Word classes
# ----------------------------------------------------------------------------

def is_idle(word):
    return word == IDLE


def is_header(word):
    return word.control == 0x01 and word.data & 0xFF == K28_5


# ----------------------------------------------------------------------------
# Stream checker
# ----------------------------------------------------------------------------

def check_frame(words):
    """Check one frame's ten words and return its Frame."""
    if len(words) != FRAME_WORDS:
        raise FrameError(f"frame has {len(words)} words")

    header = words[0]
    if not is_header(header):
        raise FrameError("first word is not a header")
    if header.data >> 24 != 0:
        raise FrameError("header bytes 3 to 7 are not zero")
    if header.data >> 23 & 1:
        raise FrameError("header flag bit 3 is set")

    for word in words[1:]:
        if word.control != 0:
            raise FrameError("control character inside a frame")

    expected = trailer_word(header, words[1:9])
    if words[9] != expected:
        raise FrameError(f"CRC 0x{words[9].data:08X}, "
                         f"expected 0x{expected.data:08X}")

    bx = header.data >> 8 & 0xFF | (header.data >> 16 & 0xF) << 8
    flags = header.data >> 20 & 0x7
    first = 0
    second = 0
    for index in range(4):
        first |= words[1 + index].data << (64 * index)
        second |= words[5 + index].data << (64 * index)
    return Frame(bx, flags, first, second)


def check_stream(words, open_end=False):
    """Split a word stream into frames; return [(start index, Frame)].

    Every word must be an idle word or belong to a whole frame.  With
    open_end, a frame still in flight at the end of a capture is left out.
    """
    frames = []
    index = 0
    while index < len(words):
        word = words[index]
        if is_idle(word):
            index += 1
            continue
        if not is_header(word):
            raise FrameError(f"word {index} is neither idle nor a header")
        if index + FRAME_WORDS > len(words):
            if open_end:
                break
            raise FrameError(f"frame at word {index} is cut by the end")
        frames.append((index, check_frame(words[index:index + FRAME_WORDS])))
        index += FRAME_WORDS
    return frames
