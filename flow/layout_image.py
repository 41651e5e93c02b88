# ============================================================================
# layout_image.py : placement picture from a box list, rendered by KLayout
# ============================================================================
# Usage: python layout_image.py PLACE.boxes OUT.png
# Each line of the box list is "kind x1 y1 x2 y2" in database units.

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

layout = db.Layout()
canvas = layout.create_cell("rnc")
styles = {
    "die": ("#e4e4e4", 0),
    "cell": ("#6f8f6f", 0),
    "macro": ("#3a5fa8", 0),
    "blockage": ("#e0a030", 5),
    "pin": ("#c02020", 0),
    "hold": ("#d08020", 0),
    "clock": ("#101010", 0),
}
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}

# Pins are a few hundred nm, so they are drawn 2 um wide to be seen
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        box = db.Box(*(int(value) for value in corners))
        if kind == "pin":
            box = box.enlarged(1000, 1000)
        canvas.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = canvas
for kind, (color, pattern) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 700)
