#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# box_parameters.py : parameter values off hardened-block instances
# ----------------------------------------------------------------------------
"""Remove the parameter values that synthesis writes on instances of hardened
blocks, after checking that each equals the block's default.

A hardened block is built once, with its defaults, and stands in the netlist
as a cell. A value other than the default would need another build of the
block, so it fails here rather than reaching the layout.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s*#\s*\((.*?)\)\s*(\S+)\s*\(\s*$")
ASSIGNMENT = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DEFAULT = re.compile(r"\bparameter\s+(?:int\s+(?:unsigned\s+)?)?(\w+)\s*=\s*([^,;)\s]+)")


def verilog_value(text):
    """Integer value of a Verilog number such as 2, 32'sh00000002 or 'd7."""
    match = re.fullmatch(r"(?:\d+)?'s?([bodhBODH])([0-9a-fA-F_]+)", text)
    if match:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(1).lower()]
        return int(match.group(2).replace("_", ""), base)
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise ValueError(f"value {text!r} is not a plain number")


def block_defaults(rtl):
    with open(rtl) as handle:
        text = handle.read()
    header = text[:text.find(");")] if ");" in text else text
    return {name: verilog_value(value) for name, value in DEFAULT.findall(header)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist, rewritten in place")
    parser.add_argument("--box", action="append", default=[], metavar="MODULE=RTL",
                        help="hardened block and the RTL file that gives its defaults")
    args = parser.parse_args()

    defaults = {}
    for entry in args.box:
        module, rtl = entry.split("=", 1)
        defaults[module] = block_defaults(rtl)

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")

    problems = []
    removed = 0
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match.group(2) not in defaults:
            continue
        module, instance = match.group(2), match.group(4)
        for name, value in ASSIGNMENT.findall(match.group(3)):
            if name not in defaults[module]:
                problems.append(f"{instance}: {module} has no parameter {name}")
            elif verilog_value(value) != defaults[module][name]:
                problems.append(f"{instance}: {name} = {verilog_value(value)}, but the hardened {module} "
                                f"is built with its default {defaults[module][name]}")
        lines[number] = f"{match.group(1)}{module} {instance} ("
        removed += 1

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    with open(args.netlist, "w") as handle:
        handle.write("\n".join(lines))
    print(f"parameter values removed from {removed} hardened-block instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
