# ============================================================================
# layout.py: PNG of the routed GDS with the kit's layer colours
# ============================================================================
# Usage: $PYTHON_EXE layout.py GDS LYP PNG [WIDTH]
import sys

import klayout.db as db
import klayout.lay as lay

gds_file = sys.argv[1]
lyp_file = sys.argv[2]
png_file = sys.argv[3]
width    = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_file, False)
view.load_layer_props(lyp_file)
view.max_hier()

# Signal metals M2 to M7 and the macros' M4 blockage only; the M8 and M9
# supply mesh and the cell layers hide the routing
shown = {(20, 0): 0x4060ff, (30, 0): 0xe03030, (40, 0): 0x20a040, (50, 0): 0xff9900,
         (60, 0): 0x9040c0, (70, 0): 0x00b0b0, (40, 4): 0x404040}
layout = view.cellview(index).layout()
top = layout.top_cell()
box = top.dbbox()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in shown
    if key in shown:
        node.fill_color = shown[key]
        node.frame_color = shown[key]
        node.dither_pattern = 1 if key != (40, 4) else 0
        node.transparent = True
    iterator.next()

view.zoom_box(box.enlarged(1.0, 1.0))
height = int(width * (box.height() + 2.0) / (box.width() + 2.0))
view.save_image(png_file, width, height)
