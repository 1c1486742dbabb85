#!/usr/bin/env python3
"""Scan shift simulation of the atu_part or atu_top netlist, with the chains traced from the netlist."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/scan_shift_tb.sv"
KIT_CELLS = "tb/asap7_cells.sv"
SRAM_MODEL = "rtl/fakeregfile_128x64.sv"
PACKAGE = "rtl/atu_pkg.sv"
VT_LIBS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PART_NAME = re.compile(r"gen_part\\?\[(\d+)\\?\]")

# read_liberty leaves the kit's clock gates out, so any flavour other than the
# one in tb/asap7_cells.sv gets this copy of its latch model.
ICG_MODEL = """
module {name} (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""

TOKEN = re.compile(r"(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)", re.S)


class Fail(Exception):
    pass


# netlist reading

def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        comment, escaped, name, constant, number, mark = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("id", escaped, match.start()))
        elif name is not None:
            tokens.append(("id", name, match.start()))
        elif constant is not None:
            tokens.append(("const", constant, match.start()))
        elif number is not None:
            tokens.append(("num", number, match.start()))
        else:
            tokens.append(("mark", mark, match.start()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        bits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + bit for bit in bits]


def is_constant(net):
    return net.startswith("1'b")


def bus_bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.bounds = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "", -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "eof" or (value is not None and token[1] != value):
            raise Fail("netlist: expected %r, found %r at offset %d" % (value, token[1], token[2]))
        self.position += 1
        return token

    def bounds(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[1] == "}":
                    break
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                index = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    return bus_bits(value, (index, low))
                self.take("]")
                return ["%s[%d]" % (value, index)]
            return bus_bits(value, module.bounds.get(value))
        raise Fail("netlist: unexpected %r at offset %d" % (value, self.peek()[2]))

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            token = self.take()
            if token[0] == "id":
                module.ports.append(token[1])
        self.take(")")
        self.take(";")
        while True:
            kind, value, start = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.bounds()
                while True:
                    name = self.take()[1]
                    module.bounds[name] = bounds
                    if value != "wire":
                        module.direction[name] = value
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise Fail("netlist: assign of unequal widths at offset %d" % start)
                module.assigns += list(zip(target, source))
            elif kind == "id":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise Fail("netlist: parameters on instance at offset %d" % start)
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                end = self.take(";")[2] + 1
                module.instances.append({"cell": cell, "name": name, "pins": pins, "span": (start, end)})
            else:
                raise Fail("netlist: unexpected %r at offset %d" % (value, start))


def read_netlist(path):
    if not os.path.isfile(path):
        raise Fail("netlist %s does not exist" % path)
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] != "eof":
        module = parser.module()
        modules[module.name] = module
    return modules, text


def read_rtl_ports(path):
    with open(path) as handle:
        text = handle.read()
    name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    ports = {}
    for direction, msb, lsb, port in re.findall(
            r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text, re.M):
        ports[port] = (direction, (int(msb), int(lsb)) if msb else None)
    return name, ports


# cell library

def liberty_models(cells, out_dir, liberty_dir):
    suffixes = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match:
            suffixes.add(match.group(1))
    files = []
    for suffix in sorted(suffixes):
        if suffix not in VT_LIBS:
            raise Fail("no Liberty flavour for cell suffix _%s" % suffix)
        found = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_%s_SS_nldm_*.lib*" % VT_LIBS[suffix])))
        if not found:
            raise Fail("no SS Liberty files for %s in %s" % (VT_LIBS[suffix], liberty_dir))
        files += found
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in files)
    script += "write_json %s/liberty.json; write_verilog -noattr %s/liberty.v" % (out_dir, out_dir)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise Fail("yosys could not read the Liberty files:\n" + result.stderr[-2000:])
    with open(os.path.join(out_dir, "liberty.json")) as handle:
        modules = json.load(handle)["modules"]
    with open(os.path.join(out_dir, "liberty.v")) as handle:
        text = handle.read()
    sources = {}
    for match in re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, re.M | re.S):
        sources[match.group(1)] = match.group(0)
    return modules, sources


