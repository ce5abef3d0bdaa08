#!/usr/bin/env python3
# ============================================================================
# hmc_vectors.py : writes the testbench vector files
# ============================================================================

import argparse
import math
import os
import random
import sys

from hmc_model import (
    FULL_MASK, GRID, NODES,
    TAG_SHOT, TAG_WRITE, TAG_READ, TAG_RSVD, RESP_CORR, RESP_MISS,
    SPACE_ACC, SPACE_HEIGHT,
    REG_STATUS, REG_CAL_CAP, REG_CAL_OPT, REG_FIT_SHIFT, REG_FIT_CTRL, REG_REFRESH_CTRL,
    REG_SWEEP_START, REG_CLEAR, REG_K_FOCUS, REG_K_MAGX, REG_K_MAGY, REG_K_ROT, REG_OFFSET_FOCUS,
    REGISTERS, STATUS_RSVD_SAMPLE, NUM_MAC, UNIT_COUNTS,
    Engine, make_sample, make_word, shot_data,
)

GENERATOR = "model/hmc_vectors.py"

KIND_PACKET       = 0x00
KIND_WAIT         = 0x01
KIND_QUIET        = 0x02
KIND_RELEASE_WAIT = 0x03
KIND_RELEASE      = 0x04
KIND_END          = 0xFF

STREAM_END = "FFFFFFFFFFFFFFFF"

GAINS = (REG_K_FOCUS, REG_K_MAGX, REG_K_MAGY, REG_K_ROT, REG_OFFSET_FOCUS)

# ============================================================================
# Vector set
# ============================================================================

