#!/usr/bin/env python3
# =============================================================================
# check_gds.py : stream of a block against its abstract
# =============================================================================
import re
import sys

import klayout.db as kdb


# One top cell, named as the abstract's FOREIGN, filling its SIZE from the origin
def main(gds_path, lef_path):
    try:
        with open(lef_path) as lef:
            text = lef.read()
        layout = kdb.Layout()
        layout.read(gds_path)
    except (OSError, RuntimeError) as error:
        print(f"FAIL gds                    {error}")
        return 1

    foreign = re.search(r"^\s*FOREIGN\s+(\S+)", text, re.MULTILINE)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.MULTILINE)
    tops = [cell.name for cell in layout.top_cells()]
    if not foreign or not size or len(tops) != 1:
        print(f"FAIL gds                    top cells {', '.join(tops) or 'none'}, abstract without FOREIGN or SIZE")
        return 1

    box = layout.top_cell().dbbox()
    outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    wanted = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    ok = tops[0] == foreign.group(1) and outline == wanted
    print(f"{'PASS' if ok else 'FAIL'} gds                    top cell {tops[0]} "
          f"(abstract {foreign.group(1)}), {outline[2]:.2f} x {outline[3]:.2f} um from "
          f"({outline[0]:.2f}, {outline[1]:.2f}), abstract {wanted[2]:.2f} x {wanted[3]:.2f} um")
    return 0 if ok else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_gds.py GDS LEF")
    sys.exit(main(sys.argv[1], sys.argv[2]))
