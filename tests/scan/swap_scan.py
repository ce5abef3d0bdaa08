#!/usr/bin/env python3
# =============================================================================
# swap_scan.py : netlist copy with two scan inputs swapped
# =============================================================================
"""Writes a copy of a stitched netlist in which two scan flip-flops have
exchanged the nets on their SCD pins, as a bad input for the scan shift test.

Each flip-flop is given as CHAIN:POSITION, counted from scan_in along the
chains file. Flip-flops at one position of two chains of equal length keep
every chain length, so only the chain patterns tell the chains apart.
"""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = []
        elif current is not None:
            chains[current].append(words[0].replace("\\", ""))
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def scan_pin(text, name):
    """Span of the net on the SCD pin of instance NAME."""
    header = re.search(r"^\s*sg13g2_sdf\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"swap_scan: no scan flip-flop {name}")
    body_end = text.index(");", header.end())
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, header.end(), body_end)
    if not pin:
        sys.exit(f"swap_scan: {name} has no SCD connection")
    return pin.span(1)


def position(value):
    chain, index = value.split(":")
    return int(chain), int(index)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--first", type=position, default=(2, 100), metavar="CHAIN:POSITION")
    parser.add_argument("--second", type=position, default=(5, 100), metavar="CHAIN:POSITION")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    names = []
    for chain, index in (args.first, args.second):
        if chain not in chains or not 0 <= index < len(chains[chain]):
            sys.exit(f"swap_scan: no position {index} in chain {chain}")
        names.append(chains[chain][index])

    text = open(args.netlist).read()
    spans = [scan_pin(text, name) for name in names]
    nets = [text[start:end] for start, end in spans]

    # The later span is replaced first, so the earlier one keeps its offsets
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]

    with open(args.output, "w") as output:
        output.write(text)
    for name, net in zip(names, nets):
        print(f"swap_scan: {name} SCD was {net.strip()}")


if __name__ == "__main__":
    main()
