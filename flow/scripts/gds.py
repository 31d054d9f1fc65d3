# Layout stream
import os
import re
import sys
import klayout.db as db

design = os.environ["DESIGN"]

# Read the routed design with the platform's layer map
# The LEF files are given with their full paths, because the technology file names them relative to
# the DEF's folder and the vias would then be lost with only a warning.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in
                    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"GDS: read {def_file}, {top.child_instances()} instances in {design}")

# Empty every cell but the top and the vias, then merge the cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    print(f"GDS: merging {gds}")
    layout.read(gds)

# Draw each pin shape on the metal datatype too, so the pins carry metal as well as their label
pins = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pin_layer = layout.layer(info)
    metal_layer = layout.layer(db.LayerInfo(info.layer, 0))
    shapes = top.shapes(pin_layer)
    top.shapes(metal_layer).insert(shapes)
    pins += shapes.size()
print(f"GDS: {pins} pin shapes drawn on their metal datatype")

# Keep only the top cell's tree and stop on a cell without a layout
# The memories have no layout in the kit and stay empty, as black boxes.
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
macros = []
for lef in os.environ["MACRO_LEFS"].split():
    with open(lef) as handle:
        macros += re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print(f"GDS: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"GDS: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"GDS: {errors} cells without a layout or a parent")
result.write(gds_file)
print(f"GDS: wrote {gds_file}, black boxes: {' '.join(macros)}")
