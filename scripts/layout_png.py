#!/usr/bin/env python3
"""Draw a placed atu_part DEF as a PNG: SRAMs, cells by fence, M6 band, pins."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes, section  # noqa: E402

# layer name, fill, frame, dither pattern (0 solid, 1 hollow, 5 sparse hatch)
STYLE = [
    ("die", 0xffffff, 0x000000, 1),
    ("band", 0xf2e6ff, 0xb080e0, 0),
    ("fence", 0xffffff, 0x808080, 1),
    ("other", 0x707070, 0x707070, 0),
    ("bank0", 0x2f7fd0, 0x2f7fd0, 0),
    ("bank1", 0xe07020, 0xe07020, 0),
    ("tap", 0xc8c8c8, 0xc8c8c8, 0),
    ("sram", 0xd8d8d8, 0x303030, 0),
    ("pin", 0xd02020, 0xd02020, 0),
]


def read_groups(path):
    with open(path) as handle:
        text = handle.read()
    members = {}
    for block in re.split(r"^\s*-\s+", section(text, "GROUPS"), flags=re.M)[1:]:
        words = block.replace(";", " ").split()
        members.update((name.replace("\\", ""), words[0]) for name in words[1:] if not name.startswith("+"))
        if "+" in words:
            for name in words[1:words.index("+")]:
                members[name.replace("\\", "")] = words[0]
    regions = []
    for name, x0, y0, x1, y1 in re.findall(
            r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            section(text, "REGIONS"), re.M):
        regions.append((name, int(x0), int(y0), int(x1), int(y1)))
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return members, [(n, x0 / units, y0 / units, x1 / units, y1 / units) for n, x0, y0, x1, y1 in regions]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_lef = os.path.join(flow_home, "platforms/asap7/lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[
        os.path.join(kit_lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(kit_lef, "asap7sc7p5t_28_SL_1x_220121a.lef"),
        os.path.join(kit_lef, "fakeregfile_128x64.lef")])
    parser.add_argument("--groups", help="DEF with the fence groups, if the placed DEF has none")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    groups, regions = read_groups(args.groups or args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("atu_part")
    layers = {name: layout.layer(index, 0, name) for index, (name, *_rest) in enumerate(STYLE)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

    # outline and fill-bus band
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    box("die", die_x0, die_y0, die_x1, die_y1)
    for layer, x0, y0, x1, y1 in design["blockages"]:
        if layer == "M6":
            box("band", x0, y0, x1, y1)
    for _name, x0, y0, x1, y1 in regions:
        box("fence", x0, y0, x1, y1)

    # cells by fence, then SRAMs
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeregfile"):
            layer = "sram"
        elif master.startswith("TAPCELL"):
            layer = "tap"
        else:
            layer = groups.get(name, "other")
            layer = layer if layer in layers else "other"
        box(layer, x, y, x + width, y + height)

    # pins, drawn wider than they are to show at this scale
    for _name, _layer, place in design["pins"]:
        if place:
            box("pin", place[0] - 0.8, place[1] - 0.12, place[0], place[1] + 0.12)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, fill, frame, dither in STYLE:
        props = lay.LayerPropertiesNode()
        props.source = "%s@%d" % (name, index + 1)
        props.source_layer_index = layers[name]
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(die_x0 - 0.5, die_y0 - 0.5, die_x1 + 0.5, die_y1 + 0.5))
    height = int(args.width * (die_y1 - die_y0 + 1) / (die_x1 - die_x0 + 1))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
