#!/usr/bin/env python3
"""Checks of the hand-off views: the files handed over against those the sign-off runs read,
and each level's Liberty model against the level's sign-off port slacks."""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

CORNER_ROLES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The model's budgets count from the clock's arrival at its own clock pin,
# sign-off's from the reference register inside the level, so the model's
# slack moves by the difference: of the late arrivals in setup, of the
# early ones in hold.
SHIFT = {("inputs", "setup"): -1, ("inputs", "hold"): 1, ("outputs", "setup"): 1, ("outputs", "hold"): -1}


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def macro_views(config, name):
    """The LEF and Liberty files that a sign-off configuration gives a macro."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    for macro in data.get("macro", []):
        if macro.get("name") != name:
            continue
        libs = macro.get("lib")
        if "lef" not in macro or not isinstance(libs, dict) or set(libs) - set(CORNER_ROLES) or not libs:
            raise CheckError(f"{config}: macro {name} needs a lef and a lib for each of {', '.join(CORNER_ROLES)}")
        return [macro["lef"]] + [libs[role] for role in CORNER_ROLES if role in libs]
    raise CheckError(f"{config} has no macro {name}")


def check_views(args):
    pairs = [(os.path.join(args.handoff, args.macro, os.path.basename(path)), path)
             for path in macro_views(args.config, args.macro)]
    for pair in args.file:
        handed, _, recorded = pair.partition("=")
        pairs.append((handed, recorded))
    failures = []
    for run in args.runs:
        report = os.path.join(run, "report.json")
        with open(report) as handle:
            inputs = json.load(handle).get("inputs")
        if not isinstance(inputs, dict):
            raise CheckError(f"{report} records no inputs")
        for handed, recorded in pairs:
            if recorded not in inputs:
                failures.append(f"{report} records no {recorded}")
            elif not os.path.isfile(handed):
                failures.append(f"{handed} is missing")
            elif sha256(handed) != inputs[recorded]:
                failures.append(f"{handed} differs from the {recorded} that {run} read")
            else:
                print(f"same: {handed} and the {recorded} that {run} read")
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def signoff_paths(path):
    """Port paths of a sign-off timing run (its sta.tsv), the port's clocks, and the ports under a path delay bound."""
    directions, clocks, sinks, bounded, paths = {}, {}, {}, set(), []
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if kind == "port" and len(words) >= 3:
                directions[words[1]] = words[2]
            elif kind == "sink" and len(words) == 4:
                sinks[words[2].rpartition("/")[0]] = words[1]
            elif kind == "sdc" and len(words) >= 3:
                ports = [name for field in words[2:] for name in re.findall(r"ports:([^\s{}]+)", field)]
                if words[1] in ("set_input_delay", "set_output_delay") and "-clock" in words:
                    clock = words[words.index("-clock") + 1].removeprefix("clocks:")
                    for port in ports:
                        clocks.setdefault(port, set()).add(clock)
                elif words[1] in ("set_max_delay", "set_min_delay"):
                    bounded.update(ports)
            elif kind == "slack":
                if len(words) != 7:
                    raise CheckError(f"{path}: unparsed slack row {line.strip()}")
                rows.append(words)
    if not rows or not directions or not clocks:
        raise CheckError(f"{path} holds no slack, port or port delay rows")
    for _, side, _, end_port, slack, end, start in rows:
        if start in directions and end_port == "0":
            paths.append(("inputs", side, start, sinks.get(end.rpartition("/")[0]), float(slack) * 1000))
        elif end_port == "1" and start not in directions:
            paths.append(("outputs", side, end, sinks.get(start.rpartition("/")[0]), float(slack) * 1000))
    return paths, clocks, bounded


