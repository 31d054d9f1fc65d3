# Layout picture
import os
import re
import klayout.db as db
import klayout.lay as lay

# Read the placed design with its LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
lefs = os.environ["PICTURE_LEFS"].split()
config.lef_files = lefs
config.produce_blockages = True
config.blockage_suffix = ".BLK"
layout = db.Layout()
layout.read(def_file, options)

# Take cell sizes from the LEF files
sizes = {}
for lef in lefs:
    name = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))

# Draw every instance as a box, by kind
kinds = {
    "macro": ("#808080", 0),
    "lvt": ("#4060c0", 0),
    "slvt": ("#e04040", 0),
    "tap": ("#b0b0b0", 0),
}
top = layout.top_cell()
layers = {kind: layout.layer(db.LayerInfo(100 + index, 0, kind)) for index, kind in enumerate(kinds)}
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.endswith("_SL"):
        kind = "slvt"
    else:
        kind = "lvt"
    top.shapes(layers[kind]).insert(box)
top.clear_insts()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# Show instances, the reserved M7 bands and the die
styles = dict(kinds)
styles["M7.BLK"] = ("#e09030", 5)
for info in layout.layer_infos():
    if info.name not in styles:
        continue
    color, dither = styles[info.name]
    props = lay.LayerProperties()
    props.source_layer = info.layer
    props.source_datatype = info.datatype
    props.source_cellview = 0
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, int(width_px), int(int(width_px) / 2))
print(f"Picture: {png_file}")
