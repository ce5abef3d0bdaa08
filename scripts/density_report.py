#!/usr/bin/env python3
# =============================================================================
# density_report.py : verdict of the kit's density deck
# =============================================================================
"""Reads the report database and the log of the kit's density deck.

Prints the global density of each layer with its limits, as the deck's log
gives them, then one line for each marker with its window and ratio, and a
closing PASS or FAIL line. Exits 1 on any marker, and also when the report
cannot be read or the log lacks the density table or the deck's closing
line, since the deck then did not run to its end.

To see it fail, give it the report of a run on the unfilled GDS.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
DENSITY = re.compile(r":\s+(\w+)\s+Density % =\s*([\d.]+)%\s*\[([^\]]*)\]")
DETAIL = re.compile(r"^(\w+)\s*:\s*(.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    label = arguments.label

    try:
        root = ElementTree.parse(arguments.report).getroot()
        with open(arguments.log, encoding="utf-8", errors="replace") as handle:
            log = handle.read()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL density {label}: unreadable result ({error})")
        return 1

    densities = {name: (value, limits) for name, value, limits in DENSITY.findall(log)}
    missing = [name for name in LAYERS if name not in densities]
    if missing or "completed in" not in log or "density.drc" not in (root.findtext("generator") or ""):
        print(f"FAIL density {label}: no density table for {', '.join(missing) or 'the run'} in {arguments.log}")
        return 1

    # Global densities
    print(f"  {'layer':<10s} {'density %':>9s}  limits")
    for name in LAYERS:
        value, limits = densities[name]
        print(f"  {name:<10s} {float(value):9.2f}  {limits.strip()}")

    # Markers
    markers = 0
    for item in root.iter("item"):
        rule = (item.findtext("category") or "?").strip("'")
        details = {}
        for value in item.iter("value"):
            match = DETAIL.match((value.text or "").removeprefix("text: ").strip("'"))
            if match:
                details[match.group(1)] = match.group(2)
        area = details.get("window_bbox_um") or details.get("chip_bbox_um") or "-"
        print(f"  {rule:<12s} {details.get('ratio_percent', '?'):>8s} %  limit {details.get('limit_percent', '?')}  at {area}")
        markers += 1

    verdict = "PASS" if markers == 0 else "FAIL"
    print(f"{verdict} density {label}: {markers} markers")
    return 0 if markers == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
