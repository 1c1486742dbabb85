#!/usr/bin/env python3
"""Hold a placed or final DEF to the SLVT share and hold-buffer area targets."""

import argparse
import re
import sys

NOT_CELLS = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"

# OpenROAD's repair_timing -hold names each buffer it inserts hold<N> (and its
# output net net<N>), so that is the default pattern.
HOLD_PATTERN = r"(^|[./])hold\d+$"


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SystemExit("FAIL cannot read LEF %s: %s" % (path, error))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            macros[name] = {
                "area": float(size.group(1)) * float(size.group(2)) if size else None,
                "class": kind.group(1) if kind else None,
            }
    return macros


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit("FAIL cannot read DEF %s: %s" % (path, error))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("FAIL %s has no COMPONENTS section" % path)
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit("FAIL %s: cannot read the component statement '%s'" % (path, " ".join(words)[:80]))
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise SystemExit("FAIL %s declares %s components and lists %d" % (path, section.group(1), len(components)))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--max-hold-pct", type=float, default=8.0)
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_128x64", "atu_part"])
    parser.add_argument("--hold-pattern", action="append", default=[],
                        help="regex for instance names of hold buffers inserted outside repair_timing (repeatable)")
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    components = read_components(args.def_file)
    if not components:
        raise SystemExit("FAIL %s has no components" % args.def_file)
    failures = []

    # split cells from taps, fill and macros
    cells = []
    skipped = {"tap and fill": 0, "macros": 0}
    for name, master in components:
        if master.startswith(NOT_CELLS):
            skipped["tap and fill"] += 1
        elif master in args.macros:
            skipped["macros"] += 1
        else:
            cells.append((name, master))
    missing = sorted({master for _, master in cells if macros.get(master, {}).get("area") is None})
    if missing:
        failures.append("no LEF size for %d masters: %s" % (len(missing), " ".join(missing[:6])))
    blocks = sorted({master for _, master in cells if macros.get(master, {}).get("class") == "BLOCK"})
    if blocks:
        failures.append("block macros not named in --macros: %s" % " ".join(blocks))
    if not cells:
        raise SystemExit("FAIL %s holds no standard cells (%d components)" % (args.def_file, len(components)))
    if missing:
        for failure in failures:
            print("FAIL " + failure)
        return 1

    print("counted %d standard cells in %s; left out %d taps, fillers and decaps and %d macros (%s)"
          % (len(cells), args.def_file, skipped["tap and fill"], skipped["macros"], " ".join(args.macros)))
    print("FIGURE cells %d" % len(cells))

    # SLVT share by count
    slvt = [master for _, master in cells if master.endswith(SLVT_SUFFIX)]
    slvt_pct = 100.0 * len(slvt) / len(cells)
    print("FIGURE slvt_cells %d" % len(slvt))
    print("FIGURE slvt_pct %.2f" % slvt_pct)
    if slvt_pct > args.max_slvt_pct:
        failures.append("SLVT cells are %.2f%% of cells (%d of %d), limit %.0f%%"
                        % (slvt_pct, len(slvt), len(cells), args.max_slvt_pct))

    # hold buffers as a share of cell area
    patterns = [re.compile(HOLD_PATTERN)] + [re.compile(pattern) for pattern in args.hold_pattern]
    cell_area = sum(macros[master]["area"] for _, master in cells)
    hold = [(name, master) for name, master in cells if any(pattern.search(name) for pattern in patterns)]
    not_buffers = sorted({master for _, master in hold if not master.startswith(("BUF", "HB"))})
    if not_buffers:
        failures.append("instances matched as hold buffers are not buffers: %s" % " ".join(not_buffers[:6]))
    hold_area = sum(macros[master]["area"] for _, master in hold)
    hold_pct = 100.0 * hold_area / cell_area
    kinds = {}
    for _, master in hold:
        kinds[master] = kinds.get(master, 0) + 1
    print("hold buffers are instances matching %s: %s"
          % (" or ".join(pattern.pattern for pattern in patterns),
             ", ".join("%d %s" % (count, master) for master, count in sorted(kinds.items())) or "none found"))
    print("FIGURE cell_area_um2 %.2f" % cell_area)
    print("FIGURE hold_buffers %d" % len(hold))
    print("FIGURE hold_area_um2 %.2f" % hold_area)
    print("FIGURE hold_area_pct %.2f" % hold_pct)
    if hold_pct >= args.max_hold_pct:
        failures.append("hold buffers take %.2f%% of cell area (%.2f of %.2f um2), limit under %.0f%%"
                        % (hold_pct, hold_area, cell_area, args.max_hold_pct))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("SLVT share and hold-buffer area within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
