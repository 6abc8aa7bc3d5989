# =============================================================================
# stream_gds.py    Routed block merged with the cell layouts
# =============================================================================

# KLayout runs it in batch mode. The file names come in as def_file,
# tech_file, lef_files, gds_files and out_file, lists separated by spaces.

import os
import sys

import pya

# Metal layers of the kit and their pin and drawing datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------
# The reader takes LEF paths relative to the DEF's folder, and a DEF read
# with a LEF it cannot find silently loses its vias and macros. The LEF
# files are therefore given with their full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Each cell made from its abstract is cleared and takes the full layout.
merged = set()
for gds_file in gds_files.split():
    library = pya.Layout()
    library.read(gds_file)
    for source in library.each_cell():
        if not layout.has_cell(source.name) or source.name in merged:
            continue
        target = layout.cell(source.name)
        if target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        merged.add(source.name)

used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
missing = sorted(name for name in used
                 if name not in merged and not name.lower().startswith("via"))
if missing:
    print("stream_gds: no layout for " + " ".join(missing))
    sys.exit(1)

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The block's pins come only as pin shapes, which the top's wires may not
# reach as metal. They are copied to the drawing datatype.
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------
# The router's vias are cells of their own under the top cell.
cuts = 0
for instance in top.each_inst():
    if instance.cell.name not in merged:
        cuts += 1
if cuts == 0:
    print("stream_gds: the layout has no vias")
    sys.exit(1)

layout.write(out_file)
print("stream_gds: %d cells merged, %d pin shapes copied, %d vias, wrote %s"
      % (len(merged), copied, cuts, out_file))
