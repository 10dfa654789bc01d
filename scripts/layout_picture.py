# Layout picture from the GDS
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd width=900]
#        [-rd layers=50:M5,60:M6,70:M7] (GDS layer numbers and names)

import os
import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "900"))
if not gds or not png:
    raise SystemExit("layout_picture: give -rd gds=... and -rd png=...")

# Load the layout with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Show the chosen routing layers only
metals = {int(number): name for number, name in
          (item.split(":") for item in globals().get("layers", "50:M5,60:M6,70:M7").split(","))}
shown = []
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    number = node.source_layer
    keep = number in metals and node.source_datatype == 0
    node.visible = keep
    if keep:
        node.dither_pattern = 0
        shown.append(metals[number])
    view.set_layer_properties(iterator, node)
    iterator.next()

# Draw the whole die at the given width
box = view.active_cellview().cell.dbbox()
height = int(round(width * box.height() / box.width()))
view.zoom_box(box)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.save_image(png, width, height)
print(f"layout_picture: {gds} to {png}, {width} x {height} pixels")
