#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py : layout picture with the ECO's cells marked
# ----------------------------------------------------------------------------
"""Draw a routed layout's cells and macros from its GDS, with a marker over
every cell that the ECO stage added, as its record lists them."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARKER = (255, 0)
MACRO = (254, 0)
OUTLINE = (235, 0)
CELLS = (19, 0)
MACRO_SIZE = (8.36, 33.6)


def placements(def_path):
    """Origin of every placed component, in database units."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    macros = []
    pattern = r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, section, re.S):
        place = (int(match.group(3)), int(match.group(4)))
        places[match.group(1)] = place
        if match.group(2).startswith("fakeregfile"):
            macros.append(place)
    return places, macros, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True, help="eco_cells.txt of the stage")
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    places, macros, units = placements(args.def_path)
    added = [line.split()[1] for line in open(args.record) if line.startswith("added ")]
    missing = [name for name in added if name not in places]
    if missing:
        sys.exit(f"{len(missing)} added cells have no place in the DEF, such as {missing[0]}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")
    marker = layout.layer(*MARKER)
    scale = layout.dbu * units
    size = int(round(0.8 / layout.dbu))
    for name in added:
        x, y = places[name]
        x, y = int(round(x / scale)), int(round(y / scale))
        top.shapes(marker).insert(db.Box(x, y, x + size, y + size))
    macro = layout.layer(*MACRO)
    width, height = (int(round(value / layout.dbu)) for value in MACRO_SIZE)
    for x, y in macros:
        x, y = int(round(x / scale)), int(round(y / scale))
        top.shapes(macro).insert(db.Box(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = {CELLS: (0xe4e4ec, 0xe4e4ec, 0), MACRO: (0xa0a0b4, 0x707088, 0),
              OUTLINE: (0xffffff, 0x404050, 1), MARKER: (0xd00000, 0xd00000, 0)}
    for source in (OUTLINE, CELLS, MACRO, MARKER):
        fill, frame, dither = styles[source]
        node = lay.LayerProperties()
        node.source = f"{source[0]}/{source[1]}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.bbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    print(f"{len(added)} added cells marked in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
