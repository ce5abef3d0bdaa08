#!/usr/bin/env python3
# =============================================================================
# fill.py : Activ and metal fill of a final GDS
# =============================================================================
"""Writes a copy of a block's GDS with Activ, metal and top metal fill.

Fill shapes go on the kit's filler datatype (22) of each layer, in one cell
per layer below a cell named hmc_fill, so that the chip can remove or
replace them as a whole. Rectangles of the largest, middle and least
filler width are placed in turn, the largest first, where the area is
clear of:

  - drawn shapes, filler, nofill and slits of the same layer, at the kit's
    filler spacing, with GatPoly, Cont and the edges of NWell, nBuLay and
    PWell:block added for Activ
  - TRANS and NoMetFiller
  - the outlines of the SRAM macros
  - the block's own pins, on their layer and on the layer above
  - the edge of the block, by the largest spacing of the layer

Every spacing and size is read from the kit's DRC rule values, as its
density deck reads them. The input GDS is never written. One line is
printed for each layer with its drawn and fill density over the outline.
"""

import argparse
import fnmatch
import json
import os
import sys
import time

import klayout.db as kdb

FILLER = 22
NOFILL = 23
SLIT = 24
PIN = 2

TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
TILE = 200.0
GRID = 5            # nm

RULE_FILES = ("libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
              "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")


# -----------------------------------------------------------------------------
# Rule values
# -----------------------------------------------------------------------------

# The technology file's values override the defaults, as in the kit's decks
def rule_values(kit):
    values = {}
    for name in RULE_FILES:
        path = os.path.join(kit, name)
        if os.path.isfile(path):
            with open(path) as handle:
                values.update(json.load(handle)["drc_rules"])
    if not values:
        raise SystemExit(f"FAIL fill: no DRC rule values below {kit}")
    return values


def layer_plans(rules):
    def rule(name):
        return float(rules[name])

    # Activ keeps clear of devices and of well edges on both sides
    plans = [{
        "name": "Activ", "layer": 1, "pins": False,
        "clear": [([(1, 0)], rule("AFil_c1")), ([(1, FILLER)], rule("AFil_b")), ([(1, NOFILL)], 0.0),
                  ([(5, 0), (6, 0)], rule("AFil_c")), ([TRANS], rule("AFil_e"))],
        "edges": [([(31, 0), (32, 0)], rule("AFil_d")), ([(46, 21)], rule("AFil_i"))],
        "widths": (rule("AFil_a"), rule("AFil_a1")), "space": rule("AFil_b"),
    }]

    # The rule values give 2.0 um for the least width and 0.6 um for the
    # space of metal filler, and 1.0 um for the space of Activ filler, above
    # the 1.0, 0.42 and 0.42 um that the kit's extra deck checks. The rule
    # values are taken.
    metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
    for name, layer in metals:
        plans.append({
            "name": name, "layer": layer, "pins": True,
            "clear": [([(layer, 0), (layer, SLIT)], rule("MFil_c")), ([(layer, FILLER)], rule("MFil_b")),
                      ([(layer, NOFILL), NO_METAL_FILL], 0.0), ([TRANS], rule("MFil_d"))],
            "edges": [],
            "widths": (rule("MFil_a2"), rule("MFil_a1")), "space": rule("MFil_b"),
        })

    # Top metals
    for name, layer, key in [("TopMetal1", 126, "TM1Fil"), ("TopMetal2", 134, "TM2Fil")]:
        plans.append({
            "name": name, "layer": layer, "pins": True,
            "clear": [([(layer, 0), (layer, SLIT)], rule(f"{key}_c")), ([(layer, FILLER)], rule(f"{key}_b")),
                      ([(layer, NOFILL), NO_METAL_FILL], 0.0), ([TRANS], rule(f"{key}_d"))],
            "edges": [],
            "widths": (rule(f"{key}_a1"), rule(f"{key}_a")), "space": rule(f"{key}_b"),
        })
    return plans


# Rectangles of the largest, middle and least width, the largest area first
def passes(plan, dbu):
    widest, narrowest = (round(width / dbu) for width in plan["widths"])
    middle = round((widest + narrowest) / 2 / GRID) * GRID
    sizes = sorted({widest, middle, narrowest}, reverse=True)
    shapes = [(width, height) for width in sizes for height in sizes]
    return sorted(shapes, key=lambda shape: (-shape[0] * shape[1], -shape[0]))


# -----------------------------------------------------------------------------
# Area left for fill
# -----------------------------------------------------------------------------

