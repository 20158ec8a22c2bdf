# Routed picture of an ECO's region

import os
import sys

import pya

if any(name not in os.environ for name in ("GDS", "PNG", "MARKS")):
    print("eco_region_image: set GDS, PNG and MARKS")
    sys.exit(2)
width = int(os.environ.get("WIDTH", "1000"))
margin = float(os.environ.get("MARGIN", "6"))

# Read the marked cells
marks = []
with open(os.environ["MARKS"]) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("used", "changed"):
            print(f"eco_region_image: cannot parse line {number} of {os.environ['MARKS']}")
            sys.exit(2)
        marks.append((fields[0], fields[1], *map(float, fields[2:])))
if not marks:
    print("eco_region_image: no marked cells")
    sys.exit(2)

# Load the layout and add the marks on layers of their own
view = pya.LayoutView()
view.load_layout(os.environ["GDS"], False)
layout = view.cellview(0).layout()
top = layout.top_cell()
mark_layers = {"used": layout.layer(1001, 0), "changed": layout.layer(1002, 0)}
for kind, name, x0, y0, x1, y1 in marks:
    top.shapes(mark_layers[kind]).insert(pya.DBox(x0, y0, x1, y1).enlarged(0.15, 0.15))

# Show M2 to M4 in light colours, where the patch's wires run, and the marks on top
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.clear_layers()
for source, color, dither in (("20/0@1", 0x9cbcf0, 1), ("30/0@1", 0xf0b49c, 1), ("40/0@1", 0x9cd8ac, 1),
                              ("1002/0@1", 0x000000, 0), ("1001/0@1", 0xe00000, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = dither
    properties.width = 2 if source.startswith("100") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1

# Frame the marked cells with a margin
region = pya.DBox()
for kind, name, x0, y0, x1, y1 in marks:
    region += pya.DBox(x0, y0, x1, y1)
region = region.enlarged(margin, margin)
view.zoom_box(region)
height = int(width * region.height() / region.width())
view.save_image(os.environ["PNG"], width, height)
print(f"eco_region_image: {len(marks)} cells marked, region {region}, wrote {os.environ['PNG']}")
