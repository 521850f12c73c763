#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_secded_table.py : prints the code's positions and poison word
# ----------------------------------------------------------------------------

import secded


def hex_groups(value, digits):
    text = f"{value:0{digits}X}"
    return "_".join(text[i:i + 4] for i in range(0, digits, 4))


def main():
    print("Data bit positions")
    for first in range(0, secded.DATA_BITS, 8):
        bits = range(first, first + 8)
        row = "  ".join(f"{bit:3d}:{secded.DATA_POSITIONS[bit]:3d}" for bit in bits)
        print(f"  {row}")

    print()
    print("Check bits")
    for j, position in enumerate(secded.CHECK_POSITIONS):
        covered = bin(secded.CHECK_COVER[j]).count("1")
        print(f"  check {j}  bit {secded.DATA_BITS + j}  position {position:3d}  covers {covered} data bits")
    print(f"  check 7  bit {secded.PARITY_BIT}  overall parity")

    word = secded.POISON_WORD
    print()
    print("Poison word")
    print(f"  data bits   {sorted(b for b in range(secded.DATA_BITS) if secded.POISON_DATA >> b & 1)}")
    print(f"  check byte  0x{word >> secded.DATA_BITS:02X}")
    print(f"  word        0x{hex_groups(word, 32)}")
    print(f"  syndrome    {secded.syndrome(word)}")
    print(f"  parity      {secded.parity(word)}")


if __name__ == "__main__":
    main()
