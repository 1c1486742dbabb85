#!/usr/bin/env python3
"""Hold a placed atu_part DEF to the floorplan and scan targets."""

import argparse
import os
import re
import sys

SRAM = "fakeregfile_128x64"
ROW_HEIGHT = 0.27
MIN_ROW_SEGMENT = 14.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_flow_setting(path, name):
    with open(path) as handle:
        match = re.search(r"^set %s (\S+)" % name, handle.read(), re.M)
    if not match:
        raise SystemExit("%s: no setting %s" % (path, name))
    return match.group(1)


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units,
                     float(x) / units + int(count) * float(step) / units))
    components = []
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS"), re.M):
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    unplaced = len(re.findall(r"^\s*-\s+\S+\s+\S+\s*(?:\+\s+UNPLACED)?\s*;", section(text, "COMPONENTS"), re.M))
    pins = []
    for block in re.split(r"^\s*-\s+", section(text, "PINS"), flags=re.M)[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block or "SPECIAL" in block:
            continue
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        pins.append((name, layer.group(1) if layer else None,
                     (float(place.group(1)) / units, float(place.group(2)) / units) if place else None))
    blockages = []
    for layer, x0, y0, x1, y1 in re.findall(
            r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            section(text, "BLOCKAGES"), re.S):
        blockages.append((layer, float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|Pad)\b", section(text, "SPECIALNETS")))
    wire_layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|Pad)\b", section(text, "NETS")))
    nets = {}
    for block in re.split(r"^\s*-\s+", section(text, "NETS"), flags=re.M)[1:]:
        name = block.split()[0].replace("\\", "")
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
    return dict(die=die, rows=rows, components=components, unplaced=unplaced, pins=pins,
                blockages=blockages, wire_layers=wire_layers, nets=nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_lef = os.path.join(flow_home, "platforms/asap7/lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", default="flow/atu_part/setup.tcl")
    parser.add_argument("--lef", nargs="*", default=[
        os.path.join(kit_lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(kit_lef, "asap7sc7p5t_28_SL_1x_220121a.lef"),
        os.path.join(kit_lef, "fakeregfile_128x64.lef")])
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--no-utilization", action="store_true",
                        help="skip the utilization target (before repair)")
    parser.add_argument("--scan-chains", type=int, required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    failures = []

    def check(condition, message):
        print("%s %s" % ("ok  " if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    # outline
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    aspect = die_width / die_height
    check(abs(aspect / args.aspect - 1) <= 0.01,
          "aspect %.3f (%.3f x %.3f um), target %.2f within 1%%" % (aspect, die_width, die_height, args.aspect))
    check(len(design["rows"]) > 0, "%d row segments" % len(design["rows"]))
    if not design["rows"]:
        return report(failures)
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    row_count = round((core[3] - core[1]) / ROW_HEIGHT)
    check(row_count == args.rows, "core rows %d, flow setting %d" % (row_count, args.rows))

    # utilization
    missing = sorted({c[1] for c in design["components"] if c[1] not in sizes})
    check(not missing, "every master has a LEF size%s" % (": missing " + " ".join(missing[:5]) if missing else ""))
    check(design["unplaced"] == 0, "%d unplaced components" % design["unplaced"])
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in design["components"] if c[1] in sizes)
    utilization = 100 * area / core_area
    if args.no_utilization:
        print("note utilization %.1f%% not held to target before repair" % utilization)
    else:
        check(abs(utilization - args.utilization) <= 1.0,
              "utilization %.1f%% (%.0f of %.0f um2), target %.0f%% within a point"
              % (utilization, area, core_area, args.utilization))

    # SRAM placement and orientation
    srams = [c for c in design["components"] if c[1] == SRAM]
    check(len(srams) == 8, "%d SRAMs placed" % len(srams))
    boxes = {}
    for name, master, x, y, orient in srams:
        width, height = sizes[SRAM]
        boxes[name] = (x, y, x + width, y + height)
        match = re.match(r"u_bank(\d)\.u_sram(\d)\.u_mem$", name)
        if not match:
            check(False, "SRAM %s has no bank and position in its name" % name)
            continue
        bank, index = int(match.group(1)), int(match.group(2))
        planned = "FN" if index % 2 == 0 else "N"
        check(orient == planned, "%s orientation %s, planned %s" % (name, orient, planned))
        upper = index >= 2
        edge_gap = core[3] - (y + height) if upper else y - core[1]
        check(0 <= edge_gap < 0.1, "%s flush with the core %s edge (gap %.3f um)"
              % (name, "top" if upper else "bottom", edge_gap))
        check(x >= core[0] and x + width <= core[2], "%s inside the core" % name)
    bank_x = {b: [boxes[n][0] for n in boxes if n.startswith("u_bank%d." % b)] for b in (0, 1)}
    if bank_x[0] and bank_x[1]:
        check(max(bank_x[1]) < min(bank_x[0]), "bank 1 (far) west of bank 0 (near)")

    # keep-outs: a row segment beside an SRAM is zero or long enough for taps
    for level in ("lower", "upper"):
        edges = sorted(b for n, b in boxes.items() if (int(n[-7]) >= 2) == (level == "upper"))
        previous = core[0]
        for box in edges + [(core[2], 0, core[2], 0)]:
            gap = box[0] - previous
            check(gap < 0.1 or gap >= MIN_ROW_SEGMENT,
                  "%s row segment at x %.2f: %.2f um (0 or at least %.0f)" % (level, previous, gap, MIN_ROW_SEGMENT))
            previous = max(previous, box[2])
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            check(not (a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3),
                  "%s and %s apart" % (first, second))

    # pins: spine edge only, on M4
    placed = [p for p in design["pins"] if p[2] is not None]
    check(len(placed) == len(design["pins"]) and placed, "%d signal pins placed" % len(placed))
    off_edge = [p[0] for p in placed if abs(p[2][0] - die_x1) > 0.5]
    check(not off_edge, "pins on the east edge only%s" % (": " + " ".join(off_edge[:5]) if off_edge else ""))
    off_layer = [p[0] for p in placed if p[1] != "M4"]
    check(not off_layer, "pins on M4%s" % (": " + " ".join(off_layer[:5]) if off_layer else ""))

    # fill-bus band
    band = (die_y0 + die_height / 3, die_y0 + 2 * die_height / 3)
    covered = [b for b in design["blockages"] if b[0] == "M6" and b[1] <= die_x0 + 1e-3
               and b[3] >= die_x1 - 1e-3 and b[2] <= band[0] + 0.01 and b[4] >= band[1] - 0.01]
    check(bool(covered), "M6 blockage over the middle third (%.2f to %.2f um) across the width" % band)

    # routing layers
    max_layer = read_flow_setting(args.setup, "max_layer")
    check(max_layer == "M6", "flow routes to %s, limit M6" % max_layer)
    high = sorted(l for l in design["wire_layers"] if LAYER_ORDER.index(l) > LAYER_ORDER.index("M6"))
    check(not high, "no wire above M6%s" % (": " + " ".join(high) if high else ""))

    # scan
    flops = [c for c in design["components"] if re.match(r"(DFF|SDF)", c[1])]
    plain = [c[0] for c in flops if not c[1].startswith("SDFH")]
    check(flops and not plain, "%d flops, all SDFH%s" % (len(flops), (": plain " + " ".join(plain[:3])) if plain else ""))
    masters = {c[0]: c[1] for c in design["components"]}
    for chain in range(args.scan_chains):
        starts = follow(design["nets"], masters, ("PIN", "scan_in[%d]" % chain), forward=True)
        ends = follow(design["nets"], masters, ("PIN", "scan_out[%d]" % chain), forward=False)
        check([pin for inst, pin in starts] == ["SI"] and [pin for inst, pin in ends] == ["QN"],
              "chain %d runs from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
    return report(failures)


def follow(nets, masters, start, forward):
    """Flop pins reached from a port through repair buffers and inverter pairs."""
    by_pin = {}
    for name, pins in nets.items():
        for pin in pins:
            by_pin[pin] = name
    found = []
    frontier = [start]
    for _ in range(20):
        following = []
        for pin in frontier:
            for inst, term in nets.get(by_pin.get(pin), []):
                if (inst, term) == pin or inst == "PIN":
                    continue
                master = masters.get(inst, "")
                if re.match(r"(BUF|INV)", master):
                    if term == ("A" if forward else "Y"):
                        following.append((inst, "Y" if forward else "A"))
                elif term == ("SI" if forward else "QN"):
                    found.append((inst, term))
        frontier = following
        if not frontier:
            break
    return found


def report(failures):
    if failures:
        print("%d checks failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
