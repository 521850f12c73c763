# ----------------------------------------------------------------------------
# ci.py : continuous-integration steps and their tally
# ----------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys
import time

LEVELS = ["fst_su", "fst_stu", "fst_top"]


def signoff_only(level, checks):
    out = f"build/ci/signoff_{level}"
    return ["signoff", "run", f"signoff/{level}.toml", "--only", checks, "--out", out]


def steps(threads):
    make = ["make", f"NUM_THREADS={threads}"]
    result = [
        ("model", ["python3", "-m", "pytest", "model", "-q"]),
    ]

    # Function: lock, design, bench and mutants at every level
    for level in LEVELS:
        result.append((f"signoff-{level}", signoff_only(level, "lock,design,bench,mutants")))

    # Flow of the stateful unit through legal placement, then equivalence
    result += [
        ("flow-fst_su", make + ["ci-flow"]),
        ("equiv-fst_su", make + ["equiv", "LEVEL=fst_su"]),
        ("floorplan-fst_su", make + ["check-floorplan", "CHECK_TOP=", "CHECK_PARTITIONS=fst_su=build/fst_su/placed.def"]),
        ("floorplan-selftest", make + ["check-floorplan-selftest"]),
    ]

    # Early sign-off: the placed unit, the synthesized netlists of the others
    result.append(("early-fst_su", make + ["early", "LEVEL=fst_su", "EARLY_INPUT=build/fst_su/placed.def"]))
    for level in ["fst_stu", "fst_top"]:
        result.append((f"early-{level}", make + ["early", f"LEVEL={level}", f"EARLY_INPUT=build/{level}/synth/netlist.v"]))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    os.makedirs("build/ci", exist_ok=True)
    passed = 0
    failed = []
    for name, command in steps(args.threads):
        if args.only and name not in args.only:
            continue
        log = f"build/ci/{name}.log"
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        verdict = "PASS" if status == 0 else "FAIL"
        print(f"{verdict} {name} ({seconds:.0f} s): {' '.join(command)}", flush=True)
        if status == 0:
            passed += 1
        else:
            failed.append(name)
            with open(log) as handle:
                tail = handle.read().splitlines()[-25:]
            for line in tail:
                print(f"    {line}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
