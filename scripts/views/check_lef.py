#!/usr/bin/env python3
# Read-back check of the abstract LEF and the GDS boundary

import argparse
import json
import os
import subprocess
import sys
import tempfile

try:
    import klayout.db as db
except ImportError:
    print("FAIL setup: klayout.db is missing, run this with $PYTHON_EXE", flush=True)
    sys.exit(1)

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
MACRO_NAME = "mljet_dpd"
EXAMPLES = 5
READ_BACK_SECONDS = 300

failures = []


def verdict(group, problems, summary):
    if problems:
        for problem in problems[:EXAMPLES]:
            print(f"FAIL {group}: {problem}", flush=True)
        if len(problems) > EXAMPLES:
            print(f"FAIL {group}: {len(problems) - EXAMPLES} more", flush=True)
        failures.append(group)
    else:
        print(f"PASS {group}: {summary}", flush=True)


def um(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def box_text(box, dbu):
    return f"({um(box.left, dbu)} {um(box.bottom, dbu)}) ({um(box.right, dbu)} {um(box.top, dbu)})"


# LEF reader
# Only the statements of a block abstract are known, and any other line is
# reported, so that nothing in the file goes unchecked.
class LefError(Exception):
    pass


def read_lef(path):
    with open(path) as file:
        raw_lines = file.read().split("\n")
    unparsed = []
    model = {"macros": {}, "units": None, "unparsed": unparsed}
    state = ["top"]
    macro = pin = None
    layer = None
    pending = None
    for number, raw in enumerate(raw_lines, 1):
        text = raw.split("#", 1)[0].strip()
        if pending is not None:
            pending[1] += " " + text
            if ";" not in text:
                continue
            number, text = pending
            pending = None
        if not text:
            continue
        words = text.split()
        keyword = words[0]
        where = state[-1]
        if keyword in ("RECT", "POLYGON") and ";" not in text:
            pending = [number, text]
            continue
        if where == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";" and len(words) == 3:
                continue
            if text == "UNITS":
                state.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "pins": {}, "obs": []}
                if words[1] in model["macros"]:
                    unparsed.append(f"line {number}: {text}")
                model["macros"][words[1]] = macro
                state.append("macro")
            elif text == "END LIBRARY":
                state.append("done")
            else:
                unparsed.append(f"line {number}: {text}")
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[3] == ";":
                model["units"] = int(words[2])
            elif text == "END UNITS":
                state.pop()
            else:
                unparsed.append(f"line {number}: {text}")
        elif where == "macro":
            if keyword in ("CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                macro[keyword.lower()] = words[1:-1]
            elif keyword == "FOREIGN" and words[-1] == ";" and len(words) in (3, 5):
                macro["foreign"] = words[1:-1]
            elif keyword == "ORIGIN" and len(words) == 4 and words[3] == ";":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "shapes": []}
                if words[1] in macro["pins"]:
                    unparsed.append(f"line {number}: pin {words[1]} given twice")
                macro["pins"][words[1]] = pin
                state.append("pin")
            elif text == "OBS":
                layer = None
                state.append("obs")
            elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
                state.pop()
            else:
                unparsed.append(f"line {number}: {text}")
        elif where == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                pin[keyword.lower()] = words[1]
            elif text == "PORT":
                layer = None
                state.append("port")
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                state.pop()
            else:
                unparsed.append(f"line {number}: {text}")
        elif where in ("port", "obs"):
            owner = pin if where == "port" else None
            if keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and words[-1] == ";" and layer is not None:
                try:
                    values = [float(word) for word in words[1:-1]]
                except ValueError:
                    unparsed.append(f"line {number}: {text}")
                    continue
                if (keyword == "RECT" and len(values) != 4) or (keyword == "POLYGON" and (len(values) < 6 or len(values) % 2)):
                    unparsed.append(f"line {number}: {text}")
                    continue
                entry = (layer, keyword, values, number)
                if owner is not None:
                    owner["shapes"].append(entry)
                else:
                    macro["obs"].append(entry)
            elif text == "END":
                state.pop()
            else:
                unparsed.append(f"line {number}: {text}")
        else:
            unparsed.append(f"line {number}: {text}")
    if pending is not None:
        unparsed.append(f"line {pending[0]}: statement without ';'")
    if state != ["top", "done"]:
        unparsed.append(f"end of file inside {state[-1]} (no END LIBRARY or an unclosed section)")
    return model


