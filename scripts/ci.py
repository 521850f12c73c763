# ----------------------------------------------------------------------------
# ci.py : continuous-integration steps and their tally
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import subprocess
import sys
import threading
import time

LEVELS = ["fst_su", "fst_stu", "fst_top"]


def grade_patched_levels():
    """Levels of the 1.1 GHz grade whose own RTL files a patch changes."""
    changed = set()
    for patch in glob.glob("eco/fast/*.patch"):
        with open(patch) as handle:
            changed |= {line.split()[1][2:] for line in handle if line.startswith("+++ b/rtl/")}
    levels = []
    for level in LEVELS:
        with open(f"designs/{level}_fast.json") as handle:
            files = {path.replace("build/fast/source/", "") for path in json.load(handle)["files"]}
        if files & changed:
            levels.append(level)
    return levels


def signoff_only(level, checks):
    out = f"build/ci/signoff_{level}"
    return ["signoff", "run", f"signoff/{level}.toml", "--only", checks, "--out", out]


def lanes(threads):
    """Steps in lanes: the lanes run side by side, the steps of one lane in
    order."""
    make = ["make", f"NUM_THREADS={threads}"]
    # The packaged pytest serves the system's Python, which PATH may not give
    result = [[("model", ["/usr/bin/python3", "-m", "pytest", "model", "-q"])]]

    # Function: lock, design, bench, coverage and mutants, one lane a level
    for level in LEVELS:
        result.append([(f"signoff-{level}", signoff_only(level, "lock,design,bench,coverage,mutants"))])

    # The lanes run at LANES = 3 and 1 in the four-state simulator
    result.append([("bench-lanes", make + ["bench-lanes"])])

    # Flow of the stateful unit through legal placement, then equivalence,
    # the floorplan check and early sign-off on its placement
    result.append([
        ("flow-fst_su", make + ["ci-flow"]),
        ("equiv-fst_su", make + ["equiv", "LEVEL=fst_su"]),
        ("floorplan-fst_su", make + ["check-floorplan", "CHECK_TOP=", "CHECK_PARTITIONS=fst_su=build/fst_su/placed.def"]),
        ("floorplan-selftest", make + ["check-floorplan-selftest"]),
        ("revision-match-selftest", make + ["revision-match-selftest"]),
        ("early-fst_su", make + ["early", "LEVEL=fst_su", "EARLY_INPUT=build/fst_su/placed.def"]),
    ])

    # Early sign-off of the others on their synthesized netlists
    result.append([(f"early-{level}", make + ["early", f"LEVEL={level}", f"EARLY_INPUT=build/{level}/synth/netlist.v"])
                   for level in ["fst_stu", "fst_top"]])

    # The 1.1 GHz grade: synthesis of its patched copy, early sign-off of
    # each level on its netlist, the pin match's self-test, and the update
    # match with its self-test. Where the grade's RTL differs from the base's,
    # the function checks run on it too.
    grade = [("fast-synth", make + ["fast-synth"])]
    grade += [(f"early-{level}_fast", ["signoff", "run", f"signoff/{level}_fast.toml",
                                       "--early", f"build/fast/{level}/synth/netlist.v"]) for level in LEVELS]
    grade.append(("fast-pins-selftest", make + ["fast-pins-selftest"]))
    grade.append(("fast-update-match", make + ["fast-update-match"]))
    grade.append(("fast-update-match-selftest", make + ["fast-update-match-selftest"]))
    result.append(grade)

    # The grade's update proved equal to the base's, and its self-test
    result.append([("fast-update-proof", make + ["fast-update-proof"]),
                   ("fast-update-proof-selftest", make + ["fast-update-proof-selftest"])])
    for level in grade_patched_levels():
        result.append([(f"signoff-{level}_fast", signoff_only(f"{level}_fast", "lock,design,bench,coverage,mutants"))])

    # Error injection: the function checks on the new RTL of every level that
    # it changes, once for the grade where the grade's own patches differ,
    # then the new RTL's synthesis and early sign-off of every _inj level
    for config in injection_configs():
        result.append([(f"signoff-{config}", signoff_only(config, "lock,design,bench,coverage,mutants"))])
    injection = [("inj-synth", make + ["inj-synth"])]
    for product, levels in (("base", ["fst_su", "fst_stu", "fst_top"]), ("east", ["fst_stu", "fst_top"]),
                            ("fast", ["fst_su", "fst_stu", "fst_top"])):
        synth = "fast" if product == "fast" else "base"
        for level in levels:
            config = level + ("_east" if product == "east" else "") + ("_fast" if product == "fast" else "") + "_inj"
            injection.append((f"early-{config}", ["signoff", "run", f"signoff/{config}.toml",
                                                  "--early", f"build/inj/{synth}/{level}/synth/netlist.v"]))
    result.append(injection)
    return result


def injection_configs():
    """The _inj configurations whose RTL the function checks must see: every
    level of the base, and those of the grade that its own patches change."""
    return [f"{level}_inj" for level in LEVELS] + [f"{level}_fast_inj" for level in grade_patched_levels()]


def run_step(name, command, tally, lock):
    log = f"build/ci/{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    verdict = "PASS" if status == 0 else "FAIL"
    with lock:
        print(f"{verdict} {name} ({seconds:.0f} s): {' '.join(command)}", flush=True)
        if status != 0:
            with open(log) as handle:
                tail = handle.read().splitlines()[-25:]
            for line in tail:
                print(f"    {line}", flush=True)
        tally.append((name, status == 0))
    return status == 0


def run_lane(steps, tally, lock):
    for name, command in steps:
        if not run_step(name, command, tally, lock):
            with lock:
                for later, _ in steps[[step[0] for step in steps].index(name) + 1:]:
                    print(f"FAIL {later}: not run, an earlier step of its lane failed", flush=True)
                    tally.append((later, False))
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    os.makedirs("build/ci", exist_ok=True)
    tally = []
    lock = threading.Lock()
    workers = []
    start = time.time()

    # The macro's run-time view, which every level's flow reads, and the
    # patched copies of the grade and of error injection are made once ahead
    # of the lanes
    for name, command in [("macro-view", ["make", "build/platform/fakeregfile_128x64.lib"]),
                          ("fast-source", ["make", "fast-source"]),
                          ("inj-source", ["make", "inj-source"])]:
        if not run_step(name, command, tally, lock):
            print("1 failed")
            return 1
    for lane in lanes(args.threads):
        steps = [step for step in lane if not args.only or step[0] in args.only]
        if steps:
            worker = threading.Thread(target=run_lane, args=(steps, tally, lock))
            worker.start()
            workers.append(worker)
    for worker in workers:
        worker.join()
    failed = [name for name, passed in tally if not passed]
    print(f"{len(tally) - len(failed)} passed, {len(failed)} failed, {time.time() - start:.0f} s")
    return 1 if failed or not tally else 0


if __name__ == "__main__":
    sys.exit(main())
