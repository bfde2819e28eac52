"""Merge the final DEF with the kit's cell and SRAM layouts into one GDS."""

import argparse

import klayout.db as db

# Pin and drawing datatypes of met1 to met5 in sky130
METAL_LAYERS = [68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
parser.add_argument("--cells", action="append", required=True, help="GDS files that hold the cells' layouts")
parser.add_argument("--top", default="htp_core")
arguments = parser.parse_args()

# Reader set-up from the technology, with absolute LEF paths
# The technology's own LEF list counts from the DEF's folder, which loses the
# vias when the DEF lies elsewhere, so the LEFs are named here.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = arguments.cells

# Every cell from the layout files, by its FOREIGN name or else its own
# The SRAM's LEF has no FOREIGN line, and the default mode would then keep its
# LEF abstract in place of the layout.
lefdef.macro_resolution_mode = 2
lefdef.paths_relative_to_cwd = True

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# Cells that no layout file holds stay empty, so the merge must stop
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    raise SystemExit(f"gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

# Top pins onto drawing metal
# The DEF's pins land on the pin datatype only, so the wires that end at them
# would stop short in the drawn layers.
copied = 0
for metal in METAL_LAYERS:
    pin_layer = layout.find_layer(metal, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, DRAWING_DATATYPE)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

layout.write(arguments.gds_file)
print(f"gds: wrote {arguments.gds_file} with {layout.cells()} cells, {copied} pin shapes copied to drawing")