class AreaSum(kdb.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


# The allowed area of each tile less every blocker, layers that share a
# distance joined before they are sized
def fill_area(layout, top, plan, allowed, threads):
    dbu = layout.dbu
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.frame = top.dbbox()
    processor.var("allowed", allowed)

    def joined(group, prefix):
        names = []
        for index, (layer, datatype) in enumerate(group):
            source = layout.find_layer(layer, datatype)
            if source is not None:
                names.append(f"{prefix}_{index}")
                processor.input(names[-1], layout, top.cell_index(), source)
        return "(" + " + ".join(names) + ")" if names else None

    # Sizing in two halves with a merge between is the same for Manhattan
    # shapes, and it halves the time on the contacts, which overlap only
    # once they are sized.
    terms = []
    for index, (group, distance) in enumerate(plan["clear"]):
        shapes = joined(group, f"clear{index}")
        if shapes:
            half = round(distance / dbu) // 2
            terms.append(f"{shapes}.sized({half}).merged.sized({round(distance / dbu) - half})")
    for index, (group, distance) in enumerate(plan["edges"]):
        shapes = joined(group, f"edge{index}")
        if shapes:
            size = round(distance / dbu)
            terms.append(f"({shapes}.sized({size}) - {shapes}.sized({-size}))")
    reach = max(distance for _, distance in plan["clear"] + plan["edges"])
    processor.tile_border(reach + 1.0, reach + 1.0)

    free = kdb.Region()
    drawn = AreaSum()
    processor.output("free", free)
    processor.output("drawn", drawn)
    blocked = " - (" + " + ".join(terms) + ")" if terms else ""
    processor.queue(f"_output(free, (allowed & _tile){blocked})")
    if layout.find_layer(plan["layer"], 0) is not None:
        processor.queue("_output(drawn, (clear0_0 & _tile).area)")
    processor.execute(f"fill area of {plan['name']}")
    free.merge()
    return free, drawn.total


# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Each pass fills what the ones before left, a space away from their
# shapes. The grid is set for each polygon of the area, which fits far more
# shapes into the narrow channels between wires than one grid for the
# block, but two polygons that meet only at a corner may then get shapes
# closer than the space. Those are found and one of each pair removed.
def place(layout, cell, plan, free):
    dbu = layout.dbu
    layer = layout.layer(plan["layer"], FILLER)
    space = round(plan["space"] / dbu)
    patterns = []
    for width, height in passes(plan, dbu):
        pattern = layout.create_cell(f"{cell.name}_{width}x{height}")
        pattern.shapes(layer).insert(kdb.Box(0, 0, width, height))
        patterns.append(pattern.cell_index())
        left = kdb.Region()
        unfilled = kdb.Region()
        cell.fill_region(free, pattern.cell_index(), kdb.Box(0, 0, width, height),
                         kdb.Vector(width + space, 0), kdb.Vector(0, height + space), None,
                         left, kdb.Vector(space, space), unfilled)
        free = (left + unfilled).merged()

    shapes = kdb.Region()
    shapes.insert(cell.begin_shapes_rec(layer))
    shapes.merged_semantics = False
    for index in patterns:
        layout.delete_cell(index)
    crowded = shapes.space_check(space).first_edges()
    kept = shapes.not_interacting(crowded)
    cell.shapes(layer).insert(kept)
    return kept.count(), kept.area(), shapes.count() - kept.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="hmc")
    parser.add_argument("--macros", default="RM_IHPSG13_*", help="cell names of the SRAM macros")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    start = time.time()
    rules = rule_values(arguments.pdk)
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL fill: {arguments.gds} unreadable ({error})")
        return 1
    top = layout.cell(arguments.top)
    if top is None or layout.cell("hmc_fill") is not None:
        print(f"FAIL fill: {arguments.gds} has no cell {arguments.top}, or holds fill already")
        return 1
    dbu = layout.dbu
    outline = top.bbox()
    chip_area = outline.area()

    macros = kdb.Region()
    for instance in top.each_inst():
        if fnmatch.fnmatch(instance.cell.name, arguments.macros):
            macros.insert(instance.bbox())
    if macros.is_empty():
        print(f"FAIL fill: no macro matching {arguments.macros} in {arguments.top}")
        return 1

    # The block's own pins, from its top cell alone
    pins = {}
    for plan in layer_plans(rules):
        source = layout.find_layer(plan["layer"], PIN)
        pins[plan["layer"]] = kdb.Region(top.shapes(source)) if source is not None else kdb.Region()
    layer_below = {8: None, 10: 8, 30: 10, 50: 30, 67: 50, 126: 67, 134: 126}

    holder = layout.create_cell("hmc_fill")
    top.insert(kdb.CellInstArray(holder.cell_index(), kdb.Trans()))

    print(f"{'layer':<10s} {'drawn %':>8s} {'fill %':>8s} {'sum %':>8s} {'shapes':>8s} {'removed':>8s} {'seconds':>8s}")
    for plan in layer_plans(rules):
        begun = time.time()
        reach = max([distance for _, distance in plan["clear"] + plan["edges"]] + [plan["space"]])
        margin = round(reach / dbu)
        allowed = kdb.Region(outline.enlarged(-margin, -margin)) - macros.sized(margin)
        if plan["pins"]:
            guarded = pins[plan["layer"]].dup()
            if layer_below[plan["layer"]]:
                guarded += pins[layer_below[plan["layer"]]]
            allowed -= guarded.sized(margin)

        free, drawn = fill_area(layout, top, plan, allowed, arguments.threads)
        cell = layout.create_cell(f"hmc_fill_{plan['name']}")
        holder.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans()))
        count, area, removed = place(layout, cell, plan, free)
        print(f"{plan['name']:<10s} {100 * drawn / chip_area:8.2f} {100 * area / chip_area:8.2f} "
              f"{100 * (drawn + area) / chip_area:8.2f} {count:8d} {removed:8d} {time.time() - begun:8.1f}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    layout.write(arguments.out)
    print(f"fill: {arguments.out} written in {time.time() - start:.0f} s "
          f"({macros.count()} macros, outline {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
