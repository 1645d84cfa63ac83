# ----------------------------------------------------------------------------
# crc.py  CRC-32 of the frame trailer
# ----------------------------------------------------------------------------
"""Reflected CRC-32 (IEEE 802.3, same result as zlib.crc32).

The lane updates the register by one 64-bit word per transmit clock, so the
word step is kept next to the byte step.
"""

POLYNOMIAL = 0xEDB88320
INITIAL = 0xFFFFFFFF
FINAL_XOR = 0xFFFFFFFF


def update_byte(state, byte):
    state ^= byte
    for _ in range(8):
        if state & 1:
            state = (state >> 1) ^ POLYNOMIAL
        else:
            state >>= 1
    return state


def update_word(state, word):
    """Advance the register over a 64-bit word, byte 0 (bits 7:0) first."""
    for index in range(8):
        state = update_byte(state, word >> (8 * index) & 0xFF)
    return state


def crc32(data):
    state = INITIAL
    for byte in data:
        state = update_byte(state, byte)
    return state ^ FINAL_XOR


def crc32_words(words):
    state = INITIAL
    for word in words:
        state = update_word(state, word)
    return state ^ FINAL_XOR
