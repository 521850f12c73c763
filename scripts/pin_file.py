#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_file.py : die pins of a layout, by edge, as CSV
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

EDGES = ("west", "north", "east", "south")
ORDER_NOTE = ("west edge south to north, north edge west to east, "
              "east edge south to north, south edge west to east")
COLUMNS = "port,direction,edge,layer,x_um,y_um"

# DEF orientation as a map of (x, y) about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def statements(text, name, path):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        return None
    found = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(found) != int(match.group(1)):
        raise InputError(f"{path}: {name} declares {match.group(1)} entries and holds {len(found)}")
    return found


def point(tokens, index, path, pin):
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except (IndexError, ValueError):
        raise InputError(f"{path}: pin {pin}: unparsed point near '{' '.join(tokens[index:index + 4])}'")


def skip_layer_options(tokens, index):
    while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    return index


def parse_pin(statement, path):
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}: unparsed pin statement '{statement[:60]}'")
    name = tokens[1]
    pin = {"name": name, "net": name, "direction": "INPUT", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"{path}: pin {name}: unparsed text at '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"status": None, "origin": None, "orient": None, "shapes": []}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"status": None, "origin": None, "orient": None, "shapes": []}
                pin["ports"].append(port)
            layer = tokens[index]
            index = skip_layer_options(tokens, index + 1)
            corners = []
            while index < len(tokens) and tokens[index] == "(":
                corner, index = point(tokens, index, path, name)
                corners.append(corner)
            if len(corners) < 2 or keyword == "LAYER" and len(corners) != 2:
                raise InputError(f"{path}: pin {name}: {keyword} {layer} has {len(corners)} points")
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise InputError(f"{path}: pin {name}: placed before any shape")
            port["status"] = keyword
            port["origin"], index = point(tokens, index, path, name)
            port["orient"] = tokens[index] if index < len(tokens) else None
            if port["orient"] not in ORIENTATIONS:
                raise InputError(f"{path}: pin {name}: unknown orientation {port['orient']}")
            index += 1
        elif keyword.startswith("ANTENNA") or keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            # A via or any other keyword would move the pin's extent unseen
            raise InputError(f"{path}: pin {name}: unsupported keyword {keyword}")
    return pin


def read_def(path, components=False):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise InputError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    layout = {
        "path": path,
        "design": design.group(1),
        "scale": int(units.group(1)),
        "die": tuple(int(v) for v in die.groups()),
        "pins": {},
        "components": {},
    }

    pins = statements(text, "PINS", path)
    if pins is None:
        raise InputError(f"{path}: no PINS section")
    for statement in pins:
        pin = parse_pin(statement, path)
        layout["pins"][pin["name"]] = pin

    if components:
        section = statements(text, "COMPONENTS", path)
        if section is None:
            raise InputError(f"{path}: no COMPONENTS section")
        for statement in section:
            fields = statement.split()
            if len(fields) < 3 or fields[0] != "-":
                raise InputError(f"{path}: unparsed component '{statement[:60]}'")
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            layout["components"][fields[1]] = {
                "master": fields[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "origin": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
    return layout


# ----------------------------------------------------------------------------
# Pin geometry
# ----------------------------------------------------------------------------
def absolute_shapes(pin):
    """Shapes of every port in die coordinates, or None if a port is not placed."""
    shapes = []
    for port in pin["ports"]:
        if port["status"] is None:
            return None
        turn = ORIENTATIONS[port["orient"]]
        x0, y0 = port["origin"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            a = turn(x1, y1)
            b = turn(x2, y2)
            shapes.append((layer, (x0 + min(a[0], b[0]), y0 + min(a[1], b[1]),
                                   x0 + max(a[0], b[0]), y0 + max(a[1], b[1]))))
    return sorted(shapes) if shapes else None


def edges_touched(box, die):
    xl, yl, xh, yh = die
    touched = []
    if box[0] == xl:
        touched.append("west")
    if box[3] == yh:
        touched.append("north")
    if box[2] == xh:
        touched.append("east")
    if box[1] == yl:
        touched.append("south")
    return touched


def outside(box, die):
    return box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]


def is_supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def die_pins(layout):
    """Signal pins with edge, layers and centre; a list of problems besides."""
    rows = []
    problems = []
    for name, pin in layout["pins"].items():
        if is_supply(pin):
            continue
        shapes = absolute_shapes(pin)
        if shapes is None:
            problems.append(f"{name}: no placed pin")
            continue
        box = (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
               max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))
        touched = edges_touched(box, layout["die"])
        if outside(box, layout["die"]):
            problems.append(f"{name}: extends outside the die")
            continue
        if len(touched) != 1:
            problems.append(f"{name}: on {'no edge' if not touched else ' and '.join(touched)}")
            continue
        rows.append({
            "port": name,
            "direction": pin["direction"].lower(),
            "edge": touched[0],
            "layer": "/".join(sorted({s[0] for s in shapes})),
            # centre in doubled database units, so that it stays an integer
            "x2": box[0] + box[2],
            "y2": box[1] + box[3],
            "shapes": shapes,
        })
    return sorted(rows, key=edge_order), problems


def edge_order(row):
    along = row["y2"] if row["edge"] in ("west", "east") else row["x2"]
    return (EDGES.index(row["edge"]), along, row["port"])


def microns(doubled, scale):
    text = f"{doubled / (2.0 * scale):.4f}"
    return text[:-1] if text.endswith("0") else text


# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------
def netlist_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    header = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not header:
        raise InputError(f"{path}: no module {module}")
    ports = set()
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             header.group(1)):
        names = [n.strip() for n in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise InputError(f"{path}: module {module} declares no ports")
    return ports


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def write_pin_file(layout, rows, source, handle):
    scale = layout["scale"]
    die = " ".join(microns(2 * v, scale) for v in layout["die"])
    supplies = sorted(name for name, pin in layout["pins"].items() if is_supply(pin))
    handle.write(f"# Die pins of {layout['design']}, generated by scripts/pin_file.py from {source}; do not edit.\n")
    handle.write(f"# Order: {ORDER_NOTE}.\n")
    handle.write(f"# Die {die} um. Locations are pin centres in um. "
                 f"Supply pins left out: {', '.join(supplies) or 'none'}.\n")
    handle.write(COLUMNS + "\n")
    for row in rows:
        handle.write(",".join((row["port"], row["direction"], row["edge"], row["layer"],
                               microns(row["x2"], scale), microns(row["y2"], scale))) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Die pins of a layout, by edge, as CSV.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed or placed DEF")
    parser.add_argument("--netlist", help="Verilog netlist whose ports must all have a pin")
    parser.add_argument("--output", help="CSV file; default standard output")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        rows, problems = die_pins(layout)
        if args.netlist:
            ports = netlist_ports(args.netlist, layout["design"])
            signal_pins = {name for name, pin in layout["pins"].items() if not is_supply(pin)}
            problems += [f"{name}: port of the netlist with no pin" for name in sorted(ports - signal_pins)]
            problems += [f"{name}: pin with no port in the netlist" for name in sorted(signal_pins - ports)]
    except InputError as error:
        print(f"pin_file: {error}", file=sys.stderr)
        return 2

    if problems:
        for problem in problems:
            print(f"pin_file: {args.def_file}: {problem}", file=sys.stderr)
        print(f"pin_file: {len(problems)} pins not on an edge or not placed, no pin file written", file=sys.stderr)
        return 1

    if args.output:
        temporary = args.output + ".new"
        try:
            with open(temporary, "w") as handle:
                write_pin_file(layout, rows, args.def_file, handle)
            os.replace(temporary, args.output)
        except OSError as error:
            print(f"pin_file: cannot write {args.output}: {error.strerror}", file=sys.stderr)
            return 2
    else:
        write_pin_file(layout, rows, args.def_file, sys.stdout)

    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
    print(f"pin_file: {layout['design']}: {len(rows)} pins, "
          + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
