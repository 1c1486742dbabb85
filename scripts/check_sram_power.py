#!/usr/bin/env python3
"""Hold the SRAM macros' power in a sign-off power run to 2.5 mW an access (design review, DR-2)."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def read_text(path, what):
    try:
        return path.read_text()
    except OSError as error:
        fail("cannot read %s (%s): %s" % (what, path, error.strerror))


def read_mode(run):
    report = json.loads(read_text(run / "report.json", "the run's report"))
    power = report.get("checks", {}).get("power")
    if not power:
        fail("%s holds no power check" % (run / "report.json"))
    total = [item for item in power["items"] if item["name"] == "total"]
    modes = re.findall(r"\bmode (\S+),", total[0]["text"]) if total else []
    if not modes:
        fail("the power check of %s did not measure a total: %s"
             % (run, "; ".join(item["text"] for item in power["items"])[:200]))
    return modes[-1], report.get("inputs", {})


def read_macro_mw(config, macro, inputs):
    settings = [tomllib.loads(read_text(config, "the configuration"))]
    included = settings[0].get("include", [])
    files = [config] + [Path(path) for path in ([included] if isinstance(included, str) else included)]
    settings += [tomllib.loads(read_text(path, "an included file")) for path in files[1:]]

    # A configuration edited after the run no longer says what the run used.
    for path in files:
        recorded = inputs.get(str(path))
        if recorded and recorded != hashlib.sha256(path.read_bytes()).hexdigest():
            fail("%s changed after the power run; run signoff again" % path)
    return sum(part.get("power", {}).get("macro_mw", {}).get(macro, 0.0) for part in settings)


def read_instances(path, macro):
    lines = read_text(path, "the power run's instance table").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("%s does not start with the expected header" % path)
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail("%s line %d: cannot read '%s'" % (path, number, line[:80]))
        if fields[1] != macro:
            continue
        try:
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
        except ValueError:
            fail("%s line %d: not a number in '%s'" % (path, number, line[:80]))
        found[fields[0]] = {"dynamic": internal + switching, "leakage": leakage}
    return found


def read_activity(path):
    activity = {}
    for line in read_text(path, "the workload's activity").splitlines():
        match = ACTIVITY_LINE.match(line)
        if not match:
            break
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("%s holds no pin activity" % path)
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="signoff output folder of a run with the power check")
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--config", type=Path, required=True, help="the run's configuration, for power.macro_mw")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--clock", default="clk", help="clock port whose cycle an access rate counts in")
    parser.add_argument("--mw-per-access", type=float, default=2.5)
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    parser.add_argument("--idle-mw", type=float, default=0.125,
                        help="allowed power of a macro expected at 0 mW (5%% of one access a cycle)")
    args = parser.parse_args()

    mode, inputs = read_mode(args.run)
    if mode != args.mode:
        fail("%s is a power run in mode %s, not %s" % (args.run, mode, args.mode))
    macro_mw = read_macro_mw(args.config, args.macro, inputs)
    instances = read_instances(args.run / "power" / "instances.tsv", args.macro)
    if not instances:
        fail("no %s in %s: where the SRAMs sit inside hardened blocks, their power here is each block's own run "
             "and must be checked there" % (args.macro, args.run / "power" / "instances.tsv"))
    activity = read_activity(args.run / "activity" / "activity.tcl")
    if args.clock not in activity or activity[args.clock][0] <= 0:
        if args.mode == "func":
            fail("the clock port %s does not toggle in the workload" % args.clock)
    clock_toggles = activity.get(args.clock, (0.0, 0.0))[0]
    print("run %s, mode %s, %d %s macros, power.macro_mw %.4g mW each"
          % (args.run, mode, len(instances), args.macro, macro_mw))
    print("accesses a cycle: duty of ren_in plus wen_in; port clock pulses a cycle: "
          "rclk and wclk transitions over those of %s" % args.clock)

    # each macro against the rate of its enables
    failures = []
    totals = {"accesses": 0.0, "power": 0.0, "expected": 0.0, "leakage": 0.0, "liberty": 0.0}
    print("%-36s %8s %8s %9s %9s %9s" % ("instance", "access", "pulses", "power_mw", "target_mw", "leak_mw"))
    for name in sorted(instances):
        pins = {pin: activity.get("%s.%s" % (name, pin)) for pin in ("rclk", "wclk", "ren_in", "wen_in")}
        lost = [pin for pin, value in pins.items() if value is None]
        if lost:
            fail("no activity for %s pins %s" % (name, " ".join(lost)))
        accesses = pins["ren_in"][1] + pins["wen_in"][1]
        pulses = (pins["rclk"][0] + pins["wclk"][0]) / clock_toggles if clock_toggles else 0.0
        power = instances[name]["dynamic"] + macro_mw
        expected = args.mw_per_access * accesses if args.mode == "func" else 0.0
        allowed = max(args.tolerance_pct / 100 * expected, args.idle_mw)
        print("%-36s %8.4f %8.4f %9.4f %9.4f %9.4f" % (name, accesses, pulses, power, expected, instances[name]["leakage"]))
        if abs(power - expected) > allowed:
            failures.append("%s draws %.4f mW, target %.4f mW within %.4f" % (name, power, expected, allowed))
        if args.mode == "shift" and (pins["rclk"][0] or pins["wclk"][0]):
            failures.append("%s port clocks toggle in shift" % name)
        if args.mode == "func" and abs(pulses - accesses) > max(args.tolerance_pct / 100 * accesses, 0.01):
            failures.append("%s port clocks pulse %.4f a cycle for %.4f accesses" % (name, pulses, accesses))
        totals["accesses"] += accesses
        totals["power"] += power
        totals["expected"] += expected
        totals["leakage"] += instances[name]["leakage"]
        totals["liberty"] += instances[name]["dynamic"]
    if args.mode == "func" and totals["accesses"] <= 0:
        failures.append("the workload accesses no %s" % args.macro)

    print("FIGURE sram_macros %d" % len(instances))
    print("FIGURE sram_accesses_per_cycle %.4f" % totals["accesses"])
    print("FIGURE sram_power_mw %.4f" % totals["power"])
    print("FIGURE sram_target_mw %.4f" % totals["expected"])
    print("FIGURE sram_leakage_mw %.4f" % totals["leakage"])
    if args.mode == "func":
        # the power.macro_mw that would bring the sum of all macros onto the target
        print("FIGURE macro_mw_fit %.4f" % ((totals["expected"] - totals["liberty"]) / len(instances)))
    print("note: leakage (the Liberty's fixed figure for every macro) is listed, not judged")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("every %s within %.0f%% of %.2f mW an access (mode %s)" % (args.macro, args.tolerance_pct, args.mw_per_access, mode))
    return 0


if __name__ == "__main__":
    sys.exit(main())
