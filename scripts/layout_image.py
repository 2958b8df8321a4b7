# ============================================================================
# layout_image.py            Small layout picture from the final GDS
# ============================================================================

# Run with: klayout -zz -r scripts/layout_image.py -rd gds=FILE -rd png=FILE
# The picture shows the macros, the power straps and the signal layers up to
# M7 over the cell area, with no text.

import klayout.db as db
import klayout.lay as lay

width_px = 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.load_layout(gds, True)
view.max_hier()

# Layer colours: ASAP7 numbers M1 to M9 as 19, 20, 30, 40, 50, 60, 70, 80 and 90
colours = {19: "#c0c0c0", 20: "#7fa7d8", 30: "#90c890", 40: "#e0b060", 50: "#c080c0",
           60: "#60c0c0", 70: "#d07070", 80: "#a0a0ff", 90: "#ffa040"}
view.clear_layers()
layout = view.cellview(cellview).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    props = lay.LayerProperties()
    props.source = f"{info.layer}/{info.datatype}@1"
    colour = colours.get(info.layer)
    props.visible = colour is not None and info.datatype == 0
    if colour:
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = layout.top_cell().dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(png, width_px, height_px)