def to_dbu(value, dbu, problems, where):
    scaled = value * dbu
    if abs(scaled - round(scaled)) > 1e-6:
        problems.append(f"{where}: {value} is off the database grid")
    return int(round(scaled))


def shape_polygon(entry, dbu, problems):
    _, kind, values, number = entry
    points = [to_dbu(value, dbu, problems, f"line {number}") for value in values]
    if kind == "RECT":
        return db.Polygon(db.Box(points[0], points[1], points[2], points[3]))
    return db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)])


# Database facts
def find_notch(dump):
    dbu = dump["dbu"]
    x0, y0, x1, y1 = dump["die"]
    corner = [rect for rect in dump["placement_blockages"]
              if rect[2] == x1 and rect[3] == y1 and rect[0] > x0 and rect[1] > y0]
    problems = []
    if len(corner) != 1:
        problems.append(f"{len(corner)} placement blockages in the die's north-east corner, expected one")
        return None, problems
    notch = corner[0]
    blocked = {item["layer"] for item in dump["obstructions"] if item["rect"] == notch}
    for layer in dump["routing_layers"]:
        if layer not in blocked:
            problems.append(f"the notch is not obstructed on {layer} in the database")
    notch_box = db.Box(*notch)
    for row in dump["rows"]:
        if db.Box(*row).overlaps(notch_box):
            problems.append(f"a row enters the notch at {box_text(db.Box(*row), dbu)}")
            break
    return notch_box, problems


def reserved_tracks(dump):
    x0, _, x1, _ = dump["die"]
    blocked = sorted({(item["rect"][1] + item["rect"][3]) // 2 for item in dump["obstructions"]
                      if item["layer"] == "Metal5" and item["rect"][0] <= x0 and item["rect"][2] >= x1})
    return blocked, sorted(dump["reserved_tracks_by_rule"])


def expected_use(pin):
    if pin["type"] in ("POWER", "GROUND"):
        return pin["type"]
    return "CLOCK" if pin["net_type"] == "CLOCK" else "SIGNAL"


def first_box(region, dbu):
    boxes = [polygon.bbox() for polygon in region.each()]
    return box_text(boxes[0], dbu) if boxes else "nowhere"


# OpenROAD read-back
def read_back(lef_path, tech_lef, openroad):
    problems = []
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "read_back.tcl")
        with open(script, "w") as file:
            file.write(f"read_lef {{{tech_lef}}}\n")
            file.write(f"read_lef {{{lef_path}}}\n")
            file.write(f"set master [[ord::get_db] findMaster {MACRO_NAME}]\n")
            file.write('if {$master eq "NULL"} { puts "READBACK no master"; exit 1 }\n')
            file.write('puts "READBACK pins [llength [$master getMTerms]]"\n')
            file.write('foreach box [$master getObstructions] { puts "READBACK obs [[$box getTechLayer] getName]" }\n')
        try:
            result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                    capture_output=True, text=True, timeout=READ_BACK_SECONDS)
        except FileNotFoundError:
            return [f"{openroad} not found"], None
        except subprocess.TimeoutExpired:
            return [f"OpenROAD took longer than {READ_BACK_SECONDS} s"], None
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if "[ERROR" in line or "[WARNING" in line or line.startswith("Error"):
            problems.append(f"OpenROAD: {line.strip()}")
    if result.returncode != 0:
        problems.append(f"OpenROAD exited with {result.returncode}")
    counts = {"pins": None, "obs": {}}
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == ["READBACK", "pins"]:
            counts["pins"] = int(fields[2])
        elif fields[:2] == ["READBACK", "obs"]:
            counts["obs"][fields[2]] = counts["obs"].get(fields[2], 0) + 1
    if counts["pins"] is None:
        problems.append("OpenROAD found no macro " + MACRO_NAME)
    return problems, counts


