# ============================================================================
# eco_picture.py: layout picture of the ECO region
# ============================================================================
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, report, cells, png = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1000
layers = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp"

# Region: the stage-2 channel and the macro columns beside it
with open(report) as text:
    found = re.search(r"Stage-2 channel: \(([\d.]+) ([\d.]+)\) to \(([\d.]+) ([\d.]+)\) um", text.read())
if not found:
    sys.exit(f"{report} gives no stage-2 channel")
left, bottom, right, top = (float(value) for value in found.groups())
region = db.DBox(left - 12.0, bottom - 4.0, right + 12.0, top + 4.0)

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# New cells outlined on a layer of their own
layout = view.cellview(0).layout()
top_cell = view.cellview(0).cell
marker = layout.layer(db.LayerInfo(1000, 0, "eco cells"))
count = 0
with open(cells) as outlines:
    for line in outlines:
        name, x_min, y_min, x_max, y_max = line.split()
        top_cell.shapes(marker).insert(db.DBox(float(x_min), float(y_min), float(x_max), float(y_max)))
        count += 1

properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.frame_color = 0xFF2020
properties.fill_color = 0xFF2020
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.zoom_box(region)
view.save_image(png, width, int(width * region.height() / region.width()))
print(f"{png}: {count} new cells outlined in {region}")

# The whole die beside it (NAME_die.png), since the register read
# multiplexer and the scan lockup latches stand outside the channel
die_png = re.sub(r"\.png$", "", png) + "_die.png"
die = top_cell.dbbox()
view.zoom_box(die)
view.save_image(die_png, 2 * width, int(2 * width * die.height() / die.width()))
print(f"{die_png}: {count} new cells outlined in {die}")
