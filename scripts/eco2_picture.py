# ----------------------------------------------------------------------
# eco2_picture.py
# Picture of the ECO's new wires over the layout
# ----------------------------------------------------------------------

# Run as: klayout -zz -r scripts/eco2_picture.py -rd gds=FINAL.gds
#   -rd before=START.gds -rd nets=changed_nets.txt -rd picture=FILE.png
# The metal layers M1 to M5 are drawn faint and the new wires of the
# changed nets (the shapes that carry a changed net's name and are not in
# the start layout) bright, over the box that holds them with a margin.

import pya

METALS = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0)]
MARGIN_UM = 8.0

with open(nets) as handle:
    changed = {line.strip() for line in handle if line.strip()}

old = set()
start = pya.Layout()
start.read(before)
for index in start.layer_indexes():
    info = start.get_info(index)
    for shape in start.top_cell().shapes(index).each():
        if shape.property(1) in changed:
            old.add((info.layer, info.datatype, str(shape)))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
new_layer = layout.layer(pya.LayerInfo(1000, 0, "ECO 2 wires"))
area = pya.DBox()
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if shape.property(1) in changed and (info.layer, info.datatype, str(shape)) not in old:
            top.shapes(new_layer).insert(shape)
            area += shape.dbbox()
if area.empty():
    raise RuntimeError(f"eco2_picture: no new shape of {gds} carries a changed net's name")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
handle = view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
colours = ["#e4e4e4", "#d4e0ec", "#dcecd4", "#ecdcd0", "#e8d8e8"]
for (number, datatype), colour in zip(METALS, colours):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{handle + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
highlight = pya.LayerPropertiesNode()
highlight.source = f"1000/0@{handle + 1}"
highlight.fill_color = 0xd01010
highlight.frame_color = 0xd01010
highlight.dither_pattern = 0
highlight.width = 2
view.insert_layer(view.end_layers(), highlight)
view.zoom_box(area.enlarged(MARGIN_UM, MARGIN_UM))
view.save_image(picture, 960, 640)
print(f"eco2_picture: {picture}, {area.width():.1f} by {area.height():.1f} um of new wires")