class VectorSet:
    def __init__(self, name, seed, units):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine(units=units)
        self.lines = []
        self.cap = []
        self.opt = []
        self.packets = 0
        self.shots = 0

    def comment(self, text):
        self.lines.append(f"// {text}")

    def entry(self, kind, tag=0, data=0, valid=0, exp_tag=0, exp_data=0, exp_mask=0):
        self.lines.append(f"{kind:02X}{tag:02X}{data:012X}{valid:02X}{exp_tag:02X}"
                          f"{exp_data & exp_mask:016X}{exp_mask:016X}")

    # Packets
    def send(self, tag, data, mask=FULL_MASK, exact=True):
        response = self.engine.packet(tag, data)
        if exact and response.valid and response.mask & mask != mask:
            raise ValueError(f"{self.name}: response to packet {self.packets} depends on timing")
        exp_mask = response.mask & mask if response.valid else 0
        self.entry(KIND_PACKET, tag, data, response.valid, response.tag, response.data, exp_mask)
        self.packets += 1
        return response

    def write(self, address, value):
        return self.send(TAG_WRITE, (address << 32) | (value & 0xFFFFFFFF))

    def read(self, address, mask=FULL_MASK, exact=True):
        return self.send(TAG_READ, address << 32, mask, exact)

    def status(self, mask=FULL_MASK):
        return self.read(REG_STATUS, mask, exact=False)

    def shot(self, row, column, u, v, outcome="hit"):
        data = shot_data(row, column, u, v, self.rng.randrange(8), self.rng.randrange(8))
        response = self.send(TAG_SHOT, data, exact=outcome != "either")
        seen = {(1, RESP_CORR): "hit", (1, RESP_MISS): "miss", (2, RESP_CORR): "either"}
        if seen.get((response.valid, response.tag)) != outcome:
            raise ValueError(f"{self.name}: shot into row {row} is not a {outcome}")
        self.shots += 1
        return response

    def random_shot(self, row, outcome="hit"):
        u = self.rng.choice((0, 0xFFFF, self.rng.randrange(65536), self.rng.randrange(65536)))
        v = self.rng.choice((0, 0xFFFF, self.rng.randrange(65536), self.rng.randrange(65536)))
        return self.shot(row, self.rng.randrange(GRID), u, v, outcome)

    # Stream control
    def wait(self, cycles):
        self.entry(KIND_WAIT, data=cycles)

    def quiet(self):
        self.entry(KIND_QUIET)
        self.engine.quiet()

    def release(self, parallel=False):
        samples = ([sample for _, sample in self.cap], [sample for _, sample in self.opt])
        self.engine.release(*samples, parallel=parallel)
        self.entry(KIND_RELEASE if parallel else KIND_RELEASE_WAIT)

    def end(self):
        self.entry(KIND_END)

    # Memories
    def write_heights(self, heights, nodes=range(NODES)):
        for node in nodes:
            self.write((SPACE_HEIGHT << 12) | node, heights[node] & 0xFFFF)

    def read_heights(self):
        for node in range(NODES):
            self.read((SPACE_HEIGHT << 12) | node)

    # Sweeps of shots
    def sweep(self, first, last, advance, back, tail=0):
        """Shots from row first to row last, stepping back across boundaries."""
        step = 1 if last >= first else -1
        row = first
        while True:
            self.random_shot(row)
            if row == last:
                break
            draw = self.rng.random()
            behind = row - step
            window = self.engine.window
            if draw < advance:
                row += step
            elif draw < advance + back and behind in window.filled and window.resident(behind):
                row = behind
        for _ in range(tail):
            self.random_shot(row)

    def paced_sweep(self, first, last, dwell, back):
        """At least dwell shots a row, so that the fill of the row ahead keeps up."""
        step = 1 if last >= first else -1
        for row in range(first, last + step, step):
            window = self.engine.window
            behind = row - step
            can_step_back = row != first and behind in window.filled and window.resident(behind)
            self.random_shot(row)
            for _ in range(dwell + self.rng.randrange(dwell // 4)):
                if can_step_back and self.rng.random() < back:
                    self.random_shot(behind)
                else:
                    self.random_shot(row)

    # Files
    def write_files(self, folder, command):
        streams = {"pkt": self.lines, "cap": self.cap, "opt": self.opt}
        sizes = {}
        for suffix, content in streams.items():
            path = os.path.join(folder, f"{self.name}.{suffix}.hex")
            with open(path, "w") as handle:
                handle.write(f"// {self.name}.{suffix}.hex : generated by {GENERATOR}, {command}\n")
                if suffix == "pkt":
                    handle.write("\n".join(content) + "\n")
                else:
                    for gap, sample in content:
                        handle.write(f"{gap:08X}{sample:08X}\n")
                    handle.write(STREAM_END + "\n")
            sizes[suffix] = os.path.getsize(path)
        return sizes

# ============================================================================
# Height maps
# ============================================================================

def smooth_map(rng, amplitude, noise):
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(4)]
    heights = []
    for node in range(NODES):
        row, column = divmod(node, GRID)
        x = column / (GRID - 1)
        y = row / (GRID - 1)
        value = amplitude * (0.6 * math.sin(2.3 * x + phases[0]) * math.cos(1.9 * y + phases[1])
                             + 0.3 * math.sin(5.1 * x * y + phases[2]) + 0.2 * math.cos(3.7 * y + phases[3]))
        heights.append(max(-32768, min(32767, round(value + rng.uniform(-noise, noise)))))
    return heights


def random_map(rng):
    return [rng.randint(-32768, 32767) for _ in range(NODES)]

# ============================================================================
# ingest
# ============================================================================

def ingest(units):
    vectors = VectorSet("ingest", 101, units)
    rng = vectors.rng

    vectors.comment("calibration: capacitive gain 2.75 saturates, optical gain 0.66")
    vectors.write(REG_CAL_CAP, (0xFB2E << 16) | 0xB000)
    vectors.write(REG_CAL_OPT, (777 << 16) | 0x2A5F)
    vectors.read(REG_CAL_CAP)
    vectors.read(REG_CAL_OPT)
    vectors.wait(32)

    saturated = rng.randrange(NODES)
    others = [node for node in range(NODES) if node != saturated]

    def sample(node, reserved=0):
        return make_sample(node // GRID, node % GRID, rng.randint(-32768, 32767), reserved)

    # Random nodes at full rate
    for _ in range(400):
        vectors.cap.append((0, sample(rng.randrange(NODES))))
        vectors.opt.append((0, sample(rng.choice(others))))

    # Back-to-back runs on one node from both sensors
    for _ in range(6):
        node = rng.choice(others)
        for _ in range(24):
            vectors.cap.append((0, sample(node)))
            vectors.opt.append((0, sample(node)))

    # One column parity
    even = [node for node in others if node % 2 == 0]
    for _ in range(300):
        vectors.cap.append((0, sample(rng.choice(even))))
        vectors.opt.append((0, sample(rng.choice(even))))

    # Reserved bits and uneven gaps
    for _ in range(60):
        for stream in (vectors.cap, vectors.opt):
            reserved = rng.randrange(1, 64) if rng.random() < 0.25 else 0
            stream.append((rng.randrange(4), sample(rng.choice(others), reserved)))

    # One node past 255 from the capacitive sensor only
    for _ in range(300):
        vectors.cap.append((0, sample(saturated)))

    vectors.comment(f"samples: {len(vectors.cap)} capacitive, {len(vectors.opt)} optical, "
                    f"node {saturated} saturates")
    vectors.release()

    vectors.comment("accumulator words, some through address bits 11:10")
    for node in range(NODES):
        alias = rng.choice((0, 0, 0, 0x400, 0x800, 0xC00))
        vectors.read((SPACE_ACC << 12) | alias | node)
    vectors.status(1 << STATUS_RSVD_SAMPLE)
    vectors.end()
    return vectors

# ============================================================================
# fitter
# ============================================================================

def fitter(units):
    vectors = VectorSet("fitter", 202, units)
    rng = vectors.rng

    heights = smooth_map(rng, 9000, 400)
    for node in rng.sample(range(NODES), 12):
        heights[node] = rng.choice((32767, -32768, 32000, -32000))

    acc = []
    for node in range(NODES):
        draw = rng.random()
        if draw < 0.15:
            count = 0
        elif draw < 0.25:
            count = 255
        else:
            count = rng.randint(1, 254)
        mean = heights[node] + rng.randint(-3000, 3000)
        total = count * max(-32768, min(32767, mean)) + rng.randint(-count, count)
        acc.append(make_word(count, total))

    # A count of 0 with a full-scale sum pushes a node past 32767 at every shift
    for node in rng.sample(range(NODES), 8):
        sign = rng.choice((1, -1))
        heights[node] = sign * 30000
        acc[node] = make_word(0, sign * ((1 << 23) - 1))

    vectors.comment("heights and accumulator words")
    vectors.write_heights(heights)
    for node in range(NODES):
        vectors.write((SPACE_ACC << 12) | node, acc[node])

    vectors.comment("one sweep at k_data 9, k_bend 7")
    vectors.write(REG_FIT_SHIFT, 0x0709)
    vectors.read(REG_FIT_SHIFT)
    vectors.write(REG_FIT_CTRL, 0x0102)
    vectors.quiet()
    vectors.read_heights()

    for shift in (0x0608, 0x0B0B, 0x080A):
        vectors.comment(f"one sweep at k_data {shift & 0xF}, k_bend {shift >> 8}")
        vectors.write(REG_FIT_SHIFT, shift)
        vectors.write(REG_FIT_CTRL, 0x0102)
        vectors.quiet()
    vectors.read_heights()
    vectors.read(REG_FIT_CTRL)
    vectors.status()
    vectors.end()
    return vectors

# ============================================================================
# patch
# ============================================================================

def patch(units):
    vectors = VectorSet("patch", 303, units)
    rng = vectors.rng

    vectors.comment("random full-scale heights")
    vectors.write_heights(random_map(rng))
    vectors.write(REG_REFRESH_CTRL, 1)
    for address, value in zip(GAINS, (0x1C00, 0xF400, 0x2A00, 0xE800, 0xFE0C)):
        vectors.write(address, value)

    vectors.comment("ascending sweep from row 0, stepping back across row boundaries")
    vectors.write(REG_SWEEP_START, 0x000)
    vectors.sweep(0, 31, advance=0.2, back=0.2, tail=4)

    vectors.comment("end of the sweep at row 31, the stream goes on")
    vectors.random_shot(30)
    vectors.read((SPACE_HEIGHT << 12) | 1000)
    vectors.status()
    vectors.random_shot(31)

    vectors.comment("descending sweep from row 31")
    vectors.write(REG_SWEEP_START, 0x11F)
    vectors.sweep(31, 0, advance=0.2, back=0.2, tail=4)
    vectors.status()

    vectors.comment("full-scale maps in node rows 0 to 7 with large gains")
    for address, value in zip(GAINS, (0x7FFF, 0x8000, 0x7FFF, 0x8000, 0xC000)):
        vectors.write(address, value)
    alternating = [32767 if (node // GRID + node % GRID) % 2 else -32768 for node in range(NODES)]
    for name, heights in (("alternating", alternating), ("+32767", [32767] * NODES),
                          ("-32768", [-32768] * NODES)):
        vectors.comment(f"{name} map")
        vectors.write_heights(heights, range(8 * GRID))
        vectors.write(REG_SWEEP_START, 0x000)
        for row in range(6):
            for u, v in ((0, 0), (0xFFFF, 0xFFFF), (0x8000, 0x8000), (0, 0xFFFF)):
                vectors.shot(row, rng.randrange(GRID), u, v)
            vectors.random_shot(row)

    vectors.comment("misses: rows outside the window")
    for row in (20, 0, 31, 12):
        vectors.random_shot(row, "miss")

    vectors.comment("resident rows not waited for: hit or miss")
    vectors.write(REG_SWEEP_START, 0x000)
    vectors.random_shot(2, "either")
    vectors.random_shot(3, "either")
    vectors.write(REG_SWEEP_START, 0x000)
    vectors.random_shot(0)
    vectors.status()
    vectors.end()
    return vectors

# ============================================================================
# regs
# ============================================================================

def regs(units):
    vectors = VectorSet("regs", 404, units)
    rng = vectors.rng

    vectors.comment("reset values")
    vectors.status()
    for address in sorted(REGISTERS) + [REG_CLEAR]:
        vectors.read(address)

    vectors.comment("write and read back")
    for address, value in ((REG_CAL_CAP, 0x8001F00D), (REG_CAL_OPT, 0x7FFE0001)):
        vectors.write(address, value)
        vectors.read(address)

    vectors.comment("FIT_SHIFT clamps below and above the range")
    for value in (0x0A09, 0x0000, 0x0F0F, 0xFFFFF0F7, 0x0C05, 0x0507, 0x0B0B, 0x0608, 0x0808):
        vectors.write(REG_FIT_SHIFT, value)
        vectors.read(REG_FIT_SHIFT)

    for value in (0x0000A503, 0x12345600, 0x00000000):
        vectors.write(REG_FIT_CTRL, value)
        vectors.read(REG_FIT_CTRL)

    for value in (0xFFFFFFFC, 0x00000002, 0xFFFFFFFF, 0x00000001):
        vectors.write(REG_REFRESH_CTRL, value)
        vectors.read(REG_REFRESH_CTRL)

    vectors.comment("SWEEP_START sets the window")
    for value in (0xFFFFFFFF, 0x00000105, 0x00000002, 0xFFFFFE1D, 0x00000000):
        vectors.write(REG_SWEEP_START, value)
        vectors.read(REG_SWEEP_START)
        vectors.status()

    vectors.comment("CLEAR")
    vectors.write(REG_CLEAR, 0x00000001)
    vectors.read(REG_CLEAR)
    vectors.status()

    for address, value in zip(GAINS, (0xFFFF8000, 0x00017FFF, 0x0000ABCD, 0x12340001, 0xFFFFFF38)):
        vectors.write(address, value)
        vectors.read(address)

    vectors.comment("unmapped registers")
    for address in (0x08, 0x0F, 0x15, 0x1F, 0x20, 0x7F, 0x80, 0xFF):
        vectors.write(address, 0xFFFFFFFF)
        vectors.read(address)
    for address in sorted(REGISTERS):
        vectors.read(address)

    vectors.comment("register space through address bits 11:10")
    vectors.read(0x0C03)
    vectors.write(0x0811, 0x0222)
    vectors.read(REG_K_MAGX)
    vectors.read(0x0411)

    vectors.comment("memory words")
    vectors.write((SPACE_HEIGHT << 12) | 5, 0xDEAD8001)
    vectors.read((SPACE_HEIGHT << 12) | 5)
    vectors.write((SPACE_HEIGHT << 12) | 0xC00 | 6, 0x00007FFF)
    vectors.read((SPACE_HEIGHT << 12) | 6)
    vectors.write((SPACE_ACC << 12) | 5, 0xFF800000)
    vectors.read((SPACE_ACC << 12) | 5)
    vectors.write((SPACE_ACC << 12) | 0x800 | 7, 0x12345678)
    vectors.read((SPACE_ACC << 12) | 7)

    vectors.comment("spaces 3 to 15 read 0 and ignore writes")
    for space in range(3, 16):
        offset = rng.choice((5, 6, 7, 0x405, 0x806))
        vectors.write((space << 12) | offset, 0x5A5A5A5A)
        vectors.read((space << 12) | rng.randrange(0x1000))
    for node in (5, 6, 7):
        vectors.read((SPACE_HEIGHT << 12) | node)
        vectors.read((SPACE_ACC << 12) | node)

    vectors.comment("heights of node rows 0 to 3 for shots")
    vectors.write_heights(smooth_map(rng, 6000, 1500), range(4 * GRID))
    for address, value in zip(GAINS, (0x1000, 0x1000, 0x1000, 0x1000, 0x0000)):
        vectors.write(address, value)
    vectors.write(REG_SWEEP_START, 0x000)
    vectors.random_shot(0)

    vectors.comment("reserved tag, window miss, sticky bits")
    vectors.send(TAG_RSVD, rng.randrange(1 << 48))
    vectors.status()
    vectors.random_shot(20, "miss")
    vectors.status()
    vectors.write(REG_STATUS, 0x00000002)
    vectors.status()
    vectors.write(REG_STATUS, 0xFFFFFFF0)
    vectors.status()
    vectors.write(REG_STATUS, 0x00000001)
    vectors.status()

    vectors.comment("gain writes between two shots at one position")
    for address, value in zip(GAINS, (0xE3A0, 0x2B00, 0x8000, 0x7FFF, 0x0123)):
        row = rng.randrange(2)
        column = rng.randrange(GRID)
        u = rng.randrange(65536)
        v = rng.randrange(65536)
        before = vectors.shot(row, column, u, v)
        vectors.write(address, value)
        after = vectors.shot(row, column, u, v)
        if before.data == after.data:
            raise ValueError("gain write leaves the correction unchanged")

    vectors.status()
    vectors.end()
    return vectors

# ============================================================================
# workload
# ============================================================================

def workload(units):
    vectors = VectorSet("workload", 505, units)
    rng = vectors.rng

    vectors.comment("heights and gains")
    vectors.write_heights(smooth_map(rng, 6000, 600))
    for address, value in zip(GAINS, (0x1400, 0x0E00, 0xF200, 0x0800, 0x0040)):
        vectors.write(address, value)
    vectors.write(REG_REFRESH_CTRL, 1)
    vectors.write(REG_SWEEP_START, 0x000)

    for _ in range(1000):
        for stream in (vectors.cap, vectors.opt):
            node = rng.randrange(NODES)
            stream.append((0, make_sample(node // GRID, node % GRID, rng.randint(-8000, 8000))))
    vectors.comment(f"samples in parallel: {len(vectors.cap)} on each sensor at full rate")
    vectors.release(parallel=True)

    # A row fill takes at least 32 patches of 4 cycles, so 36 shots a row keep
    # the sweep from waiting. After SWEEP_START the second shot waits for the
    # fill of the second row, so a wait of 300 cycles after the first shot
    # keeps that start-up out of the sustained stretch.
    vectors.comment("ascending then descending sweep, each after its window has filled")
    vectors.random_shot(0)
    vectors.wait(300)
    vectors.paced_sweep(0, 31, dwell=36, back=0.2)
    vectors.write(REG_SWEEP_START, 0x11F)
    vectors.random_shot(31)
    vectors.wait(300)
    vectors.paced_sweep(31, 0, dwell=36, back=0.2)

    # One sample every 40 ns is 4.8 cycles, so 5 cycles a sample covers both streams
    vectors.comment("samples done, then accumulator words")
    vectors.wait(5 * max(len(vectors.cap), len(vectors.opt)) + 256)
    vectors.engine.settle_samples()
    vectors.quiet()
    for node in sorted(rng.sample(range(NODES), 128)):
        vectors.read((SPACE_ACC << 12) | node)
    vectors.status()
    vectors.end()
    return vectors

# ============================================================================
# Command line
# ============================================================================

SETS = (ingest, fitter, patch, regs, workload)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vector files.")
    parser.add_argument("--units", type=int, default=NUM_MAC, choices=UNIT_COUNTS,
                        help=f"multiply-add units in the status word (default {NUM_MAC})")
    parser.add_argument("--out", required=True, help="folder for the .hex files")
    arguments = parser.parse_args(argv)
    units = "" if arguments.units == NUM_MAC else f" --units {arguments.units}"
    command = f"python3 {GENERATOR}{units} --out {arguments.out}"
    os.makedirs(arguments.out, exist_ok=True)

    for build in SETS:
        vectors = build(arguments.units)
        sizes = vectors.write_files(arguments.out, command)
        files = ", ".join(f"{vectors.name}.{suffix}.hex {size} bytes" for suffix, size in sizes.items())
        print(f"{vectors.name:<9s} {vectors.packets:5d} packets ({vectors.shots} shots), "
              f"{len(vectors.cap) + len(vectors.opt):5d} samples: {files}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
