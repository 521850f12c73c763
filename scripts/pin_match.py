#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_match.py : one pin file held to another, pin by pin
# ----------------------------------------------------------------------------
import argparse
import csv
import sys

FIELDS = ("direction", "edge", "layer", "x_um", "y_um")


class InputError(Exception):
    pass


def read_pins(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    rows = list(csv.DictReader(lines))
    if not rows:
        raise InputError(f"{path} holds no pins")
    pins = {}
    for row in rows:
        if None in row or any(row.get(field) in (None, "") for field in ("port",) + FIELDS):
            raise InputError(f"{path}: unparsed row {row}")
        if row["port"] in pins:
            raise InputError(f"{path}: {row['port']} twice")
        pins[row["port"]] = tuple(row[field] for field in FIELDS)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="pin file that the other must equal")
    parser.add_argument("--other", required=True)
    args = parser.parse_args()

    try:
        base = read_pins(args.base)
        other = read_pins(args.other)
    except InputError as error:
        print(f"FAIL pins: {error}")
        return 1

    failures = []
    for port in sorted(base.keys() - other.keys()):
        failures.append(f"FAIL pins:{port} missing from {args.other}")
    for port in sorted(other.keys() - base.keys()):
        failures.append(f"FAIL pins:{port} not in {args.base}")
    for port in sorted(base.keys() & other.keys()):
        if base[port] != other[port]:
            was = " ".join(base[port])
            now = " ".join(other[port])
            failures.append(f"FAIL pins:{port} is {now}, the base has {was}")

    for line in failures:
        print(line)
    if failures:
        print(f"FAIL pins: {len(failures)} of {len(base)} pins differ in {args.other}")
        return 1
    print(f"PASS pins: {len(base)} pins of {args.other} equal {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
