# ============================================================================
# layout_picture.py
# Small layout picture of a flow database for the README
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py BOXES.txt PICTURE.png")
boxes_file, png_file = sys.argv[1:]
if not os.path.isfile(boxes_file):
    sys.exit(f"layout_picture: missing {boxes_file}")

# Boxes from layout_picture.tcl
picture = db.Layout()
top = picture.create_cell("pinhel_sgw")
layers = {
    "die":      picture.layer(1, 0),
    "cell":     picture.layer(2, 0),
    "changed":  picture.layer(6, 0),
    "macro":    picture.layer(3, 0),
    "blockage": picture.layer(4, 0),
    "pin":      picture.layer(5, 0),
}
counts = dict.fromkeys(layers, 0)
with open(boxes_file) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if fields[0] == "units":
            picture.dbu = 1.0 / int(fields[1])
            continue
        if fields[0] not in layers or len(fields) != 5:
            sys.exit(f"layout_picture: line {number} not understood: {line.strip()}")
        x0, y0, x1, y1 = (int(value) for value in fields[1:])
        if fields[0] == "pin":
            # Pins are drawn at least 1 um across, or they vanish at this scale.
            grow = int(0.5 / picture.dbu)
            x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
        top.shapes(layers[fields[0]]).insert(db.Box(x0, y0, x1, y1))
        counts[fields[0]] += 1
for kind in ("die", "cell", "macro", "pin"):
    if counts[kind] == 0:
        sys.exit(f"layout_picture: no {kind} boxes in {boxes_file}")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [
    ("die",      0x000000, 0xffffff, 1),
    ("cell",     0xb0b0b0, 0xb0b0b0, 0),
    ("changed",  0xe07010, 0xe07010, 0),
    ("blockage", 0xd08020, 0xd08020, 5),
    ("macro",    0x1840b0, 0x5080e0, 0),
    ("pin",      0xd02020, 0xd02020, 0),
]
for kind, frame_color, fill_color, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[kind]).layer}/0@1"
    node.frame_color = frame_color
    node.fill_color = fill_color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 520)
if not os.path.isfile(png_file) or os.path.getsize(png_file) == 0:
    sys.exit(f"layout_picture: no picture written to {png_file}")
print(f"layout_picture: {png_file}")
