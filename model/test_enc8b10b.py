# ----------------------------------------------------------------------------
# test_enc8b10b.py  8b/10b tables, disparity and decoder checks
# ----------------------------------------------------------------------------

import random

import pytest

from model.enc8b10b import (CONTROL_CODES, CodeError, DisparityError,
                            RD_NEGATIVE, RD_POSITIVE, code_string, decode,
                            decode_word, encode, encode_word)


def bits(text):
    """'abcdei fghj' written a first to the integer form."""
    text = text.replace(" ", "")
    return sum(1 << position for position, bit in enumerate(text)
               if bit == "1")


# ----------------------------------------------------------------------------
# Known code groups
# ----------------------------------------------------------------------------

KNOWN = [
    # byte, control, rd, code group, rd after
    (0xBC, True, RD_NEGATIVE, "001111 1010", RD_POSITIVE),
    (0xBC, True, RD_POSITIVE, "110000 0101", RD_NEGATIVE),
    (0x1C, True, RD_NEGATIVE, "001111 0100", RD_NEGATIVE),
    (0x3C, True, RD_NEGATIVE, "001111 1001", RD_POSITIVE),
    (0xFC, True, RD_NEGATIVE, "001111 1000", RD_NEGATIVE),
    (0xF7, True, RD_NEGATIVE, "111010 1000", RD_NEGATIVE),
    (0xFE, True, RD_POSITIVE, "100001 0111", RD_POSITIVE),
    (0x00, False, RD_NEGATIVE, "100111 0100", RD_NEGATIVE),
    (0x00, False, RD_POSITIVE, "011000 1011", RD_POSITIVE),
    (0x03, False, RD_NEGATIVE, "110001 1011", RD_POSITIVE),
    (0x03, False, RD_POSITIVE, "110001 0100", RD_NEGATIVE),
    (0xB5, False, RD_NEGATIVE, "101010 1010", RD_NEGATIVE),
    (0xF1, False, RD_NEGATIVE, "100011 0111", RD_POSITIVE),
    (0xEB, False, RD_POSITIVE, "110100 1000", RD_NEGATIVE),
    (0xFF, False, RD_NEGATIVE, "101011 0001", RD_NEGATIVE),
    (0x4A, False, RD_NEGATIVE, "010101 0101", RD_NEGATIVE),
]


@pytest.mark.parametrize("byte, control, rd, group, rd_after", KNOWN)
def test_known_code_groups(byte, control, rd, group, rd_after):
    assert encode(byte, control, rd) == (bits(group), rd_after)


def test_code_string_order():
    assert code_string(encode(0xBC, True, RD_NEGATIVE)[0]) == "001111 1010"


# ----------------------------------------------------------------------------
# Round trip and table properties
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("rd", [RD_NEGATIVE, RD_POSITIVE])
def test_every_data_byte_round_trips(rd):
    for byte in range(256):
        code, rd_after = encode(byte, False, rd)
        assert decode(code, rd) == (byte, False, rd_after)


@pytest.mark.parametrize("rd", [RD_NEGATIVE, RD_POSITIVE])
def test_every_control_code_round_trips(rd):
    for byte in CONTROL_CODES:
        code, rd_after = encode(byte, True, rd)
        assert decode(code, rd) == (byte, True, rd_after)


def test_group_disparity_follows_running_disparity():
    for (byte, control) in [(b, False) for b in range(256)] + \
            [(b, True) for b in CONTROL_CODES]:
        for rd in (RD_NEGATIVE, RD_POSITIVE):
            code, rd_after = encode(byte, control, rd)
            ones = bin(code).count("1")
            assert ones in (4, 5, 6)
            if ones == 5:
                assert rd_after == rd
            else:
                # an unbalanced group always moves RD to the other side
                assert ones == (6 if rd == RD_NEGATIVE else 4)
                assert rd_after == 1 - rd


def test_control_flag_must_name_a_control_code():
    with pytest.raises(ValueError):
        encode(0x00, True, RD_NEGATIVE)


def test_random_stream_run_length_and_comma():
    rng = random.Random(5)
    rd = RD_NEGATIVE
    stream = ""
    for _ in range(20000):
        code, rd = encode(rng.randrange(256), False, rd)
        stream += code_string(code).replace(" ", "")
    assert "111111" not in stream and "000000" not in stream
    # data alone never forms a comma, at any alignment
    assert "0011111" not in stream and "1100000" not in stream


# ----------------------------------------------------------------------------
# Decoder checks
# ----------------------------------------------------------------------------

def test_decoder_rejects_bad_code_group():
    with pytest.raises(CodeError):
        decode(bits("111111 0000"), RD_NEGATIVE)
    with pytest.raises(CodeError):
        decode(0, RD_POSITIVE)


def test_decoder_rejects_wrong_disparity():
    code, _ = encode(0x00, False, RD_POSITIVE)
    with pytest.raises(DisparityError):
        decode(code, RD_NEGATIVE)
    code, _ = encode(0xBC, True, RD_NEGATIVE)
    with pytest.raises(DisparityError):
        decode(code, RD_POSITIVE)


def test_decoder_finds_single_bit_errors():
    rng = random.Random(9)
    caught = 0
    trials = 2000
    for _ in range(trials):
        data = rng.getrandbits(64)
        encoded, _ = encode_word(data, 0, RD_NEGATIVE)
        damaged = encoded ^ (1 << rng.randrange(80))
        try:
            result = decode_word(damaged, RD_NEGATIVE)
        except (CodeError, DisparityError):
            caught += 1
            continue
        assert result[0] != data
    # most single flips land on an invalid group or a disparity error
    assert caught > trials // 2


# ----------------------------------------------------------------------------
# Words and chaining
# ----------------------------------------------------------------------------

def test_word_chains_disparity_byte_0_to_7_and_across_words():
    rng = random.Random(3)
    rd = RD_NEGATIVE
    decode_rd = RD_NEGATIVE
    for _ in range(500):
        data = rng.getrandbits(64)
        control = 0
        if rng.random() < 0.2:
            data = (data & ~0xFF) | 0xBC
            control = 0x01
        expected_rd = rd
        for index in range(8):
            _, expected_rd = encode(data >> (8 * index) & 0xFF,
                                    bool(control >> index & 1), expected_rd)
        encoded, rd = encode_word(data, control, rd)
        assert rd == expected_rd
        assert decode_word(encoded, decode_rd)[:2] == (data, control)
        decode_rd = decode_word(encoded, decode_rd)[2]
        assert decode_rd == rd


def test_word_byte_0_is_in_bits_9_to_0():
    encoded, _ = encode_word(0xBC, 0x01, RD_NEGATIVE)
    assert encoded & 0x3FF == bits("001111 1010")
