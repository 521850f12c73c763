#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_macro_power.py : macro Liberty without its power groups
# ----------------------------------------------------------------------------
"""Copy a Liberty file, leaving out internal_power and leakage_power groups
and cell_leakage_power attributes. The timing is kept as it stands."""

import re
import sys

GROUPS = ("internal_power", "leakage_power")
ATTRIBUTES = ("cell_leakage_power",)


def strip(text):
    out = []
    removed = 0
    position = 0
    group = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(GROUPS))
    while True:
        match = group.search(text, position)
        if not match:
            out.append(text[position:])
            break
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip():
            line_start = match.start()
        out.append(text[position:line_start])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit("unbalanced braces after %s" % match.group(1))
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    text = "".join(out)
    attribute = re.compile(r"^\s*(%s)\s*:[^;]*;\s*\n" % "|".join(ATTRIBUTES), re.M)
    text, count = attribute.subn("", text)
    return text, removed, count


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: strip_macro_power.py IN.lib OUT.lib")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    text, groups, attributes = strip(text)
    if groups == 0 and attributes == 0:
        raise SystemExit("no power group found in %s" % sys.argv[1])
    for name in GROUPS + ATTRIBUTES:
        if re.search(r"\b%s\b" % name, text):
            raise SystemExit("%s still present" % name)
    if text.count("{") != text.count("}"):
        raise SystemExit("braces do not balance in the result")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print("%s: %d power groups and %d leakage attributes removed" % (sys.argv[2], groups, attributes))


if __name__ == "__main__":
    main()
