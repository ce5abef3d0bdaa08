#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : layouts against the floorplan, scan and spare plan
# =============================================================================
"""Holds a placed layout to the floorplan and scan targets.

The utilization and the spare share are measured on the layout after global
placement, spares and scan stitching, before repair (--global-def); the
other checks read the placed layout (--def). With --spares-only, --def is
the final layout and only the spare reach and share are checked there. One
line is printed for each check, and the exit status is 1 if any check fails
or any input cannot be read.

The spare share is the area of the spare_* cells over that of every
standard cell, spares included and fill and tap cells (LEF class CORE
SPACER or CORE WELLTAP) left out.

To see it fail, give as --def a copy of the placed DEF in which the FIXED
location of one macro is changed; the macro, flush and halo checks fail.
With --spares-only, a final layout whose spares were sized at 3% of the
cells at global placement fails the share.

A macro in R90, R270, MXR90 or MYR90, in the plan or in either layout,
fails the inputs, because the halo checks take the SRAM's pin edge as south
or north.
"""

import argparse
import math
import re
import sys

UTILIZATION_TOLERANCE = 3.0
CHAIN_BALANCE = 0.10
SPARE_REACH = 100.0
SPARE_SHARE = 3.0
SPARE_CEILING = 3.5
EMPTY_CLASSES = ("SPACER", "WELLTAP")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_ROUTING_LAYER = "Metal5"
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S",
              "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
