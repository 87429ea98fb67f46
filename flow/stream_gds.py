# ============================================================================
# stream_gds.py  GDS of the routed hub with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

# ---------------------------------------------------------------- inputs

DEF_FILE = os.environ["GDS_DEF"]
OUT_FILE = os.environ["GDS_OUT"]
CELL_GDS = os.environ["GDS_CELLS"].split()
LEF_FILES = os.environ["GDS_LEFS"].split()
EMPTY = re.compile(os.environ.get("GDS_EMPTY", "^$"))
STAMPED = os.environ.get("GDS_TIMESTAMPS", "0") == "1"

# Metal layers of the kit by GDS number; DEF pins land on datatype 251,
# and the decks read metal on datatype 0
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
LAYER_MAP = [
    "BOUNDARY : 100/0", "V0 : 18/0", "V1 : 21/0", "V2 : 25/0", "V3 : 35/0", "V4 : 45/0",
    "V5 : 55/0", "V6 : 65/0", "V7 : 75/0", "V8 : 85/0", "V9 : 95/0", "DIEAREA : 235/0",
]
for name, number in METALS.items():
    LAYER_MAP += [f"{name} : {number}/0", f"{name}.PIN : {number}/251", f"{name}.LABEL : {number}/2"]


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- read the DEF

# The LEF files are named with full paths, so the vias and macros are found
# wherever the DEF lies; the grid is the kit's cell layouts' own.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.00025
lefdef.lef_files = LEF_FILES
lefdef.read_lef_with_def = False
lefdef.layer_map = db.LayerMap.from_string("\n".join(LAYER_MAP))
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.pins_datatype = 251
lefdef.produce_labels = True
lefdef.labels_suffix = ".LABEL"
lefdef.labels_datatype = 2
lefdef.produce_routing = True
lefdef.routing_datatype = 0
lefdef.produce_cell_outlines = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(DEF_FILE, options)
top = layout.top_cell()
if top is None:
    fail(f"{DEF_FILE} has no top cell")

# ---------------------------------------------------------------- merge the cells

# Each placed master of the LEF files is replaced by the kit's layout of
# it; the DEF's own vias stay as read. Masters that may have no layout
# become empty cells.
masters = set()
for path in LEF_FILES:
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                masters.add(match.group(1))

library = db.Layout()
for path in CELL_GDS:
    library.read(path)
found = {cell.name for cell in library.each_cell()}

wanted = {layout.cell(index).name for index in top.each_child_cell()} & masters
missing = sorted(name for name in wanted if name not in found and not EMPTY.search(name))
if missing:
    fail(f"{len(missing)} cells have no layout, first {missing[0]}")

empty = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in wanted:
        continue
    cell.clear()
    if cell.name in found:
        cell.copy_tree(library.cell(cell.name))
    else:
        empty.append(cell.name)

# ---------------------------------------------------------------- pins

# The block's pins are drawn on the metal datatype as well, so that the
# decks see the wire end under each label
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, 251)
    if pin_layer is None:
        continue
    metal_layer = layout.layer(number, 0)
    shapes = top.shapes(pin_layer)
    top.shapes(metal_layer).insert(shapes)
    copied += shapes.size()

# ---------------------------------------------------------------- write

# The library and every structure get zero dates instead of the time of
# writing, so that one DEF always streams to the same bytes
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = STAMPED
layout.write(OUT_FILE, save)
print(f"gds: {OUT_FILE}, {len(wanted)} cell masters merged, {copied} pin shapes on metal, "
      f"{len(empty)} without layout ({', '.join(sorted(empty))})")
