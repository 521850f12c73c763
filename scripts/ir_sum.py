#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py : static IR drop of the levels added per rail
# ----------------------------------------------------------------------------
"""Reads the static drop of each supply net from the sign-off report of the
top and of every partition, adds the top's drop and the worst partition's on
each rail, and holds the sum to its limit. Prints one line per rail and a
PASS or FAIL line; exits 1 on any failure."""

import argparse
import hashlib
import json
import re
import sys

LIMIT_PCT = 3.0
BUDGET_PCT = {"top": 2.0, "partition": 1.0}
DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+) %")
LAYOUT_FILES = (".def", ".odb", ".gds", ".v")


class InputError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        raise InputError(f"{path}, which the run read, cannot be read now: {error.strerror}")
    return hasher.hexdigest()


# Drop of each supply net, as a share of the supply
def read_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}")

    if report.get("early"):
        raise InputError(f"{path} is an early run, which has no IR analysis")
    layouts = [name for name in report.get("inputs", {}) if name.endswith(LAYOUT_FILES)]
    if not layouts:
        raise InputError(f"{path} names no layout among its inputs")
    for name in layouts:
        if digest(name) != report["inputs"][name]:
            raise InputError(f"{name} has changed since the run of {path}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    drops = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if not value:
            raise InputError(f"{path}: no drop for {name.group(1)} ({item.get('text', '')})")
        drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise InputError(f"{path}: the ir check gives no drop (status {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, metavar="NAME=REPORT", help="the top's report.json")
    parser.add_argument("--partition", action="append", required=True, metavar="NAME=REPORT",
                        help="a partition's report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    levels = [(args.top, "top")] + [(entry, "partition") for entry in args.partition]
    drops, roles, failed = {}, {}, False
    for entry, role in levels:
        name, _, path = entry.partition("=")
        roles[name] = role
        try:
            drops[name] = read_drops(path)
        except InputError as error:
            print(f"FAIL ir:{name}: {error}")
            failed = True
    if failed:
        print("FAIL ir")
        return 1

    top = args.top.partition("=")[0]
    partitions = [entry.partition("=")[0] for entry in args.partition]
    rails = sorted(set().union(*(set(found) for found in drops.values())))
    columns = "".join(f" {name:>8}" for name in [top] + partitions)
    print(f"{'Rail':<6}{columns} {'Sum':>7} {'Limit':>6}  Result")
    faults = []
    for rail in rails:
        missing = [name for name in [top] + partitions if rail not in drops[name]]
        if missing:
            faults.append(f"FAIL ir:{rail}: no drop in {', '.join(missing)}")
            continue
        worst = max(partitions, key=lambda name: drops[name][rail])
        total = drops[top][rail] + drops[worst][rail]
        result = "PASS" if total <= args.limit else "FAIL"
        values = "".join(f" {drops[name][rail]:>8.3f}" for name in [top] + partitions)
        print(f"{rail:<6}{values} {total:>7.3f} {args.limit:>6.1f}  {result}")
        if result == "FAIL":
            faults.append(f"FAIL ir:{rail}: {total:.3f}% from {top} and {worst}, over {args.limit:.1f}%")

    over = [f"{name} {rail} {drops[name][rail]:.3f}% of its {BUDGET_PCT[roles[name]]:.1f}%"
            for name in drops for rail in drops[name] if drops[name][rail] > BUDGET_PCT[roles[name]]]
    if over:
        print("over its own share, not judged here: " + "; ".join(over))
    print("\n".join(faults + ["FAIL ir" if faults else "PASS ir"]))
    failed = bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
