#!/usr/bin/env python3
# =============================================================================
# vcd_activity.py : switching activity of a VCD dump as Tcl
# =============================================================================
"""Writes the toggle density and duty of every signal under one scope of a VCD dump.

Each bit is named as the flat netlist names its net: the scopes below the
given one and the signal's own name, joined by dots, with the bit index in
brackets (u_evaluator.u_array.g_hold[1].g_used.store[2]). The window is the
whole dump, from 0 to its last time step. Density is in transitions per
second and duty is the share of the window a bit is high.
"""

import argparse
import re
import sys

VAR = re.compile(r"\$var\s+(\S+)\s+(\d+)\s+(\S+)\s+(.+?)\s*\$end", re.S)
RANGE = re.compile(r"^\[(-?\d+)(?::(-?\d+))?\]$")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
SKIPPED_KINDS = {"parameter", "event", "real", "realtime"}
LEVEL = str.maketrans("xXzZuUwW-", "000000000")


class Signal:
    """Toggles and high time of each bit of one dumped value."""

    __slots__ = ("width", "value", "toggles", "high", "since")

    def __init__(self, width):
        self.width = width
        self.value = None
        self.toggles = [0] * width
        self.high = [0] * width
        self.since = [0] * width

    def change(self, value, time):
        if self.value is None:
            self.value = value
            return
        changed = self.value ^ value
        while changed:
            low = changed & -changed
            bit = low.bit_length() - 1
            self.toggles[bit] += 1
            if self.value & low:
                self.high[bit] += time - self.since[bit]
            self.since[bit] = time
            changed ^= low
        self.value = value

    def close(self, time):
        value = self.value or 0
        for bit in range(self.width):
            if value >> bit & 1:
                self.high[bit] += time - self.since[bit]


def parse_header(handle, scope):
    """Signals below scope by identifier code, each with its bit names."""
    text = []
    for line in handle:
        text.append(line)
        if "$enddefinitions" in line:
            break
    else:
        sys.exit("FAIL vcd_activity: no $enddefinitions in the dump")
    header = "".join(text)

    match = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)\s+\$end", header)
    if not match or match.group(2) not in UNITS:
        sys.exit("FAIL vcd_activity: no timescale that can be read")
    step = int(match.group(1)) * UNITS[match.group(2)]

    wanted = scope.split(".")
    path = []
    signals = {}
    names = {}
    for token in re.finditer(r"\$scope\s+\S+\s+(\S+)\s+\$end|\$upscope\s+\$end|\$var\s.+?\$end", header, re.S):
        word = token.group(0)
        if word.startswith("$scope"):
            path.append(token.group(1))
        elif word.startswith("$upscope"):
            path.pop()
        elif path[:len(wanted)] == wanted:
            kind, width, code, reference = VAR.match(word).groups()
            if kind in SKIPPED_KINDS:
                continue
            width = int(width)
            prefix = ".".join(path[len(wanted):] + [""])
            bits = bit_names(prefix, reference.strip(), width)
            if code not in signals:
                signals[code] = Signal(width)
                names[code] = []
            names[code].append(bits)
    return step, signals, names


def bit_names(prefix, reference, width):
    """Bit number and name of each bit of one signal, least significant first."""
    words = reference.split()
    base = prefix + words[0]
    match = RANGE.match(words[1]) if len(words) > 1 else None
    if not match:
        if width == 1:
            return [(0, base)]
        return [(bit, f"{base}[{bit}]") for bit in range(width)]
    left = int(match.group(1))
    right = left if match.group(2) is None else int(match.group(2))
    step = 1 if left >= right else -1
    indices = list(range(right, left + step, step))
    if len(indices) != width:
        indices = list(range(width))
    bits = [(bit, f"{base}[{index}]") for bit, index in enumerate(indices)]
    # Synthesis names a one-bit vector's net without its index
    if width == 1:
        bits.append((0, base))
    return bits


def read_changes(handle, signals):
    """Follows the value changes, each settled once its time step is over."""
    time = 0
    pending = {}
    for line in handle:
        head = line[:1]
        if not head or head.isspace() or head == "$":
            continue
        if head == "#":
            for code, value in pending.items():
                signals[code].change(value, time)
            pending.clear()
            time = int(line[1:])
        elif head in "01xXzZ":
            code = line[1:].strip()
            if code in signals:
                pending[code] = 1 if head == "1" else 0
        elif head in "bB":
            value, code = line[1:].split()
            if code in signals:
                pending[code] = int(value.translate(LEVEL), 2)
    for code, value in pending.items():
        signals[code].change(value, time)
    return time


def write_tcl(path, source, scope, window, step, signals, names):
    seconds = window * step
    count = 0
    with open(path, "w") as out:
        out.write("# Switching activity of a simulation run, written by vcd_activity.py\n")
        out.write(f"# dump {source}, scope {scope}\n")
        out.write(f"# window from 0 to {window * step * 1e9:.3f} ns, density in transitions per second\n")
        out.write(f"set activity_window_ns {window * step * 1e9:.3f}\n")
        out.write("array set activity {\n")
        for code, signal in signals.items():
            signal.close(window)
            for bits in names[code]:
                for bit, name in bits:
                    out.write(f"{{{name}}} {{{signal.toggles[bit] / seconds:.6g} "
                              f"{signal.high[bit] / window:.6g}}}\n")
                    count += 1
        out.write("}\n")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="scope of the design under test, as hmc_tb.dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.vcd) as handle:
            step, signals, names = parse_header(handle, arguments.scope)
            if not signals:
                sys.exit(f"FAIL vcd_activity: no signals below {arguments.scope}")
            window = read_changes(handle, signals)
    except OSError as error:
        sys.exit(f"FAIL vcd_activity: {error}")
    if window <= 0:
        sys.exit("FAIL vcd_activity: the dump holds no time after 0")

    count = write_tcl(arguments.out, arguments.vcd, arguments.scope, window, step, signals, names)
    print(f"activity: {count} names of {len(signals)} signals below {arguments.scope}, "
          f"window 0 to {window * step * 1e9:.3f} ns, written to {arguments.out}")


if __name__ == "__main__":
    main()
