#!/usr/bin/env python3
"""Draw the static IR drop of a sign-off run as one PNG map a rail, and print each rail's worst drop."""

import argparse
import csv
import json
import math
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M)

# colour scale from no drop (dark blue) to the top of the scale (dark red)
ANCHORS = np.array([
    (0x30, 0x12, 0x3b), (0x46, 0x6b, 0xe3), (0x28, 0xbb, 0xec), (0x32, 0xf1, 0x97),
    (0xa4, 0xfc, 0x3c), (0xee, 0xcf, 0x3a), (0xfb, 0x80, 0x22), (0xd2, 0x3b, 0x05), (0x7a, 0x04, 0x03),
], dtype=float)
EMPTY = (0xd8, 0xd8, 0xd8)
FONT = "DejaVu-Sans"

# a filler or tap that ties with a logic cell for the worst drop is not named
FILLER = re.compile(r"^(FILLER|TAP)")


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def read_text(path, what):
    try:
        return path.read_text()
    except OSError as error:
        fail("cannot read %s (%s): %s" % (what, path, error.strerror))


def read_run(run):
    try:
        report = json.loads(read_text(run / "report.json", "the run's report"))
    except json.JSONDecodeError as error:
        fail("%s is not JSON: %s" % (run / "report.json", error))
    level = report.get("top")
    figures = report.get("figures", {})
    die = (figures.get("die_width_um"), figures.get("die_height_um"))
    totals = [item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
              if item.get("name") == "total"]
    modes = re.findall(r"\bmode (\S+),", totals[0]) if totals else []
    if not level or None in die or not modes:
        fail("%s lacks the level, the die size or the power run's mode" % (run / "report.json"))

    # The IR run takes its supply from the corner of the power run.
    log = read_text(run / "ir" / "VDD.log", "the VDD IR log")
    match = SUPPLY_LINE.search(log)
    if not match:
        fail("%s gives no supply voltage" % (run / "ir" / "VDD.log"))
    supply = float(match.group(1))
    if supply <= 0:
        fail("%s gives a supply of %s V" % (run / "ir" / "VDD.log", match.group(1)))
    return level, modes[-1], (float(die[0]), float(die[1])), supply


def read_rail(path, rail, supply):
    text = read_text(path, "the %s voltages" % rail)
    rows = csv.reader(text.splitlines())
    header = next(rows, None)
    if header != COLUMNS:
        fail("%s line 1: columns %s, expected %s" % (path, header, COLUMNS))
    names, points = [], []
    for number, row in enumerate(rows, 2):
        if len(row) != len(COLUMNS):
            fail("%s line %d: %d fields in '%s'" % (path, number, len(row), ",".join(row)[:80]))
        if row[1] != rail:
            fail("%s line %d: terminal %s on the %s map" % (path, number, row[1], rail))
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            fail("%s line %d: not a number in '%s'" % (path, number, ",".join(row)[:80]))
        if not all(math.isfinite(value) for value in (x, y, volts)):
            fail("%s line %d: not a finite number in '%s'" % (path, number, ",".join(row)[:80]))
        drop = supply - volts if rail == "VDD" else volts
        # The solver never lifts a rail beyond its source, so such a value is a broken file.
        if drop < -1e-4:
            fail("%s line %d: %.6f V lies beyond the %s source" % (path, number, volts, rail))
        names.append(row[0].replace("\\", ""))
        points.append((x, y, drop * 1e3))
    if not points:
        fail("%s holds no voltages" % path)
    return names, np.array(points)


def nice_step(top):
    raw = top / 6
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def colours(values):
    scaled = np.clip(values, 0, 1) * (len(ANCHORS) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(ANCHORS) - 2)
    share = (scaled - low)[..., None]
    return (ANCHORS[low] * (1 - share) + ANCHORS[low + 1] * share).round().astype(np.uint8)


