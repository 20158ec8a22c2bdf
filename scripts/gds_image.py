# Routed layout picture from the GDS

import os
import sys

import pya

if any(name not in os.environ for name in ("GDS", "PNG")):
    print("gds_image: set GDS and PNG")
    sys.exit(2)
width = int(os.environ.get("WIDTH", "1000"))

# Signal metals M2 to M7 and the die; the M8 and M9 straps would cover everything
metals = (
    ("M2", 20, 0x3b7dd8),
    ("M3", 30, 0xd8653b),
    ("M4", 40, 0x2e9e4f),
    ("M5", 50, 0xc9a227),
    ("M6", 60, 0x9b4fd8),
    ("M7", 70, 0x808080),
)
view = pya.LayoutView()
view.load_layout(os.environ["GDS"], False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, number, color in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
boundary = pya.LayerPropertiesNode()
boundary.source = "235/0@1"
boundary.frame_color = 0x000000
boundary.dither_pattern = 1
boundary.fill_color = 0xffffff
view.insert_layer(view.end_layers(), boundary)
view.max_hier_levels = 1
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["PNG"], width, height)
print(f"gds_image: wrote {os.environ['PNG']}, {width} x {height}")
