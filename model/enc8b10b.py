# ----------------------------------------------------------------------------
# enc8b10b.py  8b/10b encoder and checking decoder
# ----------------------------------------------------------------------------
"""Widmer-Franaszek 8b/10b code.

A code group is held as a 10-bit integer with bit a at bit 0 and bit j at
bit 9, which is the order of one byte's field in phy_data.  Running
disparity is 0 for negative and 1 for positive.
"""

RD_NEGATIVE = 0
RD_POSITIVE = 1

# ----------------------------------------------------------------------------
# Sub-block tables
# ----------------------------------------------------------------------------
# Strings are written a first (abcdei, fghj).  Each entry gives the form sent
# at negative and at positive running disparity.

FIVE_SIX = {
    0:  ("100111", "011000"),
    1:  ("011101", "100010"),
    2:  ("101101", "010010"),
    3:  ("110001", "110001"),
    4:  ("110101", "001010"),
    5:  ("101001", "101001"),
    6:  ("011001", "011001"),
    7:  ("111000", "000111"),
    8:  ("111001", "000110"),
    9:  ("100101", "100101"),
    10: ("010101", "010101"),
    11: ("110100", "110100"),
    12: ("001101", "001101"),
    13: ("101100", "101100"),
    14: ("011100", "011100"),
    15: ("010111", "101000"),
    16: ("011011", "100100"),
    17: ("100011", "100011"),
    18: ("010011", "010011"),
    19: ("110010", "110010"),
    20: ("001011", "001011"),
    21: ("101010", "101010"),
    22: ("011010", "011010"),
    23: ("111010", "000101"),
    24: ("110011", "001100"),
    25: ("100110", "100110"),
    26: ("010110", "010110"),
    27: ("110110", "001001"),
    28: ("001110", "001110"),
    29: ("101110", "010001"),
    30: ("011110", "100001"),
    31: ("101011", "010100"),
}

K28_SIX = ("001111", "110000")

THREE_FOUR_DATA = {
    0: ("1011", "0100"),
    1: ("1001", "1001"),
    2: ("0101", "0101"),
    3: ("1100", "0011"),
    4: ("1101", "0010"),
    5: ("1010", "1010"),
    6: ("0110", "0110"),
    7: ("1110", "0001"),
}

ALTERNATE_SEVEN = ("0111", "1000")

THREE_FOUR_CONTROL = {
    0: ("1011", "0100"),
    1: ("0110", "1001"),
    2: ("1010", "0101"),
    3: ("1100", "0011"),
    4: ("1101", "0010"),
    5: ("0101", "1010"),
    6: ("1001", "0110"),
    7: ("0111", "1000"),
}

# ----------------------------------------------------------------------------
# Control characters
# ----------------------------------------------------------------------------

K28_0 = 0x1C
K28_5 = 0xBC
CONTROL_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC,
                 0xF7, 0xFB, 0xFD, 0xFE)

CONTROL_NAMES = {
    0x1C: "K28.0", 0x3C: "K28.1", 0x5C: "K28.2", 0x7C: "K28.3",
    0x9C: "K28.4", 0xBC: "K28.5", 0xDC: "K28.6", 0xFC: "K28.7",
    0xF7: "K23.7", 0xFB: "K27.7", 0xFD: "K29.7", 0xFE: "K30.7",
}


class CodeError(ValueError):
    """The code group is not in either disparity column."""


class DisparityError(ValueError):
    """The code group is valid only at the other running disparity."""


def _disparity(bits):
    return bits.count("1") - bits.count("0")


def _after(bits, rd):
    balance = _disparity(bits)
    if balance > 0:
        return RD_POSITIVE
    if balance < 0:
        return RD_NEGATIVE
    return rd


def _to_int(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit == "1":
            value |= 1 << position
    return value


def _encode_bits(byte, control, rd):
    low = byte & 0x1F
    high = byte >> 5

    if control:
        if byte not in CONTROL_CODES:
            raise ValueError(f"0x{byte:02X} is not a control character")
        six = K28_SIX[rd] if low == 28 else FIVE_SIX[low][rd]
    else:
        six = FIVE_SIX[low][rd]
    middle = _after(six, rd)

    if control:
        four = THREE_FOUR_CONTROL[high][middle]
    elif high == 7 and ((middle == RD_NEGATIVE and low in (17, 18, 20)) or
                        (middle == RD_POSITIVE and low in (11, 13, 14))):
        # D.x.A7 avoids a run of five equal bits across the sub-blocks
        four = ALTERNATE_SEVEN[middle]
    else:
        four = THREE_FOUR_DATA[high][middle]

    return six + four, _after(four, middle)


# ----------------------------------------------------------------------------
# Full tables
# ----------------------------------------------------------------------------

def _symbols():
    for byte in range(256):
        yield byte, False
    for byte in CONTROL_CODES:
        yield byte, True


ENCODE = {}
DECODE = ({}, {})

for _byte, _control in _symbols():
    for _rd in (RD_NEGATIVE, RD_POSITIVE):
        _bits, _rd_out = _encode_bits(_byte, _control, _rd)
        _code = _to_int(_bits)
        ENCODE[(_byte, _control, _rd)] = (_code, _rd_out)
        if _code in DECODE[_rd]:
            raise AssertionError(f"code 0x{_code:03X} decodes twice")
        DECODE[_rd][_code] = (_byte, _control, _rd_out)


# ----------------------------------------------------------------------------
# Byte and word interface
# ----------------------------------------------------------------------------

def encode(byte, control, rd):
    """Return (code group, running disparity after it)."""
    if control and byte not in CONTROL_CODES:
        raise ValueError(f"0x{byte:02X} is not a control character")
    return ENCODE[(byte, bool(control), rd)]


def decode(code, rd):
    """Return (byte, control flag, running disparity after it).

    Raises DisparityError when the group belongs only to the other column
    and CodeError when it belongs to neither.
    """
    entry = DECODE[rd].get(code)
    if entry is not None:
        return entry
    if code in DECODE[1 - rd]:
        raise DisparityError(f"code 0x{code:03X} sent at the wrong disparity")
    raise CodeError(f"code 0x{code:03X} is not a valid code group")


def code_string(code):
    """Code group as 'abcdei fghj' with a first."""
    bits = "".join("1" if code >> position & 1 else "0"
                   for position in range(10))
    return bits[:6] + " " + bits[6:]


def encode_word(data, control_flags, rd):
    """Encode a 64-bit word, byte 0 first; return (80-bit word, rd)."""
    encoded = 0
    for index in range(8):
        byte = data >> (8 * index) & 0xFF
        control = bool(control_flags >> index & 1)
        code, rd = encode(byte, control, rd)
        encoded |= code << (10 * index)
    return encoded, rd


def decode_word(encoded, rd):
    """Decode an 80-bit word; return (data, control flags, rd)."""
    data = 0
    control_flags = 0
    for index in range(8):
        code = encoded >> (10 * index) & 0x3FF
        byte, control, rd = decode(code, rd)
        data |= byte << (8 * index)
        control_flags |= int(control) << index
    return data, control_flags, rd
