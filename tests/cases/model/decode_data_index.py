# ----------------------------------------------------------------------------
# decode_data_index.py : decode that flips the syndrome as a bit index
# ----------------------------------------------------------------------------

import secded
from variant import codec_with


def decode(word):
    result = secded.decode(word)
    if result.kind != secded.CORRECTED:
        return result
    position = secded.syndrome(word)
    fixed = word ^ 1 << (position if position else secded.PARITY_BIT)
    return secded.Decoded(secded.CORRECTED, fixed & secded.DATA_MASK)


VARIANT = {"codec": codec_with(decode=decode)}
