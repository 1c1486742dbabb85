"""Picture of a GDS: routing layers in their own colours, cell frames off.

$PYTHON_EXE scripts/gds_png.py LAYOUT.gds PICTURE.png [WIDTH]
"""
import sys

import klayout.lay as lay

layout_path, picture = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# GDS layer, colour, dither pattern (0 solid, 1 hollow, 2 dense, 5 sparse)
STYLE = [
    (235, 0x000000, 1),
    (19, 0xb0b0b0, 5),
    (20, 0x4060ff, 5),
    (30, 0x20a040, 5),
    (40, 0xff9020, 5),
    (50, 0xe02020, 5),
    (60, 0x9040c0, 5),
    (70, 0x00a0c0, 5),
    (80, 0x606060, 1),
    (90, 0x303030, 1),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#202020")
index = view.load_layout(layout_path, False)
view.clear_layers()
for number, colour, dither in STYLE:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.max_hier()

layout = view.cellview(index).layout()
box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"wrote {picture}, {width} x {height}")
