#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layouts held to floorplan and scan targets
# ----------------------------------------------------------------------------
"""Reads the placed DEF of the top and of each partition, the LEF views and
the flow's settings, and prints one PASS or FAIL line per check. Exits 1 on
any failure, and 2 when an input cannot be read."""

import argparse
import fnmatch
import glob
import os
import re
import sys

import pending

# Floorplan targets
UTILIZATION_TARGET = {"fst_su": 56.0, "fst_stu": 52.0}
# One point either way: the outlines are set to within a site and the
# measured figures lie within 0.6 points of their targets, so one point
# catches an outline made for another target
UTILIZATION_TOLERANCE = 1.0
# The clock tree, repair and hold buffers add 1.7 to 2.3 points after legal
# placement, so a placed layout (--placed) may lie up to 3 points under its
# target and still no more than one over it
PLACED_BELOW = 3.0
MAX_CHANNEL_UM = 12.0
MAX_CHAIN_LENGTH = 1000
TOP_CHAINS = {"clk": [20, 21, 22, 23], "pclk": [24]}
PARTITION_CHAINS = 4
SU_ORIENTATIONS = {"north-west": "N", "north-east": "FN", "south-west": "FS", "south-east": "S"}
TOP_LAYER = {"top": "M7", "fst_su": "M6", "fst_stu": "M6"}
SUPPLY_PIN_LAYER = "M6"
MACRO_MASTER = "fakeregfile_128x64"
SYNC_FIRST_STAGE = "*sync*stage1_q*"
CENTRE_TOLERANCE_UM = 1.0
FACING_TOLERANCE_UM = 0.5

