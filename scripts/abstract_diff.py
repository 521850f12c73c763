#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_diff.py : obstruction that a partition's ECO added to its abstract
# ----------------------------------------------------------------------------
"""Compare the routing abstract of an ECO'd partition with the released one
that its top was routed against, and write, for each layer, the rectangles
that the new abstract obstructs and the released one left free. The abstract
writer merges shapes that lie close together, so a new wire in a gap of the
edge band can close the whole gap, where the top's wires ran. The top's ECO
turns these rectangles into routing obstructions over each instance of the
partition and routes again the top nets that meet them.

Each pair is given as MASTER=NEW.lef,RELEASED.lef. The output is Tcl lines
`lappend eco_abstract_added {MASTER LAYER x1 y1 x2 y2}`, in microns of the
partition's own coordinates. The exit status is 1 if an abstract has no size
or no obstruction, or names another macro.
"""

import argparse
import re
import sys


def read_obstructions(path, master):
    """Rectangles of the OBS section of one macro, by layer."""
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    if not macro or macro.group(1) != master:
        sys.exit(f"abstract_diff: {path} does not define macro {master}")
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+\s*;", text, re.M):
        sys.exit(f"abstract_diff: no SIZE in {path}")
    shapes = {}
    inside = False
    layer = None
    for line in text.splitlines():
        if re.match(r"\s*OBS\b", line):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"\s*END\b", line):
            break
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            # Routing and cut layers only: implant and threshold layers
            # route nothing
            layer = match.group(1) if re.fullmatch(r"M\d+|V\d+", match.group(1)) else ""
            continue
        match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if match:
            if layer is None:
                sys.exit(f"abstract_diff: a RECT before any LAYER in {path}")
            if not layer:
                continue
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not shapes:
        sys.exit(f"abstract_diff: no obstruction in {path}")
    return shapes


def subtract(rect, cutter):
    """rect less cutter: up to four rectangles."""
    ax1, ay1, ax2, ay2 = rect
    bx1, by1, bx2, by2 = cutter
    if bx1 >= ax2 or bx2 <= ax1 or by1 >= ay2 or by2 <= ay1:
        return [rect]
    pieces = []
    if by1 > ay1:
        pieces.append((ax1, ay1, ax2, by1))
    if by2 < ay2:
        pieces.append((ax1, by2, ax2, ay2))
    my1, my2 = max(ay1, by1), min(ay2, by2)
    if bx1 > ax1:
        pieces.append((ax1, my1, bx1, my2))
    if bx2 < ax2:
        pieces.append((bx2, my1, ax2, my2))
    return pieces


def added(new, released):
    """Parts of the new rectangles that no released rectangle covers."""
    result = {}
    for layer, rects in new.items():
        old = released.get(layer, [])
        for rect in rects:
            pieces = [rect]
            for cutter in old:
                pieces = [piece for item in pieces for piece in subtract(item, cutter)]
                if not pieces:
                    break
            # Slivers below a nanometre are rounding, not shapes
            pieces = [p for p in pieces if p[2] - p[0] > 0.0005 and p[3] - p[1] > 0.0005]
            result.setdefault(layer, []).extend(pieces)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("pairs", nargs="+", help="MASTER=NEW.lef,RELEASED.lef")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = ["# Obstruction that each partition's ECO added to its abstract, in the",
             "# partition's coordinates (um); written by scripts/abstract_diff.py"]
    for pair in args.pairs:
        match = re.fullmatch(r"([^=]+)=([^,]+),([^,]+)", pair)
        if not match:
            sys.exit(f"abstract_diff: cannot read the pair {pair}")
        master, new_path, released_path = match.groups()
        new = read_obstructions(new_path, master)
        released = read_obstructions(released_path, master)
        count = 0
        for layer, rects in sorted(added(new, released).items()):
            for x1, y1, x2, y2 in rects:
                lines.append(f"lappend eco_abstract_added {{{master} {layer} {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f}}}")
                count += 1
        print(f"abstract_diff: {master}: {count} rectangles added to the abstract")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
