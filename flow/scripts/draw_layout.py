# ============================================================================
# draw_layout.py  Layout picture from the box list
# ============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
congestion_path = sys.argv[4] if len(sys.argv) > 4 else None

# Drawing order and colours, macros below the cells
styles = [
    ("die",      0xffffff, 0x000000, False),
    ("macro",    0xb8b8b8, 0x505050, True),
    ("logic",    0x4a90d9, 0x4a90d9, True),
    ("buffer",   0xe8a33d, 0xe8a33d, True),
    ("flop",     0xc0392b, 0xc0392b, True),
    ("fence",    0x000000, 0x1e8449, False),
    ("overflow", 0xff00ff, 0xff00ff, True),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(index, 0) for index, (kind, *_) in enumerate(styles)}

die = None
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        if kind == "die":
            die = db.DBox(x0, y0, x1, y1)
if die is None:
    sys.exit(f"{boxes_path}: no die outline")

# Congested routing cells of the global route report
# With congestion drawn, the cells are greyed so that the overflow stands out.
if congestion_path:
    corner = r"\(([-\d.]+), ([-\d.]+)\)"
    count = 0
    with open(congestion_path) as report:
        for line in report:
            found = re.search(rf"bbox = {corner} - {corner}", line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                top.shapes(layers["overflow"]).insert(db.DBox(x0, y0, x1, y1))
                count += 1
    print(f"{congestion_path}: {count} congested routing cells")
    grey = 0xdddddd
    for index, (kind, fill, frame, filled) in enumerate(styles):
        if kind in ("logic", "buffer", "flop"):
            styles[index] = (kind, grey, grey, filled)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, fill, frame, filled) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1 if kind in ("die", "fence", "macro") else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
height = max(1, round(width * die.height() / die.width()))
view.save_image_with_options(picture_path, width, height, 0, 1, 0, die.enlarged(1.0, 1.0), False)
