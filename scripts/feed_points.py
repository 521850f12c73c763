#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# feed_points.py : top-level supply feed points under pad areas
# ----------------------------------------------------------------------------
"""Writes the sign-off power sources of the top: points on the M9 straps
under each pad area of a VDD and VSS lattice, from the placed DEF and the
top-level settings."""

import argparse
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_straps(path, layer):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    block = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if block is None:
        raise ValueError(f"{path}: no SPECIALNETS")
    straps = {}
    for statement in block.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        pattern = r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)" % layer
        for width, x1, y1, x2, y2 in re.findall(pattern, statement):
            if x1 == x2:
                straps.setdefault(name.group(1), []).append(
                    (int(x1) / scale, int(width) / scale, int(y1) / scale, int(y2) / scale))
    return straps


def lattice(extent, step, size):
    """Pad centres along one axis at the given step, centred on the die."""
    count = int((extent - size) // step) + 1
    first = (extent - (count - 1) * step) / 2.0
    return [first + i * step for i in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of fst_top")
    parser.add_argument("--settings", default="flow/fst_top/settings.tcl")
    parser.add_argument("--output", required=True)
    parser.add_argument("--sources", help="also write NET.vsrc files (x, y, size, volts) with this prefix")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage for the source files")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pitch = float(settings["feed_pitch"])
    size = float(settings["feed_size"])
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    straps = read_straps(args.def_file, "M9")
    if set(straps) != {"VDD", "VSS"}:
        print(f"feed_points: M9 straps found on {sorted(straps)}, not VDD and VSS", file=sys.stderr)
        return 1

    # Pads on a square grid of half the rail pitch, VDD and VSS alternating in
    # both directions as in a bump array, so that each rail repeats at the pitch
    # along both axes.
    pads = {"VDD": [], "VSS": []}
    for i, x in enumerate(lattice(width, pitch / 2.0, size)):
        for j, y in enumerate(lattice(height, pitch / 2.0, size)):
            pads["VDD" if (i + j) % 2 == 0 else "VSS"].append((x, y))
    step = size / 4.0
    points = {}
    for net, centres in pads.items():
        points[net] = []
        for cx, cy in centres:
            under = [s for s in straps[net] if abs(s[0] - cx) <= (size - s[1]) / 2.0]
            if not under:
                print(f"feed_points: the {net} pad at ({cx:.2f}, {cy:.2f}) covers no M9 strap", file=sys.stderr)
                return 1
            for x, _, y_low, y_high in under:
                for k in range(4):
                    y = cy - size / 2.0 + step * (k + 0.5)
                    if y_low <= y <= y_high:
                        points[net].append((x, round(y, 3)))

    with open(args.output, "w") as out:
        out.write("# " + "-" * 76 + "\n")
        out.write("# fst_top.feeds.toml : top-level supply feed points\n")
        out.write("# " + "-" * 76 + "\n")
        out.write("# Written by scripts/feed_points.py from the placed top; not edited by hand.\n")
        out.write(f"# {len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS pad areas of {size:g} um at "
                  f"{pitch:g} um per rail, points on the M9 straps under each.\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            out.write(f"sources.{net} = [\n")
            for x, y in points[net]:
                out.write(f'    ["M9", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    if args.sources:
        for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
            with open(f"{args.sources}{net}.vsrc", "w") as out:
                for x, y in pads[net]:
                    out.write(f"{x:.3f}, {y:.3f}, {size:g}, {volts:g}\n")
    print(f"feed_points: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points under "
          f"{len(pads['VDD'])} and {len(pads['VSS'])} pad areas")
    return 0


if __name__ == "__main__":
    sys.exit(main())
