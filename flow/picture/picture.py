# ============================================================================
# picture.py: PNG of the placement, cells coloured by unit
# ============================================================================
# Usage: $PYTHON_EXE picture.py BOXES PNG [WIDTH]
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Colours by unit
# ----------------------------------------------------------------------------
COLOURS = {
    "macro":        0x606060,
    "u_ingress":    0x1f77b4,
    "u_lookup":     0x17becf,
    "u_s1_cache":   0x2ca02c,
    "u_s2_cache":   0xd62728,
    "u_walker":     0xff7f0e,
    "u_park":       0x9467bd,
    "u_replay":     0xe377c2,
    "u_egress":     0x8c564b,
    "u_context":    0xbcbd22,
    "u_fault":      0x7f7f7f,
    "u_axi_read":   0xffbb78,
    "u_reg_bridge": 0x98df8a,
    "top":          0xc7c7c7,
    "spare":        0x000000,
}

boxes_file = sys.argv[1]
png_file   = sys.argv[2]
width      = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")

layers = {}
for index, unit in enumerate(COLOURS):
    layers[unit] = layout.layer(index + 1, 0)
outline = layout.layer(100, 0)

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------
die = None
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"unparsed line: {line.strip()}")
        name = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        box = db.DBox(x0, y0, x1, y1)
        if name == "die":
            die = box
            top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0),
                                                 db.DPoint(x1, y1), db.DPoint(x0, y1),
                                                 db.DPoint(x0, y0)], 0.4))
            continue
        unit = name if name in layers else "top"
        top.shapes(layers[unit]).insert(box)

if die is None:
    raise SystemExit("no die line")

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout_cell = None
index = view.show_layout(layout, False)
view.max_hier()

for unit, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    props.fill_color = COLOURS[unit]
    props.frame_color = COLOURS[unit]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"100/0@{index + 1}"
props.fill_color = 0x000000
props.frame_color = 0x000000
props.dither_pattern = 0
view.insert_layer(view.end_layers(), props)

view.zoom_box(die.enlarged(2.0, 2.0))
height = int(width * (die.height() + 4.0) / (die.width() + 4.0))
view.save_image(png_file, width, height)
