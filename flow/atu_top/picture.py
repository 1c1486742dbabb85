# Picture of a placed layout from its DEF and LEFs
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")

# partitions (their M3 obstruction), cell outlines, fences, the M6 band blockage and the pins only
# (the last in the list is drawn on top)
shown = {"M3.OBS": 0xe0e0e0, "OUTLINE": 0x404040, "REGIONS": 0x2060ff, "M6.BLK": 0xff8000, "M4.PIN": 0xc00000,
         "M5.PIN": 0xc00000}
view.clear_layers()
layout = view.cellview(0).layout()
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name in shown:
    if name not in indexes:
        continue
    index = indexes[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
    properties.name = name
    properties.frame_color = shown[name]
    properties.fill_color = shown[name]
    properties.dither_pattern = {"M3.OBS": 0, "OUTLINE": 1, "M4.PIN": 0, "M5.PIN": 0}.get(name, 5)
    properties.transparent = name != "M3.OBS"
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image_with_options(picture, 2000, int(2000 * 340 / 253), 0, 0, 0, db.DBox(), False)
print(f"wrote {picture}")
