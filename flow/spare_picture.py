import re
import pya

# The routed block at low detail, with a box around each spare cell.
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell

# SPARE CELLS
# With a list of used spares (an ECO's), only those are boxed.
listed = None
if "used" in globals() and used:
    with open(used) as names:
        listed = {line.split()[0] for line in names if line.strip() and not line.startswith("#")}
marker = layout.layer(pya.LayerInfo(999, 0, "spares"))
units = None
found_cells = 0
pattern = re.compile(r"^\s*- (" + prefix + r"\d+_\w+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)")
with open(def_path) as source:
    for line in source:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = pattern.match(line)
        if match and (listed is None or match.group(1) in listed):
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            top.shapes(marker).insert(pya.DBox(x - 0.5, y - 0.5, x + 1.0, y + 0.8).to_itype(layout.dbu))
            found_cells += 1
if found_cells == 0:
    raise SystemExit("spare picture: no cell named " + prefix + "* in " + def_path)

# DRAWING
# M2 to M4 in grey, and the spares in red.
view.load_layer_props(lyp)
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
view.save_image(image, 700, 974)
print("spare picture: %d cells boxed in %s" % (found_cells, image))
