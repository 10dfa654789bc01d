# Placement picture by unit
#
# Usage: $PYTHON_EXE scripts/unit_picture.py BOXES PNG [WIDTH]
# BOXES is the list that scripts/unit_boxes.tcl writes from a database.

import sys
import pya

boxes_file, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

units = [
    ("ingress_west", "ingress 0 to 7", 0x3a6fd8),
    ("ingress_east", "ingress 8 to 15", 0x8fb4f2),
    ("egress", "egress", 0xf08a24),
    ("matcher", "matcher", 0x3aa845),
    ("credit", "credit", 0xc8479f),
    ("control", "registers, ring", 0x20b8c0),
    ("other", "unassigned", 0x9a9a9a),
]
interfaces = {
    "ingress": 0x1f3f80,
    "crossbar": 0xb05a00,
    "clock": 0x000000,
    "credit": 0x8a1f6a,
    "ring": 0x107880,
    "scan": 0x606060,
    "other": 0x606060,
}
pin_labels = {"ingress": "ingress", "crossbar": "crossbar", "clock": "clk, rst_n",
              "credit": "credit return", "ring": "ring", "scan": "scan", "other": "other"}

# Read the boxes
die = core = None
source = ""
rams = []
cells = {name: [] for name, _, _ in units}
pins = {}
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "source":
            source = fields[1]
        elif kind in ("die", "core", "ram"):
            box = pya.DBox(*map(float, fields[1:5]))
            if kind == "die":
                die = box
            elif kind == "core":
                core = box
            else:
                rams.append(box)
        elif kind == "cell":
            unit = fields[1] if fields[1] in cells else "other"
            cells[unit].append(pya.DBox(*map(float, fields[2:6])))
        elif kind == "pin":
            group, edge = fields[1], fields[2]
            pins.setdefault((group, edge), []).append((float(fields[3]), float(fields[4])))
print(f"unit_picture: {boxes_file} ({source}), {sum(len(v) for v in cells.values())} cells, {len(rams)} RAMs, {len(pins)} pin groups")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
view = pya.LayoutView()
view.show_layout(layout, False)
layer_number = [0]

def new_layer(colour, frame=None, fill=True):
    layer_number[0] += 1
    index = layout.layer(layer_number[0], 0)
    props = pya.LayerPropertiesNode()
    props.source = f"{layer_number[0]}/0@1"
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = 0 if fill else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
    return top.shapes(index)

text_height = die.height() / 45.0
generator = pya.TextGenerator.default_generator()

def label(shapes, text, x, y, rotate=False, anchor="left"):
    region = generator.text(text, layout.dbu, text_height)
    extent = region.bbox().to_dtype(layout.dbu)
    if rotate:
        shift = {"left": 0, "centre": -extent.width() / 2, "right": -extent.width()}[anchor]
        place = pya.DCplxTrans(1, 90, False, x + extent.height() / 2, y + shift)
    else:
        shift = {"left": 0, "centre": -extent.width() / 2, "right": -extent.width()}[anchor]
        place = pya.DCplxTrans(1, 0, False, x + shift, y - extent.height() / 2)
    shapes.insert(region.transformed(place.to_itrans(layout.dbu)))

# Draw the core, the RAMs and the cells
new_layer(0xf4f4f4, 0x202020).insert(die)
new_layer(0xffffff, 0x808080).insert(core)
for name, _, colour in units:
    shapes = new_layer(colour)
    for box in cells[name]:
        shapes.insert(box)
ram_shapes = new_layer(0xe8d98a, 0x6a5a10)
for box in rams:
    ram_shapes.insert(box)

# Draw each pin group as a bar outside its edge, with its name
text = new_layer(0x000000)
gap = die.width() / 80.0
bar = die.width() / 60.0
for (group, edge), points in sorted(pins.items()):
    shapes = new_layer(interfaces.get(group, 0x606060))
    along = [p[1] for p in points] if edge in ("west", "east") else [p[0] for p in points]
    low, high = min(along), max(along)
    name = pin_labels.get(group, group)
    if edge == "west":
        shapes.insert(pya.DBox(die.left - gap - bar, low, die.left - gap, high))
    elif edge == "east":
        shapes.insert(pya.DBox(die.right + gap, low, die.right + gap + bar, high))
    elif edge == "south":
        shapes.insert(pya.DBox(low, die.bottom - gap - bar, high, die.bottom - gap))
    else:
        shapes.insert(pya.DBox(low, die.top + gap, high, die.top + gap + bar))
    if group == "ingress":
        continue
    middle = (low + high) / 2
    if edge == "south":
        below = 2.6 if group == "clock" else 1.0
        label(text, name, middle, die.bottom - 2 * gap - bar - below * text_height, anchor="centre")
    elif edge == "north":
        label(text, name, middle, die.top + 2 * gap + bar + text_height, anchor="centre")
    elif edge == "west":
        label(text, name, die.left - 2 * gap - bar - 2 * text_height, middle, rotate=True, anchor="centre")
    else:
        label(text, name, die.right + 2 * gap + bar + text_height, middle, rotate=True, anchor="centre")

# Name the ingress pin bands along the side edges
label(text, "ingress and grant pins, ports 0 to 7", die.left - 2 * gap - bar - 1.6 * text_height, die.center().y, rotate=True, anchor="centre")
label(text, "ingress and grant pins, ports 8 to 15", die.right + 2 * gap + bar + 0.4 * text_height, die.center().y, rotate=True, anchor="centre")

# Add the legend right of the die
legend_x = die.right + 4 * gap + bar + 2 * text_height
legend_y = die.top - text_height
swatch = text_height
for name, title, colour in units + [("ram", "RAM", 0xe8d98a)]:
    new_layer(colour, 0x404040).insert(pya.DBox(legend_x, legend_y - swatch / 2, legend_x + swatch, legend_y + swatch / 2))
    label(text, title, legend_x + 1.6 * swatch, legend_y)
    legend_y -= 1.8 * text_height
label(text, f"{die.width():.1f} x {die.height():.1f} um", legend_x, legend_y - text_height)

# Write the picture
frame = top.dbbox().enlarged(gap, gap)
height = int(round(width * frame.height() / frame.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(frame)
view.save_image_with_options(png, width, height, 0, 2, 0.0, pya.DBox(), False)
print(f"unit_picture: {png}, {width} x {height} pixels")
