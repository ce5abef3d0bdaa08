#!/usr/bin/env python3
# =============================================================================
# eco_cells.py : cells that a metal-only change touched
# =============================================================================
"""Compares two final netlists cell by cell and holds the changes to the ECOs.

Every instance whose pin connections differ must stand in exactly one of the
lists that the ECO stage writes (eco1.txt, eco2.txt: one instance a line,
then its role), each list may name only changed instances, and no ECO may
change more cells than --most. An instance that was added, removed or given
another cell fails too, since a metal-only change keeps every cell. One line
is printed for each check, and the exit status is 1 if any check fails or an
input cannot be read.

To see it fail, remove one line from eco1.txt: that cell is then changed
without a list, and the check of the lists fails.
"""

import argparse
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def plain(token):
    return token[1:] if token.startswith("\\") else token


def statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise Unreadable(f"{path}: the netlist ends inside a statement")


# Each instance as {name: (cell, {pin: net})}, the net written out as read
def read_netlist(path):
    cells = {}
    modules = 0
    for tokens in statements(path):
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        if tokens[0] == "module":
            modules += 1
            continue
        if tokens[0] in KEYWORDS:
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Unreadable(f"{path}: cannot read the statement {' '.join(tokens[:6])}")
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Unreadable(f"{path}: instance {name} has a connection that is not by name")
            pin = tokens[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            net = "".join(plain(token) for token in tokens[position + 3:end - 1])
            if net:
                pins[pin] = net
            position = end
        if name in cells:
            raise Unreadable(f"{path}: instance {name} appears twice")
        cells[name] = (cell, pins)
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, not one flat netlist")
    return cells


def read_list(path):
    names = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    raise Unreadable(f"{path}:{number}: not 'instance role'")
                names[words[0]] = words[1]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return names


def change_name(path):
    match = re.search(r"(\d+)\.txt$", os.path.basename(path))
    return f"ECO {match.group(1)}" if match else os.path.basename(path)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def verdict(results, name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name:<22} {detail}")
    results.append(ok)


def sample(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="revision A's final netlist")
    parser.add_argument("--after", required=True, help="revision B's final netlist")
    parser.add_argument("--most", type=int, default=30, help="most cells that one ECO may change")
    parser.add_argument("lists", nargs="+", help="the ECO stage's lists of changed cells")
    arguments = parser.parse_args()

    try:
        before = read_netlist(arguments.before)
        after = read_netlist(arguments.after)
        lists = {change_name(path): read_list(path) for path in arguments.lists}
    except Unreadable as error:
        print(f"FAIL inputs                 {error}")
        return 1

    results = []

    added = set(after) - set(before)
    removed = set(before) - set(after)
    resized = {name for name in set(before) & set(after) if before[name][0] != after[name][0]}
    verdict(results, "cells kept", not added and not removed and not resized,
            f"{len(before)} instances before, {len(after)} after; {len(added)} added, {len(removed)} removed, "
            f"{len(resized)} with another cell" + (f": {sample(added | removed | resized)}"
                                                   if added or removed or resized else ""))

    changed = {name for name in set(before) & set(after) if before[name][1] != after[name][1]}
    owners = {}
    for change, names in lists.items():
        for name in names:
            owners.setdefault(name, []).append(change)
    unlisted = changed - set(owners)
    twice = {name for name, changes in owners.items() if len(changes) > 1}
    unchanged = set(owners) - changed
    verdict(results, "changes listed", not unlisted and not twice and not unchanged,
            f"{len(changed)} instances with other connections; {len(unlisted)} in no list, "
            f"{len(twice)} in two, {len(unchanged)} listed but unchanged"
            + (f": {sample(unlisted | twice | unchanged)}" if unlisted or twice or unchanged else ""))

    for change, names in lists.items():
        ours = sorted(name for name in names if name in changed)
        roles = {}
        for name in ours:
            roles[names[name]] = roles.get(names[name], 0) + 1
        detail = ", ".join(f"{count} {role}" for role, count in sorted(roles.items()))
        verdict(results, change, len(ours) <= arguments.most,
                f"{len(ours)} cells changed ({detail or 'none'}), at most {arguments.most}")
        for name in ours:
            cell, pins = after[name]
            moves = [f"{pin} {before[name][1].get(pin, '-')} > {pins.get(pin, '-')}"
                     for pin in sorted(set(pins) | set(before[name][1]))
                     if before[name][1].get(pin) != pins.get(pin)]
            print(f"     {name:<30} {cell:<18} {names[name]:<6} {'; '.join(moves)}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
