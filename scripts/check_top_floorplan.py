#!/usr/bin/env python3
"""Hold an atu_top DEF to the partition arrangement, channel, pin edge and routing layer targets."""

import argparse
import re
import sys

PART = "atu_part"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MIRROR_Y = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
EDGE_TOLERANCE = 0.5


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read_part_size(paths):
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SystemExit("FAIL cannot read LEF %s: %s" % (path, error.strerror))
        match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (PART, PART), text, re.M | re.S)
        size = match and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1), re.M)
        if size:
            return float(size.group(1)), float(size.group(2))
    raise SystemExit("FAIL no SIZE of %s in %s" % (PART, " ".join(paths)))


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit("FAIL cannot read DEF %s: %s" % (path, error.strerror))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise SystemExit("FAIL %s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    parts = []
    body = section(text, "COMPONENTS")
    if body is None:
        raise SystemExit("FAIL %s has no COMPONENTS section" % path)
    for statement in statements(body):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise SystemExit("FAIL cannot read the component statement '%s'" % statement[:80])
        if words[2] != PART:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise SystemExit("FAIL partition %s is not placed" % words[1])
        parts.append((words[1].replace("\\", ""), int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))

    pins = []
    for statement in statements(section(text, "PINS") or ""):
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", statement) or "+ SPECIAL" in statement:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        pins.append((name.replace("\\", ""), (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None, layers))

    wires = {}
    body = section(text, "NETS")
    for statement in statements(body or ""):
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        name = statement.split()[1].replace("\\", "")
        for layer in re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)", statement):
            wires.setdefault(layer, []).append(name)
    return dict(die=die, parts=parts, pins=pins, wires=wires, nets=body is not None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--lef", nargs="+", help="LEF files, one holding the partition abstract")
    size.add_argument("--part-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--max-channel", type=float, default=10.0)
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--routed", action="store_true", help="fail where the DEF holds no signal wiring")
    args = parser.parse_args()

    width, height = args.part_size if args.part_size else read_part_size(args.lef)
    design = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    failures = []

    def check(condition, message):
        print("%s %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    # two columns of partitions
    parts = design["parts"]
    check(len(parts) == args.partitions, "%d %s instances, expected %d" % (len(parts), PART, args.partitions))
    if not parts:
        return report(failures)
    outside = [p[0] for p in parts if p[1] < die_x0 - 0.001 or p[2] < die_y0 - 0.001
               or p[1] + width > die_x1 + 0.001 or p[2] + height > die_y1 + 0.001]
    check(not outside, "partitions inside the die%s" % (": not " + " ".join(outside) if outside else ""))
    middle = (die_x0 + die_x1) / 2
    west = sorted((p for p in parts if p[1] + width / 2 < middle), key=lambda p: p[2])
    east = sorted((p for p in parts if p[1] + width / 2 >= middle), key=lambda p: p[2])
    per_column = args.partitions // 2
    check(len(west) == per_column and len(east) == per_column,
          "%d partitions west and %d east of the die centre, expected %d each" % (len(west), len(east), per_column))
    for side, column in (("west", west), ("east", east)):
        spread = max(p[1] for p in column) - min(p[1] for p in column) if column else 0
        check(spread < 0.001, "%s column aligned in x (spread %.3f um)" % (side, spread))
        rotated = [p[0] for p in column if p[3] not in MIRROR_Y]
        check(not rotated, "%s column unrotated%s" % (side, ": " + " ".join(rotated) if rotated else ""))

    # plain channels within each column
    channels = []
    for side, column in (("west", west), ("east", east)):
        for lower, upper in zip(column, column[1:]):
            gap = upper[2] - (lower[2] + height)
            channels.append(gap)
            check(0 <= gap <= args.max_channel, "%s channel %s to %s: %.3f um (0 to %.0f)"
                  % (side, lower[0], upper[0], gap, args.max_channel))
    if channels:
        print("FIGURE max_channel_um %.3f" % max(channels))

    # east mirrored about the spine, level by level
    for west_part, east_part in zip(west, east):
        check(abs(west_part[2] - east_part[2]) < 0.001, "%s and %s on one level (y %.3f and %.3f um)"
              % (west_part[0], east_part[0], west_part[2], east_part[2]))
        wanted = MIRROR_Y.get(west_part[3])
        check(east_part[3] == wanted, "%s in %s, mirror of %s in %s"
              % (east_part[0], east_part[3], west_part[0], west_part[3]))
    if west and east:
        spine = min(p[1] for p in east) - max(p[1] + width for p in west)
        check(spine > args.max_channel, "spine %.3f um between the columns (not a plain channel)" % spine)
        print("FIGURE spine_um %.3f" % spine)

    # pin edges
    pins = design["pins"]
    unplaced = [p[0] for p in pins if p[1] is None]
    check(pins and not unplaced, "%d signal pins placed%s" % (len(pins), ": not " + " ".join(unplaced[:5]) if unplaced else ""))
    lanes = [p for p in pins if p[0].startswith("lsu_") and p[1]]
    ring = [p for p in pins if p[0].startswith("ring_") and p[1]]
    off_south = [p[0] for p in lanes if abs(p[1][1] - die_y0) > EDGE_TOLERANCE]
    off_west = [p[0] for p in ring if abs(p[1][0] - die_x0) > EDGE_TOLERANCE]
    check(lanes and not off_south, "%d lsu_* pins on the south edge%s"
          % (len(lanes), ": not " + " ".join(off_south[:5]) if off_south else ""))
    check(ring and not off_west, "%d ring_* pins on the west edge%s"
          % (len(ring), ": not " + " ".join(off_west[:5]) if off_west else ""))

    # signal layers
    limit = LAYERS.index(args.top_layer)
    unknown = sorted({layer for pin in pins for layer in pin[2] if layer not in LAYERS} | {l for l in design["wires"] if l not in LAYERS})
    check(not unknown, "every pin and wire layer known%s" % (": " + " ".join(unknown) if unknown else ""))
    high_pins = [p[0] for p in pins if any(l in LAYERS and LAYERS.index(l) > limit for l in p[2])]
    check(not high_pins, "signal pins at or below %s%s" % (args.top_layer, ": not " + " ".join(high_pins[:5]) if high_pins else ""))
    if design["wires"]:
        high = {l: nets for l, nets in design["wires"].items() if l in LAYERS and LAYERS.index(l) > limit}
        check(not high, "signal wiring on %s, none above %s%s" % (" ".join(sorted(design["wires"])), args.top_layer,
              "".join("; %s: %d nets (%s)" % (l, len(set(n)), " ".join(sorted(set(n))[:3])) for l, n in sorted(high.items()))))
    elif args.routed:
        check(False, "no signal wiring in the DEF, but --routed was given")
    else:
        print("note layer check not run: the DEF holds no signal wiring")
    return report(failures)


def report(failures):
    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
