#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_match.py : east revision's top held to the base's
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_file  # noqa: E402

FIXED_EDGES = ("west", "north", "south")
SU_INSTANCES = ("u_su0", "u_su1", "u_su2", "u_su3")
EXAMPLES = 4


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def examples(names):
    names = sorted(names)
    shown = ", ".join(names[:EXAMPLES])
    return shown + (f" and {len(names) - EXAMPLES} more" if len(names) > EXAMPLES else "")


def um(value, scale):
    return f"{value / scale:.3f}"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_fixed_edge(report, edge, base, east, base_rows, east_rows):
    """Every pin of the edge keeps name, direction, layer, location and shape."""
    before = {row["port"]: row for row in base_rows if row["edge"] == edge}
    after = {row["port"]: row for row in east_rows if row["edge"] == edge}
    problems = []
    missing = set(before) - set(after)
    added = set(after) - set(before)
    if missing:
        problems.append(f"{len(missing)} not on the east revision's {edge} edge ({examples(missing)})")
    if added:
        problems.append(f"{len(added)} new on the {edge} edge ({examples(added)})")
    changed = []
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old["direction"] != new["direction"] or old["shapes"] != new["shapes"]:
            changed.append(name)
    if changed:
        first = changed[0]
        old, new = before[first], after[first]
        scale = base["scale"]
        problems.append(f"{len(changed)} moved or reshaped ({examples(changed)}; {first} at "
                        f"({um(old['x2'] / 2, scale)}, {um(old['y2'] / 2, scale)}) {old['layer']} in the base, "
                        f"({um(new['x2'] / 2, scale)}, {um(new['y2'] / 2, scale)}) {new['layer']} in the east)")
    if not before:
        problems.append(f"the base has no pin on its {edge} edge")
    same = f"{len(before)} pins identical in name, direction, layer, location and shape"
    report.result(f"pins:{edge}", not problems, "; ".join(problems) if problems else same)


def check_east_edge(report, base, east, base_rows, east_rows):
    """The east pins keep their order from south to north; their heights are reported."""
    before = [row for row in base_rows if row["edge"] == "east"]
    after = [row for row in east_rows if row["edge"] == "east"]
    names_before = [row["port"] for row in before]
    names_after = [row["port"] for row in after]
    problems = []
    if not before:
        problems.append("the base has no pin on its east edge")
    if set(names_before) != set(names_after):
        missing = set(names_before) - set(names_after)
        added = set(names_after) - set(names_before)
        if missing:
            problems.append(f"{len(missing)} not on the east revision's east edge ({examples(missing)})")
        if added:
            problems.append(f"{len(added)} new on the east edge ({examples(added)})")
    elif names_before != names_after:
        first = next(i for i, (a, b) in enumerate(zip(names_before, names_after)) if a != b)
        problems.append(f"order differs from position {first}: {names_before[first]} in the base, "
                        f"{names_after[first]} in the east")
    if problems:
        report.result("pins:east", False, "; ".join(problems))
        return

    y_before = {row["port"]: row["y2"] for row in before}
    moved = {row["port"]: abs(row["y2"] - y_before[row["port"]]) for row in after if row["y2"] != y_before[row["port"]]}
    layer_before = {row["port"]: row["layer"] for row in before}
    layers = [row["port"] for row in after if row["layer"] != layer_before[row["port"]]]
    if moved:
        height = (f"y moved on {len(moved)} ({examples(moved)}), "
                  f"by up to {um(max(moved.values()) / 2, base['scale'])} um")
    else:
        height = "y kept on every pin"
    if layers:
        height += f"; layer changed on {len(layers)}"
    die_before = um(base["die"][2], base["scale"])
    die_after = um(east["die"][2], east["scale"])
    report.result("pins:east", True, f"{len(after)} pins in the base's order south to north, {height}; "
                                     f"east edge at x {die_before} um in the base, {die_after} um in the east")


def check_su_instances(report, base, east):
    problems = []
    for name in SU_INSTANCES:
        old = base["components"].get(name)
        new = east["components"].get(name)
        if old is None or new is None:
            problems.append(f"{name} missing from the {'base' if old is None else 'east'} layout")
            continue
        if old["status"] == "UNPLACED" or new["status"] == "UNPLACED":
            problems.append(f"{name} unplaced")
            continue
        differences = [label for label, key in (("master", "master"), ("location", "origin"),
                                                ("orientation", "orient")) if old[key] != new[key]]
        if differences:
            scale = base["scale"]
            verb = "differ" if len(differences) > 1 else "differs"
            problems.append(f"{name} {' and '.join(differences)} {verb}: {old['master']} at "
                            f"({um(old['origin'][0], scale)}, {um(old['origin'][1], scale)}) {old['orient']} "
                            f"in the base, {new['master']} at ({um(new['origin'][0], scale)}, "
                            f"{um(new['origin'][1], scale)}) {new['orient']} in the east")
    report.result("su:placement", not problems,
                  "; ".join(problems) if problems else
                  f"{', '.join(SU_INSTANCES)} keep master, location and orientation")


def digest(path):
    md5 = hashlib.md5()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                md5.update(block)
    except OSError as error:
        raise pin_file.InputError(f"cannot read {path}: {error.strerror}")
    return md5.hexdigest()


def check_su_views(report, pairs):
    problems = []
    sums = []
    for kind, base_path, east_path in pairs:
        base_sum, east_sum = digest(base_path), digest(east_path)
        sums.append(f"{kind} {base_sum[:12]}")
        if base_sum != east_sum:
            problems.append(f"{kind} differs: {base_path} {base_sum[:12]}, {east_path} {east_sum[:12]}")
    report.result("su:views", not problems,
                  "; ".join(problems) if problems else f"the SU's views are identical in both ({', '.join(sums)})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="East revision's top held to the base's.")
    parser.add_argument("--base-def", required=True, help="routed DEF of the base top")
    parser.add_argument("--east-def", required=True, help="routed DEF of the east top")
    parser.add_argument("--base-su-lef", required=True, help="SU abstract the base top was laid out with")
    parser.add_argument("--east-su-lef", required=True, help="SU abstract the east top was laid out with")
    parser.add_argument("--base-su-gds", required=True, help="SU GDS merged into the base top")
    parser.add_argument("--east-su-gds", required=True, help="SU GDS merged into the east top")
    args = parser.parse_args()

    report = Report()
    try:
        base = pin_file.read_def(args.base_def, components=True)
        east = pin_file.read_def(args.east_def, components=True)
        base_rows, base_problems = pin_file.die_pins(base)
        east_rows, east_problems = pin_file.die_pins(east)
        if base["scale"] != east["scale"]:
            raise pin_file.InputError(f"database units differ: {base['scale']} and {east['scale']}")

        report.result("pins:edges", not base_problems and not east_problems,
                      "; ".join([f"base {p}" for p in base_problems[:EXAMPLES]] +
                                [f"east {p}" for p in east_problems[:EXAMPLES]]) or
                      f"every signal pin of both layouts lies on one edge ({len(base_rows)} in the base, "
                      f"{len(east_rows)} in the east)")
        for edge in FIXED_EDGES:
            check_fixed_edge(report, edge, base, east, base_rows, east_rows)
        check_east_edge(report, base, east, base_rows, east_rows)
        check_su_instances(report, base, east)
        check_su_views(report, (("LEF", args.base_su_lef, args.east_su_lef),
                                ("GDS", args.base_su_gds, args.east_su_gds)))
    except pin_file.InputError as error:
        print(f"FAIL input: {error}")
        return 2

    print(f"{'FAIL' if report.failures else 'PASS'} revision-match: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
