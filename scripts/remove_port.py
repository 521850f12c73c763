#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_port.py : netlist copy with output ports made inner wires
# ----------------------------------------------------------------------------
"""Copy a flat structural Verilog netlist, turning the named output ports of
its top module into wires, for an equivalence check whose reference lacks
them."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: remove_port.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise SystemExit("module %s not found in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit("port %s not in the header of %s" % (port, top))
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            raise SystemExit("no output declaration of %s" % port)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