def model_paths(path):
    """Port paths of a model (handoff_model.tcl) and the clock arrival at the pins its budgets count from."""
    paths, origins = [], {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if words[0] == "reference" and len(words) == 5:
                origins[words[1]] = {"hold": float(words[3]), "setup": float(words[4])}
                continue
            if words[0] != "path" or len(words) != 9:
                raise CheckError(f"{path}: unparsed row {line.strip()}")
            side, start, end, start_clock, end_clock, start_port, end_port, slack = words[1:]
            if start_port == "1" and end_port == "0":
                paths.append(("inputs", side, start, end_clock, float(slack)))
            elif end_port == "1" and start_port == "0":
                paths.append(("outputs", side, end, start_clock, float(slack)))
    if not paths or not origins:
        raise CheckError(f"{path} holds no port paths or no reference pins")
    return paths, origins


def reference_arrivals(path, tolerance):
    """Early and late arrival at sign-off's reference registers (handoff_reference.tcl)."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise CheckError(f"{path}: unparsed row {line.strip()}")
            clock, pin = words[:2]
            early, late, mean, signoff_mean = map(float, words[2:])
            if abs(mean - signoff_mean) > tolerance:
                raise CheckError(f"{path}: {clock} reaches {pin} at {mean:.1f} ps here and at {signoff_mean:.1f} ps "
                                 "in sign-off, so the session did not time the signed-off layout")
            arrivals[clock] = {"hold": early, "setup": late}
    if not arrivals:
        raise CheckError(f"{path} holds no reference arrivals")
    return arrivals


def worst(paths, clocks, bounded):
    """Worst slack for each clock, port direction and check. Ports under a path delay bound and
    paths that end on another clock are left out; a macro pin's clock is not known and counts as the port's."""
    found = {}
    for direction, side, port, other_clock, slack in paths:
        own = clocks.get(port, set())
        if port in bounded or len(own) != 1 or (other_clock is not None and other_clock not in own):
            continue
        key = (next(iter(own)), direction, "setup" if side == "max" else "hold")
        if key not in found or slack < found[key][0]:
            found[key] = (slack, port)
    return found


def compare_level(args, level, lines):
    checks = os.path.join(args.dir, f"{level}_{args.corner}")
    signoff, clocks, bounded = signoff_paths(os.path.join(args.signoff, level, "timing", "func", args.corner, "sta.tsv"))
    model, origins = model_paths(checks + ".model.tsv")
    arrivals = reference_arrivals(checks + ".reference.tsv", args.reference_tolerance)
    expected = worst(signoff, clocks, bounded)
    found = worst(model, clocks, bounded)

    failures = []
    lines.append(f"{level}")
    for key in sorted(set(expected) | set(found)):
        clock, direction, check = key
        if key not in found or key not in expected:
            failures.append(f"{clock} {direction} {check}: no slack from the "
                            + ("model" if key not in found else "sign-off run"))
            continue
        if clock not in arrivals or clock not in origins:
            failures.append(f"{clock}: no reference arrival")
            continue
        moved = found[key][0] + SHIFT[(direction, check)] * (arrivals[clock][check] - origins[clock][check])
        difference = moved - expected[key][0]
        pessimism = args.bound_ps + args.bound_pct / 100 * arrivals[clock]["setup"]
        if difference > args.optimism_ps:
            verdict, side, allowed = "FAIL", "optimistic", args.optimism_ps
        elif -difference > pessimism:
            verdict, side, allowed = "FAIL", "pessimistic", pessimism
        else:
            verdict = "pass"
        lines.append(f"  {clock:9} {direction:8} {check:6} {found[key][0]:9.1f} {moved:9.1f} {expected[key][0]:9.1f} "
                     f"{difference:8.1f} {args.optimism_ps:6.1f} {pessimism:6.1f}  {verdict:5} "
                     f"{found[key][1]}, {expected[key][1]}")
        if verdict == "FAIL":
            failures.append(f"{clock} {direction} {check}: the model gives {moved:.1f} ps, sign-off "
                            f"{expected[key][0]:.1f} ps ({found[key][1]}, {expected[key][1]}), {difference:+.1f} ps "
                            f"apart ({side}), at most {allowed:.1f} allowed")
    for clock in sorted(set(arrivals) & set(origins)):
        lines.append(f"  {clock} arrives at sign-off's reference register {arrivals[clock]['hold']:.1f} ps early "
                     f"and {arrivals[clock]['setup']:.1f} ps late, at the model's clock pin "
                     f"{origins[clock]['hold']:.1f} and {origins[clock]['setup']:.1f} ps")
    if bounded:
        lines.append(f"  left out, under a path delay bound: {' '.join(sorted(bounded))}")
    return [f"{level} {args.corner} {failure}" for failure in failures]


def check_timing(args):
    lines = [f"Worst port slacks (ps) at {args.corner} in func, each level's Liberty model against its sign-off run",
             "",
             "model: the model alone against the level's SDC, budgets counted from its own clock pin",
             "moved: the same, counted from sign-off's reference register as sign-off counts them",
             "differs: moved less sign-off, above zero where the model is optimistic",
             f"above: the most the model may be optimistic, {args.optimism_ps:g} ps",
             f"below: the most it may be pessimistic, {args.bound_ps:g} ps and {args.bound_pct:g}% of the clock's "
             "late arrival at that register",
             "",
             f"  {'clock':9} {'ports':8} {'check':6} {'model':>9} {'moved':>9} {'sign-off':>9} {'differs':>8} "
             f"{'above':>6} {'below':>6}  {'':5} worst port (model, sign-off)"]
    failures = []
    for level in args.levels:
        failures += compare_level(args, level, lines)
    out = os.path.join(args.dir, f"timing_{args.corner}.txt")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="hand-off files against the sign-off runs' inputs")
    views.add_argument("--config", required=True, help="sign-off configuration that names the macro's views")
    views.add_argument("--macro", default="atu_part")
    views.add_argument("--handoff", required=True, help="the macro's views are in HANDOFF/MACRO/")
    views.add_argument("--file", action="append", default=[], metavar="HANDED=RECORDED",
                       help="one more hand-off file and the path the runs recorded for it")
    views.add_argument("--runs", nargs="+", required=True, help="sign-off output folders with report.json")
    timing = commands.add_parser("timing", help="Liberty models' port slacks against sign-off")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--levels", nargs="+", required=True)
    timing.add_argument("--dir", required=True, help="LEVEL_CORNER.model.tsv and .reference.tsv, and the table")
    timing.add_argument("--signoff", required=True, help="sign-off output folders, LEVEL/timing/func/CORNER/sta.tsv")
    timing.add_argument("--optimism-ps", type=float, required=True,
                        help="most that a model's slack may lie above sign-off's")
    timing.add_argument("--bound-ps", type=float, required=True, help="pessimism allowed, ps")
    timing.add_argument("--bound-pct", type=float, required=True,
                        help="and %% of the clock's late arrival at sign-off's reference register")
    timing.add_argument("--reference-tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()
    passed = check_views(args) if args.command == "views" else check_timing(args)
    label = "views" if args.command == "views" else f"timing {args.corner}"
    print(f"HANDOFF {'PASS' if passed else 'FAIL'} {label}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        print("HANDOFF FAIL")
        sys.exit(1)
