# Routed layout picture
import klayout.db as db
import klayout.lay as lay

# Draw the metal layers of the final GDS, lowest first
layers = [
    ("M2", 20, "#3050c0"),
    ("M3", 30, "#30a050"),
    ("M4", 40, "#c08030"),
    ("M5", 50, "#a040a0"),
    ("M6", 60, "#30a0a0"),
    ("M7", 70, "#c04040"),
    ("M8", 80, "#b0b0b0"),
    ("M9", 90, "#909090"),
]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
view.max_hier_levels = 20

for name, number, color in layers:
    props = lay.LayerProperties()
    props.source = f"{number}/0@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png_file, int(width_px), int(int(width_px) / 2))
print(f"Picture: {png_file}")
