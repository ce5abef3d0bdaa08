#!/usr/bin/env python3
# =============================================================================
# cell_count.py : cells of a flat netlist by unit
# =============================================================================
"""Counts the cells of a flat gate netlist by top-level unit.

A cell belongs to the unit named by the first part of its instance name
(u_fitter.u_height0.u_macro belongs to u_fitter). Cells with made-up names
at the top level belong to hmc itself. Buffers with made-up names come from
synthesis and are counted apart, as are macros.
"""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([0-9.eE+-]+)", text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def main():
    if len(sys.argv) < 2:
        sys.exit("cell_count.py NETLIST [LIBERTY ...]")
    netlist = open(sys.argv[1]).read()
    areas = read_areas(sys.argv[2:])

    cells = defaultdict(int)
    buffers = defaultdict(int)
    registers = defaultdict(int)
    macros = defaultdict(int)
    area = defaultdict(float)
    for master, name in INSTANCE.findall(netlist):
        if master in KEYWORDS:
            continue
        name = name.lstrip("\\")
        parts = name.split(".")
        unit = parts[0] if len(parts) > 1 else "hmc"
        if master.startswith("RM_"):
            macros[unit] += 1
            continue
        area[unit] += areas.get(master, 0.0)
        if master.startswith("sg13g2_buf_") and re.fullmatch(r"_\d+_", parts[-1]):
            buffers[unit] += 1
        else:
            cells[unit] += 1
        if re.match(r"sg13g2_s?df", master):
            registers[unit] += 1

    units = sorted(set(cells) | set(buffers) | set(macros), key=lambda u: (u != "hmc", u))
    print(f"Cells of {sys.argv[1]} by unit")
    print("")
    print(f"{'Unit':<16}{'Cells':>9}{'Registers':>11}{'Buffers':>9}{'Macros':>8}{'Area um2':>12}")
    for unit in units:
        print(f"{unit:<16}{cells[unit]:>9}{registers[unit]:>11}{buffers[unit]:>9}{macros[unit]:>8}"
              f"{area[unit]:>12.0f}")
    print(f"{'total':<16}{sum(cells.values()):>9}{sum(registers.values()):>11}{sum(buffers.values()):>9}"
          f"{sum(macros.values()):>8}{sum(area.values()):>12.0f}")
    print("")
    print("Cells exclude the synthesis buffers; area is that of the standard cells, buffers included.")


if __name__ == "__main__":
    main()