def cell_kind(model):
    inputs = [port for port, info in model["ports"].items() if info["direction"] == "input"]
    outputs = [port for port, info in model["ports"].items() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    source = model["ports"][inputs[0]]["bits"]
    target = model["ports"][outputs[0]]["bits"]
    cells = list(model["cells"].values())
    if not cells and source == target:
        return ("buffer", inputs[0])
    if len(cells) == 1 and cells[0]["type"] in ("$_NOT_", "$not") and \
            cells[0]["connections"]["A"] == source and cells[0]["connections"]["Y"] == target:
        return ("inverter", inputs[0])
    return None


class Library:
    """Pin directions and widths of every cell type, and which ones are buffers or inverters."""

    def __init__(self):
        self.ports = {}
        self.kind = {}

    def add_liberty(self, modules):
        for name, model in modules.items():
            self.ports[name] = {port: (info["direction"], None) for port, info in model["ports"].items()}
            self.kind[name] = cell_kind(model)

    def add_module(self, module):
        self.ports[module.name] = {port: (module.direction[port], module.bounds.get(port)) for port in module.ports}

    def pin_bits(self, cell, pin):
        direction, bounds = self.ports[cell][pin]
        return direction, bus_bits(pin, bounds)


def write_models(netlists, library, out_dir, liberty_dir):
    used = set()
    defined = set(netlists)
    for module in netlists.values():
        for instance in module.instances:
            used.add(instance["cell"])
    with open(os.path.join(ROOT, KIT_CELLS)) as handle:
        own = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    sram, sram_ports = read_rtl_ports(os.path.join(ROOT, SRAM_MODEL))
    library.ports[sram] = sram_ports
    defined.add(sram)

    modules, sources = liberty_models(used - defined, out_dir, liberty_dir)
    library.add_liberty(modules)
    library.ports["ICGx1_ASAP7_75t_L"] = {"ENA": ("input", None), "SE": ("input", None),
                                          "CLK": ("input", None), "GCLK": ("output", None)}
    models = []
    missing = []
    for cell in sorted(used - defined):
        if cell in own:
            continue
        if cell in sources:
            models.append(sources[cell])
        elif cell.startswith("ICG"):
            models.append(ICG_MODEL.format(name=cell))
            library.ports[cell] = library.ports["ICGx1_ASAP7_75t_L"]
        elif PHYSICAL_ONLY.match(cell):
            models.append("module %s;\nendmodule\n" % cell)
            library.ports[cell] = {}
        else:
            missing.append(cell)
    if missing:
        raise Fail("no simulation model for %s" % ", ".join(missing))
    path = os.path.join(out_dir, "cells.v")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py from the kit's Liberty files\n")
        handle.write("\n".join(models))
    return path


# chain tracing

class Design:
    """Drivers of every net of one module, followed back through buffers, inverters and assigns."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.driver = {}
        self.by_name = {}
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in bus_bits(port, module.bounds.get(port)):
                    self.driver[bit] = ("port", bit)
        for instance in module.instances:
            self.by_name[instance["name"]] = instance
            cell = instance["cell"]
            if cell not in library.ports:
                raise Fail("%s: no pin directions for cell %s" % (module.name, cell))
            instance["bits"] = {}
            for pin, nets in instance["pins"].items():
                bit_pin = re.match(r"(\w+)\[(\d+)\]$", pin)
                if pin in library.ports[cell]:
                    direction, bits = library.pin_bits(cell, pin)
                elif bit_pin and bit_pin.group(1) in library.ports[cell]:
                    direction, bits = library.ports[cell][bit_pin.group(1)][0], [pin]
                else:
                    raise Fail("%s: cell %s has no pin %s" % (instance["name"], cell, pin))
                if nets and len(nets) != len(bits):
                    raise Fail("%s: pin %s has %d bits, connected to %d" % (instance["name"], pin, len(bits), len(nets)))
                for bit, net in zip(bits, nets):
                    instance["bits"][bit] = net
                    if direction == "output" and not is_constant(net):
                        self.driver[net] = ("pin", instance["name"], bit)
        for target, source in module.assigns:
            self.driver[target] = ("assign", source)

    def source(self, net):
        inverted = 0
        for _ in range(100000):
            if is_constant(net):
                return ("constant", net), inverted
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inverted
            if driver[0] == "port":
                return driver, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.by_name[driver[1]]
            kind = self.library.kind.get(instance["cell"])
            if kind is None:
                return driver, inverted
            inverted ^= kind[0] == "inverter"
            net = instance["bits"].get(kind[1])
            if net is None:
                return ("undriven", driver[1] + "/" + kind[1]), inverted
        raise Fail("%s: loop of buffers behind net %s" % (self.module.name, net))


def trace_chains(design, partition_chains=None):
    """Follow each scan_in bit forward from stage to stage (scan flops, and partitions at the top)."""
    module = design.module
    stages = []
    for instance in module.instances:
        if instance["cell"].startswith("SDFH"):
            stages.append({"name": instance["name"], "input": instance["bits"].get("SI"),
                           "output": ("pin", instance["name"], "QN"), "length": 1, "inverted": 1})
        elif partition_chains is not None and instance["cell"] == "atu_part":
            for chain, result in enumerate(partition_chains):
                stages.append({"name": "%s chain %d" % (instance["name"], chain),
                               "instance": instance["name"], "chain": chain,
                               "input": instance["bits"].get("scan_in[%d]" % chain),
                               "output": ("pin", instance["name"], "scan_out[%d]" % chain),
                               "length": result["length"], "inverted": result["inverted"]})
    following = {}
    for stage in stages:
        if stage["input"] is None:
            continue
        source, inverted = design.source(stage["input"])
        following.setdefault(source, []).append((stage, inverted))

    errors = []
    chains = []
    visited = set()
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise Fail("%s has no port %s" % (module.name, port))
    count = len(bus_bits("scan_in", module.bounds.get("scan_in")))
    for chain in range(count):
        key = ("port", "scan_in[%d]" % chain)
        members = []
        length = 0
        inverted = 0
        while True:
            successors = following.get(key, [])
            if len(successors) > 1:
                errors.append("chain %d forks after %s into %s" % (
                    chain, key[-2] if key[0] == "pin" else key[1],
                    ", ".join(stage["name"] for stage, _ in successors)))
            if not successors:
                break
            stage, link_inverted = successors[0]
            if stage["name"] in visited:
                errors.append("chain %d runs into %s a second time" % (chain, stage["name"]))
                break
            visited.add(stage["name"])
            members.append(stage)
            length += stage["length"]
            inverted ^= link_inverted ^ stage["inverted"]
            key = stage["output"]
        source, link_inverted = design.source("scan_out[%d]" % chain)
        inverted ^= link_inverted
        if source != key:
            last = members[-1]["name"] if members else "scan_in[%d]" % chain
            errors.append("chain %d: scan_out[%d] is driven from %s, but the chain from scan_in[%d] ends at %s after %d flops" % (
                chain, chain, "/".join(source[1:]), chain, last, length))
        chains.append({"length": length, "inverted": inverted, "members": members})
    lost = [stage for stage in stages if stage["name"] not in visited]
    if lost:
        first = lost[0]
        errors.append("%d scan stages are on no chain, %s is one (its scan input comes from %s)" % (
            len(lost), first["name"], "/".join(design.source(first["input"])[0][1:]) if first["input"] else "nothing"))
    unscanned = [i["name"] for i in module.instances if SEQUENTIAL.match(i["cell"]) and not i["cell"].startswith("SDFH")]
    if unscanned:
        errors.append("%d flops are not scan flops, first %s" % (len(unscanned), unscanned[0]))
    return chains, errors


def package_setting(name):
    with open(os.path.join(ROOT, PACKAGE)) as handle:
        match = re.search(r"localparam int %s = (\d+);" % name, handle.read())
    if not match:
        raise Fail("%s: no %s" % (PACKAGE, name))
    return int(match.group(1))


def top_chain_plan():
    """Group of each partition and the partition chains on each top chain, west first, from atu_pkg's table."""
    partitions = package_setting("ATU_PARTITIONS")
    west = (partitions + 1) // 2
    groups = {}
    plan = {chain: [] for chain in range(10)}
    for part in range(partitions):
        level = part if part < west else part - west
        groups[part] = level + 1 if partitions == 6 else level
    for part in sorted(groups, key=lambda part: part >= west):
        for chain in range(2):
            plan[2 * groups[part] + chain].append((part, chain))
    return plan, groups


def check_top(design, chains):
    plan, groups = top_chain_plan()
    errors = []
    for chain, expected in plan.items():
        found = []
        own = 0
        for stage in chains[chain]["members"]:
            if "instance" in stage:
                match = PART_NAME.search(stage["instance"])
                found.append((int(match.group(1)) if match else stage["instance"], stage["chain"]))
            else:
                own += 1
        if found != expected:
            errors.append("chain %d passes %s, the group table wants %s" % (chain, found, expected))
        if expected and own:
            errors.append("chain %d holds %d of the top's own flops as well" % (chain, own))
    for instance in design.module.instances:
        if instance["cell"] != "atu_part":
            continue
        match = PART_NAME.search(instance["name"])
        if not match or int(match.group(1)) not in groups:
            errors.append("partition instance %s is not in the group table" % instance["name"])
            continue
        group = groups[int(match.group(1))]
        source, _ = design.source(instance["bits"]["scan_clk"])
        if source != ("port", "scan_clk_g%d" % group):
            errors.append("%s takes its shift clock from %s, not scan_clk_g%d" % (instance["name"], source[1], group))
    return errors


# bad inputs

def read_case(path):
    case = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                key, value = line.split(None, 1)
                case[key] = value
    for key in ("chain", "stage", "pin", "value"):
        if key not in case:
            raise Fail("%s: no %s" % (path, key))
    return case


def mutate(path, case, out_dir, liberty_dir):
    modules, text = read_netlist(path)
    module = modules["atu_part"]
    library = Library()
    library.add_module(module)
    write_models(modules, library, out_dir, liberty_dir)
    chains, errors = trace_chains(Design(module, library))
    if errors:
        raise Fail("the netlist to be broken is broken already: " + errors[0])
    chain = int(case["chain"])
    stage = int(case["stage"])
    if not 1 <= stage <= len(chains[chain]["members"]):
        raise Fail("chain %d has no flop %d" % (chain, stage))
    instance = [i for i in module.instances if i["name"] == chains[chain]["members"][stage - 1]["name"]][0]
    start, end = instance["span"]
    statement = text[start:end]
    changed, count = re.subn(r"\.%s\s*\(\s*[^()]*?\)" % case["pin"], ".%s(%s)" % (case["pin"], case["value"]), statement)
    if count != 1:
        raise Fail("%s has no pin %s to change" % (instance["name"], case["pin"]))
    target = os.path.join(out_dir, "atu_part.v")
    with open(target, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print("bad input: %s of %s (chain %d, flop %d) set to %s, written to %s" % (
        case["pin"], instance["name"], chain, stage, case["value"], target))
    return target


# simulation

def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Fail("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True, help="build folder for this run")
    parser.add_argument("--case", help="bad input: a tests/cases/bad_scan_* file applied to the partition netlist")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    failures = []
    started = time.time()

    try:
        library = Library()
        part_netlist = args.part_netlist
        if args.case:
            part_netlist = mutate(part_netlist, read_case(args.case), out_dir, args.liberty_dir)
        print("partition netlist: %s" % part_netlist)
        netlists, _ = read_netlist(part_netlist)
        if "atu_part" not in netlists:
            raise Fail("%s holds no module atu_part" % part_netlist)
        sources = [part_netlist]
        if args.level == "top":
            if not args.top_netlist:
                raise Fail("--top-netlist is needed at the top")
            print("top netlist: %s" % args.top_netlist)
            top_modules, _ = read_netlist(args.top_netlist)
            if "atu_top" not in top_modules:
                raise Fail("%s holds no module atu_top" % args.top_netlist)
            netlists["atu_top"] = top_modules["atu_top"]
            sources.append(args.top_netlist)
        for module in netlists.values():
            library.add_module(module)
        cells = write_models(netlists, library, out_dir, args.liberty_dir)

        # chains in the netlist
        part_chains, errors = trace_chains(Design(netlists["atu_part"], library))
        failures += ["atu_part: " + error for error in errors]
        for chain, result in enumerate(part_chains):
            print("netlist atu_part chain %d: %d scan flops, %s" % (
                chain, result["length"], "inverting" if result["inverted"] else "non-inverting"))
        chains = part_chains
        if args.level == "top":
            top_design = Design(netlists["atu_top"], library)
            chains, errors = trace_chains(top_design, part_chains)
            errors += check_top(top_design, chains)
            failures += ["atu_top: " + error for error in errors]
            for chain, result in enumerate(chains):
                print("netlist atu_top chain %d: %d scan flops, %s" % (
                    chain, result["length"], "inverting" if result["inverted"] else "non-inverting"))
        with open(os.path.join(out_dir, "chains.txt"), "w") as handle:
            for chain, result in enumerate(chains):
                for position, stage in enumerate(result["members"], 1):
                    handle.write("%d %d %s\n" % (chain, position, stage["name"]))
        total = sum(1 for i in netlists["atu_part"].instances if i["cell"].startswith("SDFH"))
        if args.level == "top":
            total *= sum(1 for i in netlists["atu_top"].instances if i["cell"] == "atu_part")
            total += sum(1 for i in netlists["atu_top"].instances if i["cell"].startswith("SDFH"))
        print("scan flops in the design: %d, on the traced chains: %d" % (total, sum(c["length"] for c in chains)))

        # build
        build_dir = os.path.join(out_dir, "obj")
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
                   "--Mdir", build_dir, "-o", "scan_shift_sim", "--x-assign", "unique", "--x-initial", "unique",
                   "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Wno-UNOPTFLAT", "-Wno-COMBDLY"]
        if args.level == "top":
            command.append("-DSCAN_TOP")
        command += [cells, KIT_CELLS, SRAM_MODEL] + sources + [BENCH]
        step = time.time()
        if run(command, os.path.join(out_dir, "build.log"), args.timeout) != 0:
            raise Fail("verilator build failed (log %s/build.log)" % out_dir)
        print("build: %.1f s" % (time.time() - step))

        # run
        limit = 2 * max([c["length"] for c in chains] + [1]) + 64
        plusargs = ["+limit=%d" % limit, "+verilator+seed+%d" % args.seed, "+verilator+rand+reset+2"]
        for chain, result in enumerate(chains):
            plusargs += ["+length%d=%d" % (chain, result["length"]), "+inverted%d=%d" % (chain, result["inverted"])]
        step = time.time()
        log = os.path.join(out_dir, "sim.log")
        code = run([os.path.join(build_dir, "scan_shift_sim")] + plusargs, log, args.timeout)
        print("simulation: %.1f s" % (time.time() - step))
        with open(log) as handle:
            output = handle.read()
        sys.stdout.write("".join(line + "\n" for line in output.splitlines()
                                 if line.startswith(("FIGURE", "chain", "bench"))))
        figures = dict((int(c), int(l)) for c, l in re.findall(r"^FIGURE chain_(\d+)_length (\d+)$", output, re.M))
        for chain, result in enumerate(chains):
            if chain not in figures:
                failures.append("chain %d: the bench measured no length" % chain)
            elif figures[chain] != result["length"]:
                failures.append("chain %d: length %d measured, %d scan flops in the netlist" % (
                    chain, figures[chain], result["length"]))
        if not re.search(r"^bench: pass$", output, re.M):
            failures.append("the bench did not pass (log %s)" % log)
        if code != 0:
            failures.append("the simulation exited with %d (log %s)" % (code, log))
    except (Fail, OSError) as error:
        failures.append(str(error))

    print("run time: %.0f s" % (time.time() - started))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("SCAN SHIFT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
