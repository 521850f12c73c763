#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_secded_table.py : prints the code's positions and poison word
# ----------------------------------------------------------------------------

import secded


def hex_groups(value, digits):
    text = f"{value:0{digits}X}"
    return "_".join(text[i:i + 4] for i in range(0, digits, 4))


def report(codec=secded):
    lines = ["Data bit positions"]
    positions = codec.DATA_POSITIONS
    for first in range(0, codec.DATA_BITS, 8):
        row = "  ".join(f"{bit:3d}:{positions[bit]:3d}" for bit in range(first, first + 8))
        lines.append(f"  {row}")

    lines += ["", "Check bits"]
    for j, position in enumerate(codec.CHECK_POSITIONS):
        covered = codec.CHECK_COVER[j].bit_count()
        lines.append(f"  check {j}  bit {codec.DATA_BITS + j}  position {position:3d}"
                     f"  covers {covered} data bits")
    lines.append(f"  check 7  bit {codec.PARITY_BIT}  overall parity")

    word = codec.POISON_WORD
    data_bits = [b for b in range(codec.DATA_BITS) if word >> b & 1]
    lines += ["", "Poison word",
              f"  data bits   {data_bits}",
              f"  check byte  0x{word >> codec.DATA_BITS:02X}",
              f"  word        0x{hex_groups(word, 32)}",
              f"  syndrome    {codec.syndrome(word)}",
              f"  parity      {codec.parity(word)}"]
    return "\n".join(lines)


if __name__ == "__main__":
    print(report())
