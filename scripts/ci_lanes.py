#!/usr/bin/env python3
# =============================================================================
# ci_lanes.py : continuous integration steps in parallel lanes
# =============================================================================
"""Runs make targets in lanes side by side, the steps of each lane in turn.

Each lane is one argument of space-separated targets. A step passes only with
exit status 0; its output goes to LOGS/STEP.log. A lane goes on after a
failed step. Prints one line a step with its time, then the totals, and exits
1 if any step failed or could not start.
"""

import argparse
import os
import subprocess
import sys
import threading
import time


def run_lane(steps, cores, logs, results, lock):
    for step in steps:
        start = time.monotonic()
        log = os.path.join(logs, f"{step}.log")
        try:
            with open(log, "w") as handle:
                status = subprocess.call(["make", "--no-print-directory", step, f"NUM_CORES={cores}"],
                                         stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            status = f"not started ({error})"
        with lock:
            results.append((step, status, time.monotonic() - start))
            verdict = "PASS" if status == 0 else "FAIL"
            print(f"{verdict} {step:24s} {time.monotonic() - start:7.0f} s  {log}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cores", type=int, required=True, help="threads of the whole run")
    parser.add_argument("--logs", required=True)
    parser.add_argument("lanes", nargs="+")
    arguments = parser.parse_args()

    lanes = [lane.split() for lane in arguments.lanes if lane.split()]
    if not lanes:
        print("FAIL ci: no steps")
        return 1
    os.makedirs(arguments.logs, exist_ok=True)

    # Each lane's steps are mostly single-threaded or wait on compiles, so
    # the lanes share twice the threads given
    cores = max(2, 2 * arguments.cores // len(lanes))
    print(f"ci: {sum(len(lane) for lane in lanes)} steps in {len(lanes)} lanes, {cores} threads a lane", flush=True)

    start = time.monotonic()
    results, lock = [], threading.Lock()
    threads = [threading.Thread(target=run_lane, args=(lane, cores, arguments.logs, results, lock))
               for lane in lanes]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = [step for step, status, _ in results if status != 0]
    expected = sum(len(lane) for lane in lanes)
    if len(results) != expected:
        print(f"FAIL ci: {len(results)} of {expected} steps reported")
        return 1
    print(f"{expected - len(failed)} passed, {len(failed)} failed in {time.monotonic() - start:.0f} s")
    for step in failed:
        print(f"=== last lines of {step}")
        with open(os.path.join(arguments.logs, f"{step}.log"), errors="replace") as handle:
            print("".join(handle.readlines()[-20:]), end="")
    if failed:
        print(f"failed: {' '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
