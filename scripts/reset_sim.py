#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_sim.py : four-state reset simulation of the top level
# ----------------------------------------------------------------------------
"""Simulates the RTL of fst_top, or its netlists, from an unknown state
through both resets with no requests, and checks that every control output
is known, and at its idle value, from a few edges into each reset on. Prints
one line per output and a PASS or FAIL line; exits 1 on any failure."""

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys

import scan_shift

# Judged outputs: each must be known and zero at every sample of its clock
JUDGED = (
    ("res_valid", "clk"),
    ("res_action", "clk"),
    ("res_su_status", "clk"),
    ("res_lane_status", "clk"),
    ("res_su_value", "clk"),
    ("qm_report", "clk"),
    ("apb_pready", "pclk"),
    ("apb_pslverr", "pclk"),
)
REPORTED = (("apb_prdata", "pclk"), ("scan_out", "clk"))

# Stimulus, in edges of each clock
CLK_HALF_PS = 500
PCLK_HALF_PS = 5000
RESET_NS = 100
RUN_NS = 640
JUDGE_FROM = {"clk": 8, "pclk": 4}

# Inputs while idle: request and APB fields that the interface ignores are unknown
IDLE_INPUTS = {"req_valid": "'0", "apb_psel": "'0", "apb_penable": "'0", "scan_en": "'0",
               "test_mode": "'0", "scan_in": "'0"}
IGNORED_PREFIXES = ("req_", "apb_")
CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")


class InputError(Exception):
    pass


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % top, text, re.S)
    if not match:
        raise InputError(f"{path}: no module {top}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(), flags=re.S)
    ports = re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", body)
    if not ports:
        raise InputError(f"{path}: no ports read for {top}")
    return ports


def copy_rtl(source, folder, drops):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(source, folder)
    for drop in drops:
        name, _, line = drop.partition(":")
        path = os.path.join(folder, name)
        with open(path) as handle:
            lines = handle.readlines()
        # Spaces are left out of the comparison, so that a case needs none
        kept = [text for text in lines if "".join(text.split()) != "".join(line.split())]
        if len(lines) - len(kept) != 1:
            raise InputError(f"'{line.strip()}' is on {len(lines) - len(kept)} lines of {name}, not one")
        with open(path, "w") as handle:
            handle.writelines(kept)
        print(f"dropped from {name}: {''.join(text for text in lines if text not in kept).strip()}")


def write_bench(folder, top, ports):
    names = [name for _, name in ports]
    missing = [name for name, _ in JUDGED + REPORTED if name not in names]
    missing += [name for name in CLOCKS + RESETS if name not in names]
    if missing:
        raise InputError(f"{top} has no port {', '.join(missing)}")

    connections = []
    for direction, name in ports:
        if name in CLOCKS + RESETS:
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}({name})")
        elif name in IDLE_INPUTS:
            connections.append(f".{name}({IDLE_INPUTS[name]})")
        elif name.startswith(IGNORED_PREFIXES):
            connections.append(f".{name}('x)")
        else:
            raise InputError(f"no idle value for the input {name}")

    outputs = [name for direction, name in ports if direction == "output"]
    declarations = "\n".join(f"  wire [$bits(u_dut.{name})-1:0] {name};" for name in outputs)
    samples = {}
    for name, clock in JUDGED + REPORTED:
        samples.setdefault(clock, []).append(f'      $display("SAMPLE {clock} %0d {name} %b", {clock}_edges, {name});')

    path = os.path.join(folder, "reset_tb.sv")
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ps/1ps
module reset_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   clk_edges = 0;
  int   pclk_edges = 0;
{declarations}

  {top} u_dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  always #{CLK_HALF_PS} clk = ~clk;
  always #{PCLK_HALF_PS} pclk = ~pclk;

  // Samples at the falling edge, half a period after the registers moved
  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;
  always @(negedge clk) begin
{chr(10).join(samples['clk'])}
  end
  always @(negedge pclk) begin
{chr(10).join(samples['pclk'])}
  end

  initial begin
    #({RESET_NS} * 1000 + 250);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("RELEASE clk %0d pclk %0d", clk_edges, pclk_edges);
    #({RUN_NS} * 1000);
    $display("RESET DONE");
    $finish;
  end
