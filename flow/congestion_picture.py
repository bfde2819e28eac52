"""Draw the global route's congested gcells over the die and its macros as a PNG."""

import argparse
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("congestion_report")
parser.add_argument("png_file")
parser.add_argument("--macro-lef", required=True, help="LEF of the macros to outline")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Macro sizes
sizes = {}
with open(arguments.macro_lef) as lef:
    macro = None
    for line in lef:
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

# Die and macro places from the DEF
units = 1000.0
die = None
macros = []
with open(arguments.def_file) as design:
    for line in design:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) / units for value in found.groups()]
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(2) in sizes:
            width, height = sizes[found.group(2)]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(3)) / units, int(found.group(4)) / units
            macros.append((x, y, x + width, y + height))
if die is None:
    raise SystemExit(f"congestion_picture: no DIEAREA in {arguments.def_file}")

# Congested gcells, by how far usage exceeds capacity
cells = []
with open(arguments.congestion_report) as report:
    excess = 0
    for line in report:
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            capacity, usage = int(found.group(1)), int(found.group(2))
            excess = (usage - capacity) / max(capacity, 1)
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            cells.append(([float(value) for value in found.groups()], excess))

# Layout of outlines and gcells, one layer per band of excess
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
bands = [0.25, 0.5, 1.0, float("inf")]
band_layers = [layout.layer(10 + index, 0) for index in range(len(bands))]
top.shapes(die_layer).insert(db.DBox(*die))
for box in macros:
    top.shapes(macro_layer).insert(db.DBox(*box))
for box, excess in cells:
    band = next(index for index, limit in enumerate(bands) if excess <= limit)
    top.shapes(band_layers[band]).insert(db.DBox(*box))

# Picture
colours = [0xffd000, 0xff8000, 0xff3000, 0xc00000]
with tempfile.NamedTemporaryFile(suffix=".gds") as scratch:
    layout.write(scratch.name)
    view = lay.LayoutView()
    view.load_layout(scratch.name, True)
    view.set_config("background-color", "#000000")
    view.clear_layers()
    for layer, fill, frame in [(die_layer, 0x202020, 0x808080), (macro_layer, 0x3c6e3c, 0x8fd08f)] + \
            [(band_layers[index], colours[index], colours[index]) for index in range(len(bands))]:
        node = lay.LayerProperties()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png_file, arguments.width, height)
print(f"congestion_picture: {len(cells)} congested gcells, {len(macros)} macros, wrote {arguments.png_file}")
