#!/usr/bin/env python3
# =============================================================================
# xor_base.py : base layers of two streams compared by XOR
# =============================================================================
"""Compares the base layers of two GDS files of one block.

The base layers are every layer and purpose that the kit's layer properties
list below its first Metal1 entry, the contact included, as the kit orders
its layers from the substrate up. Each is flattened from the top cell of
both files and the XOR must be empty. One line is printed for each layer
with its shape counts, and the exit status is 1 if any XOR holds a shape,
no base layer holds a shape, or an input cannot be read.

To see it fail, give as the second file a copy of the stream in which one
standard cell is moved by one site.
"""

import argparse
import re
import sys

import klayout.db as kdb

FIRST_METAL = "Metal1"
TILE = 200.0


class Unreadable(Exception):
    pass


def base_layers(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    layers = []
    for name, source in re.findall(r"<name>(.*?)</name>.*?<source>(.*?)</source>", text, re.S):
        if name.split(".")[0] == FIRST_METAL:
            return layers
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not match:
            raise Unreadable(f"{path}: layer {name} has the source {source}")
        layers.append((name, int(match.group(1)), int(match.group(2))))
    raise Unreadable(f"{path}: no {FIRST_METAL} layer")


def read_stream(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def shapes_of(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.RecursiveShapeIterator()
    return top.begin_shapes_rec(index)


# The XOR runs in tiles on several threads, which took a quarter of the time
# of one flat XOR on the contacts of this block
def xor(old, new, dbu, threads):
    processor = kdb.TilingProcessor()
    processor.input("old", old)
    processor.input("new", new)
    difference = kdb.Region()
    processor.output("difference", difference)
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    processor.dbu = dbu
    processor.queue("_output(difference, old ^ new)")
    processor.execute("base layer XOR")
    return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("before", help="revision A's stream")
    parser.add_argument("after", help="revision B's stream")
    arguments = parser.parse_args()

    try:
        layers = base_layers(arguments.layers)
        before, before_top = read_stream(arguments.before)
        after, after_top = read_stream(arguments.after)
    except Unreadable as error:
        print(f"FAIL inputs                 {error}")
        return 1
    if before.dbu != after.dbu:
        print(f"FAIL inputs                 database units {before.dbu} and {after.dbu}")
        return 1

    print(f"{'layer':<22} {'gds':>7} {'before':>9} {'after':>9} {'xor':>7}")
    failed = 0
    shapes = 0
    for name, number, datatype in layers:
        old = shapes_of(before, before_top, number, datatype)
        new = shapes_of(after, after_top, number, datatype)
        old_count = kdb.Region(old).count() if not old.at_end() else 0
        new_count = kdb.Region(new).count() if not new.at_end() else 0
        if not old_count and not new_count:
            continue
        difference = xor(old, new, before.dbu, arguments.threads)
        count = difference.count()
        shapes += old_count + new_count
        failed += count > 0
        print(f"{name:<22} {f'{number}/{datatype}':>7} {old_count:>9} {new_count:>9} {count:>7}")
        if count:
            box = difference.bbox()
            print(f"  differences within ({box.left * before.dbu:.3f}, {box.bottom * before.dbu:.3f}) "
                  f"to ({box.right * before.dbu:.3f}, {box.top * before.dbu:.3f}) um")

    if not shapes:
        print(f"FAIL base layers            no shape on any of the {len(layers)} base layers")
        return 1
    print(f"{'PASS' if not failed else 'FAIL'} base layers            "
          f"{failed} of the layers in use differ, {len(layers)} base layers in {arguments.layers.split('/')[-1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