endmodule
""")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="fst_top")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", default="", help="command with {top} and {files}")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--drop", action="append", default=[], metavar="FILE:LINE",
                        help="remove this line from a copy of the RTL first")
    parser.add_argument("--netlist", action="append", default=[],
                        help="simulate these netlists, the top's first, in place of the RTL")
    args = parser.parse_args()

    try:
        if "{top}" not in args.simulator or "{files}" not in args.simulator:
            raise InputError("no simulator command with {top} and {files} (SIM_COMMAND)")
        os.makedirs(args.work, exist_ok=True)
        if args.netlist:
            modules = {}
            for path in args.netlist:
                modules.update(scan_shift.read_netlist(path))
            if args.top not in modules:
                raise InputError(f"no module {args.top} in the netlists")
            top = modules[args.top]
            ports = [(top.directions[top.bits(name)[0]], name) for name in top.ports]
            kit = scan_shift.model_files(modules, args.macro_model, args.kit_models,
                                         os.path.join(args.work, "models"))
            sources = [os.path.abspath(path) for path in args.netlist]
        else:
            rtl = os.path.join(os.path.abspath(args.work), "rtl")
            copy_rtl(args.rtl_dir, rtl, args.drop)
            sources = sorted(glob.glob(os.path.join(rtl, "*_pkg.sv")))
            sources += sorted(path for path in glob.glob(os.path.join(rtl, "*.sv")) if path not in sources)
            kit = sorted(glob.glob(os.path.join(args.kit_models, "asap7sc7p5t_SEQ_RVT_*.v")))
            if len(kit) != 1:
                raise InputError(f"no single sequential cell model in {args.kit_models}")
            ports = read_ports(os.path.join(rtl, f"{args.top}.sv"), args.top)
        bench = write_bench(args.work, args.top, ports)
        files = kit + [os.path.abspath(path) for path in args.macro_model] + sources + [os.path.abspath(bench)]
        with open(os.path.join(args.work, "files.f"), "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

        command = args.simulator.format(top="reset_tb", files="files.f")
        log_path = os.path.join(args.work, "sim.log")
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), cwd=args.work, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            text = log.read()
    except (InputError, scan_shift.InputError, OSError) as error:
        print(f"FAIL reset: {error}")
        return 1

    release = re.search(r"^RELEASE clk (\d+) pclk (\d+)$", text, re.M)
    done = "RESET DONE" in text
    samples = {}
    for clock, edge, name, value in re.findall(r"^SAMPLE (\w+) (\d+) (\w+) ([01xzXZ]+)$", text, re.M):
        samples.setdefault(name, []).append((int(edge), value.lower()))

    failed = status != 0 or not done or not release
    released = {"clk": int(release.group(1)), "pclk": int(release.group(2))} if release else {}
    print(f"{'Output':<16} {'Clock':<5} {'Width':>5} {'Known from':>10} {'Samples':>8}  Result")
    faults = []
    for name, clock in JUDGED + REPORTED:
        values = samples.get(name, [])
        judged = [(edge, value) for edge, value in values if edge >= JUDGE_FROM[clock]]
        unknown = [edge for edge, value in judged if re.search("[xz]", value)]
        nonzero = [edge for edge, value in judged if not re.search("[xz]", value) and "1" in value]
        known = [edge for edge, value in values if not re.search("[xz]", value)]
        settled = next((edge for edge, value in reversed(values) if re.search("[xz]", value)), None)
        known_from = "never" if not known else (values[0][0] if settled is None else settled + 1)
        width = len(values[0][1]) if values else 0
        problems = []
        if (name, clock) in JUDGED:
            if not judged:
                problems.append("no sample")
            if unknown:
                when = "after release" if released and unknown[-1] >= released[clock] else "in reset"
                problems.append(f"unknown at {len(unknown)} of {len(judged)} samples, last at edge "
                                f"{unknown[-1]} ({when})")
            if nonzero:
                problems.append(f"not zero at {len(nonzero)} samples, first at edge {nonzero[0]}")
            result = "FAIL" if problems else "PASS"
            failed |= bool(problems)
        else:
            result = "not judged"
        print(f"{name:<16} {clock:<5} {width:>5} {known_from:>10} {len(values):>8}  {result}")
        faults += [f"FAIL reset:{name}: {problem}" for problem in problems]

    if released:
        print(f"resets released after {released['clk']} clk and {released['pclk']} pclk edges; judged from "
              f"edge {JUDGE_FROM['clk']} of clk and {JUDGE_FROM['pclk']} of pclk to the end of the run")
    if status != 0 or not done or not release:
        faults.append(f"FAIL reset:run: the simulation ended with status {status} before its end; see {log_path}")
    for fault in faults:
        print(fault)
    print("FAIL reset" if failed else "PASS reset")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
