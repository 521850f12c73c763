#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_pins.py : copy a block's pin shapes onto drawn metal
# ----------------------------------------------------------------------------
"""Copy the pin shapes of a GDS's top cell from the pin datatype to the
drawing datatype of the same layer, so that wires drawn to the block's pins
at the next level meet metal. Exits 1 when no pin shape is found."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS file, rewritten in place")
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--drawing-datatype", type=int, required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        target = layout.layer(info.layer, args.drawing_datatype)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_text():
                continue
            top.shapes(target).insert(shape)
            copied += 1
        print(f"layer {info.layer}: {shapes.size()} pin shapes onto datatype {args.drawing_datatype}")

    if copied == 0:
        print(f"FAIL no shape on datatype {args.pin_datatype} in {top.name}")
        return 1
    layout.write(args.gds)
    print(f"{copied} pin shapes copied in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
