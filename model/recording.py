from dataclasses import dataclass, field

import numpy as np

# 5b/6b sub-blocks as abcdei, running disparity negative then positive
SIX_BIT = {
    0: ("100111", "011000"),
    1: ("011101", "100010"),
    2: ("101101", "010010"),
    3: ("110001", "110001"),
    4: ("110101", "001010"),
    5: ("101001", "101001"),
    6: ("011001", "011001"),
    7: ("111000", "000111"),
    8: ("111001", "000110"),
    9: ("100101", "100101"),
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

# 3b/4b sub-blocks as fghj, running disparity negative then positive
FOUR_BIT = {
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

COMMA_NEGATIVE = "0011111010"
COMMA_POSITIVE = "1100000101"
COMMA_WORDS = (int(COMMA_NEGATIVE, 2), int(COMMA_POSITIVE, 2))

K28_SIX_BIT = ("001111", "110000")

# an alternate seven is a data code only after the 6-bit codes that call for it
ALTERNATE_SIX_BIT = {
    int(ALTERNATE_SEVEN[0], 2): {int(SIX_BIT[low][0], 2) for low in (17, 18, 20)},
    int(ALTERNATE_SEVEN[1], 2): {int(SIX_BIT[low][1], 2) for low in (11, 13, 14)},
}


def _disparity(code):
    return 2 * code.count("1") - len(code)


def encode_byte(value, disparity):
    low = value & 0x1F
    high = value >> 5
    six = SIX_BIT[low][0 if disparity < 0 else 1]
    if _disparity(six) != 0:
        disparity = -disparity
    if high == 7:
        use_alternate = (disparity < 0 and low in (17, 18, 20)) or (disparity > 0 and low in (11, 13, 14))
        choices = ALTERNATE_SEVEN if use_alternate else FOUR_BIT[7]
    else:
        choices = FOUR_BIT[high]
    four = choices[0 if disparity < 0 else 1]
    if _disparity(four) != 0:
        disparity = -disparity
    return six + four, disparity


def encode_comma(disparity):
    code = COMMA_NEGATIVE if disparity < 0 else COMMA_POSITIVE
    return code, -disparity


def build_decode_tables(include_k28=False):
    six = {}
    for value, codes in SIX_BIT.items():
        for code in codes:
            six[int(code, 2)] = value
    if include_k28:
        for code in K28_SIX_BIT:
            six[int(code, 2)] = 28
    four = {}
    for value, codes in FOUR_BIT.items():
        for code in codes:
            four[int(code, 2)] = value
    for code in ALTERNATE_SEVEN:
        four[int(code, 2)] = 7
    return six, four


DECODE_SIX, DECODE_FOUR = build_decode_tables()


def decode_word(word, tables=(DECODE_SIX, DECODE_FOUR), any_seven=False):
    # bit a is held in bit 9
    six_table, four_table = tables
    six = six_table.get(word >> 4)
    four = four_table.get(word & 0xF)
    if six is None or four is None:
        return 0, True
    if not any_seven and (word & 0xF) in ALTERNATE_SIX_BIT and (word >> 4) not in ALTERNATE_SIX_BIT[word & 0xF]:
        return 0, True
    return (four << 5) | six, False


def bits_to_word(bits):
    word = 0
    for bit in bits:
        word = (word << 1) | int(bit)
    return word


def word_to_bits(word):
    return [(word >> (9 - index)) & 1 for index in range(10)]


# payload scrambler

def scrambler_bytes(address, count=32):
    state = 0x80 | (address & 0x3F)
    sequence = []
    for _ in range(count):
        sequence.append(state)
        for _ in range(8):
            feedback = ((state >> 7) ^ (state >> 5) ^ (state >> 4) ^ (state >> 3)) & 1
            state = ((state << 1) & 0xFF) | feedback
    return sequence


def scramble(payload, address):
    return [byte ^ key for byte, key in zip(payload, scrambler_bytes(address, len(payload)))]


# track builder

INVALID_SIX = ("000000", "111111", "111100", "000011", "100000", "011111")
INVALID_FOUR = ("0000", "1111")


@dataclass
class Block:
    address: int
    aux: int
    payload: list
    parity_error: bool = False
    address_error: bool = False
    violation_word: int = 0
    no_comma: bool = False
    words: int = 36

    def header_bytes(self):
        address = self.address | 0x40 if self.address_error else self.address
        parity = address ^ self.aux
        if self.parity_error:
            parity ^= 0x01
        return [address, self.aux, parity]


@dataclass
class Track:
    blocks: list
    preamble: list = field(default_factory=lambda: [0x00, 0xF1, 0x3C, 0x00, 0xF1, 0x3C, 0x00, 0xF1])
    postamble: list = field(default_factory=lambda: [0x3C, 0xF1, 0x00, 0x3C, 0xF1, 0x00, 0x3C, 0xF1])
    cut: int = 0


@dataclass
class Recording:
    bits: np.ndarray
    commas: list
    block_spans: list
    disparity: int


def _violation_word(disparity, salt):
    # an invalid sub-block in the 6b or the 4b half, chosen by salt
    if salt % 2 == 0:
        six = INVALID_SIX[(salt // 2) % len(INVALID_SIX)]
        four = FOUR_BIT[1][0]
    else:
        six = SIX_BIT[21][0]
        four = INVALID_FOUR[(salt // 2) % len(INVALID_FOUR)]
    return six + four, disparity


def build_track(track, disparity=-1, salt=0):
    pieces = []
    position = 0
    commas = []
    spans = []

    def emit(code):
        nonlocal position
        pieces.append(code)
        position += len(code)

    for value in track.preamble:
        code, disparity = encode_byte(value, disparity)
        emit(code)

    for number, block in enumerate(track.blocks):
        start = position
        header = block.header_bytes()
        payload = scramble(block.payload, block.address)
        values = header + payload
        for index in range(block.words):
            if index == 0:
                if block.no_comma:
                    code, disparity = encode_byte(0x3C, disparity)
                else:
                    commas.append(position)
                    code, disparity = encode_comma(disparity)
            elif index == block.violation_word:
                code, disparity = _violation_word(disparity, salt + number)
            else:
                code, disparity = encode_byte(values[index - 1], disparity)
            emit(code)
        spans.append((start, position))

    for value in track.postamble:
        code, disparity = encode_byte(value, disparity)
        emit(code)

    bits = np.frombuffer("".join(pieces).encode(), dtype=np.uint8) - ord("0")
    if track.cut:
        bits = bits[: track.cut]
    found = find_commas(bits)
    expected = [start for start in commas if start + 10 <= len(bits)]
    if found != expected:
        raise ValueError(f"track carries commas at {found}, expected {expected}")
    return Recording(bits=bits.astype(np.uint8), commas=expected, block_spans=spans, disparity=disparity)


def find_commas(bits):
    text = "".join(str(int(bit)) for bit in bits)
    found = []
    for pattern in (COMMA_NEGATIVE, COMMA_POSITIVE):
        start = text.find(pattern)
        while start >= 0:
            found.append(start)
            start = text.find(pattern, start + 1)
    return sorted(found)


@dataclass
class Expected:
    half: list
    good: int
    bad: int
    violations: int


def expected_half(track, recording, loss_bits=0):
    # the last loss_bits of a track reach the framer after the marker, because the
    # equalizer delays the data against its samples, so a block ending there is lost
    usable = len(recording.bits) - loss_bits
    half = [None] * 64
    good = 0
    bad = 0
    violations = 0
    aligned = False
    for block, (start, _) in zip(track.blocks, recording.block_spans):
        aligned |= not block.no_comma
        if aligned and 0 < block.violation_word < block.words and start + 10 * (block.violation_word + 1) <= usable:
            violations += 1
        header_end = start + 40
        block_end = start + 360
        if block.no_comma or block.words < 4 or header_end > usable:
            continue
        if block.address_error or block.parity_error or block.violation_word in (1, 2, 3):
            bad += 1
            continue
        arrived = 4 <= block.violation_word < block.words and start + 10 * (block.violation_word + 1) <= usable
        bad += int(arrived)
        complete = block.words == 36 and block_end <= usable
        if complete and block.violation_word == 0:
            half[block.address] = (block.aux, list(block.payload))
            good += 1
        else:
            half[block.address] = None
    return Expected(half=half, good=good, bad=bad, violations=violations)
