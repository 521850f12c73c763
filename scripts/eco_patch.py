#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py : functional patch from a new netlist onto a routed one
# ----------------------------------------------------------------------------
"""Find the endpoints whose logic a new netlist changes, and the smallest set of
its gates that gives them their new function on top of a routed netlist.

Both netlists are simulated from the same random values on every register
output, macro output, partition output and input port, which the two share by
name. An endpoint (register D, clock-gate enable, macro input, partition input,
output port) changes when its two values differ. Its cone in the new netlist is
copied back to the first nets whose value equals, or is the complement of, a net
of the routed netlist, so that logic both have is reused. The patch is written
as JSON for the layout's ECO stage, which also removes the gates left dead.
"""

import argparse
import functools
import gzip
import json
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 65536
SEGMENTS = 32


# ----------------------------------------------------------------------------
# Liberty: pin directions and output functions
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.buses = {}

    def is_constant(self):
        return not self.inputs and self.outputs and all(f in ("0", "1") for f in self.outputs.values())


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = group_body(text, match.end() - 1)
        if name in cells:
            continue
        cell = Cell(name)
        if re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body):
            cell.sequential = True
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            bus_body = group_body(body, bus.end() - 1)
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", bus_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", bus_body)
            width = 0
            if bus_type:
                definition = re.search(r"\btype\s*\(\s*\"?" + bus_type.group(1) + r"\"?\s*\)\s*\{([^}]*)\}", text)
                if definition:
                    width = int(re.search(r"bit_width\s*:\s*(\d+)", definition.group(1)).group(1))
            cell.buses[bus.group(1)] = (width, direction.group(1) if direction else "")
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell.outputs[pin.group(1)] = function.group(1).strip() if function else None
        cells[name] = cell


BRACE = re.compile(r"[{}]")


