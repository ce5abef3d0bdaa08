#!/usr/bin/env python3
# =============================================================================
# revb_design.py : design description of revision B
# =============================================================================
"""Writes the design description of revision B from design.json.

Sources and bench files point at the patched copies under the build folder,
and the bench runs of eco/revb_runs.txt follow those of revision A. Exits 1
if an input cannot be read or a patched copy is missing.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", default="eco/revb_runs.txt")
    parser.add_argument("--sources", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        with open(arguments.runs) as handle:
            runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except (OSError, ValueError) as error:
        print(f"FAIL revb_design: {error}")
        return 1

    design["files"] = [os.path.join(arguments.sources, name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(arguments.sources, name) for name in bench["files"]]
    bench["plusargs"] = bench["plusargs"] + [run for run in runs if run not in bench["plusargs"]]

    missing = [name for name in design["files"] + bench["files"] if not os.path.isfile(name)]
    if missing:
        print(f"FAIL revb_design: missing {' '.join(missing)}")
        return 1

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"revb_design: {arguments.out}, {len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
