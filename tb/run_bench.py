#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bench.py : runs the testbench in the four-state simulator
# ----------------------------------------------------------------------------
"""Run the top-level testbench's runs in a simulator given as a command template.

The template holds {top} and {files}, as SIM_COMMAND in tools/tools.mk does. The
files are the sequential cell models of the kit (for the clock gates), the RTL
and the bench of design.json, after an include file that defines FST_LANES when
--lanes is given. Each run passes when its output ends with BENCH PASS.
"""

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys


def file_list(design, kit_models):
    kit = sorted(glob.glob(os.path.join(kit_models, "asap7sc7p5t_SEQ_RVT_*.v")))
    if len(kit) != 1:
        sys.exit(f"no single sequential cell model in {kit_models}")
    return kit + design["files"] + design["bench"]["files"]


def run_one(template, listing, plusargs, log):
    command = template.format(top="fst_tb", files=listing) + " " + " ".join(plusargs) + " +period_ns=1.0"
    with open(log, "w") as output:
        done = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT)
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    passed = done.returncode == 0 and "BENCH PASS" in lines[-3:] and not any("BENCH FAIL" in line for line in lines)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="command template with {top} and {files}")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/tb")
    parser.add_argument("--lanes", type=int, choices=(1, 2, 3),
                        help="LANES of the design and the model; without it both take 2")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("run", nargs="*", help="plusargs of one run, such as +test=meter; default every run")
    args = parser.parse_args()

    design = json.load(open(args.design))
    os.makedirs(args.work, exist_ok=True)
    files = file_list(design, args.kit_models)

    # The design and the model take LANES from this macro
    if args.lanes is not None:
        lanes_file = os.path.join(args.work, "fst_lanes.svh")
        with open(lanes_file, "w") as out:
            out.write(f"`define FST_LANES {args.lanes}\n")
        files = [lanes_file] + files

    listing = os.path.join(args.work, "bench_files.f")
    with open(listing, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    runs = [args.run] if args.run else [entry.split() for entry in design["bench"]["plusargs"]]
    passed = failed = 0
    for plusargs in runs:
        name = "_".join(word.lstrip("+").replace("=", "-") for word in plusargs) or "default"
        log = os.path.join(args.work, f"{name}.log")
        ok = run_one(args.simulator, listing, plusargs, log)
        print(f"{'PASS' if ok else 'FAIL'}  {' '.join(plusargs)}  ({log})")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
