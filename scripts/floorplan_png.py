"""Picture of a final floorplan from its DEF: partitions, SRAMs, cells, fences, pins and fill-bus bands.

$PYTHON_EXE scripts/floorplan_png.py --def atu_top.def --part-def atu_part.def --part-lef atu_part.lef --title TEXT --png PICTURE.png
$PYTHON_EXE scripts/floorplan_png.py --def atu_part.def --title TEXT --png PICTURE.png
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes  # noqa: E402

SRAM = "fakeregfile_128x64"
PARTITION = "atu_part"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}
KEPT = {"REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "GROUPS"}

# DEF orientation to klayout rotation and mirror code, as the klayout DEF reader maps them
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}

# layer, legend text, fill, frame, dither pattern (0 solid, 1 hollow, 9 wide hatch) and frame width,
# drawn in this order with the last on top
STYLE = [
    ("partition", "partition", 0xe8eef8, 0x1f3566, 0, 2),
    ("cell", "standard cell", 0x8fbf8c, 0x8fbf8c, 0, 0),
    ("port", "port register", 0x1f6e43, 0x1f6e43, 0, 0),
    ("fence", "port register fence", 0xffffff, 0x1f6e43, 1, 1),
    ("region", "port region", 0xffffff, 0x8e24aa, 1, 2),
    ("sram", "SRAM", 0xaab4c2, 0x3a4656, 0, 1),
    ("band", "M6 fill-bus band", 0xff8c00, 0xff8c00, 9, 1),
    ("die", "die", 0xffffff, 0x000000, 1, 2),
    ("pin", "signal pin", 0xd00000, 0xd00000, 0, 0),
    ("label", None, 0xffffff, 0xffffff, 0, 0),
    ("text", None, 0x000000, 0x000000, 0, 0),
]

# sizes in pixels
# The view's bitmap font takes about 15 pixels a character at the resolution used.
MARGIN = 30
LEGEND = 380
TITLE = 60
LINE = 28
CHARACTER = 15


def fail(message):
    raise SystemExit("floorplan_png.py: %s" % message)


def numbers(words):
    return [int(word) for word in words if word.lstrip("-").isdigit()]


def read_def(path):
    header = {}
    statements = {name: [] for name in KEPT}
    section = None
    statement = []
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] in ("UNITS", "DIEAREA", "ROW"):
                    header.setdefault(words[0], []).append(words)
                continue
            if words[:2] == ["END", section]:
                section = None
            elif section in KEPT:
                statement += words
                if words[-1].endswith(";"):
                    statements[section].append(statement)
                    statement = []
    if not ended:
        fail("%s ends before END DESIGN" % path)
    if "UNITS" not in header or "DIEAREA" not in header:
        fail("%s has no UNITS or DIEAREA" % path)
    units = float(header["UNITS"][0][3])

    def boxes(values):
        return [db.DBox(*(value / units for value in values[start:start + 4]))
                for start in range(0, len(values) - 3, 4)]

    design = {"die": boxes(numbers(header["DIEAREA"][0]))[0], "rows": [], "components": [], "pins": [],
              "blockages": [], "regions": [], "groups": set()}
    for words in header.get("ROW", []):
        x, y = int(words[3]), int(words[4])
        design["rows"].append(db.DBox(x / units, y / units, (x + int(words[7]) * int(words[11])) / units, y / units))
    for words in statements["COMPONENTS"]:
        status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
        if status:
            at = status[0]
            design["components"].append((words[1], words[2], int(words[at + 2]) / units,
                                         int(words[at + 3]) / units, words[at + 5]))
    for words in statements["PINS"]:
        status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if status and "POWER" not in words and "GROUND" not in words:
            at = status[0]
            design["pins"].append((words[1], int(words[at + 2]) / units, int(words[at + 3]) / units))
    for words in statements["BLOCKAGES"]:
        if words[1] == "LAYER" and "RECT" in words:
            design["blockages"] += [(words[2], box) for box in boxes(numbers(words[words.index("RECT"):]))]
    for words in statements["REGIONS"]:
        design["regions"] += boxes(numbers(words[2:words.index("+") if "+" in words else len(words)]))
    for words in statements["GROUPS"]:
        design["groups"] |= set(words[2:words.index("+") if "+" in words else len(words) - 1])
    return design


def placement(size, x, y, orient):
    if orient not in ORIENTATIONS:
        fail("orientation %s not known" % orient)
    placed = db.DTrans(ORIENTATIONS[orient], False, 0, 0) * db.DBox(0, 0, *size)
    return db.DTrans(ORIENTATIONS[orient], False, x - placed.left, y - placed.bottom)


def placed_box(size, x, y, orient):
    return db.DBox(0, 0, *size).transformed(placement(size, x, y, orient))


def corridor(srams, outline):
    """Middle of the corridor between the lower and upper SRAM rows"""
    lower = [box.top for box in srams if box.top < outline.center().y]
    upper = [box.bottom for box in srams if box.bottom > outline.center().y]
    return (max(lower) + min(upper)) / 2 if lower and upper else outline.center().y


def pin_names(names):
    """Pin names shortened to their first word, the most frequent first (lsu_*, scan_*, clk)"""
    groups = {}
    for name in names:
        groups.setdefault(name.split("_")[0], set()).add(name)
    ordered = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    return ", ".join(prefix + "_*" if len(members) > 1 else members.pop() for prefix, members in ordered)


def main():
    kit_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--part-def", help="the partition's final DEF, for the SRAMs inside each partition")
    parser.add_argument("--part-lef", help="the partition's abstract")
    parser.add_argument("--lef", nargs="*", default=[os.path.join(kit_lef, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", SRAM + ".lef")])
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    if bool(args.part_def) != bool(args.part_lef):
        fail("--part-def and --part-lef go together")
    lefs = args.lef + ([args.part_lef] if args.part_lef else [])
    for path in lefs + [args.def_file] + ([args.part_def] if args.part_def else []):
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    inner = read_def(args.part_def) if args.part_def else None
    missing = sorted({master for _name, master, *_rest in design["components"] if master not in sizes})
    if missing:
        fail("no LEF size for %s" % " ".join(missing[:5]))
    die = design["die"]

    # pins by the die edge nearest to each
    edges = {}
    for name, x, y in design["pins"]:
        edge = min((x - die.left, "west"), (die.right - x, "east"), (y - die.bottom, "south"), (die.top - y, "north"))
        edges.setdefault(edge[1], []).append((name, x, y))

    # scale and frame
    # The frame holds the die, a margin for the pin marks with their names below, the legend and the title.
    scale = die.width() / (args.width - LEGEND - 2 * MARGIN)
    frame = db.DBox(die.left - MARGIN * scale, die.bottom - (MARGIN + LINE * len(edges)) * scale,
                    die.right + (MARGIN + LEGEND) * scale, die.top + TITLE * scale)
    height = round(frame.height() / scale)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0, name) for index, (name, *_rest) in enumerate(STYLE)}

    def draw(layer, shape):
        top.shapes(layers[layer]).insert(shape)

    def text(string, x, y, centred=True, backed=False):
        label = db.DText(string, x, y)
        label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        draw("text", label)
        if backed:
            width = (len(string) * CHARACTER + 8) * scale
            draw("label", db.DBox(x - width / 2, y - LINE / 2 * scale, x + width / 2, y + LINE / 2 * scale))

    # outline and fill-bus bands
    draw("die", die)
    bands = [area for layer, area in design["blockages"] if layer == "M6"]
    for area in bands:
        draw("band", area)
    if not bands:
        print("note: %s has no M6 blockage, so no band is drawn" % args.def_file)

    # partitions and their SRAMs
    partitions = [component for component in design["components"] if component[1] == PARTITION]
    if inner:
        srams = [placed_box(sizes[SRAM], x, y, orient)
                 for _name, master, x, y, orient in inner["components"] if master == SRAM]
        if not partitions or not srams:
            fail("%d partitions in %s, %d SRAMs in %s" % (len(partitions), args.def_file, len(srams), args.part_def))
        outline = db.DBox(0, 0, *sizes[PARTITION])
        if outline.to_itype(layout.dbu) != inner["die"].to_itype(layout.dbu):
            fail("%s has die %s, its abstract %s" % (args.part_def, inner["die"], outline))
        centre = db.DPoint(outline.center().x, corridor(srams, outline))
        for name, _master, x, y, orient in partitions:
            trans = placement(sizes[PARTITION], x, y, orient)
            draw("partition", outline.transformed(trans))
            for box in srams:
                draw("sram", box.transformed(trans))
            label = "%s %s" % (name.replace("\\", "").split(".")[0], {"N": "R0", "FN": "MY"}.get(orient, orient))
            text(label, (trans * centre).x, (trans * centre).y, backed=True)

        # spine: the gap between the two partition columns
        placed = [placed_box(sizes[PARTITION], x, y, orient) for _name, _master, x, y, orient in partitions]
        west = [box.right for box in placed if box.center().x < die.center().x]
        east = [box.left for box in placed if box.center().x > die.center().x]
        if west and east:
            highest = max(placed, key=lambda box: box.top)
            text("spine", (max(west) + min(east)) / 2, highest.bottom + corridor(srams, outline), backed=True)

    # standard cells and port register fences
    for name, master, x, y, orient in design["components"]:
        if master in (PARTITION, SRAM) or master.startswith(PHYSICAL):
            continue
        draw("port" if name in design["groups"] else "cell", placed_box(sizes[master], x, y, orient))
    for box in design["regions"]:
        draw("fence", box)

    # partition SRAMs and port region
    own = [(name.replace("\\", "").split(".")[0], placed_box(sizes[SRAM], x, y, orient))
           for name, master, x, y, orient in design["components"] if master == SRAM]
    for _bank, box in own:
        draw("sram", box)
    for bank in sorted({bank for bank, _box in own}):
        columns = [box for name, box in own if name == bank]
        text(bank, (min(box.left for box in columns) + max(box.right for box in columns)) / 2,
             corridor([box for _name, box in own], die), backed=True)
    # The final DEF holds no port region, so it is drawn from the last SRAM column to the rows' east end.
    if own and len(design["rows"]) > 1:
        heights = sorted({row.bottom for row in design["rows"]})
        sram_edge = max(box.right for _bank, box in own)
        draw("region", db.DBox(sram_edge, heights[0], max(row.right for row in design["rows"]),
                               2 * heights[-1] - heights[-2]))

    # pin marks and names
    mark = 12 * scale
    pitch = scale / 2
    row = die.bottom - (MARGIN + LINE / 2) * scale
    for edge, pins in sorted(edges.items(), key=lambda item: -len(item[1])):
        for _name, x, y in pins:
            draw("pin", {"west": db.DBox(die.left - mark, y - pitch, die.left, y + pitch),
                         "east": db.DBox(die.right, y - pitch, die.right + mark, y + pitch),
                         "south": db.DBox(x - pitch, die.bottom - mark, x + pitch, die.bottom),
                         "north": db.DBox(x - pitch, die.top, x + pitch, die.top + mark)}[edge])
        text("%s edge, %d pins: %s" % (edge, len(pins), pin_names(name for name, _x, _y in pins)), die.left, row,
             centred=False)
        row -= LINE * scale

    # title and legend
    text(args.title, die.left, die.top + TITLE / 2 * scale, centred=False)
    used = {name for name in layers if not top.shapes(layers[name]).is_empty()}
    row = die.top - 10 * scale
    for name, legend, *_rest in STYLE:
        if legend and name in used:
            row -= 34 * scale
            left = die.right + (MARGIN + 20) * scale
            draw(name, db.DBox(left, row, left + 22 * scale, row + 22 * scale))
            text(legend, left + 32 * scale, row + 11 * scale, centred=False)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, _legend, fill, frame_colour, dither, width in STYLE:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = width
        properties.transparent = dither != 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # A resolution below one draws the view's bitmap font and the frames half as large again.
    view.save_image_with_options(args.png, args.width, height, 0, 1, 1 / 1.5, frame, False)
    print("wrote %s, %d x %d" % (args.png, args.width, height))


if __name__ == "__main__":
    main()
