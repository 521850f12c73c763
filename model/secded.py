# ----------------------------------------------------------------------------
# secded.py : (128,120) SECDED code with poison word
# ----------------------------------------------------------------------------

from dataclasses import dataclass

DATA_BITS = 120
WORD_BITS = 128
DATA_MASK = (1 << DATA_BITS) - 1
WORD_MASK = (1 << WORD_BITS) - 1
PARITY_BIT = 127

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2
POISON_HIT = 3

# Hamming positions
DATA_POSITIONS = tuple(p for p in range(3, 128) if p & (p - 1))
CHECK_POSITIONS = tuple(1 << j for j in range(7))

BIT_AT_POSITION = {0: PARITY_BIT}
for _bit, _position in enumerate(DATA_POSITIONS):
    BIT_AT_POSITION[_position] = _bit
for _j, _position in enumerate(CHECK_POSITIONS):
    BIT_AT_POSITION[_position] = DATA_BITS + _j

# Data bits covered by each check bit, and the same with the check bit itself
CHECK_COVER = tuple(
    sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> j & 1)
    for j in range(7))
SYNDROME_COVER = tuple(cover | 1 << (DATA_BITS + j) for j, cover in enumerate(CHECK_COVER))


def parity(value):
    return value.bit_count() & 1


def check_byte(data):
    check = 0
    for j, cover in enumerate(CHECK_COVER):
        check |= parity(data & cover) << j
    check |= parity(data ^ check << DATA_BITS) << 7
    return check


def encode(data):
    data &= DATA_MASK
    return check_byte(data) << DATA_BITS | data


def syndrome(word):
    return sum(parity(word & cover) << j for j, cover in enumerate(SYNDROME_COVER))


# Poison word
# Check bits 0 and 1 are inverted, giving syndrome 3 with even parity.
POISON_DATA = sum(1 << bit for bit in (119, 118, 117, 63, 62, 61))
POISON_WORD = encode(POISON_DATA) ^ 0b11 << DATA_BITS
RESERVED_SU_MASK = 0b111 << 117


@dataclass(frozen=True)
class Decoded:
    kind: int
    data: int

    @property
    def poisoned(self):
        return self.kind in (UNCORRECTABLE, POISON_HIT)


def decode(word, poison=POISON_WORD):
    if (word ^ poison).bit_count() <= 1:
        return Decoded(POISON_HIT, poison & DATA_MASK)

    error_position = syndrome(word)
    if parity(word) == 0:
        if error_position == 0:
            return Decoded(CLEAN, word & DATA_MASK)
        return Decoded(UNCORRECTABLE, poison & DATA_MASK)

    fixed = word ^ 1 << BIT_AT_POSITION[error_position]
    return Decoded(CORRECTED, fixed & DATA_MASK)
