# Draw the placement picture by unit

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1600
TEXT = 26.0
PIN_TEXT = 24.0
UNITS = [
    ("u_predistorter", 0x1F77B4),
    ("u_canceller", 0xFF7F0E),
    ("u_engine", 0x2CA02C),
    ("u_capture", 0xD62728),
    ("u_regport", 0x9467BD),
]
GREY = 0x505050
FILL = 0xE4E4E4
INK = 0x000000
FIELDS = {"source": 2, "die": 5, "core": 13, "corner": 3, "cell": 6, "sram": 7, "pin": 5}


def fail(message):
    print(f"FAIL: unit image: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: unit_image.py DUMP IMAGE")
dump_path, image_path = sys.argv[1:]

# Read the dump
source = ""
die = None
core = []
corner = None
cells = {}
srams = []
pins = []
try:
    with open(dump_path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            if kind not in FIELDS or len(fields) < FIELDS[kind]:
                fail(f"{dump_path} line {number} not understood: {line.strip()}")
            if kind == "source":
                source = fields[1]
            elif kind == "die":
                die = db.DBox(*map(float, fields[1:5]))
            elif kind == "core":
                values = list(map(float, fields[1:]))
                core = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            elif kind == "corner":
                corner = db.DPoint(float(fields[1]), float(fields[2]))
            elif kind == "cell":
                cells.setdefault(fields[1], []).append(db.DBox(*map(float, fields[2:6])))
            elif kind == "sram":
                srams.append((fields[1], db.DBox(*map(float, fields[3:7]))))
            else:
                pins.append((fields[1], float(fields[3]), float(fields[4])))
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read {dump_path}: {error}")
if die is None or len(core) < 6 or corner is None or not pins:
    fail(f"{dump_path} lacks the die, the core, the inner corner or the pins")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return top.shapes(layers[name])


def text(name, string, x, y, rotate=False, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter, size=TEXT):
    label = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    label.font = 2
    label.halign = halign
    label.valign = valign
    layer(name).insert(label)


# Add cells, fill first so units draw over it
for name in ["fill", "other"] + [unit for unit, _ in UNITS]:
    for box in cells.get(name, []):
        layer(name).insert(box)

# Add the L outline and the SRAMs with their wrapper names
layer("outline").insert(db.DPolygon(core))
for wrapper, box in srams:
    layer("sram").insert(box)
    text("ink", wrapper, box.center().x, box.center().y, halign=db.HAlign.HAlignCenter, size=1.3 * TEXT)


# Find the edge a pin stands on and the way out of the core
def edge_of(x, y):
    distances = {
        "west": (abs(x - die.left), (-1, 0)),
        "south": (abs(y - die.bottom), (0, -1)),
        "north": (abs(y - die.top), (0, 1)),
        "east": (abs(x - die.right), (1, 0)),
        "notch west": (abs(x - corner.x) if y > corner.y else 1e9, (1, 0)),
        "notch south": (abs(y - corner.y) if x > corner.x else 1e9, (0, 1)),
    }
    name = min(distances, key=lambda key: distances[key][0])
    return name, distances[name][1]


# Mark the pins and label each run of pins of one group
runs = {}
for group, x, y in pins:
    edge, outward = edge_of(x, y)
    runs.setdefault((group, edge, outward), []).append((x, y))
    dx, dy = outward
    layer("ink").insert(db.DBox(x - 1.0 - 6.0 * (dx < 0), y - 1.0 - 6.0 * (dy < 0),
                                x + 1.0 + 6.0 * (dx > 0), y + 1.0 + 6.0 * (dy > 0)))
for (group, edge, (dx, dy)), points in runs.items():
    along = 0 if dx == 0 else 1
    points.sort(key=lambda point: point[along])
    start = 0
    for index in range(1, len(points) + 1):
        if index < len(points) and points[index][along] - points[index - 1][along] < 30.0:
            continue
        run = points[start:index]
        start = index
        x = sum(point[0] for point in run) / len(run) + 14.0 * dx
        y = sum(point[1] for point in run) / len(run) + 14.0 * dy
        span = run[-1][along] - run[0][along]
        if dx:
            text("ink", group, x, y, halign=db.HAlign.HAlignLeft if dx > 0 else db.HAlign.HAlignRight,
                 size=PIN_TEXT)
        elif span > 0.8 * PIN_TEXT * len(group):
            text("ink", group, x, y, halign=db.HAlign.HAlignCenter,
                 valign=db.VAlign.VAlignBottom if dy > 0 else db.VAlign.VAlignTop, size=PIN_TEXT)
        else:
            text("ink", group, x, y, rotate=True,
                 halign=db.HAlign.HAlignLeft if dy > 0 else db.HAlign.HAlignRight, size=PIN_TEXT)

# Place the legend in the upper part of the notch
legend_x = corner.x + 0.3 * (die.right - corner.x)
legend_y = die.top - 60.0
text("ink", f"Cells by unit in {source}", legend_x, legend_y, size=1.3 * TEXT)
entries = [(unit, f"{unit} ({len(cells.get(unit, []))} cells)") for unit, _ in UNITS]
entries += [("other", f"clock tree, tie, top level ({len(cells.get('other', []))})"),
            ("fill", f"fill ({len(cells.get('fill', []))})")]
for row, (name, label) in enumerate(entries, 1):
    y = legend_y - 1.7 * TEXT * row
    layer("legend " + name).insert(db.DBox(legend_x, y - 0.45 * TEXT, legend_x + 1.4 * TEXT, y + 0.45 * TEXT))
    text("ink", label, legend_x + 2.0 * TEXT, y)

# Colour the layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(TEXT))
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {
    "fill": (FILL, FILL, 0, 0),
    "other": (GREY, GREY, 0, 0),
    "outline": (INK, INK, 1, 2),
    "sram": (INK, INK, 1, 3),
    "ink": (INK, INK, 0, 1),
    "legend fill": (FILL, INK, 0, 1),
    "legend other": (GREY, GREY, 0, 1),
}
for unit, colour in UNITS:
    styles[unit] = (colour, colour, 0, 0)
    styles["legend " + unit] = (colour, colour, 0, 1)
for name, index in layers.items():
    fill, frame, dither, width = styles[name]
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

# Save the picture with room for the pin labels
box = db.DBox(die.left - 100.0, die.bottom - 170.0, die.right + 30.0, die.top + 60.0)
height = int(round(WIDTH * box.height() / box.width()))
try:
    view.save_image_with_options(image_path, WIDTH, height, 0, 1, 0, box, False)
except RuntimeError as error:
    fail(f"cannot write {image_path}: {error}")
print(f"Wrote {image_path} ({WIDTH} x {height} pixels)")
