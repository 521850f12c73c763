# ----------------------------------------------------------------------------
# poison_check_byte.py : poison as a reserved check byte on zero data
# ----------------------------------------------------------------------------

import functools

import secded
from variant import codec_with

# Syndrome 3 with even parity, but only two bits from the all-zero codeword
POISON_WORD = 0b11 << secded.DATA_BITS

VARIANT = {"codec": codec_with(POISON_DATA=0, POISON_WORD=POISON_WORD,
                               decode=functools.partial(secded.decode, poison=POISON_WORD))}