PIN_EDGE = {"N": "south", "FN": "south", "FS": "north", "S": "north"}
EDGES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\b.*?;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)),
                               bool(kind and kind.group(1) == "BLOCK"), kind.group(2) if kind else None)
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"scale": scale, "die": [int(v) / scale for v in die.groups()]}

    components = []
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if not components:
        raise Unreadable(f"{path}: no placed components")
    layout["components"] = components

    pins = []
    for entry in section(text, "PINS", path).split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match and not re.search(r"USE\s+(POWER|GROUND)", entry):
            name = match.group(1).replace("\\", "")
            pins.append((name, int(match.group(2)) / scale, int(match.group(3)) / scale))
    layout["pins"] = pins

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, _, step = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, count * step / scale))
    layout["rows"] = rows

    # Soft placement blockages, which the flow's macro step adds
    soft = []
    blockages = re.search(r"^BLOCKAGES\b.*?;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (blockages.group(1).split(";") if blockages else []):
        match = re.search(r"PLACEMENT\s.*?\+\s+SOFT\b.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry, re.S)
        if match:
            soft.append(tuple(int(v) / scale for v in match.groups()))
    layout["soft"] = soft
    return layout


def read_floorplan(path):
    text = read_text(path)
    values = {}
    for name, value in re.findall(r"^set ::floorplan\((\w+)\)\s+([0-9.]+)\s*$", text, re.M):
        values[name] = float(value)
    for name in ["core_width", "core_height", "margin_x", "margin_y", "halo", "min_row", "site_width", "grid",
                 "target"]:
        if name not in values:
            raise Unreadable(f"{path}: no ::floorplan({name})")
    # The edges without signal pins may have a narrower halo
    values.setdefault("halo_side", values["halo"])
    macros = re.findall(r"\[list\s+(\S+)\s+(R0|R90|R180|R270|MXR90|MYR90|MX|MY)\s+([0-9.]+)\s+([0-9.]+)\]", text)
    pins = re.findall(r"\[list\s+(\w+)\s+(left|right|top|bottom)\s+([0-9.]+)\s+([0-9.]+)\]", text)
    if not macros or not pins:
        raise Unreadable(f"{path}: no macro or pin entries")
    values["macros"] = [(p, o, float(x), float(y)) for p, o, x, y in macros]
    values["pins"] = [(p, e, float(a), float(b)) for p, e, a, b in pins]
    return values


def read_config(path):
    text = read_text(path)
    settings = dict(re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", text, re.M))
    for name in ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]:
        if name not in settings:
            raise Unreadable(f"{path}: no {name}")
    return settings


def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "clock": fields[2], "members": []})
        elif chains:
            chains[-1]["members"].append(fields[0])
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def box_of(component, sizes):
    _, master, x, y, orient = component
    width, height = sizes[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def halo_box(macro, sizes, plan):
    """The macro's box grown by its halos: the plan's halo on the pin edge
    (the LEF's bottom edge, south in R0 and MY, north in MX and R180),
    halo_side on the others."""
    x1, y1, x2, y2 = box_of(macro, sizes)
    pin, side = plan["halo"], plan["halo_side"]
    south, north = (pin, side) if PIN_EDGE[macro[4]] == "south" else (side, pin)
    return (x1 - side, y1 - south, x2 + side, y2 + north)


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_spares(rows, placed_cells, counted_cells, sizes, verdict):
    """Reach of the clusters over the rows, and their share of the cell area."""
    clusters = {}
    for cell in placed_cells:
        match = re.match(r"spare_(\d+)_", cell[0])
        if match:
            x1, y1, x2, y2 = box_of(cell, sizes)
            clusters.setdefault(match.group(1), []).append(((x1 + x2) / 2, (y1 + y2) / 2))
    centers = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in clusters.values()]
    farthest = 0.0
    for x, y, length in rows:
        for step in range(int(length // 10.0) + 1):
            px = x + min(10.0 * step, length)
            nearest = min((math.hypot(px - cx, y - cy) for cx, cy in centers), default=math.inf)
            farthest = max(farthest, nearest)
    verdict("spare_reach", bool(rows) and farthest <= SPARE_REACH,
            f"{len(centers)} clusters, every row point within {farthest:.1f} um (limit {SPARE_REACH:.0f})")

    counted = [c for c in counted_cells if sizes[c[1]][3] not in EMPTY_CLASSES]
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in counted)
    spare_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in counted if c[0].startswith("spare_"))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    verdict("spare_share", SPARE_SHARE <= share <= SPARE_CEILING,
            f"{spare_area:.0f} um2 = {share:.2f}% of {cell_area:.0f} um2 of standard cells without fill"
            f" (at least {SPARE_SHARE:.1f}, at most {SPARE_CEILING:.1f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--spares-only", action="store_true")
    parser.add_argument("--global-def")
    parser.add_argument("--chains")
    parser.add_argument("--config")
    parser.add_argument("--floorplan")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    missing = [f"--{name.replace('_', '-')}" for name in ("global_def", "chains", "config", "floorplan")
               if getattr(args, name) is None]
    if missing and not args.spares_only:
        parser.error(f"the arguments {', '.join(missing)} are required")

    results = []

    def verdict(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name:<20} {detail}")

    def summary():
        failed = results.count(False)
        print(f"{failed} of {len(results)} checks failed")
        return 1 if failed else 0

    if args.spares_only:
        try:
            sizes = read_lef_sizes(args.lef)
            final = read_def(args.placed)
        except Unreadable as error:
            print(f"FAIL {'inputs':<20} {error}")
            return 1
        unknown = sorted({c[1] for c in final["components"] if c[1] not in sizes})
        if unknown:
            print(f"FAIL {'inputs':<20} no LEF size for {', '.join(unknown[:5])}")
            return 1
        cells = [c for c in final["components"] if not sizes[c[1]][2]]
        check_spares(final["rows"], cells, cells, sizes, verdict)
        return summary()

    try:
        sizes = read_lef_sizes(args.lef)
        plan = read_floorplan(args.floorplan)
        config = read_config(args.config)
        placed = read_def(args.placed)
        early = read_def(args.global_def)
        chains = read_chains(args.chains)
    except Unreadable as error:
        print(f"FAIL {'inputs':<20} {error}")
        return 1

    unknown = sorted({c[1] for c in placed["components"] + early["components"] if c[1] not in sizes})
    if unknown:
        print(f"FAIL {'inputs':<20} no LEF size for {', '.join(unknown[:5])}")
        return 1

    turned = sorted({f"{c[0]} in {c[4]}" for c in placed["components"] + early["components"]
                     if sizes[c[1]][2] and c[4] not in PIN_EDGE} |
                    {f"{p} in {o}" for p, o, _, _ in plan["macros"] if DEF_ORIENT[o] not in PIN_EDGE})
    if turned:
        print(f"FAIL {'inputs':<20} pin edge east or west, which the halo checks do not handle:"
              f" {', '.join(turned[:5])}")
        return 1

    core = (plan["margin_x"], plan["margin_y"],
            plan["margin_x"] + plan["core_width"], plan["margin_y"] + plan["core_height"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo, halo_side = plan["halo"], plan["halo_side"]
    target = 100.0 * plan["target"]

    def split(layout):
        macros = {c[0]: c for c in layout["components"] if sizes[c[1]][2]}
        cells = [c for c in layout["components"] if not sizes[c[1]][2]]
        return macros, cells

    macros, cells = split(placed)
    early_macros, early_cells = split(early)

    # Starting utilization
    macro_boxes = [box_of(m, sizes) for m in early_macros.values()]
    halo_boxes = [(max(core[0], b[0]), max(core[1], b[1]), min(core[2], b[2]), min(core[3], b[3]))
                  for b in (halo_box(m, sizes, plan) for m in early_macros.values())]
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)
    blocked = union_area(halo_boxes)
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in early_cells)
    free = core_area - blocked
    utilization = 100.0 * cell_area / free
    # Soft keep-outs of the flow's macro step beyond the halos, as a share of
    # the rows, and the utilization of the rows that they leave (a note)
    clip = [(max(core[0], b[0]), max(core[1], b[1]), min(core[2], b[2]), min(core[3], b[3])) for b in early["soft"]]
    clip = [b for b in clip if b[2] > b[0] and b[3] > b[1]]
    beyond = union_area(halo_boxes + clip) - blocked if clip else 0.0
    share = 100.0 * beyond / free
    keepouts = (f"{beyond:.0f} um2 of soft keep-outs beyond the halos, {share:.1f}% of the rows;"
                f" {100.0 * cell_area / (free - beyond):.1f}% utilization on the rest")
    print(f"NOTE {'keepouts':<20} {keepouts}")

    verdict("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
            f"{utilization:.1f}% = {cell_area:.0f} um2 of cells over {core_area:.0f} core - {macro_area:.0f} macros"
            f" - {blocked - macro_area:.0f} halos = {free:.0f} um2 (target {target:.0f}"
            f" +/- {UTILIZATION_TOLERANCE:.0f})")

    # Macros as planned: place, orientation, grids and flush edges
    wrong = []
    for pattern, orient, x, y in plan["macros"]:
        regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = [m for name, m in macros.items() if regex.match(name)]
        if len(found) != 1:
            wrong.append(f"{pattern}: {len(found)} found")
            continue
        name, master, mx, my, morient = found[0]
        width, height = sizes[master][:2]
        want_x, want_y = core[0] + x, core[1] + y
        if morient != DEF_ORIENT[orient]:
            wrong.append(f"{name} is {morient}, not {DEF_ORIENT[orient]}")
        if abs(mx - want_x) > 1e-3 or abs(my - want_y) > 1e-3:
            wrong.append(f"{name} at ({mx:.3f}, {my:.3f}), not ({want_x:.3f}, {want_y:.3f})")
        if not on_grid(mx - core[0], plan["site_width"]) or not on_grid(mx, plan["grid"]) or \
           not on_grid(my, plan["grid"]):
            wrong.append(f"{name} off the site or manufacturing grid")
        flush = {"west": x == 0, "south": y == 0,
                 "north": abs(y + height - plan["core_height"]) < 1e-3}
        edges = {"west": abs(mx - core[0]) < 1e-3, "south": abs(my - core[1]) < 1e-3,
                 "north": abs(my + height - core[3]) < 1e-3}
        for edge, planned in flush.items():
            if planned and not edges[edge]:
                wrong.append(f"{name} not flush with the {edge} edge")
    verdict("macros", not wrong, "; ".join(wrong) or f"{len(plan['macros'])} as planned, flush edges on the core edge")

    inside = [name for name, m in macros.items()
              if not (core[0] - 1e-3 <= box_of(m, sizes)[0] and box_of(m, sizes)[2] <= core[2] + 1e-3 and
                      core[1] - 1e-3 <= box_of(m, sizes)[1] and box_of(m, sizes)[3] <= core[3] + 1e-3)]
    verdict("macros_in_core", not inside, ", ".join(inside) or f"{len(macros)} inside the core")

    # Halos: no standard cell within the halo of any macro
    near = []
    for cell in cells:
        cx1, cy1, cx2, cy2 = box_of(cell, sizes)
        for name, macro in macros.items():
            hx1, hy1, hx2, hy2 = halo_box(macro, sizes, plan)
            if cx2 > hx1 + 1e-3 and cx1 < hx2 - 1e-3 and cy2 > hy1 + 1e-3 and cy1 < hy2 - 1e-3:
                near.append(f"{cell[0]} by {name}")
    reach = f"{halo:.0f} um" if halo == halo_side else f"{halo:.0f} um (pin edge) or {halo_side:.0f} um (other edges)"
    verdict("halos", not near, f"{len(near)} cells within {reach} of a macro {near[:3] if near else ''}")

    # Rows beside the macros
    short = [(x, y, length) for x, y, length in placed["rows"] if length < plan["min_row"] - 1e-6]
    verdict("rows", placed["rows"] and not short,
            f"{len(placed['rows'])} rows, {len(short)} shorter than {plan['min_row']:.0f} um {short[:3] if short else ''}")

    # Pins by edge and segment
    die = placed["die"]
    misplaced = []
    counted = 0
    for prefix, edge, begin, end in plan["pins"]:
        for name, x, y in placed["pins"]:
            if not name.startswith(prefix):
                continue
            counted += 1
            side = {"left": abs(x - die[0]) < 1.0, "right": abs(x - die[2]) < 1.0,
                    "bottom": abs(y - die[1]) < 1.0, "top": abs(y - die[3]) < 1.0}[edge]
            along = y - core[1] if edge in ("left", "right") else x - core[0]
            if not side or along < begin - 1.0 or along > end + 1.0:
                misplaced.append(f"{name} at ({x:.2f}, {y:.2f}) not on the {EDGES[edge]} edge from {begin} to {end}")
    verdict("pins", counted == len(placed["pins"]) and not misplaced,
            "; ".join(misplaced[:3]) or f"{counted} of {len(placed['pins'])} pins on their edge segments")

    # Scan chains
    clocks = [c["clock"] for c in chains]
    core_lengths = [len(c["members"]) for c in chains if c["clock"] == "clk"]
    balance = (max(core_lengths) / min(core_lengths) - 1.0) if core_lengths and min(core_lengths) else math.inf
    verdict("chains", len(chains) == 8 and clocks.count("clk") == 7 and clocks.count("sens_clk") == 1,
            f"{len(chains)} chains, {clocks.count('clk')} on clk and {clocks.count('sens_clk')} on sens_clk")
    verdict("chain_balance", balance <= CHAIN_BALANCE,
            f"clk chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flip-flops,"
            f" {100 * balance:.1f}% apart (limit {100 * CHAIN_BALANCE:.0f}%)")
    ends = [c["members"][-1] for c in chains if c["members"] and re.search(r"\.stage1\b|\.stage1\[", c["members"][-1])]
    verdict("chain_ends", not ends and all(c["members"] for c in chains),
            f"{len(ends)} chains end on a synchronizer's first stage {ends if ends else ''}")

    check_spares(placed["rows"], cells, early_cells, sizes, verdict)

    # Routing layers
    low, high = config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"]
    verdict("routing_layers", low in ROUTING_LAYERS and high in ROUTING_LAYERS and high == TOP_ROUTING_LAYER
            and ROUTING_LAYERS.index(low) <= ROUTING_LAYERS.index(high),
            f"signals on {low} to {high} (allowed {ROUTING_LAYERS[0]} to {TOP_ROUTING_LAYER})")

    return summary()


if __name__ == "__main__":
    sys.exit(main())
