# ----------------------------------------------------------------------------
# decode_parity_blind.py : decode that corrects every nonzero syndrome
# ----------------------------------------------------------------------------

import secded
from variant import codec_with


def decode(word):
    position = secded.syndrome(word)
    if position and (word ^ secded.POISON_WORD).bit_count() > 1:
        fixed = word ^ 1 << secded.BIT_AT_POSITION[position]
        return secded.Decoded(secded.CORRECTED, fixed & secded.DATA_MASK)
    return secded.decode(word)


VARIANT = {"codec": codec_with(decode=decode)}
