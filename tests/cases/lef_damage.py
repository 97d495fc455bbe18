#!/usr/bin/env python3
# Damaged copies of the abstract LEF and the GDS

import argparse
import json
import os
import sys

MACRO_NAME = "mljet_dpd"


def um(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def find_line(lines, text, start=0):
    for index in range(start, len(lines)):
        if lines[index].strip() == text:
            return index
    sys.exit(f"no line '{text}' in the LEF")


def obstruction_end(lines):
    # Find the END that closes the OBS section
    index = find_line(lines, f"END {MACRO_NAME}") - 1
    if lines[index].strip() != "END":
        sys.exit("the OBS section does not end just before the macro's END")
    return index


def add_obstruction(lines, layer, rect, dbu):
    # Add a rectangle to the end of the OBS section
    index = obstruction_end(lines)
    text = " ".join(um(value, dbu) for value in rect)
    return lines[:index] + [f"    LAYER {layer} ;", f"      RECT {text} ;"] + lines[index:]


def notch_and_tracks(dump):
    x0, y0, x1, y1 = dump["die"]
    corner = [rect for rect in dump["placement_blockages"] if rect[2] == x1 and rect[3] == y1 and rect[0] > x0]
    if len(corner) != 1:
        sys.exit("no notch blockage in the dump")
    return corner[0], sorted(dump["reserved_tracks_by_rule"])


def pin_span(lines, name):
    start = find_line(lines, f"PIN {name}")
    end = find_line(lines, f"END {name}", start)
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(args.lef) as file:
        lines = file.read().split("\n")
    with open(args.dump) as file:
        dump = json.load(file)
    dbu = dump["dbu"]
    notch, tracks = notch_and_tracks(dump)
    cases = {}

    # Block a square in the middle of the notch on Metal3
    middle_x = (notch[0] + notch[2]) // 2
    middle_y = (notch[1] + notch[3]) // 2
    half = 5 * dbu
    cases["notch_obstruction"] = add_obstruction(
        lines, "Metal3", (middle_x - half, middle_y - half, middle_x + half, middle_y + half), dbu)

    # Block 10 um of a reserved Metal5 track in the south-west quarter
    track = min(tracks, key=lambda y: abs(y - notch[1] // 2))
    half_width = dump["routing_layers"]["Metal5"]["width"] // 2
    cases["reserved_track"] = add_obstruction(
        lines, "Metal5", (100 * dbu, track - half_width, 110 * dbu, track + half_width), dbu)
    print(f"Reserved track blocked at y = {um(track, dbu)} um")

    # Put a square on TopMetal2
    cases["top_metal2"] = add_obstruction(lines, "TopMetal2", (100 * dbu, 100 * dbu, 110 * dbu, 110 * dbu), dbu)

    # Move clk_core one track east
    moved = list(lines)
    start, end = pin_span(moved, "clk_core")
    for index in range(start, end):
        words = moved[index].split()
        if words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            moved[index] = f"        RECT {x0 + 0.48:.3f} {y0:.3f} {x1 + 0.48:.3f} {y1:.3f} ;"
    cases["moved_pin"] = moved

    # Drop rst_core_n
    start, end = pin_span(lines, "rst_core_n")
    cases["missing_pin"] = lines[:start] + lines[end + 1:]

    # Write a statement that the reader does not know
    index = find_line(lines, "CLASS BLOCK ;")
    cases["unparsed_line"] = lines[:index + 1] + ["  OBSTRUCT Metal3 ;"] + lines[index + 1:]

    # Halve the width
    index = next(i for i, line in enumerate(lines) if line.strip().startswith("SIZE "))
    words = lines[index].split()
    cases["wrong_size"] = lines[:index] + [f"  SIZE {float(words[1]) / 2:.3f} BY {words[3]} ;"] + lines[index + 1:]

    # Drop the OVERLAP polygon
    index = find_line(lines, "LAYER OVERLAP ;")
    cases["no_overlap"] = lines[:index] + lines[index + 2:]

    for name, case_lines in cases.items():
        path = os.path.join(args.out, f"{name}.lef")
        with open(path, "w") as file:
            file.write("\n".join(case_lines))
        print(f"Wrote {path}")

    # Put the bounding box back on the boundary layer next to the L
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    index = layout.find_layer(189, 4)
    if index is None:
        sys.exit("no boundary layer 189/4 in the GDS")
    top.shapes(index).insert(top.bbox_per_layer(index))
    path = os.path.join(args.out, "bounding_box.gds")
    layout.write(path)
    print(f"Wrote {path}")


if __name__ == "__main__":
    main()
