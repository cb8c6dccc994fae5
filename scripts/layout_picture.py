import os

import klayout.db as db
import klayout.lay as lay

# LAYOUT
gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()

# LAYERS
# Routing metals M3 to M7. The M1 and M2 rails and the M8 and M9 mesh would hide the rest.
colors = {3: 0x30c030, 4: 0xe0a000, 5: 0xd03030, 6: 0xa040c0, 7: 0x20b0b0}
layout = view.cellview(0).layout()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    metal = {30: 3, 40: 4, 50: 5, 60: 6, 70: 7}.get(info.layer)
    if info.datatype != 0 or metal is None:
        continue
    properties.source = f"{info.layer}/{info.datatype}@1"
    color = colors[metal]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)

view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = layout.top_cell().bbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
