# ----------------------------------------------------------------------------
# poison_low_bits.py : poison word without the reserved bits
# ----------------------------------------------------------------------------

import functools

import secded
from variant import codec_with

# Poison built the same way but on six counter bits, so legal words come near it
POISON_DATA = sum(1 << bit for bit in (63, 62, 61, 60, 59, 58))
POISON_WORD = secded.encode(POISON_DATA) ^ 0b11 << secded.DATA_BITS

VARIANT = {"codec": codec_with(POISON_DATA=POISON_DATA, POISON_WORD=POISON_WORD,
                               decode=functools.partial(secded.decode, poison=POISON_WORD))}
