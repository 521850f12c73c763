#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------
"""Traces every scan chain of a level's stitched netlist, then shifts a known
pattern through all of them in a four-state gate-level simulation and checks
that each scan_out gives the pattern back after exactly the chain's length.
Prints one line per chain and a PASS or FAIL line; exits 1 on any failure."""

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

CLOCK_PORTS = ("clk", "pclk")
SHIFT_ONLY = {"scan_en": 1, "test_mode": 1}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_R\b")
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
HALF_PERIOD_NS = 5
CLOCK_TO_OUTPUT_NS = 0.01
EXTRA_BITS = 128
SEED = 7


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}: cannot read '{text[position:position + 30]}'")
        if match.lastgroup != "space":
            value = match.group()
            if match.lastgroup == "escaped":
                value = value[1:]
            tokens.append((match.lastgroup, value, match.start(), match.end()))
        position = match.end()
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base != "b" or "x" in digits or "z" in digits:
        number = int(digits, {"h": 16, "d": 10, "o": 8, "b": 2}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    return ["1'b" + bit for bit in digits.rjust(width, "0")[-width:]]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", 0, 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise InputError(f"{self.path}: expected '{expected}' at '{token[1]}'")
        self.at += 1
        return token

    def skip_to(self, mark):
        while self.take()[1] != mark:
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # One net expression as a list of bits, most significant first
    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if kind == "name" and self.peek()[1] == "[":
                self.take()
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    last = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= last else 1
                    return [f"{value}[{index}]" for index in range(first, last + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return module.bits(value) if kind == "name" else [value]
        raise InputError(f"{self.path}: unexpected '{value}' in a connection")

    def module(self):
        self.take("module")
        module = Module(self.take()[1], self.path)
        self.skip_to(";")
        while True:
            kind, value, _, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range_() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if span:
                        module.ranges[name] = span
                    if value != "wire":
                        module.ports.append(name)
                        for bit in module.bits(name):
                            module.directions[bit] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise InputError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
            elif kind in ("name", "escaped"):
                master = self.take()[1]
                name = self.take()[1]
                self.take("(")
                pins, spans = {}, {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    start = self.take("(")[3]
                    if self.peek()[1] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = self.expression(module)
                    spans[pin] = (start, self.take(")")[2])
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins, spans))
            else:
                raise InputError(f"{self.path}: unexpected '{value}' in module {module.name}")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise InputError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.loads = {name: self.index(module) for name, module in modules.items()}
        self.scan_outputs = set(modules[top].bits("scan_out"))
        self.drivers = {name: self.driven(module) for name, module in modules.items()}

    def index(self, module):
        loads = {}
        for number, (_, _, pins, _) in enumerate(module.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((number, pin, position))
        for target, source in module.assigns:
            loads.setdefault(source, []).append((None, target, 0))
        return loads

    def driven(self, module):
        drivers = {}
        for number, (master, _, pins, _) in enumerate(module.instances):
            for pin in ("Y", "GCLK"):
                if len(pins.get(pin, [])) == 1 and master not in self.modules:
                    drivers[pins[pin][0]] = number
        for target, source in module.assigns:
            drivers[target] = source
        return drivers

    # Clock port behind a flop, through buffers, inverters, clock gates and
    # the hierarchy
    def clock_source(self, context, number):
        net = self.output_net(context, number, "CLK")
        for _ in range(64):
            module = self.module_of(context)
            if net is None:
                return None
            if module.directions.get(net) == "input":
                if not context:
                    return net
                owner = self.module_of(context[:-1])
                master, _, pins, _ = owner.instances[context[-1][1]]
                for pin in self.modules[master].ports:
                    bits = self.modules[master].bits(pin)
                    if net in bits and pin in pins:
                        net = pins[pin][bits.index(net)]
                context = context[:-1]
                continue
            driver = self.drivers[module.name].get(net)
            if isinstance(driver, str):
                net = driver
            elif driver is None:
                return None
            else:
                master, _, pins, _ = module.instances[driver]
                pin = "CLK" if master.startswith("ICG") else "A"
                if not (master.startswith("ICG") or BUFFER.match(master) or INVERTER.match(master)):
                    return None
                net = pins[pin][0] if len(pins.get(pin, [])) == 1 else None
        return None

    # Instance context: a tuple of (module, instance number) from the top down
    def module_of(self, context):
        return self.modules[self.top if not context else self.modules_at(context)]

    def modules_at(self, context):
        module = self.modules[self.top]
        for _, number in context:
            module = self.modules[module.instances[number][0]]
        return module.name

    def path(self, context, number):
        names = []
        module = self.modules[self.top]
        for _, index in context:
            names.append(module.instances[index][1])
            module = self.modules[module.instances[index][0]]
        return "/".join(names + [module.instances[number][1]])

    def output_net(self, context, number, pin):
        bits = self.module_of(context).instances[number][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # Scan inputs and top ports reached from a net through buffers, inverters,
    # assignments and the hierarchy, each with the inversions on the way
    def reach(self, context, net):
        found, seen = [], set()
        pending = [(context, net, 0)]
        while pending:
            context, net, inversions = pending.pop()
            if (context, net) in seen or net.startswith("1'b"):
                continue
            seen.add((context, net))
            module = self.module_of(context)
            if module.directions.get(net) == "output":
                if not context:
                    if net in self.scan_outputs:
                        found.append(("port", context, net, inversions))
                else:
                    parent = context[:-1]
                    number = context[-1][1]
                    owner = self.module_of(parent)
                    master, _, pins, _ = owner.instances[number]
                    child = self.modules[master]
                    for pin in child.ports:
                        bits = child.bits(pin)
                        if net in bits and pin in pins:
                            pending.append((parent, pins[pin][bits.index(net)], inversions))
            for number, pin, position in self.loads[module.name].get(net, []):
                if number is None:
                    pending.append((context, pin, inversions))
                    continue
                master = module.instances[number][0]
                if master in self.modules:
                    child = self.modules[master]
                    bits = child.bits(pin)
                    if position < len(bits) and child.directions.get(bits[position]) == "input":
                        pending.append((context + ((module.name, number),), bits[position], inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", context, number, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.output_net(context, number, "Y")
                    if output:
                        pending.append((context, output, inversions + bool(INVERTER.match(master))))
        return found

    def scan_flops(self, context=()):
        count = 0
        module = self.module_of(context)
        for number, (master, _, _, _) in enumerate(module.instances):
            if master in self.modules:
                count += self.scan_flops(context + ((module.name, number),))
            elif SCAN_FLOP.match(master):
                count += 1
        return count

    def trace(self, port_bit):
        members, inversions = [], 0
        context, net, seen = (), port_bit, set()
        while True:
            found = self.reach(context, net)
            if len(found) != 1:
                where = self.path(context, members[-1][1]) if members else port_bit
                what = "stops" if not found else f"forks into {len(found)} branches"
                return members, inversions, f"{what} after {len(members)} flops, behind {where}"
            kind, context, item, extra = found[0]
            inversions += extra
            if kind == "port":
                return members, inversions, item
            if (context, item) in seen:
                return members, inversions, "runs into a loop"
            seen.add((context, item))
            members.append((context, item))
            inversions += 1
            net = self.output_net(context, item, "QN")
            if net is None:
                return members, inversions, f"{self.path(context, item)} has no QN net"


# ----------------------------------------------------------------------------
# Chain cut for the self-test
# ----------------------------------------------------------------------------
def cut_chain(design, members, folder):
    context, number = members[len(members) // 2]
    module = design.module_of(context)
    _, name, _, spans = module.instances[number]
    with open(module.path) as handle:
        text = handle.read()
    start, end = spans["SI"]
    copy = os.path.join(folder, "cut_" + os.path.basename(module.path))
    with open(copy, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[end:])
    return module.path, copy, f"{design.path(context, number)} (flop {len(members) // 2 + 1})"


# ----------------------------------------------------------------------------
# Run-time cell models
# ----------------------------------------------------------------------------
# Every register output gets a small delay so that a clock that reaches flops
# through zero-delay buffers and gates never races the data of the next flop.
def write_models(kit_dir, folder, masters):
    paths, known = [], set()
    os.makedirs(folder, exist_ok=True)
    for group in KIT_GROUPS:
        found = glob.glob(os.path.join(kit_dir, f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            raise InputError(f"no single kit model for {group} in {kit_dir}")
        with open(found[0]) as handle:
            text = handle.read()
        if group == "SEQ":
            text, changed = REGISTER_OUTPUT.subn(rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", text)
            if not changed:
                raise InputError(f"{found[0]}: no register output found")
        for vt in ("R", "L", "SL"):
            path = os.path.join(folder, f"{group}_{vt}.v")
            copy = CELL_SUFFIX.sub(f"_ASAP7_75t_{vt}", text)
            with open(path, "w") as handle:
                handle.write(copy)
            known.update(re.findall(r"^module\s+(\w+)", copy, re.M))
            paths.append(path)

    stubs = []
    for master, connected in sorted(masters.items()):
        if master in known:
            continue
        if connected:
            raise InputError(f"no model for {master}")
        stubs.append(f"module {master} ();\nendmodule\n")
    if stubs:
        path = os.path.join(folder, "physical.v")
        with open(path, "w") as handle:
            handle.write("// Cells without function: taps, fillers, decaps\n" + "".join(stubs))
        paths.append(path)
    return paths


# Models of every cell of the netlists that no netlist or macro model defines
def model_files(modules, macro_models, kit_dir, folder):
    defined = set()
    for path in macro_models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    masters = {}
    for module in modules.values():
        for master, _, pins, _ in module.instances:
            if master not in modules and master not in defined:
                masters[master] = masters.get(master, False) or any(pins.values())
    return write_models(kit_dir, folder, masters)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(design, folder, width, edges):
    top = design.modules[design.top]
    connections = []
    for port in top.ports:
        direction = top.directions[top.bits(port)[0]]
        if port in CLOCK_PORTS:
            connections.append(f".{port}(clock)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port in SHIFT_ONLY:
            connections.append(f".{port}(1'b{SHIFT_ONLY[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    missing = [port for port in ("scan_in", "scan_out", *SHIFT_ONLY) if port not in top.ports]
    if missing:
        raise InputError(f"{design.top} has no port {', '.join(missing)}")

    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/10ps
module scan_shift_tb;
  logic             clock = 1'b0;
  logic [{width - 1}:0]      scan_in;
  wire  [{width - 1}:0]      scan_out;
  logic [{width - 1}:0]      pattern [{edges}];

  {design.top} u_dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    scan_in = pattern[0];
    for (int edge_count = 1; edge_count <= {edges}; edge_count++) begin
      #{HALF_PERIOD_NS} clock = 1'b1;
      #{HALF_PERIOD_NS} clock = 1'b0;
      $display("SHIFT %0d %b", edge_count, scan_out);
      if (edge_count < {edges}) scan_in = pattern[edge_count];
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")
    return path


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist of the level, then those of its partitions")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", default="", help="command with {top} and {files}")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="cut this chain in a copy first")
    args = parser.parse_args()

    try:
        if "{top}" not in args.simulator or "{files}" not in args.simulator:
            raise InputError("no simulator command with {top} and {files} (SIM_COMMAND)")
        os.makedirs(args.work, exist_ok=True)
        netlists = list(args.netlist)
        modules = {}
        for path in netlists:
            modules.update(read_netlist(path))
        design = Design(modules, args.top)
        top = modules[args.top]
        if "scan_in" not in top.ports:
            raise InputError(f"{args.top} has no scan_in port")
        ports = top.bits("scan_in")[::-1]

        if args.cut is not None:
            members, _, _ = design.trace(ports[args.cut])
            if len(members) < 3:
                raise InputError(f"chain {args.cut} is too short to cut")
            original, copy, where = cut_chain(design, members, args.work)
            netlists[netlists.index(original)] = copy
            print(f"chain {args.cut} cut at {where}, in {copy}")
            modules = {}
            for path in netlists:
                modules.update(read_netlist(path))
            design = Design(modules, args.top)

        # Chains by structure
        chains = []
        for bit, port in enumerate(ports):
            members, inversions, end = design.trace(port)
            clocks = {design.clock_source(*member) for member in members}
            chains.append({"bit": bit, "length": len(members), "inversions": inversions, "end": end,
                           "clocks": sorted(str(clock) for clock in clocks)})
        flops = design.scan_flops()

        # Stimulus and run
        width = len(ports)
        edges = max(chain["length"] for chain in chains) + EXTRA_BITS
        generator = random.Random(SEED)
        pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(edges)]
        with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
            for row in pattern:
                handle.write("".join(str(value) for value in reversed(row)) + "\n")

        files = model_files(modules, args.macro_model, args.kit_models, os.path.join(args.work, "models"))
        files += [os.path.abspath(path) for path in netlists + args.macro_model]
        files.append(write_bench(design, args.work, width, edges))
        with open(os.path.join(args.work, "files.f"), "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

        command = args.simulator.format(top="scan_shift_tb", files="files.f")
        log_path = os.path.join(args.work, "sim.log")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), cwd=args.work, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            text = log.read()
    except (InputError, OSError) as error:
        print(f"FAIL scan: {error}")
        return 1

    samples = {}
    for edge, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]+)$", text, re.M):
        samples[int(edge)] = bits.lower()[::-1]
    complete = "SHIFT DONE" in text and len(samples) == edges and all(len(bits) == width for bits in samples.values())

    # Judgement
    failed = status != 0 or not complete
    print(f"{'Chain':>5} {'Clock':>6} {'Flops':>6} {'Inv':>4} {'Out after':>10}  Result")
    faults = []
    for chain in chains:
        bit, length = chain["bit"], chain["length"]
        known = [edge for edge in sorted(samples) if samples[edge][bit] in "01"]
        first = known[0] if known else None
        problems = []
        if chain["end"].startswith("scan_out") and chain["end"] != f"scan_out[{bit}]":
            problems.append(f"the chain ends on {chain['end']}")
        elif chain["end"] != f"scan_out[{bit}]":
            problems.append(f"the chain {chain['end']}")
        if len(chain["clocks"]) > 1 or "None" in chain["clocks"]:
            problems.append("the flops are clocked from " + ", ".join(chain["clocks"]).replace("None", "no port"))
        if complete:
            if first is None:
                problems.append("scan_out stays unknown")
            elif first != length:
                problems.append(f"scan_out is first known after {first} edges")
            flip = chain["inversions"] % 2
            wrong = [edge for edge in range(max(first or length, length), edges + 1)
                     if samples[edge][bit] != str(pattern[edge - length][bit] ^ flip)]
            if wrong:
                problems.append(f"{len(wrong)} of {edges + 1 - length} bits differ from the pattern, "
                                f"first after {wrong[0]} edges")
        result = "FAIL" if problems or not complete else "PASS"
        failed |= result == "FAIL"
        print(f"{bit:>5} {'/'.join(chain['clocks']):>6} {length:>6} {chain['inversions']:>4} "
              f"{first if first else '-':>10}  {result}")
        faults += [f"FAIL scan:chain{bit}: {problem}" for problem in problems]

    chained = sum(chain["length"] for chain in chains)
    print(f"{len(chains)} chains, {chained} flops on chains, {flops} scan flops in the design, "
          f"lengths {min(chain['length'] for chain in chains)} to {max(chain['length'] for chain in chains)}, "
          f"{edges} shift edges")
    if chained != flops:
        faults.append(f"FAIL scan:flops: {flops - chained} scan flops are on no chain")
        failed = True
    if status != 0 or not complete:
        faults.append(f"FAIL scan:run: the simulation ended with status {status} after {len(samples)} of "
                      f"{edges} edges; see {log_path}")
    for fault in faults:
        print(fault)
    print("FAIL scan" if failed else "PASS scan")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
