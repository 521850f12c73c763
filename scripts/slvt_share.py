#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py : SLVT share of each level's standard cells
# ----------------------------------------------------------------------------
"""Counts the standard cells of each level's placed or routed DEF (or
netlist) by threshold voltage and holds the SLVT share to its limit. Prints
one PASS or FAIL line per level and exits 1 on any failure."""

import argparse
import glob
import os
import re
import sys

LIMIT_PCT = 32.0
TARGET_PCT = 25.0
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# LEF classes of the kit's cells
def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            classes[name] = found.group(1).split() if found else []
    if not classes:
        raise InputError("no cell in the LEF files " + " ".join(lef_files))
    return classes


# Instance masters of a DEF or a structural netlist
def read_masters(path):
    text = read_text(path)
    if path.endswith(".def"):
        match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
        if not match:
            raise InputError(f"{path}: no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
        if len(masters) != int(match.group(1)):
            raise InputError(f"{path}: COMPONENTS gives {match.group(1)}, {len(masters)} were read")
        return masters
    if path.endswith(".v"):
        masters = re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M)
        masters = [name for name in masters if name not in ("module", "input", "output", "wire", "assign")]
        if not masters:
            raise InputError(f"{path}: no instance")
        return masters
    raise InputError(f"{path}: neither a DEF nor a Verilog netlist")


def count(masters, classes):
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    other = {}
    for master in masters:
        vt = CELL_NAME.search(master)
        if not vt:
            other[master] = other.get(master, 0) + 1
            continue
        if master not in classes:
            raise InputError(f"{master} is in no cell LEF")
        kind = classes[master]
        if kind[:1] != ["CORE"]:
            raise InputError(f"{master} has LEF class {' '.join(kind)}, not CORE")
        if set(kind[1:]) & PHYSICAL_CLASSES:
            physical += 1
            continue
        counts[vt.group(1)] += 1
    return counts, physical, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="level and its placed or routed DEF or netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    try:
        classes = read_classes(lef_files)
    except InputError as error:
        print(f"FAIL slvt: {error}")
        return 1

    failed = False
    faults = []
    print(f"{'Level':<10} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'Cells':>7} {'SLVT %':>7}  Limit  Result")
    for entry in args.level:
        level, _, path = entry.partition("=")
        try:
            counts, physical, other = count(read_masters(path), classes)
            total = sum(counts.values())
            if total == 0:
                raise InputError(f"{path}: no standard cell")
        except InputError as error:
            print(f"FAIL slvt:{level}: {error}")
            failed = True
            continue

        share = 100.0 * counts["SL"] / total
        result = "PASS" if share <= args.limit else "FAIL"
        if result == "FAIL":
            faults.append(f"FAIL slvt:{level}: {share:.1f}% of {total} cells are SLVT, over {args.limit:.0f}%")
            failed = True
        print(f"{level:<10} {counts['L']:>7} {counts['R']:>7} {counts['SL']:>7} {total:>7} {share:>7.1f}"
              f"  {args.limit:>5.0f}  {result}")
        notes = [f"{physical} taps, fillers and decaps left out"]
        if other:
            notes.append("not standard cells: " + ", ".join(f"{count} {name}" for name, count in sorted(other.items())))
        if share > TARGET_PCT:
            notes.append(f"above the repair target of {TARGET_PCT:.0f}%")
        print(f"{'':<10} {path}: " + "; ".join(notes))

    print("\n".join(faults + ["FAIL slvt" if failed else "PASS slvt"]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