ORIENT_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not design:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {
        "path": path,
        "design": design.group(1),
        "die": tuple(int(v) / scale for v in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
        "net_layers": set(),
        "special_layers": set(),
        "blockages": [],
    }

    components = section(text, "COMPONENTS", path)
    if components is None:
        raise InputError(f"{path}: no COMPONENTS section")
    for statement in components:
        fields = statement.split()
        name, master = fields[1], fields[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        layout["components"][name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    for statement in section(text, "PINS", path) or []:
        name = statement.split()[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        pin = {
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", statement)),
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": None,
            "y": None,
        }
        if layer and placed:
            x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
            pin["x"] = (int(placed.group(2)) + (x1 + x2) / 2.0) / scale
            pin["y"] = (int(placed.group(3)) + (y1 + y2) / 2.0) / scale
        layout["pins"][name] = pin

    nets = section(text, "NETS", path)
    if nets is None:
        raise InputError(f"{path}: no NETS section")
    for statement in nets:
        name = statement.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layout["nets"][name] = [(c, p) for c, p in connections if not re.fullmatch(r"-?\d+|\*", c)]
        for wiring in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            layout["net_layers"].add(wiring.group(1))

    for statement in section(text, "SPECIALNETS", path) or []:
        for wiring in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", statement):
            layout["special_layers"].add(wiring.group(1))

    for statement in section(text, "BLOCKAGES", path) or []:
        if "PLACEMENT" not in statement:
            continue
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            layout["blockages"].append(tuple(int(v) / scale for v in rect.groups()))
    return layout


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            kind = re.search(r"CLASS\s+(\w+)", body)
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
                "class": kind.group(1) if kind else "CORE",
            }
    return masters


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise InputError(f"no LEF for {component['master']}")
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(point, component, masters):
    """A point of a master in the placed instance's frame."""
    master = masters[component["master"]]
    x, y = point
    width, height = master["width"], master["height"]
    orient = component["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return (component["x"] + x, component["y"] + y)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, connections in layout["nets"].items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net

    def direction(self, component, pin):
        if component == "PIN":
            return "INPUT" if self.layout["pins"][pin]["direction"] == "INPUT" else "OUTPUT"
        master = self.masters.get(self.layout["components"][component]["master"])
        if master is None:
            raise InputError(f"no LEF for {self.layout['components'][component]['master']}")
        return master["pins"].get(pin, "INOUT")

    def master(self, component):
        return self.layout["components"][component]["master"]

    def driver(self, net):
        for component, pin in self.layout["nets"].get(net, []):
            direction = self.direction(component, pin)
            if (component == "PIN") == (direction == "INPUT") and direction in ("INPUT", "OUTPUT"):
                return component, pin
        return None

    def loads(self, net):
        result = []
        for component, pin in self.layout["nets"].get(net, []):
            if component == "PIN":
                if self.direction(component, pin) == "OUTPUT":
                    result.append((component, pin))
            elif self.direction(component, pin) == "INPUT":
                result.append((component, pin))
        return result

    def repeater(self, component):
        """A buffer, inverter or delay cell: one input A and one output Y."""
        if component == "PIN" or component not in self.layout["components"]:
            return False
        pins = self.masters.get(self.master(component), {}).get("pins", {})
        signal = {name: kind for name, kind in pins.items() if name not in ("VDD", "VSS")}
        return signal == {"A": "INPUT", "Y": "OUTPUT"}

    def through_buffers(self, net):
        """Loads of a net, looking through buffers and inverters."""
        result = []
        for component, pin in self.loads(net):
            if pin == "A" and self.repeater(component):
                result.extend(self.through_buffers(self.net_of.get((component, "Y"))))
            else:
                result.append((component, pin))
        return result

    def clock_source(self, component):
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
            else:
                net = self.net_of.get((driver[0], "A"))
        return None

    def chain(self, port):
        """Flops from a scan_in port to the port or block pin where it ends."""
        net = self.layout["pins"][port]["net"] if port in self.layout["pins"] else None
        flops = []
        seen = set()
        while net is not None:
            scan_loads = [(c, p) for c, p in self.through_buffers(net)
                          if p == "SI" or c == "PIN" and p.startswith("scan_out")]
            if len(scan_loads) != 1:
                return flops, None
            component, pin = scan_loads[0]
            if component == "PIN":
                return flops, pin
            if component in seen:
                return flops, None
            seen.add(component)
            flops.append(component)
            net = self.net_of.get((component, "QN"))
        return flops, None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    # A miss listed in signoff/pending is printed as open and not counted, and
    # a listed row under which nothing fails any more is a failure
    def result(self, name, passed, detail):
        reason = pending.listed("floorplan." + name.replace(":", "."))
        if reason is not None and not passed:
            print(f"OPEN {name}: {detail} (pending: {reason})")
            return
        if reason is not None:
            passed = False
            detail += "; its row in signoff/pending must be removed"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check_settings(report, top_settings, partition_settings):
    needed = ("max_channel", "max_routing_layer", "scan_core_chains", "scan_max_length", "su_orientations")
    missing = [key for key in needed if key not in top_settings]
    if missing:
        raise InputError(f"top settings lack {', '.join(missing)}")
    problems = []
    if float(top_settings["max_channel"]) > MAX_CHANNEL_UM:
        problems.append(f"max_channel {top_settings['max_channel']}")
    if top_settings["max_routing_layer"] != TOP_LAYER["top"]:
        problems.append(f"max_routing_layer {top_settings['max_routing_layer']}")
    if int(top_settings["scan_core_chains"]) != len(TOP_CHAINS["clk"]):
        problems.append(f"scan_core_chains {top_settings['scan_core_chains']}")
    if int(top_settings["scan_max_length"]) > MAX_CHAIN_LENGTH:
        problems.append(f"scan_max_length {top_settings['scan_max_length']}")
    wanted = " ".join(ORIENT_NAMES[SU_ORIENTATIONS[q]] for q in ("north-west", "north-east", "south-west", "south-east"))
    if " ".join(top_settings["su_orientations"].split()) != wanted:
        problems.append(f"su_orientations {top_settings['su_orientations']} (want {wanted})")
    report.result("settings:top", not problems, "; ".join(problems) or
                  f"channels <= {top_settings['max_channel']} um, routing to {top_settings['max_routing_layer']}, "
                  f"{top_settings['scan_core_chains']} core chains, SU {top_settings['su_orientations']}")
    for name, settings in partition_settings.items():
        problems = []
        if "scan_chains" not in settings or int(settings["scan_chains"]) != PARTITION_CHAINS:
            problems.append(f"scan_chains {settings.get('scan_chains', 'missing')}")
        if "scan_max_length" not in settings or int(settings["scan_max_length"]) > MAX_CHAIN_LENGTH:
            problems.append(f"scan_max_length {settings.get('scan_max_length', 'missing')}")
        layers = settings.get("route_signal_layers", settings.get("max_routing_layer"))
        if layers is not None and layers.split("-")[-1] != TOP_LAYER[name]:
            problems.append(f"signal routing up to {layers.split('-')[-1]}")
        report.result(f"settings:{name}", not problems, "; ".join(problems) or
                      f"{settings['scan_chains']} chains of at most {settings['scan_max_length']}")


def check_utilization(report, name, layout, masters, target, placed):
    die = layout["die"]
    core = (die[2] - die[0]) * (die[3] - die[1])
    area = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"{layout['path']}: no LEF for {component['master']}")
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area += master["width"] * master["height"]
    percent = 100.0 * area / core
    below = PLACED_BELOW if placed else UTILIZATION_TOLERANCE
    band = f"-{below:.0f}/+{UTILIZATION_TOLERANCE:.0f}" if placed else f"+/- {UTILIZATION_TOLERANCE:.0f}"
    report.result(f"utilization:{name}", target - below <= percent <= target + UTILIZATION_TOLERANCE,
                  f"{percent:.1f}% of {core:.0f} um2 (target {target:.0f}% {band})")


def su_quadrants(layout):
    sus = sorted((n for n, c in layout["components"].items() if c["master"] == "fst_su"))
    if len(sus) != 4:
        raise InputError(f"{layout['path']}: {len(sus)} instances of fst_su, not 4")
    by_x = sorted(sus, key=lambda n: layout["components"][n]["x"])
    by_y = sorted(sus, key=lambda n: layout["components"][n]["y"])
    quadrants = {}
    for name in sus:
        east = by_x.index(name) >= 2
        north = by_y.index(name) >= 2
        quadrants[name] = f"{'north' if north else 'south'}-{'east' if east else 'west'}"
    return quadrants


def check_top_orientation(report, layout):
    quadrants = su_quadrants(layout)
    problems = []
    for name, quadrant in sorted(quadrants.items()):
        orient = layout["components"][name]["orient"]
        if orient != SU_ORIENTATIONS[quadrant]:
            problems.append(f"{name} at {quadrant} is {ORIENT_NAMES.get(orient, orient)}, "
                            f"not {ORIENT_NAMES[SU_ORIENTATIONS[quadrant]]}")
    stus = [n for n, c in layout["components"].items() if c["master"] == "fst_stu"]
    if len(stus) != 1:
        problems.append(f"{len(stus)} instances of fst_stu")
    elif layout["components"][stus[0]]["orient"] != "N":
        problems.append(f"{stus[0]} is {ORIENT_NAMES.get(layout['components'][stus[0]]['orient'])}")
    report.result("orientation:top", not problems, "; ".join(problems) or
                  ", ".join(f"{q} {ORIENT_NAMES[SU_ORIENTATIONS[q]]}" for q in
                            ("north-west", "north-east", "south-west", "south-east")) + ", STU R0")


def check_macro_orientation(report, name, layout, masters):
    middle = (layout["die"][0] + layout["die"][2]) / 2.0
    macros = {n: c for n, c in layout["components"].items() if c["master"] == MACRO_MASTER}
    if not macros:
        raise InputError(f"{layout['path']}: no {MACRO_MASTER}")
    problems = []
    for macro, component in sorted(macros.items()):
        west = box(component, masters)[2] <= middle
        want = "FN" if west else "N"
        if component["orient"] != want:
            problems.append(f"{macro} in the {'west' if west else 'east'} column is "
                            f"{ORIENT_NAMES.get(component['orient'], component['orient'])}")
    report.result(f"orientation:{name}", not problems, "; ".join(problems) or
                  f"{len(macros)} macros, west column MY, east column R0")


def check_keepouts(report, name, layout, masters, halo):
    if name == "top":
        blocks = {n: c for n, c in layout["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    else:
        blocks = {n: c for n, c in layout["components"].items() if c["master"] == MACRO_MASTER}
    problems = []
    for block, component in blocks.items():
        outline = box(component, masters)
        if not any(covers(b, outline) for b in layout["blockages"]):
            problems.append(f"{block} has no placement blockage")
        zone = (outline[0] - halo + 1e-3, outline[1] - halo + 1e-3, outline[2] + halo - 1e-3, outline[3] + halo - 1e-3)
        for cell, placed in layout["components"].items():
            if cell in blocks or placed["x"] is None:
                continue
            if overlaps(box(placed, masters), zone):
                problems.append(f"{cell} lies within {halo} um of {block}")
                break
    report.result(f"keepouts:{name}", not problems, "; ".join(problems[:5]) or
                  f"{len(blocks)} blocks fenced, no cell within {halo} um")


def check_channels(report, layout, masters):
    die = layout["die"]
    blocks = [box(c, masters) for c in layout["components"].values() if masters[c["master"]]["class"] == "BLOCK"]
    gaps = []
    for outline in blocks:
        # Nearest neighbour or die edge on each side
        west = max([b[2] for b in blocks if b[2] <= outline[0] and b[1] < outline[3] and outline[1] < b[3]] + [die[0]])
        south = max([b[3] for b in blocks if b[3] <= outline[1] and b[0] < outline[2] and outline[0] < b[2]] + [die[1]])
        east = min([b[0] for b in blocks if b[0] >= outline[2] and b[1] < outline[3] and outline[1] < b[3]] + [die[2]])
        north = min([b[1] for b in blocks if b[1] >= outline[3] and b[0] < outline[2] and outline[0] < b[2]] + [die[3]])
        gaps.extend([outline[0] - west, outline[1] - south, east - outline[2], north - outline[3]])
    widest = max(gaps)
    report.result("channels:top", widest <= MAX_CHANNEL_UM + 1e-3,
                  f"widest channel or strip {widest:.3f} um (limit {MAX_CHANNEL_UM:.0f})")


def check_su_pins(report, layout):
    macros = [c for c in layout["components"].values() if c["master"] == MACRO_MASTER]
    die = layout["die"]
    middle = (die[0] + die[2]) / 2.0
    west_edge = max(c["x"] for c in macros if c["x"] < middle)
    east_edge = min(c["x"] for c in macros if c["x"] >= middle)
    problems = []
    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal.items()):
        if pin["y"] is None or pin["y"] > die[1] + 0.2:
            problems.append(f"{name} is not on the south edge")
        elif not (west_edge < pin["x"] < east_edge):
            problems.append(f"{name} at x {pin['x']:.3f} is outside the macro columns")
    clock = signal.get("clk")
    if clock is None or clock["x"] is None or clock["x"] < die[0] + 0.75 * (die[2] - die[0]):
        problems.append("clk is not at the south-east end")
    report.result("pins:fst_su", not problems, "; ".join(problems[:5]) or
                  f"{len(signal)} pins on the south edge, clk at x {clock['x']:.3f}")


def check_stu_pins(report, layout, masters):
    macros = [box(c, masters) for c in layout["components"].values() if c["master"] == MACRO_MASTER]
    die = layout["die"]
    middle = (die[1] + die[3]) / 2.0
    gap_low = max(b[3] for b in macros if b[3] <= middle)
    gap_high = min(b[1] for b in macros if b[1] >= middle)
    problems = []
    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal.items()):
        edge = "east" if name.startswith("qm_out") else "west"
        x = die[2] if edge == "east" else die[0]
        if pin["x"] is None or abs(pin["x"] - x) > 0.2:
            problems.append(f"{name} is not on the {edge} edge")
        elif not (gap_low <= pin["y"] <= gap_high):
            problems.append(f"{name} at y {pin['y']:.3f} is outside the gap")
    report.result("pins:fst_stu", not problems, "; ".join(problems[:5]) or
                  f"{len(signal)} pins in the gap {gap_low:.2f} to {gap_high:.2f} um, qm_out east")


def check_top_pins(report, layout, masters, stu_layout):
    die = layout["die"]
    quadrants = su_quadrants(layout)
    outlines = {q: box(layout["components"][n], masters) for n, q in quadrants.items()}
    stu_name = next(n for n, c in layout["components"].items() if c["master"] == "fst_stu")
    stu = layout["components"][stu_name]
    stu_west = box(stu, masters)[0]
    channel_y = (outlines["south-west"][3] + outlines["north-west"][1]) / 2.0
    channel_x = (outlines["north-west"][2] + outlines["north-east"][0]) / 2.0

    problems = []
    groups = {"west": [], "north": [], "east": [], "south": []}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        edge = ("west" if name.startswith("req_") else "north" if name.startswith("res_")
                else "east" if name.startswith("qm_") else "south")
        position = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                    "south": pin["y"] - die[1], "north": die[3] - pin["y"]}[edge]
        if position > 0.2:
            problems.append(f"{name} is not on the {edge} edge")
        elif edge in ("north", "south") and pin["x"] >= stu_west:
            problems.append(f"{name} is not west of the STU")
        groups[edge].append((name, pin))

    west = [p["y"] for _, p in groups["west"]]
    north = [p["x"] for _, p in groups["north"]]
    if not west or abs((min(west) + max(west)) / 2.0 - channel_y) > CENTRE_TOLERANCE_UM:
        problems.append(f"requests are not centred on the horizontal channel at y {channel_y:.2f}")
    if not north or abs((min(north) + max(north)) / 2.0 - channel_x) > CENTRE_TOLERANCE_UM:
        problems.append(f"results are not centred on the vertical channel at x {channel_x:.2f}")

    # qm_report rises from bit 0 at the south and faces the STU's qm_out pins
    reports = sorted(groups["east"], key=lambda item: int(re.search(r"\[(\d+)\]", item[0]).group(1)))
    heights = [p["y"] for _, p in reports]
    if len(reports) != 16 or heights != sorted(heights):
        problems.append("qm_report is not in order from south to north")
    if stu_layout is not None:
        for name, pin in reports:
            bit = re.search(r"\[(\d+)\]", name).group(1)
            stu_pin = stu_layout["pins"].get(f"qm_out[{bit}]")
            if stu_pin is None:
                problems.append(f"the STU has no qm_out[{bit}]")
                continue
            facing = transform((stu_pin["x"], stu_pin["y"]), stu, masters)[1]
            if abs(facing - pin["y"]) > FACING_TOLERANCE_UM:
                problems.append(f"{name} at y {pin['y']:.3f} does not face qm_out[{bit}] at {facing:.3f}")
    # Every switching port meets one buffer and no partition pin
    clocks = ("clk", "pclk")
    unread = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name in clocks:
            continue
        cells = [c for c, _ in layout["nets"].get(pin["net"], []) if c != "PIN"]
        if not cells and pin["direction"] == "INPUT":
            unread.append(name)
        elif len(cells) != 1 or not layout["components"][cells[0]]["master"].startswith("BUF"):
            kinds = sorted({layout["components"][c]["master"] for c in cells})
            problems.append(f"{name} meets {', '.join(kinds) or 'nothing'}, not one buffer")
    counts = ", ".join(f"{len(v)} {k}" for k, v in groups.items())
    report.result("pins:top", not problems, "; ".join(problems[:5]) or
                  f"{counts}; requests centred at y {channel_y:.2f}, results at x {channel_x:.2f}; "
                  f"a buffer at every port but the clocks and {len(unread)} unread inputs")


def check_chains(report, name, layout, masters):
    netlist = Netlist(layout, masters)
    problems = []
    lengths = []
    if name == "top":
        expected = {bit: clock for clock, bits in TOP_CHAINS.items() for bit in bits}
    else:
        expected = {bit: "clk" for bit in range(PARTITION_CHAINS)}
    for bit, clock in sorted(expected.items()):
        flops, end = netlist.chain(f"scan_in[{bit}]")
        lengths.append(len(flops))
        if end != f"scan_out[{bit}]":
            problems.append(f"chain {bit} ends at {end or 'no single scan load'} after {len(flops)} flops")
            continue
        clocks = {netlist.clock_source(f) for f in flops}
        if clocks != {clock}:
            problems.append(f"chain {bit} is clocked by {', '.join(sorted(str(c) for c in clocks))}")
        if any(fnmatch.fnmatch(f, SYNC_FIRST_STAGE) for f in flops):
            problems.append(f"chain {bit} holds a synchronizer first stage")
        if len(flops) > MAX_CHAIN_LENGTH:
            problems.append(f"chain {bit} holds {len(flops)} flops")

    if name == "top":
        # Partition chains pass through top buffers, scan_in[b] in and scan_out[b] out
        blocks = {n for n, c in layout["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
        for bit in range(20):
            loads = netlist.through_buffers(layout["pins"][f"scan_in[{bit}]"]["net"])
            ends = [(c, p) for c, p in loads if c in blocks and p.startswith("scan_in")]
            if len(ends) != 1:
                problems.append(f"scan_in[{bit}] reaches {len(ends)} partition pins")
                continue
            block, pin = ends[0]
            out_net = netlist.net_of.get((block, pin.replace("scan_in", "scan_out")))
            if ("PIN", f"scan_out[{bit}]") not in netlist.through_buffers(out_net):
                problems.append(f"scan_out[{bit}] is not driven from {block}/{pin.replace('scan_in', 'scan_out')}")
            if layout["pins"][f"scan_in[{bit}]"]["net"] in layout["nets"] and any(
                    c in blocks for c, _ in layout["nets"][layout["pins"][f"scan_in[{bit}]"]["net"]]):
                problems.append(f"scan_in[{bit}] meets a partition pin without a buffer")
    report.result(f"scan:{name}", not problems, "; ".join(problems[:5]) or
                  f"{len(expected)} chains, longest {max(lengths)} flops (limit {MAX_CHAIN_LENGTH})")


def check_layers(report, name, layout):
    limit = layer_number(TOP_LAYER[name])
    problems = []
    for pin_name, pin in layout["pins"].items():
        number = layer_number(pin["layer"])
        if pin["use"] in ("POWER", "GROUND"):
            if name != "top" and pin["layers"] != {SUPPLY_PIN_LAYER}:
                problems.append(f"supply pin {pin_name} has shapes on {', '.join(sorted(pin['layers']))}")
        elif number is None or number > limit:
            problems.append(f"{pin_name} on {pin['layer']}")
    for layer in layout["net_layers"]:
        if (layer_number(layer) or 0) > limit:
            problems.append(f"signal wiring on {layer}")
    if name != "top":
        for layer in layout["special_layers"]:
            if (layer_number(layer) or 0) > limit:
                problems.append(f"supply wiring on {layer}")
    report.result(f"layers:{name}", not problems, "; ".join(problems[:5]) or
                  f"signals on M1 to {TOP_LAYER[name]}" + ("" if name == "top" else f", supply pins on {SUPPLY_PIN_LAYER}"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
CHECKS = ("settings", "utilization", "channels", "keepouts", "pins", "orientation", "scan", "layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", help="placed DEF of fst_top")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF",
                        help="placed DEF of a partition (fst_su, fst_stu)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default: the platform's and the abstracts")
    parser.add_argument("--settings", default="flow/fst_top/settings.tcl", help="top-level settings")
    parser.add_argument("--partition-settings", default="flow", help="folder of the partition settings")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    parser.add_argument("--target", action="append", default=[], metavar="NAME=PERCENT",
                        help="utilization target of a partition in place of its default")
    parser.add_argument("--placed", action="store_true",
                        help="the partitions' layouts are placed, before the clock tree and repair")
    args = parser.parse_args()
    only = set(args.only.split(","))
    unknown = only - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks {', '.join(sorted(unknown))}")
    targets = dict(UTILIZATION_TARGET)
    for item in args.target:
        name, _, percent = item.partition("=")
        if name not in UTILIZATION_TARGET:
            parser.error(f"unknown partition {name} in --target")
        try:
            targets[name] = float(percent)
        except ValueError:
            parser.error(f"--target {item} is not NAME=PERCENT")

    report = Report()
    try:
        lefs = args.lef
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs += [os.path.join(platform, f"{MACRO_MASTER}.lef")]
            lefs += sorted(glob.glob("build/fst_top/abstract/*.lef"))
        masters = read_lefs(lefs)
        partitions = {}
        for item in args.partition:
            name, _, path = item.partition("=")
            if name not in UTILIZATION_TARGET:
                raise InputError(f"unknown partition {name}")
            partitions[name] = read_def(path)
        top = read_def(args.top) if args.top else None

        if "settings" in only:
            partition_settings = {name: read_settings(os.path.join(args.partition_settings, f"{name}.tcl"))
                                  for name in UTILIZATION_TARGET}
            check_settings(report, read_settings(args.settings), partition_settings)
        top_settings = read_settings(args.settings) if top is not None and "keepouts" in only else {}

        for name, layout in sorted(partitions.items()):
            if "utilization" in only:
                check_utilization(report, name, layout, masters, targets[name], args.placed)
            if "keepouts" in only:
                halo = float(read_settings(os.path.join(args.partition_settings, f"{name}.tcl"))["macro_halo"])
                check_keepouts(report, name, layout, masters, halo)
            if "pins" in only:
                if name == "fst_su":
                    check_su_pins(report, layout)
                else:
                    check_stu_pins(report, layout, masters)
            if "orientation" in only:
                check_macro_orientation(report, name, layout, masters)
            if "scan" in only:
                check_chains(report, name, layout, masters)
            if "layers" in only:
                check_layers(report, name, layout)

        if top is not None:
            if "channels" in only:
                check_channels(report, top, masters)
            if "keepouts" in only:
                check_keepouts(report, "top", top, masters, float(top_settings["partition_halo"]))
            if "pins" in only:
                check_top_pins(report, top, masters, partitions.get("fst_stu"))
            if "orientation" in only:
                check_top_orientation(report, top)
            if "scan" in only:
                check_chains(report, "top", top, masters)
            if "layers" in only:
                check_layers(report, "top", top)
        if top is None and not partitions and only != {"settings"}:
            raise InputError("no layout given")
    except (InputError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL input: {error}")
        return 2

    print(f"{'FAIL' if report.failures else 'PASS'} floorplan: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