def group_body(text, brace):
    depth = 0
    for match in BRACE.finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[brace + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


@functools.lru_cache(maxsize=None)
def compile_function(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<function>", "eval")
    return names, code


# ----------------------------------------------------------------------------
# Netlist: one flat module of cell instances
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[(){}\[\],.;:=]")


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.instances = {}
        self.cells = cells
        with open(path, errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        statements = []
        start = 0
        for position, token in enumerate(tokens):
            if token == ";":
                statements.append(tokens[start:position])
                start = position + 1
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                self.module = statement[1]
            elif head in ("input", "output", "inout"):
                self.declare(statement)
            elif head == "assign":
                self.alias(statement)
            elif head in ("wire", "endmodule"):
                continue
            else:
                self.instance(statement)

    def declare(self, statement):
        direction = statement[0]
        width = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in [token for token in rest if token != ","]:
            if width:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def alias(self, statement):
        """An assign of one net to another, taken as a buffer."""
        equals = statement.index("=")
        targets = self.expression(statement[1:equals])
        sources = self.expression(statement[equals + 1:])
        if len(targets) != len(sources):
            raise ValueError("unread assign: " + " ".join(statement))
        for target, source in zip(targets, sources):
            self.instances[f"$assign{len(self.instances)}"] = ("$assign", {"A": source, "Y": target})

    def instance(self, statement):
        master, name = statement[0], statement[1]
        body = statement[3:-1]
        connections = {}
        position = 0
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connections[pin] = self.expression(body[position + 3:end])
                position = end + 1
            else:
                position += 1
        pins = {}
        for pin, bits in connections.items():
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        self.instances[name] = (master, pins)

    @staticmethod
    def expression(tokens):
        if not tokens:
            return [None]
        if tokens[0] == "{":
            bits = []
            for part in split_commas(tokens[1:-1]):
                bits.extend(Netlist.expression(part))
            return bits
        if re.match(r"\d+'[bB]", tokens[0]):
            digits = tokens[0].split("'")[1][1:].replace("_", "")
            width = int(tokens[0].split("'")[0])
            return ["1'b" + digit for digit in digits.rjust(width, "0")]
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{tokens[0]}[{tokens[2]}]"]
        if len(tokens) == 1:
            return [tokens[0]]
        raise ValueError("unread connection: " + " ".join(tokens))


def split_commas(tokens):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "{[":
            depth += 1
        elif token in "}]":
            depth -= 1
        if token == "," and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return [part for part in parts if part]


# ----------------------------------------------------------------------------
# Simulation from shared random leaves
# ----------------------------------------------------------------------------
class Values:
    def __init__(self, netlist, leaf_values, leaf_index, boxes):
        self.netlist = netlist
        self.leaf_values = leaf_values
        self.leaf_index = leaf_index
        self.support = {}
        self.boxes = boxes
        self.mask = (1 << PATTERN_BITS) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = netlist.cells.get(master)
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                base = pin.split("[")[0]
                if cell and (pin in cell.outputs or cell.buses.get(base, (0, ""))[1] == "output"):
                    self.driver[net] = (name, pin)
                elif cell is None and master in boxes and boxes[master].get(base) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.value = {}

    def leaf_key(self, net):
        """The shared name of a net that starts a cone, or None for logic."""
        if net.startswith("1'b"):
            return net
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        master = self.netlist.instances[name][0]
        cell = self.netlist.cells.get(master)
        if cell is None or cell.sequential or cell.outputs.get(pin.split("[")[0]) is None and not cell.is_constant():
            return f"leaf:{register_name(name)}/{pin}"
        return None

    def get(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.value[current] = self.leaf(key)
                self.support[current] = self.leaf_support(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.netlist.cells[master]
            function = cell.outputs[pin]
            if function in ("0", "1"):
                self.value[current] = self.mask if function == "1" else 0
                self.support[current] = 0
                stack.pop()
                continue
            if function not in self.functions:
                self.functions[function] = compile_function(function)
            names, code = self.functions[function]
            pending = [pins.get(input_pin) for input_pin in names if pins.get(input_pin) not in self.value]
            pending = [item for item in pending if item is not None]
            if pending:
                stack.extend(pending)
                continue
            scope = {}
            support = 0
            for input_pin in names:
                source = pins.get(input_pin)
                scope[input_pin] = self.value[source] if source is not None else 0
                support |= self.support.get(source, 0) if source is not None else 0
            self.value[current] = eval(code, {}, scope) & self.mask
            self.support[current] = support
            stack.pop()
        return self.value[net]

    def leaf(self, key):
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return self.mask
        if key not in self.leaf_values:
            self.leaf_values[key] = biased_pattern()
            self.leaf_index[key] = len(self.leaf_index)
        return self.leaf_values[key]

    def support_of(self, net):
        self.get(net)
        return self.support[net]

    def leaf_support(self, key):
        if key.startswith("1'b"):
            return 0
        self.leaf(key)
        return 1 << self.leaf_index[key]


def biased_pattern():
    """Random bits in segments of differing density, so that rare values such as
    one address of a decode come up often enough to be seen."""
    width = PATTERN_BITS // SEGMENTS
    value = 0
    for segment in range(SEGMENTS):
        terms = 1 if segment % 2 == 0 else random.choice((1, 2, 2, 3, 4, 5))
        bits = random.getrandbits(width)
        dense = random.random() < 0.5
        for _ in range(terms - 1):
            bits = (bits | random.getrandbits(width)) if dense else (bits & random.getrandbits(width))
        value |= bits << (segment * width)
    return value


def register_name(instance):
    """A register keeps its name through scan insertion; other cells don't."""
    return instance


# ----------------------------------------------------------------------------
# Endpoints and the patch
# ----------------------------------------------------------------------------
def endpoints(netlist, boxes):
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None:
            if master in boxes:
                for pin, net in pins.items():
                    if boxes[master].get(pin.split("[")[0]) == "input":
                        points[f"{name}/{pin}"] = net
            continue
        if master.startswith(("DFF", "SDF")):
            points[f"{name}/D"] = pins.get("D")
        elif master.startswith("ICG"):
            points[f"{name}/ENA"] = pins.get("ENA")
        elif cell.sequential or cell.buses:
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.inputs or cell.buses.get(base, (0, ""))[1] == "input":
                    if base in ("clk", "rclk", "wclk", "CLK"):
                        continue
                    points[f"{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port/{port}"] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--box", action="append", default=[], help="partition LEF-less box: NAME=Verilog file")
    parser.add_argument("--skip-endpoint", action="append", default=[], help="endpoint pattern to leave out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-leaf-terms", action="store_true", help="copy every changed cone whole")
    parser.add_argument("-o", "--output", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="the same patch as Tcl lists for the layout stage")
    args = parser.parse_args()

    random.seed(args.seed)
    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    boxes = {}
    for entry in args.box:
        name, path = entry.split("=", 1)
        boxes[name] = read_box_ports(path, name)

    alias = Cell("$assign")
    alias.inputs = ["A"]
    alias.outputs = {"Y": "A"}
    cells["$assign"] = alias
    routed = Netlist(args.routed, cells)
    new = Netlist(args.new, cells)
    unknown = sorted({master for master, _ in list(routed.instances.values()) + list(new.instances.values())
                      if master not in cells and master not in boxes})
    if unknown:
        sys.exit("cells without a Liberty view: " + " ".join(unknown[:10]))

    leaves = {}
    leaf_index = {}
    old_values = Values(routed, leaves, leaf_index, boxes)
    new_values = Values(new, leaves, leaf_index, boxes)

    old_points = endpoints(routed, boxes)
    new_points = endpoints(new, boxes)
    missing = sorted(set(old_points) - set(new_points))
    missing = [point for point in missing if not point.endswith(("/SI", "/SE"))]
    if missing:
        sys.exit(f"{len(missing)} endpoints of the routed netlist are gone: " + " ".join(missing[:8]))

    # Every net of the routed netlist by value, for reuse
    old_nets = {}
    for net in sorted(set(old_values.driver) | {p for p, d in routed.ports.items() if d == "input"}):
        if net in routed.ports and routed.ports[net] == "output":
            continue
        value = (old_values.get(net), old_values.support[net])
        preferred = old_nets.get(value)
        if preferred is None or rank(routed, old_values, net) < rank(routed, old_values, preferred):
            old_nets[value] = net

    changed = []
    for point in sorted(new_points):
        if any(re.fullmatch(pattern.replace("*", ".*"), point) for pattern in args.skip_endpoint):
            continue
        new_value = net_value(new_values, new_points[point])
        if point in old_points:
            if net_value(old_values, old_points[point]) == new_value:
                continue
        changed.append(point)

    # New registers: present in the new netlist only
    new_registers = sorted({point.split("/")[0] for point in changed
                            if point.split("/")[0] not in routed.instances and not point.startswith("port/")})

    # Cones back to reusable nets
    cells_out = {}
    nets_out = {}
    mask = (1 << PATTERN_BITS) - 1

    def source(net):
        """A reference to a net that carries the new net's value in the patched layout."""
        if net is None:
            return {"const": 0}
        if net.startswith("1'b"):
            return {"const": int(net[-1])}
        key = new_values.leaf_key(net)
        if key is not None and key.startswith("leaf:"):
            register = key[5:].split("/")[0]
            if register in new_registers:
                return {"new_register": register, "pin": key.split("/")[-1]}
        value = new_values.get(net)
        support = new_values.support[net]
        if value == 0 and support == 0:
            return {"const": 0}
        if value == mask and support == 0:
            return {"const": 1}
        if (value, support) in old_nets:
            return {"net": old_nets[(value, support)]}
        if (value ^ mask, support) in old_nets:
            return {"inverted": old_nets[(value ^ mask, support)]}
        if key is not None:
            sys.exit(f"leaf {key} of the new netlist has no net in the routed one")
        if net not in nets_out:
            name, pin = new_values.driver[net]
            nets_out[net] = f"eco_net_{len(nets_out)}"
            master, pins = new.instances[name]
            cell_name = f"eco_cell_{len(cells_out)}"
            cells_out[cell_name] = None
            connections = {}
            for input_pin in cells[master].inputs:
                connections[input_pin] = source(pins.get(input_pin))
            for output_pin in cells[master].outputs:
                output_net = pins.get(output_pin)
                if output_pin == pin:
                    connections[output_pin] = {"eco_net": nets_out[net]}
                elif output_net is not None and output_net in nets_out:
                    connections[output_pin] = {"eco_net": nets_out[output_net]}
            cells_out[cell_name] = {"master": master, "pins": connections, "from": name}
        return {"eco_net": nets_out[net]}

    # Gates that a copy of a net's cone would add, shared parts counted once
    def copy_cost(net, seen=None):
        seen = set() if seen is None else seen
        if net is None or net.startswith("1'b") or net in seen or net in nets_out:
            return 0
        seen.add(net)
        key = new_values.leaf_key(net)
        if key is not None:
            return 0
        value, support = new_values.get(net), new_values.support[net]
        if (value, support) in old_nets or (value ^ mask, support) in old_nets or support == 0:
            return 0
        name, _ = new_values.driver[net]
        master, pins = new.instances[name]
        return 1 + sum(copy_cost(pins.get(pin), seen) for pin in cells[master].inputs)

    # An endpoint whose change is one net of the new netlist, the old cone
    # kept whole, takes that net through one XOR at its own pin. Cones that
    # change inside are copied whole instead, so that the ECO'd netlist keeps
    # the new synthesis's structure there and its equivalence can be proved.
    inserts = []
    inserted = set()
    if not args.no_leaf_terms and new_registers:
        register_leaves = 0
        for register in new_registers:
            for pin in cells[new.instances[register][0]].outputs:
                register_leaves |= new_values.leaf_support(f"leaf:{register}/{pin}")
        terms = {}
        for net in sorted(new_values.driver, key=lambda name: (copy_cost(name), name)):
            if new_values.support_of(net) & register_leaves:
                terms.setdefault(new_values.get(net), net)
        for point in changed:
            if point.split("/")[0] in new_registers or point not in old_points or point.startswith("port/"):
                continue
            old_net = old_points[point]
            if old_net is None or old_net.startswith("1'b"):
                continue
            difference = net_value(new_values, new_points[point])[0] ^ net_value(old_values, old_net)[0]
            term = terms.get(difference)
            if term is None:
                continue
            inserts.append({"endpoints": [point], "options": [{"pin": point, "term": source(term)}]})
            inserted.add(point)

    rewires = []
    registers_out = []
    for register in new_registers:
        master, pins = new.instances[register]
        registers_out.append({"name": register, "master": master,
                              "pins": {pin: source(net) for pin, net in pins.items()
                                       if pin in cells[master].inputs and pin not in ("CLK",)}})
    for point in changed:
        instance = point.split("/")[0]
        if instance in new_registers or point in inserted:
            continue
        rewires.append({"endpoint": point, "source": source(new_points[point])})

    patch = {"changed_endpoints": changed, "new_registers": registers_out, "cells": cells_out,
             "rewires": rewires, "leaf_terms": inserts, "new_cells": len(cells_out),
             "pattern_bits": PATTERN_BITS}
    with open(args.output, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(args.tcl, patch)
    print(f"endpoints changed: {len(changed)}, new registers: {len(new_registers)}, "
          f"new gates: {len(cells_out)}, rewired endpoints: {len(rewires)}, "
          f"leaf terms: {len(inserts)} for {len(inserted)} endpoints")
    for point in changed[:40]:
        print("  changed", point)
    return 0


def net_value(values, net):
    """Value and support of an endpoint's net, a constant included."""
    if net is None or net.startswith("1'b"):
        return (values.leaf(net or "1'b0"), 0)
    return (values.get(net), values.support[net])


def tcl_source(reference):
    kind, value = next((key, reference[key]) for key in ("net", "inverted", "const", "eco_net", "new_register")
                       if key in reference)
    return "{" + kind + " {" + str(value) + "}}"


def write_tcl(path, patch):
    lines = ["# Generated by scripts/eco_patch.py; do not edit", ""]
    lines.append("set eco_cells {")
    for name, cell in sorted(patch["cells"].items(), key=lambda item: int(item[0].split("_")[-1])):
        pins = " ".join("{" + pin + " " + tcl_source(source) + "}" for pin, source in sorted(cell["pins"].items()))
        lines.append(f"    {{{name} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in patch["new_registers"]:
        pins = " ".join("{" + pin + " " + tcl_source(source) + "}" for pin, source in sorted(register["pins"].items()))
        lines.append(f"    {{{{{register['name']}}} {register['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_leaf_terms {")
    for insert in patch["leaf_terms"]:
        endpoints = " ".join("{" + point + "}" for point in insert["endpoints"])
        options = " ".join("{{" + option["pin"] + "} " + tcl_source(option["term"]) + "}" for option in insert["options"])
        lines.append(f"    {{{{{endpoints}}} {{{options}}}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for rewire in patch["rewires"]:
        lines.append(f"    {{{{{rewire['endpoint']}}} {tcl_source(rewire['source'])}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def rank(netlist, values, net):
    """Prefer a net driven by logic over a buffered copy, then by name."""
    if net not in values.driver:
        return (0, net)
    master = netlist.instances[values.driver[net][0]][0]
    return (1 if master.startswith(("BUF", "HB")) else 0, net)


def read_box_ports(path, module):
    ports = {}
    with open(path, errors="replace") as handle:
        text = handle.read()
    body = text[text.find("module " + module):]
    for direction, name in re.findall(r"\b(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)", body.split("endmodule")[0]):
        ports[name] = direction
    return ports


if __name__ == "__main__":
    sys.exit(main())
