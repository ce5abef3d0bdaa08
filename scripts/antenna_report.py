#!/usr/bin/env python3
# =============================================================================
# antenna_report.py : markers of the stricter antenna deck
# =============================================================================
"""Counts the markers of a KLayout report database by rule.

Prints one line for each rule that has markers and a closing PASS or FAIL
line. Exits 1 if any marker is found, or if the report cannot be read or
holds no rule categories, since then the deck did not run to its end.

To see it fail, give it a copy of a report with one <item> added under
<items>, naming one of its categories.
"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna {arguments.label}: {arguments.report} unreadable ({error})")
        return 1

    rules = [node.findtext("name") for node in root.iter("category")]
    antenna_rules = [rule for rule in rules if rule and rule.startswith("Ant.")]
    if not antenna_rules:
        print(f"FAIL antenna {arguments.label}: no antenna rules in {arguments.report}")
        return 1

    markers = collections.Counter()
    for item in root.iter("item"):
        markers[(item.findtext("category") or "?").strip("'")] += 1

    for rule, count in sorted(markers.items()):
        print(f"  {rule:<24s} {count}")
    total = sum(markers.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict} antenna {arguments.label}: {total} markers in {len(antenna_rules)} rules")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