def boundary_layer(map_path):
    with open(map_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "DIEAREA":
                return int(fields[2]), int(fields[3])
    raise LefError(f"no DIEAREA entry in {map_path}")


def check(args):
    for path in (args.lef, args.dump, args.gds, args.map, args.tech_lef):
        if not os.path.isfile(path):
            verdict("inputs", [f"missing {path}"], "")
            return
    print(f"Checking {args.lef} and {args.gds} against {args.dump}", flush=True)
    with open(args.dump) as file:
        dump = json.load(file)
    dbu = dump["dbu"]
    die = db.Box(*dump["die"])
    routing = dump["routing_layers"]

    # Parse the LEF
    model = read_lef(args.lef)
    verdict("lef parse", model["unparsed"], "every line read")
    macros = model["macros"]
    problems = []
    if model["units"] not in (None, dbu):
        problems.append(f"DATABASE MICRONS {model['units']}, the database has {dbu}")
    if list(macros) != [MACRO_NAME]:
        problems.append(f"macros {list(macros)}, expected only {MACRO_NAME}")
    macro = macros.get(MACRO_NAME)
    if macro is None:
        verdict("lef macro", problems, "")
        return
    if macro.get("class") != ["BLOCK"]:
        problems.append(f"CLASS {' '.join(macro.get('class', ['missing']))}, expected BLOCK")
    if macro.get("origin", (0.0, 0.0)) != (0.0, 0.0):
        problems.append(f"ORIGIN {macro['origin']}, expected 0 0")
    verdict("lef macro", problems, f"MACRO {MACRO_NAME} CLASS BLOCK")

    # Compare the size with the die
    problems = []
    size = macro.get("size")
    if size is None:
        problems.append("no SIZE")
    else:
        width = to_dbu(size[0], dbu, problems, "SIZE")
        height = to_dbu(size[1], dbu, problems, "SIZE")
        if die.left != 0 or die.bottom != 0 or (width, height) != (die.width(), die.height()):
            problems.append(f"SIZE {size[0]} BY {size[1]}, die {box_text(die, dbu)}")
    verdict("lef size", problems, f"{um(die.width(), dbu)} x {um(die.height(), dbu)} um, the die's bounding box")

    # Find the notch and the L
    notch, problems = find_notch(dump)
    verdict("database notch", problems, f"notch {box_text(notch, dbu) if notch else ''}")
    if notch is None:
        return
    outline = db.Region(die) - db.Region(notch)

    # Gather the LEF shapes by layer
    problems = []
    obstructions = {}
    obstruction_counts = {}
    for entry in macro["obs"]:
        region = obstructions.setdefault(entry[0], db.Region())
        region.insert(shape_polygon(entry, dbu, problems))
        obstruction_counts[entry[0]] = obstruction_counts.get(entry[0], 0) + 1
    pin_shapes = {}
    pin_regions = {}
    for name, pin in macro["pins"].items():
        for entry in pin["shapes"]:
            polygon = shape_polygon(entry, dbu, problems)
            pin_regions.setdefault(entry[0], db.Region()).insert(polygon)
            if entry[1] == "RECT":
                box = polygon.bbox()
                pin_shapes.setdefault(name, []).append((entry[0], box.left, box.bottom, box.right, box.top))
            else:
                problems.append(f"pin {name} is a polygon on {entry[0]}, line {entry[3]}")
    layers = set(obstructions) | set(pin_regions)
    for layer in sorted(layers - set(routing) - {"OVERLAP"}):
        problems.append(f"layer {layer} is no routing layer of the database")
    verdict("lef layers", problems, f"shapes on {', '.join(sorted(layers))}")

    # Compare the overlap shape with the L
    overlap = obstructions.pop("OVERLAP", None)
    problems = []
    if overlap is None or overlap.is_empty():
        problems.append("missing OVERLAP shape")
    elif not (overlap ^ outline).is_empty():
        problems.append(f"OVERLAP shape {overlap.merged()} differs from the L {outline.merged()}")
    verdict("lef overlap", problems, "the OVERLAP polygon is the L")

    # Look for shapes in the notch and off the die
    problems = []
    for layer in sorted(layers - {"OVERLAP"}):
        for kind, region in (("obstruction", obstructions.get(layer)), ("pin", pin_regions.get(layer))):
            if region is None:
                continue
            inside = region & db.Region(notch)
            if not inside.is_empty():
                problems.append(f"{kind} in the notch on {layer} at {first_box(inside, dbu)}")
            outside = region - db.Region(die)
            if not outside.is_empty():
                problems.append(f"{kind} off the die on {layer} at {first_box(outside, dbu)}")
    verdict("lef notch", problems, "no shape in the notch or off the die on any layer")

    # Look for anything on TopMetal2
    problems = []
    for kind, source in (("obstruction", obstructions), ("pin", pin_regions)):
        region = source.get("TopMetal2")
        if region is not None and not region.is_empty():
            problems.append(f"{kind} on TopMetal2 at {first_box(region, dbu)}")
    verdict("lef TopMetal2", problems, "nothing on TopMetal2")

    # Compare the reserved tracks with the floorplan's rule
    blocked, by_rule = reserved_tracks(dump)
    problems = []
    if not blocked:
        problems.append("no full-width Metal5 obstruction in the database")
    if blocked != by_rule:
        problems.append(f"the database blocks {len(blocked)} Metal5 tracks, the rule reserves {len(by_rule)}")
    verdict("database reserved tracks", problems, f"{len(blocked)} tracks, the same as the rule gives")

    # Keep the reserved tracks and their spacing free
    metal5 = routing["Metal5"]
    half_width = metal5["width"] // 2
    spacing = metal5["spacing"]
    wires = db.Region()
    clearances = db.Region()
    for y in blocked:
        wires.insert(db.Box(die.left, y - half_width, die.right, y + half_width))
        clearances.insert(db.Box(die.left, y - half_width - spacing, die.right, y + half_width + spacing))
    problems = []
    metal5_shapes = db.Region()
    for source in (obstructions, pin_regions):
        if "Metal5" in source:
            metal5_shapes += source["Metal5"]
    for polygon in (metal5_shapes & wires).each():
        box = polygon.bbox()
        track = min(blocked, key=lambda y: abs(y - box.center().y))
        problems.append(f"shape on reserved Metal5 track at y = {um(track, dbu)}: {box_text(box, dbu)}")
    for polygon in ((metal5_shapes & clearances) - wires).each():
        box = polygon.bbox()
        track = min(blocked, key=lambda y: abs(y - box.center().y))
        problems.append(f"shape within minimum spacing of reserved Metal5 track at y = {um(track, dbu)}: {box_text(box, dbu)}")
    verdict("lef reserved tracks", problems,
            f"{len(blocked)} Metal5 tracks free with {um(spacing, dbu)} um on each side")

    # Compare every pin with the database
    problems = []
    database_pins = dump["pins"]
    for name in sorted(set(database_pins) - set(macro["pins"])):
        problems.append(f"missing pin {name}")
    for name in sorted(set(macro["pins"]) - set(database_pins)):
        problems.append(f"pin {name} is not in the database")
    for name in sorted(set(macro["pins"]) & set(database_pins)):
        pin = macro["pins"][name]
        expected = database_pins[name]
        lef_set = sorted(pin_shapes.get(name, []))
        database_set = sorted(tuple(shape) for shape in expected["shapes"])
        if lef_set != database_set:
            shown_lef = [f"{shape[0]} {box_text(db.Box(*shape[1:]), dbu)}" for shape in lef_set[:2]]
            shown_database = [f"{shape[0]} {box_text(db.Box(*shape[1:]), dbu)}" for shape in database_set[:2]]
            problems.append(f"pin {name} differs in layer or position: LEF {shown_lef}, database {shown_database}")
        if pin.get("direction") != expected["direction"]:
            problems.append(f"pin {name} has DIRECTION {pin.get('direction')}, the database {expected['direction']}")
        if pin.get("use") != expected_use(expected):
            problems.append(f"pin {name} has USE {pin.get('use')}, expected {expected_use(expected)}")
    verdict("lef pins", problems, f"{len(database_pins)} pins with the database's layers, rectangles, directions and uses")

    # Compare the supply pins with the straps
    problems = []
    for net, straps in dump["supply_straps"].items():
        strap_set = sorted(tuple(shape) for shape in straps)
        if not strap_set:
            problems.append(f"net {net} has no TopMetal1 strap in the database")
        if net not in database_pins:
            problems.append(f"supply net {net} has no pin in the database")
            continue
        if strap_set != sorted(tuple(shape) for shape in database_pins[net]["shapes"]):
            problems.append(f"the database pin {net} differs from its TopMetal1 straps")
        if strap_set != sorted(pin_shapes.get(net, [])):
            problems.append(f"LEF pin {net} differs from its {len(strap_set)} TopMetal1 straps")
    verdict("lef supply pins", problems,
            ", ".join(f"{net} on {len(straps)} TopMetal1 straps" for net, straps in sorted(dump["supply_straps"].items())))

    # Obstruct the L on every routing layer but TopMetal2
    # Each pin keeps a moat of minimum spacing and each reserved track its
    # clearance, and everything else of the L is obstructed.
    problems = []
    for layer in routing:
        if layer == "TopMetal2":
            continue
        region = obstructions.get(layer, db.Region())
        pins = db.Region()
        for pin in database_pins.values():
            for shape in pin["shapes"]:
                if shape[0] == layer:
                    pins.insert(db.Box(*shape[1:]))
        moats = pins.sized(routing[layer]["spacing"])
        if layer == "Metal5":
            moats += clearances
        open_area = (outline - region) - moats
        if not open_area.is_empty():
            problems.append(f"{layer} leaves {open_area.area() / dbu / dbu:.3f} um2 of the L open, first at {first_box(open_area, dbu)}")
        covered = region & pins
        if not covered.is_empty():
            problems.append(f"obstruction over a pin on {layer} at {first_box(covered, dbu)}")
    verdict("lef coverage", problems, "the L is obstructed on every routing layer but TopMetal2, apart from pins and reserved tracks")

    # Read the LEF back with OpenROAD
    problems, counts = read_back(args.lef, args.tech_lef, args.openroad)
    if counts is not None and counts["pins"] is not None:
        if counts["pins"] != len(macro["pins"]):
            problems.append(f"OpenROAD reads {counts['pins']} pins, this reader {len(macro['pins'])}")
        for layer, count in obstruction_counts.items():
            rect_only = all(entry[1] == "RECT" for entry in macro["obs"] if entry[0] == layer)
            if rect_only and counts["obs"].get(layer, 0) != count:
                problems.append(f"OpenROAD reads {counts['obs'].get(layer, 0)} obstructions on {layer}, this reader {count}")
    verdict("lef read back", problems, "OpenROAD reads the LEF with the kit's technology LEF without a warning")

    # Check the GDS boundary
    layer, datatype = boundary_layer(args.map)
    layout = db.Layout()
    layout.read(args.gds)
    problems = []
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != MACRO_NAME:
        problems.append(f"top cells {[cell.name for cell in tops]}, expected {MACRO_NAME}")
    else:
        index = layout.find_layer(layer, datatype)
        shapes = [] if index is None else list(tops[0].shapes(index).each())
        scale = 1.0 / (dbu * layout.dbu)
        expected = outline.transformed(db.ICplxTrans(scale))
        if len(shapes) != 1:
            problems.append(f"boundary layer {layer}/{datatype} holds {len(shapes)} shapes in {MACRO_NAME}: "
                            f"{[str(shape) for shape in shapes[:3]]}, expected the L alone")
        elif not (db.Region(shapes[0].polygon) ^ expected).is_empty():
            problems.append(f"boundary {shapes[0]} on {layer}/{datatype} is not the L {expected}")
    verdict("gds boundary", problems, f"layer {layer}/{datatype} holds exactly the L polygon")


def main():
    parser = argparse.ArgumentParser(description="Check the abstract LEF and the GDS boundary against the database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--dump", required=True, help="JSON written by dump_pins.tcl")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", default=os.path.join(PLATFORM_DIR, "sg13g2.map"))
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM_DIR, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    try:
        check(args)
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}", flush=True)
        return 1
    if failures:
        print(f"FAIL: abstract views: {len(failures)} checks failed ({', '.join(failures)})", flush=True)
        return 1
    print("PASS: abstract views", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
