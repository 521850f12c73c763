# ----------------------------------------------------------------------------
# decode_correct_first.py : decode that corrects ahead of the poison match
# ----------------------------------------------------------------------------

import secded
from variant import codec_with


def decode(word):
    if secded.parity(word):
        fixed = word ^ 1 << secded.BIT_AT_POSITION[secded.syndrome(word)]
        return secded.Decoded(secded.CORRECTED, fixed & secded.DATA_MASK)
    return secded.decode(word)


VARIANT = {"codec": codec_with(decode=decode)}
