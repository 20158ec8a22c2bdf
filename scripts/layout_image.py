# Layout picture from a DEF

import glob
import os
import re
import sys

import pya

if any(name not in os.environ for name in ("DEF", "PNG", "PLATFORM_DIR")):
    print("layout_image: set DEF, PNG and PLATFORM_DIR")
    sys.exit(2)
definition = os.environ["DEF"]
picture = os.environ["PNG"]
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
width = int(os.environ.get("WIDTH", "900"))

# Read the cell sizes from the kit's LEFs
sizes = {}
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    with open(lef) as stream:
        for name, cell_width, cell_height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.S | re.M):
            sizes[name] = (float(cell_width), float(cell_height))

# Read the die, components, fences and blockages from the DEF
with open(definition) as stream:
    text = stream.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
regions = re.findall(r"^- \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", (re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M) or re.search("()", "")).group(1), re.M)
blockages = re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", (re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M) or re.search("()", "")).group(1), re.S)
print(f"layout_image: read {definition}")

# Draw each placed component as a box of its group's colour
groups = (
    ("macros", 0x2f5d9b),
    ("lane 0", 0x3b7dd8),
    ("lane 1", 0xd8653b),
    ("other logic", 0x2e9e4f),
    ("taps", 0xb0b0b0),
    ("spare cells", 0x000000),
)
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("placement")
layer = {name: layout.layer(200 + index, 0) for index, (name, color) in enumerate(groups)}
counts = dict.fromkeys(layer, 0)
flipped = ("E", "W", "FE", "FW")
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if master not in sizes:
        continue
    cell_width, cell_height = (round(size * dbu) for size in sizes[master])
    if orient in flipped:
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(int(x), int(y), int(x) + cell_width, int(y) + cell_height)
    if name.startswith("spare_"):
        # Grow the spares, which are 0.3 um tall, so that each group shows as a block
        top.shapes(layer["spare cells"]).insert(box.enlarged(round(0.6 * dbu), round(0.6 * dbu)))
        counts["spare cells"] += 1
        continue
    if master.startswith("fake"):
        group = "macros"
    elif master.startswith("TAPCELL"):
        group = "taps"
    elif name.startswith("u_lane0/"):
        group = "lane 0"
    elif name.startswith("u_lane1/"):
        group = "lane 1"
    else:
        group = "other logic"
    top.shapes(layer[group]).insert(box)
    counts[group] += 1
print("layout_image: " + ", ".join(f"{count} {group}" for group, count in counts.items()))

# Outline the die and the fences, and hatch the keep-out
outline = layout.layer(210, 0)
top.shapes(outline).insert(pya.Box(*die))
for box in regions:
    top.shapes(outline).insert(pya.Box(*(int(value) for value in box)))
keepout = layout.layer(211, 0)
for box in blockages:
    top.shapes(keepout).insert(pya.Box(*(int(value) for value in box)))

# Render at the die's proportions
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = [(layer[name], color, 0) for name, color in groups] + [(outline, 0x000000, 1), (keepout, 0xd62728, 9)]
for index, color, dither in styles:
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
box = top.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"layout_image: wrote {picture}, {width} x {height}")
