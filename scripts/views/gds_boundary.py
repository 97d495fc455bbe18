#!/usr/bin/env python3
# L-shaped boundary of the block in the GDS

import argparse
import os
import re
import sys

import klayout.db as db

DEFAULT_MAP = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "sg13g2.map")


def fail(message):
    print(f"FAIL: gds boundary: {message}", flush=True)
    sys.exit(1)


def boundary_layer(map_path):
    # Take the layer that the kit's map gives the die area
    if not os.path.isfile(map_path):
        fail(f"missing layer map {map_path}")
    with open(map_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "DIEAREA":
                return int(fields[2]), int(fields[3])
    fail(f"no DIEAREA entry in {map_path}")


def read_def_outline(def_path):
    # Read the die, the units and the blockages, and stop after the blockages
    if not os.path.isfile(def_path):
        fail(f"missing {def_path}")
    units = None
    die = None
    placement = []
    layer_rects = {}
    number = r"(-?\d+)"
    rect_pattern = re.compile(rf"RECT\s*\(\s*{number}\s+{number}\s*\)\s*\(\s*{number}\s+{number}\s*\)")
    in_blockages = False
    with open(def_path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = re.findall(rf"\(\s*{number}\s+{number}\s*\)", text)
                die = [(int(x), int(y)) for x, y in points]
            elif text.startswith("BLOCKAGES"):
                in_blockages = True
            elif text.startswith("END BLOCKAGES"):
                break
            elif in_blockages and text.startswith("-"):
                match = rect_pattern.search(text)
                if not match:
                    continue
                rect = tuple(int(value) for value in match.groups())
                fields = text.split()
                if fields[1] == "PLACEMENT":
                    placement.append(rect)
                elif fields[1] == "LAYER":
                    layer_rects.setdefault(fields[2], set()).add(rect)
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {def_path}")

    # Take a polygon die as it stands
    if len(die) > 2:
        return units, die

    # Cut the notch out of a rectangular die
    # The notch is the placement blockage in the die's north-east corner that
    # is blocked on every layer with a routing blockage.
    (x0, y0), (x1, y1) = die
    corner = [rect for rect in placement
              if rect[2] == x1 and rect[3] == y1 and rect[0] > x0 and rect[1] > y0
              and layer_rects and all(rect in rects for rects in layer_rects.values())]
    if len(corner) != 1:
        fail(f"found {len(corner)} notch blockages in the north-east corner of {def_path}")
    notch_x, notch_y = corner[0][0], corner[0][1]
    return units, [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]


def main():
    parser = argparse.ArgumentParser(description="Draw the block's L-shaped boundary in its GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same database")
    parser.add_argument("--map", dest="map_path", default=DEFAULT_MAP, help="kit layer map")
    parser.add_argument("gds", help="GDS to change")
    parser.add_argument("output", nargs="?", help="write here instead of in place")
    args = parser.parse_args()

    layer, datatype = boundary_layer(args.map_path)
    units, points = read_def_outline(args.def_path)
    if not os.path.isfile(args.gds):
        fail(f"missing {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    # Scale the DEF points to the layout's grid
    scale = 1.0 / (units * layout.dbu)
    outline = db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points])
    print(f"Outline of {top.name}: {outline} on {layer}/{datatype}")

    # Replace the top cell's boundary
    index = layout.layer(layer, datatype)
    shapes = top.shapes(index)
    for shape in shapes.each():
        print(f"Removing {shape}")
    shapes.clear()
    shapes.insert(outline)

    output = args.output or args.gds
    temporary = output + ".tmp"
    layout.write(temporary, db.SaveLayoutOptions())
    os.replace(temporary, output)
    print(f"Boundary written to {output}")


if __name__ == "__main__":
    main()
