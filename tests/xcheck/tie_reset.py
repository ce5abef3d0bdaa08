#!/usr/bin/env python3
# =============================================================================
# tie_reset.py : netlist copy with one flip-flop reset tied off
# =============================================================================
"""Writes a copy of a gate netlist in which one flip-flop has its RESET_B pin
tied to 1, as a bad input for the four-state reset check.

The flip-flop is named as in the netlist, without the escape. A name that is
not exact may be the start of exactly one flip-flop's name, such as
u_evaluator.spacing[0] for u_evaluator.spacing[0]$_DFFE_PN0P_.
"""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = {match.group(2).lstrip("\\"): match for match in FLOP.finditer(text)}
    if args.instance in flops:
        name = args.instance
    else:
        names = [flop for flop in flops if flop.startswith(args.instance)]
        if len(names) != 1:
            sys.exit(f"tie_reset: {args.instance} names {len(names)} flip-flops")
        name = names[0]

    header = flops[name]
    body_end = text.index(");", header.end())
    pin = re.compile(r"\.RESET_B\(([^()]*)\)").search(text, header.end(), body_end)
    if not pin:
        sys.exit(f"tie_reset: {name} has no RESET_B connection")
    text = text[:pin.start(1)] + "1'b1" + text[pin.end(1):]

    with open(args.output, "w") as output:
        output.write(text)
    print(f"tie_reset: {name} ({header.group(1)}) RESET_B was {pin.group(1).strip()}, now 1'b1")


if __name__ == "__main__":
    main()