def raster(points, die, scale, top):
    width, height = (max(1, round(side * scale)) for side in die)
    columns = np.clip((points[:, 0] * scale).astype(int), 0, width - 1)
    lines = np.clip(((die[1] - points[:, 1]) * scale).astype(int), 0, height - 1)
    drop = np.full((height, width), -1.0)
    count = np.zeros((height, width), dtype=int)
    np.maximum.at(drop, (lines, columns), points[:, 2])
    np.add.at(count, (lines, columns), 1)

    # fill the gaps of up to six pixels between pins
    for _ in range(3):
        empty = drop < 0
        grown = drop.copy()
        padded = np.pad(drop, 1, constant_values=-1.0)
        for dy in (0, 1, 2):
            for dx in (0, 1, 2):
                grown = np.maximum(grown, padded[dy:dy + height, dx:dx + width])
        drop[empty] = grown[empty]

    # A load with no neighbour, such as a hardened block seen from the level above, is a single
    # pin at its centre, and it is drawn as a larger square so that it shows.
    radius, window = 4, 12
    sums = np.pad(count, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    alone = []
    for line, column in zip(lines, columns):
        y0, y1 = max(0, line - window), min(height, line + window + 1)
        x0, x1 = max(0, column - window), min(width, column + window + 1)
        if sums[y1, x1] - sums[y0, x1] - sums[y1, x0] + sums[y0, x0] == 1:
            alone.append((line, column))
    for line, column in alone:
        value = drop[line, column]
        block = drop[max(0, line - radius):line + radius + 1, max(0, column - radius):column + radius + 1]
        block[...] = np.maximum(block, value)

    picture = np.empty((height, width, 3), dtype=np.uint8)
    picture[...] = EMPTY
    filled = drop >= 0
    picture[filled] = colours(drop[filled] / top)
    return picture


def write_ppm(path, picture):
    height, width = picture.shape[:2]
    with open(path, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (width, height))
        handle.write(picture.tobytes())


def worst_point(points, names):
    worst_mv = points[:, 2].max()
    ties = np.flatnonzero(points[:, 2] >= worst_mv - 1e-9)
    named = [index for index in ties if not FILLER.match(names[index])]
    return int(named[0] if named else ties[0]), worst_mv


def draw(path, points, names, die, supply, title, label, size):
    worst, worst_mv = worst_point(points, names)
    step = nice_step(max(worst_mv, 1e-3))
    top = step * math.ceil(worst_mv / step - 1e-9)
    scale = size / max(die)
    picture = raster(points, die, scale, top)
    height, width = picture.shape[:2]
    bar = np.repeat(colours(np.linspace(1, 0, height))[:, None, :], 18, axis=1)

    # page with the title above, the map left and the scale right
    left, above, gap = 20, 74, 24
    bar_x = left + width + gap
    page_width = bar_x + 18 + 110
    page_height = above + height + 40
    marker_x = left + points[worst, 0] * scale
    marker_y = above + (die[1] - points[worst, 1]) * scale
    path.unlink(missing_ok=True)
    with tempfile.TemporaryDirectory() as folder:
        write_ppm(Path(folder) / "map.ppm", picture)
        write_ppm(Path(folder) / "bar.ppm", bar)
        command = ["magick", "-size", "%dx%d" % (page_width, page_height), "xc:white",
                   Path(folder) / "map.ppm", "-geometry", "+%d+%d" % (left, above), "-composite",
                   Path(folder) / "bar.ppm", "-geometry", "+%d+%d" % (bar_x, above), "-composite",
                   "-fill", "none", "-stroke", "black", "-strokewidth", "1",
                   "-draw", "rectangle %d,%d %d,%d" % (left - 1, above - 1, left + width, above + height),
                   "-stroke", "#e00000", "-strokewidth", "2",
                   "-draw", "circle %.1f,%.1f %.1f,%.1f" % (marker_x, marker_y, marker_x + 9, marker_y),
                   "-stroke", "none", "-font", FONT, "-fill", "black",
                   "-pointsize", "15", "-annotate", "+%d+22" % left, title,
                   "-pointsize", "12",
                   "-annotate", "+%d+42" % left,
                   "worst %.2f mV (%.2f%% of %.2f V) at %s, red circle"
                   % (worst_mv, worst_mv / (supply * 10), supply, names[worst]),
                   "-annotate", "+%d+60" % left, label,
                   "-annotate", "+%d+%d" % (left, above + height + 18),
                   "die %.2f x %.2f um, south edge at the bottom" % die,
                   "-annotate", "+%d+%d" % (bar_x - 4, above - 8), "drop (mV)"]
        ticks = int(round(top / step))
        for tick in range(ticks + 1):
            y = above + height - 1 - (height - 1) * tick / ticks
            command += ["-stroke", "black", "-draw", "line %d,%.1f %d,%.1f" % (bar_x + 18, y, bar_x + 23, y),
                        "-stroke", "none", "-annotate", "+%d+%.0f" % (bar_x + 27, y + 4), "%g" % (tick * step)]
        command += ["-strip", "PNG8:%s" % path]
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
        if result.returncode != 0 or not path.exists():
            fail("magick could not draw %s: %s" % (path, result.stderr.strip()[:300]))
    return worst, worst_mv


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="signoff output folder of a run with the ir check")
    parser.add_argument("--label", required=True, help="the run that made the figures, shown on every map")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--size", type=int, default=560, help="pixels along the die's longer side")
    args = parser.parse_args()

    level, mode, die, supply = read_run(args.run)
    rails = {rail: read_rail(args.run / "ir" / ("%s.voltage.csv" % rail), rail, supply) for rail in RAILS}
    if not shutil.which("magick"):
        fail("magick (ImageMagick 7) is not on PATH")

    args.out.mkdir(parents=True, exist_ok=True)
    for rail, (names, points) in rails.items():
        path = args.out / ("%s_%s_%s.png" % (level, mode, rail))
        title = "%s, %s mode, %s: static IR drop" % (level, mode, rail)
        label = "%s, %s" % (args.label, args.run / "ir" / ("%s.voltage.csv" % rail))
        worst, worst_mv = draw(path, points, names, die, supply, title, label, args.size)
        print("IR %s %s %s: worst %.3f mV (%.3f%% of %.3f V) at %s (%.3f, %.3f), %d pins, %s"
              % (level, mode, rail, worst_mv, worst_mv / (supply * 10), supply, names[worst],
                 points[worst, 0], points[worst, 1], len(points), path))
        print("FIGURE ir_drop_mv_%s_%s_%s %.3f" % (level, mode, rail, worst_mv))
    return 0


if __name__ == "__main__":
    sys.exit(main())
