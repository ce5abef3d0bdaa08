#!/usr/bin/env python3
# =============================================================================
# patched_design.py : design description of a patched level
# =============================================================================
"""Writes the design description of revision B, hmc8 or hmc8f from design.json.

Sources and bench files point at the patched copies under the build folder,
and the bench runs of eco/revb_runs.txt follow those of revision A. With
--cases, every run that plays a vector set reads it from that folder, which
must hold each set that such a run names. Exits 1 if an input cannot be
read, a patched copy or a vector set is missing, or the runs exceed the
sign-off's limit. With --period, the core clock clk has that period and
target, so that every bench run, gate simulation and power workload of the
sign-off runs at it.
"""

import argparse
import glob
import json
import os
import shlex
import sys

MOST_RUNS = 12
SET_SUFFIX = ".pkt.hex"


def vector_sets(folder):
    return {os.path.basename(path)[:-len(SET_SUFFIX)]
            for path in glob.glob(os.path.join(folder, "*" + SET_SUFFIX))}


def tests_of(run):
    tests = []
    for word in shlex.split(run):
        if word.startswith("+test="):
            tests += word[len("+test="):].split(",")
    return tests


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", default="eco/revb_runs.txt")
    parser.add_argument("--sources", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--cases", help="folder of the level's own vector sets")
    parser.add_argument("--period", type=float, help="period and target of clk in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        with open(arguments.runs) as handle:
            runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except (OSError, ValueError) as error:
        print(f"FAIL patched_design: {error}")
        return 1

    design["files"] = [os.path.join(arguments.sources, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(arguments.sources, name) for name in bench["files"]]
    bench["plusargs"] = bench["plusargs"] + [run for run in runs if run not in bench["plusargs"]]

    missing = [name for name in design["files"] + bench["files"] if not os.path.isfile(name)]
    if missing:
        print(f"FAIL patched_design: missing {' '.join(missing)}")
        return 1

    # Vector runs of the level
    if arguments.cases:
        known = set()
        for folder in bench["data"]:
            known |= vector_sets(folder)
        present = vector_sets(arguments.cases)
        played = 0
        for index, run in enumerate(bench["plusargs"]):
            named = [test for test in tests_of(run) if test in known]
            if not named:
                continue
            absent = [test for test in named if test not in present]
            if absent:
                print(f"FAIL patched_design: no vector set {', '.join(absent)} in {arguments.cases}")
                return 1
            bench["plusargs"][index] = f"{run} +cases={arguments.cases}"
            played += 1
        if played == 0:
            print(f"FAIL patched_design: no bench run plays a vector set of {arguments.cases}")
            return 1
        bench["data"] = [arguments.cases]

    # Core clock of the level
    if arguments.period is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1 or arguments.period <= 0:
            print(f"FAIL patched_design: no single clk to give {arguments.period} ns")
            return 1
        clocks[0]["period_ns"] = arguments.period
        clocks[0]["target_ns"] = arguments.period

    if len(bench["plusargs"]) > MOST_RUNS:
        print(f"FAIL patched_design: {len(bench['plusargs'])} bench runs, the sign-off allows {MOST_RUNS}")
        return 1

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched_design: {arguments.out}, {len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
