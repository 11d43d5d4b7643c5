import re
import pya

# The routed block at low detail, with a box around each of the ECO's cells.
layout_file = gds
def_file = def_path
out_file = image
layer_properties = lyp

view = pya.LayoutView()
view.load_layout(layout_file, 0)
view.max_hier()
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell

# ECO CELLS
marker = layout.layer(pya.LayerInfo(999, 0, "eco1"))
units = None
pattern = re.compile(r"^\s*- (u_bank\.u_branch\d\.clamp_\S+) (\S+) \+ \w+ \( (\d+) (\d+) \)")
with open(def_file) as source:
    for line in source:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = pattern.match(line)
        if found:
            x = int(found.group(3)) / units
            y = int(found.group(4)) / units
            box = pya.DBox(x - 1.0, y - 1.0, x + 2.0, y + 2.0)
            top.shapes(marker).insert(box.to_itype(layout.dbu))

# DRAWING
# M2 to M4 in grey, and the boxes in red.
view.load_layer_props(layer_properties)
shown = ("20/0", "30/0", "40/0")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source.split("@")[0] in shown
    properties.fill_color = 0xa8b0c8
    properties.frame_color = 0xa8b0c8
    properties.dither_pattern = 0
    node.next()
boxes = pya.LayerPropertiesNode()
boxes.source = "999/0@1"
boxes.fill_color = 0xff0000
boxes.frame_color = 0xff0000
boxes.dither_pattern = 0
boxes.width = 2
view.insert_layer(view.end_layers(), boxes)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out_file, 700, 974)
