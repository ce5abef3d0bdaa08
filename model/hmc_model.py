#!/usr/bin/env python3
# ============================================================================
# hmc_model.py : bit-exact reference model of the correction engine
# ============================================================================

import argparse
import math
import os
import random
import sys

# ============================================================================
# Constants
# ============================================================================

GRID  = 32
NODES = GRID * GRID

NUM_MAC = 6
UNIT_COUNTS = (6, 7, 8)
VERSION = 1

TAG_SHOT  = 0
TAG_WRITE = 1
TAG_READ  = 2
TAG_RSVD  = 3

RESP_CORR = 0
RESP_MISS = 1
RESP_READ = 2
RESP_RSVD = 3

SPACE_REG    = 0x0
SPACE_ACC    = 0x1
SPACE_HEIGHT = 0x2

REG_STATUS       = 0x00
REG_CAL_CAP      = 0x01
REG_CAL_OPT      = 0x02
REG_FIT_SHIFT    = 0x03
REG_FIT_CTRL     = 0x04
REG_REFRESH_CTRL = 0x05
REG_SWEEP_START  = 0x06
REG_CLEAR        = 0x07
REG_K_FOCUS      = 0x10
REG_K_MAGX       = 0x11
REG_K_MAGY       = 0x12
REG_K_ROT        = 0x13
REG_OFFSET_FOCUS = 0x14

# Reset value and readable bits of each register
REGISTERS = {
    REG_CAL_CAP:      (0x00004000, 0xFFFFFFFF),
    REG_CAL_OPT:      (0x00004000, 0xFFFFFFFF),
    REG_FIT_SHIFT:    (0x00000808, 0x00000F0F),
    REG_FIT_CTRL:     (0x00000000, 0x0000FF03),
    REG_REFRESH_CTRL: (0x00000001, 0x00000003),
    REG_SWEEP_START:  (0x00000000, 0x0000011F),
    REG_K_FOCUS:      (0x00001000, 0x0000FFFF),
    REG_K_MAGX:       (0x00001000, 0x0000FFFF),
    REG_K_MAGY:       (0x00001000, 0x0000FFFF),
    REG_K_ROT:        (0x00001000, 0x0000FFFF),
    REG_OFFSET_FOCUS: (0x00000000, 0x0000FFFF),
}

STATUS_WINDOW_MISS    = 0
STATUS_RSVD_TAG       = 1
STATUS_RSVD_SAMPLE    = 2
STATUS_COUNT_SAT      = 3
STATUS_CLEARING       = 4
STATUS_FIT_RUNNING    = 5
STATUS_REFRESHING     = 6
STATUS_LAST_ROW       = 16
STATUS_LAST_VALID     = 21
STATUS_DESCENDING     = 22
STATUS_BASE           = 24
STATUS_SWEEP_COUNT    = 32
STATUS_REFRESH_PASSES = 48
STATUS_NUM_MAC        = 56
STATUS_VERSION        = 60

STICKY_BITS = 0xF

K_DATA_MIN = 8
K_DATA_MAX = 11
K_BEND_MIN = 6
K_BEND_MAX = 11

FULL_MASK = (1 << 64) - 1

# Six times the uniform cubic B-spline basis
M6 = ((1, 4, 1, 0),
      (-3, 0, 3, 0),
      (3, -6, 3, 0),
      (-1, 3, -3, 1))

# Value bounds of the evaluation datapath
BOUNDS = {
    "Q":      18432,
    "p":      9220,
    "q":      13830,
    "horner": 92160,
    "z":      55296,
    "diff":   110592,
    "gain":   917504,
}

MAC_A_BITS      = 18
MAC_B_BITS      = 19
MAC_RESULT_BITS = 21

# ============================================================================
# Arithmetic
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def dither(k, sweep_count):
    return bit_reverse(sweep_count & ((1 << k) - 1), k)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clamp_shift(value, low, high):
    return max(low, min(high, value))

# ============================================================================
# Calibration and accumulation
# ============================================================================

def calibrate(raw, gain, offset):
    return sat16(((raw * gain) >> 14) + offset)


def accumulate(word, cal):
    """Return the new word and whether the sample was dropped at count 255."""
    count = word >> 24
    if count == 255:
        return word, True
    total = (signed(word, 24) + cal) & 0xFFFFFF
    return ((count + 1) << 24) | total, False


def packet_write_results(word, cals):
    """Words that a packet write can leave behind the samples of its node in
    flight. Each sample is ordered before the write or after it, and those
    after it are the last ones of the stream."""
    results = []
    for first in range(len(cals) + 1):
        result = word
        for cal in cals[first:]:
            result, _ = accumulate(result, cal)
        results.append(result)
    return results


def make_word(count, total):
    return (count << 24) | (total & 0xFFFFFF)


def make_sample(row, column, raw, reserved=0):
    return (row << 27) | (column << 22) | ((reserved & 0x3F) << 16) | (raw & 0xFFFF)


def sample_fields(sample):
    row = (sample >> 27) & 31
    column = (sample >> 22) & 31
    reserved = (sample >> 16) & 0x3F
    raw = signed(sample, 16)
    return row, column, reserved, raw

# ============================================================================
# Fitter
# ============================================================================

def mirror(index):
    if index < 0:
        return -index
    if index >= GRID:
        return 2 * (GRID - 1) - index
    return index


STENCIL = (
    (0, 0, 20),
    (-1, 0, -8), (1, 0, -8), (0, -1, -8), (0, 1, -8),
    (-1, -1, 2), (-1, 1, 2), (1, -1, 2), (1, 1, 2),
    (-2, 0, 1), (2, 0, 1), (0, -2, 1), (0, 2, 1),
)


def stencil_taps(node):
    row, column = divmod(node, GRID)
    return tuple((mirror(row + dr) * GRID + mirror(column + dc), weight)
                 for dr, dc, weight in STENCIL)


TAPS = tuple(stencil_taps(node) for node in range(NODES))


def fitter_sweep(heights, acc, k_data, k_bend, sweep_count, use_dither=True):
    """One raster sweep, in place. Returns True if any height changed."""
    dither_data = dither(k_data, sweep_count) if use_dither else 0
    dither_bend = dither(k_bend, sweep_count) if use_dither else 0
    changed = False
    for node in range(NODES):
        height = heights[node]
        bend = 0
        for index, weight in TAPS[node]:
            bend += weight * heights[index]
        count = acc[node] >> 24
        total = signed(acc[node], 24)
        step_data = (count * height - total + dither_data) >> k_data
        step_bend = (bend + dither_bend) >> k_bend
        updated = sat16(height - step_data - step_bend)
        if updated != height:
            changed = True
        heights[node] = updated
    return changed

# ============================================================================
# Patch transform and evaluation
# ============================================================================

def clamp_index(index):
    return max(0, min(GRID - 1, index))


def patch_transform(control):
    """Coefficients Q[k][l] of control points P[a][b], a along x and b along y."""
    columns = [[sum(M6[l][b] * control[a][b] for b in range(4)) for l in range(4)]
               for a in range(4)]
    full = [[sum(M6[k][a] * columns[a][l] for a in range(4)) for l in range(4)]
            for k in range(4)]
    return [[(full[k][l] + 128) >> 8 for l in range(4)] for k in range(4)]


def patch_coefficients(heights, row, column):
    control = [[heights[clamp_index(row - 1 + b) * GRID + clamp_index(column - 1 + a)]
                for b in range(4)] for a in range(4)]
    return patch_transform(control)


def mac(a, b, c, shift, trace=None, name=None):
    product = (a * b + (1 << (shift - 1))) >> shift
    result = product + c
    if trace is not None:
        trace.append((name, a, b, product, result))
    return result


def row_polynomials(q, v, trace=None):
    """p_k and their slopes q_k in v."""
    p = []
    dq = []
    for k in range(4):
        t1 = mac(q[k][3], v, q[k][2], 16, trace, "horner")
        t2 = mac(t1, v, q[k][1], 16, trace, "horner")
        p.append(mac(t2, v, q[k][0], 16, trace, "p"))
        d1 = mac(3 * q[k][3], v, 2 * q[k][2], 16, trace, "horner")
        dq.append(mac(d1, v, q[k][1], 16, trace, "q"))
    return p, dq


def evaluate(q, u, v, gains, trace=None):
    """Correction fields (focus, magx, magy, rot) of one shot."""
    k_focus, k_magx, k_magy, k_rot, offset_focus = gains
    p, dq = row_polynomials(q, v, trace)

    # Height and slopes in u
    z1 = mac(p[3], u, p[2], 16, trace, "horner")
    z2 = mac(z1, u, p[1], 16, trace, "horner")
    z = mac(z2, u, p[0], 16, trace, "z")
    e1 = mac(p[3], 3 * u, 2 * p[2], 16, trace, "horner")
    zu = mac(e1, u, p[1], 16, trace, "z")
    f1 = mac(dq[3], u, dq[2], 16, trace, "horner")
    f2 = mac(f1, u, dq[1], 16, trace, "horner")
    zv = mac(f2, u, dq[0], 16, trace, "z")

    # Corrections
    difference = zv - zu
    if trace is not None:
        trace.append(("diff", difference, 0, difference, difference))
    focus = sat16(mac(z, k_focus, offset_focus, 12, trace, "gain"))
    magx = sat16(mac(zu, k_magx, 0, 12, trace, "gain"))
    magy = sat16(mac(zv, k_magy, 0, 12, trace, "gain"))
    rot = sat16(mac(difference, k_rot, 0, 12, trace, "gain"))
    return focus, magx, magy, rot


def correction_word(fields):
    focus, magx, magy, rot = fields
    return ((rot & 0xFFFF) << 48) | ((magy & 0xFFFF) << 32) | ((magx & 0xFFFF) << 16) | (focus & 0xFFFF)


def shot_data(row, column, u, v, low_x=0, low_y=0):
    x = (column << 19) | (u << 3) | (low_x & 7)
    y = (row << 19) | (v << 3) | (low_y & 7)
    return (y << 24) | x


def shot_fields(data):
    x = data & 0xFFFFFF
    y = (data >> 24) & 0xFFFFFF
    return y >> 19, x >> 19, (x >> 3) & 0xFFFF, (y >> 3) & 0xFFFF

# ============================================================================
# Patch window
# ============================================================================

class Window:
    """Resident rows and the fills that are certain whatever the timing."""

    def __init__(self):
        self.start(0, False)
        self.last_row = 0
        self.last_row_known = True

    def start(self, first_row, descending):
        self.first_row = first_row
        self.descending = descending
        if descending:
            self.base = max(first_row, 3)
        else:
            self.base = min(first_row, 28)
        self.last_valid = False
        self.last_row_known = False
        self.filled = set()
        self.uncertain = False

    def resident(self, row):
        if self.descending:
            return self.base - 3 <= row <= self.base
        return self.base <= row <= self.base + 3

    def next_row(self):
        if not self.last_valid:
            return self.first_row
        if self.descending:
            return self.last_row - 1
        return self.last_row + 1

    def accept(self):
        # shot_ready waits for the next row, so it is filled at every acceptance
        row = self.next_row()
        if 0 <= row < GRID and not self.uncertain:
            self.filled.add(row)

    def shot(self, row):
        if self.uncertain:
            return "either"
        if not self.resident(row):
            return "miss"
        if row not in self.filled:
            self.uncertain = True
            return "either"
        self.last_row = row
        self.last_valid = True
        self.last_row_known = True
        if self.descending:
            self.base = min(self.base, max(row + 1, 3))
        else:
            self.base = max(self.base, min(row - 1, 28))
        self.filled = {resident for resident in self.filled if self.resident(resident)}
        return "hit"

# ============================================================================
# Engine
# ============================================================================

class Response:
    def __init__(self, valid, tag=0, data=0, mask=0):
        self.valid = valid
        self.tag = tag
        self.data = data & mask
        self.mask = mask

    def __repr__(self):
        return f"Response({self.valid}, {self.tag}, {self.data:#x}, {self.mask:#x})"


class Engine:
    """Packet-level model. Timing-dependent results come back masked."""

    def __init__(self, revision="A", units=NUM_MAC):
        if units not in UNIT_COUNTS:
            raise ValueError(f"{units} multiply-add units, not one of {UNIT_COUNTS}")
        self.revision = revision
        self.units = units
        self.reset()

    def reset(self):
        self.registers = {address: value for address, (value, _) in REGISTERS.items()}
        self.sticky = 0
        self.sticky_unknown = 0
        self.acc = [0] * NODES
        self.heights = [0] * NODES
        self.sweep_count = 0
        self.heights_known = True
        self.sweep_known = True
        self.fitter_busy = False
        self.fitter_free = False
        self.pending_nodes = set()
        self.pending_sticky = 0
        self.patches_stale = False
        self.window = Window()

    # Register fields
    def gains(self):
        return tuple(signed(self.registers[address], 16) for address in
                     (REG_K_FOCUS, REG_K_MAGX, REG_K_MAGY, REG_K_ROT, REG_OFFSET_FOCUS))

    def calibration(self, address):
        value = self.registers[address]
        return value & 0xFFFF, signed(value >> 16, 16)

    def shifts(self):
        value = self.registers[REG_FIT_SHIFT]
        return value & 0xF, (value >> 8) & 0xF

    def rewrite_enabled(self):
        return bool(self.registers[REG_REFRESH_CTRL] & 2)

    def fill_enabled(self):
        return bool(self.registers[REG_REFRESH_CTRL] & 1)

    # Status word
    def status(self):
        window = self.window
        value = self.sticky & STICKY_BITS
        unknown = self.sticky_unknown & STICKY_BITS
        if self.fitter_busy or self.fitter_free:
            value |= 1 << STATUS_FIT_RUNNING
            unknown |= 1 << STATUS_FIT_RUNNING
        unknown |= 1 << STATUS_REFRESHING
        value |= (window.last_row & 31) << STATUS_LAST_ROW
        value |= int(window.last_valid) << STATUS_LAST_VALID
        value |= int(window.descending) << STATUS_DESCENDING
        value |= window.base << STATUS_BASE
        if window.uncertain:
            unknown |= 0x3F << STATUS_LAST_ROW
            unknown |= 0x1F << STATUS_BASE
        elif not window.last_row_known:
            unknown |= 0x1F << STATUS_LAST_ROW
        value |= (self.sweep_count & 0xFFFF) << STATUS_SWEEP_COUNT
        if self.fitter_busy or self.fitter_free or not self.sweep_known:
            unknown |= 0xFFFF << STATUS_SWEEP_COUNT
        unknown |= 0xFF << STATUS_REFRESH_PASSES
        value |= self.units << STATUS_NUM_MAC
        value |= VERSION << STATUS_VERSION
        return value, FULL_MASK & ~unknown

    def set_sticky(self, bit, certain=True):
        """Set a sticky bit, or mark it unknown if the event may not happen in time."""
        if not certain and not (self.sticky & ~self.sticky_unknown) >> bit & 1:
            self.sticky_unknown |= 1 << bit
        self.sticky |= 1 << bit

    # Registers
    def read_register(self, address):
        if address == REG_STATUS:
            return self.status()
        if address in REGISTERS:
            return self.registers[address] & REGISTERS[address][1], FULL_MASK
        return 0, FULL_MASK

    def write_register(self, address, data):
        if address == REG_STATUS:
            cleared = data & STICKY_BITS
            self.sticky &= ~cleared | self.pending_sticky
            self.sticky_unknown &= ~cleared | self.pending_sticky
        elif address == REG_FIT_SHIFT:
            k_data = clamp_shift(data & 0xF, K_DATA_MIN, K_DATA_MAX)
            k_bend = clamp_shift((data >> 8) & 0xF, K_BEND_MIN, K_BEND_MAX)
            self.registers[address] = (k_bend << 8) | k_data
        elif address == REG_FIT_CTRL:
            self.registers[address] = data & REGISTERS[address][1]
            self.fit_control(data & 3, (data >> 8) & 0xFF)
        elif address == REG_SWEEP_START:
            self.registers[address] = data & REGISTERS[address][1]
            self.window.start(data & 31, bool(data >> 8 & 1))
            self.patches_stale = not self.heights_known
        elif address == REG_CLEAR:
            self.clear()
        elif address in (REG_CAL_CAP, REG_CAL_OPT):
            if self.pending_nodes:
                raise ValueError("calibration written while samples are in flight")
            self.registers[address] = data & REGISTERS[address][1]
        elif address in REGISTERS:
            self.registers[address] = data & REGISTERS[address][1]

    def fit_control(self, mode, sweeps):
        if self.fitter_busy or self.fitter_free:
            # A restart or stop cuts a sweep at an unknown node
            self.heights_known = False
            self.sweep_known = False
            self.patches_stale = True
        self.fitter_free = mode == 1
        if self.fitter_free:
            self.heights_known = False
            self.sweep_known = False
            self.patches_stale = True
            return
        if mode != 2 or sweeps == 0:
            return
        self.fitter_busy = True
        if not self.heights_known:
            return
        k_data, k_bend = self.shifts()
        for _ in range(sweeps):
            if fitter_sweep(self.heights, self.acc, k_data, k_bend, self.sweep_count):
                self.patches_stale = True
            self.sweep_count = (self.sweep_count + 1) & 0xFFFF

    def clear(self):
        if self.pending_nodes:
            raise ValueError("clear while samples are in flight")
        self.acc = [0] * NODES
        self.heights = [0] * NODES
        self.sweep_count = 0
        self.sweep_known = True
        self.window = Window()
        self.window.last_row_known = False
        self.heights_known = not self.fitter_free
        self.patches_stale = self.fitter_free
        self.fitter_busy = False
        if self.registers[REG_FIT_CTRL] & 3 == 2:
            # Whether a finished run restarts after a clear is left open. The
            # heights stay exact because a sweep keeps a zero grid at zero.
            self.fitter_busy = True
            self.sweep_known = False

    # Memories
    def read_memory(self, space, node):
        if space == SPACE_ACC:
            if node in self.pending_nodes:
                return self.acc[node], 0
            return self.acc[node], FULL_MASK
        if not self.heights_known or self.fitter_busy:
            return self.heights[node] & FULL_MASK, 0
        return self.heights[node] & FULL_MASK, FULL_MASK

    def write_memory(self, space, node, data):
        if space == SPACE_ACC:
            # Samples still in flight may be ordered on either side of the
            # write, so the node stays pending and its reads masked
            self.acc[node] = data & 0xFFFFFFFF
            return
        height = signed(data, 16)
        if height != self.heights[node]:
            self.patches_stale = True
        self.heights[node] = height

    # Packets
    @staticmethod
    def decode(address):
        space = address >> 12
        if space == SPACE_REG:
            if address & 0x300:
                return None, 0
            return SPACE_REG, address & 0xFF
        if space in (SPACE_ACC, SPACE_HEIGHT):
            return space, address & 0x3FF
        return None, 0

    def packet(self, tag, data):
        self.window.accept()
        if tag == TAG_SHOT:
            return self.shot(data)
        if tag == TAG_RSVD:
            self.set_sticky(STATUS_RSVD_TAG)
            return Response(1, RESP_RSVD, 0, FULL_MASK)
        space, index = self.decode((data >> 32) & 0xFFFF)
        if tag == TAG_WRITE:
            word = data & 0xFFFFFFFF
            if space == SPACE_REG:
                self.write_register(index, word)
            elif space is not None:
                self.write_memory(space, index, word)
            if not self.fill_enabled() and not self.window_ready():
                raise ValueError("fills disabled while shot_ready waits for a row")
            return Response(0)
        if space == SPACE_REG:
            value, mask = self.read_register(index)
        elif space is not None:
            value, mask = self.read_memory(space, index)
        else:
            value, mask = 0, FULL_MASK
        return Response(1, RESP_READ, value, mask)

    def window_ready(self):
        row = self.window.next_row()
        return not 0 <= row < GRID or row in self.window.filled

    def correction(self, row, column, u, v):
        q = patch_coefficients(self.heights, row, column)
        word = correction_word(evaluate(q, u, v, self.gains()))
        known = self.heights_known and not self.patches_stale and not self.rewrite_enabled()
        return word, FULL_MASK if known else 0

    def shot(self, data):
        row, column, u, v = shot_fields(data)
        outcome = self.window.shot(row)
        if outcome == "miss":
            self.set_sticky(STATUS_WINDOW_MISS)
            return Response(1, RESP_MISS, 0, FULL_MASK)
        word, mask = self.correction(row, column, u, v)
        if outcome == "hit":
            return Response(1, RESP_CORR, word, mask)
        self.set_sticky(STATUS_WINDOW_MISS, certain=False)
        return Response(2, RESP_CORR, word, mask)

    # Samples
    def release(self, cap_samples, opt_samples, parallel=False):
        """Ingest both streams. Raises if the result would depend on their order."""
        sources = {}
        for sensor, samples in enumerate((cap_samples, opt_samples)):
            for sample in samples:
                row, column, reserved, _ = sample_fields(sample)
                if not reserved:
                    counts = sources.setdefault(row * GRID + column, [0, 0])
                    counts[sensor] += 1
        for node, counts in sources.items():
            if (self.acc[node] >> 24) + sum(counts) > 255 and min(counts) > 0:
                raise ValueError(f"node {node} saturates with samples from both sensors")

        for address, samples in ((REG_CAL_CAP, cap_samples), (REG_CAL_OPT, opt_samples)):
            gain, offset = self.calibration(address)
            for sample in samples:
                row, column, reserved, raw = sample_fields(sample)
                events = 0
                if reserved:
                    events = 1 << STATUS_RSVD_SAMPLE
                else:
                    node = row * GRID + column
                    self.acc[node], dropped = accumulate(self.acc[node], calibrate(raw, gain, offset))
                    if dropped and self.revision == "B":
                        events = 1 << STATUS_COUNT_SAT
                for bit in range(4):
                    if events >> bit & 1:
                        self.set_sticky(bit, certain=not parallel)
                if parallel:
                    self.pending_sticky |= events

        if parallel:
            self.pending_nodes |= set(sources)

    def settle_samples(self):
        self.pending_nodes = set()
        self.sticky_unknown &= ~self.pending_sticky
        self.pending_sticky = 0

    def quiet(self):
        self.fitter_busy = False
        if not self.fitter_free and self.heights_known:
            self.sweep_known = True

# ============================================================================
# Checks
# ============================================================================

SWEEP_SKEW = 5


def wavefront_plan():
    """Node groups that raster sweeps can update at once.

    Node (r, c) reads (r, c - 1) and (r - 1, c + 1) after their update, so a
    sweep can update every node of the line 2r + c = t at once. Its later
    neighbors lie at most 4 lines ahead, so the next sweep can follow 5 lines
    behind. Phase t mod 5 then selects the nodes of one step.
    """
    import numpy as np
    plan = []
    for phase in range(SWEEP_SKEW):
        nodes = [node for node in range(NODES)
                 if (2 * (node // GRID) + node % GRID) % SWEEP_SKEW == phase]
        lines = [2 * (node // GRID) + node % GRID for node in nodes]
        taps = [[index for index, _ in TAPS[node]] for node in nodes]
        plan.append((np.array(nodes), np.array(lines), np.array(taps)))
    return plan


class BatchFitter:
    """Bit-exact fitter sweeps of several grids at once, in numpy.

    Arrays are indexed [node, grid], so that a gather of stencil taps copies
    whole rows.
    """

    def __init__(self, counts, sums, k_data, k_bend, dither_on, dither_function=dither):
        import numpy as np
        self.np = np
        self.counts = np.array(counts, dtype=np.int64).T.copy()
        self.sums = np.array(sums, dtype=np.int64).T.copy()
        self.heights = np.zeros_like(self.counts)
        self.k_data = np.array(k_data, dtype=np.int64)
        self.k_bend = np.array(k_bend, dtype=np.int64)
        self.dither_on = list(dither_on)
        self.dither_function = dither_function
        self.weights = np.array([weight for _, _, weight in STENCIL], dtype=np.int64)

    def dither_table(self, shifts, sweeps):
        np = self.np
        table = np.zeros((sweeps, len(self.dither_on)), dtype=np.int64)
        for grid, on in enumerate(self.dither_on):
            if on:
                k = int(shifts[grid])
                table[:, grid] = [self.dither_function(k, count & 0xFFFF) for count in range(sweeps)]
        return table

    def run(self, sweeps):
        """Run sweeps[grid] sweeps on each grid, starting at sweep count 0."""
        np = self.np
        sweeps = np.array(sweeps, dtype=np.int64)
        longest = int(sweeps.max())
        dither_data = self.dither_table(self.k_data, longest)
        dither_bend = self.dither_table(self.k_bend, longest)
        heights = self.heights
        plan = wavefront_plan()
        last_line = 3 * (GRID - 1)
        for step in range(last_line + SWEEP_SKEW * (longest - 1) + 1):
            nodes, lines, taps = plan[step % SWEEP_SKEW]
            sweep = (step - lines) // SWEEP_SKEW
            started = (sweep >= 0) & (sweep < longest)
            if not started.all():
                nodes, taps, sweep = nodes[started], taps[started], sweep[started]
                if len(nodes) == 0:
                    continue
            bend = self.weights @ heights[taps]
            height = heights[nodes]
            step_data = (self.counts[nodes] * height - self.sums[nodes] + dither_data[sweep]) >> self.k_data
            step_bend = (bend + dither_bend[sweep]) >> self.k_bend
            updated = np.clip(height - step_data - step_bend, -32768, 32767)
            heights[nodes] = np.where(sweep[:, None] < sweeps[None, :], updated, height)


def mirrored_laplacian():
    import numpy as np
    laplacian = np.zeros((NODES, NODES))
    for node in range(NODES):
        row, column = divmod(node, GRID)
        laplacian[node, node] -= 4
        for dr, dc in ((-1, 0), (1, 0), (0, -1), (0, 1)):
            laplacian[node, mirror(row + dr) * GRID + mirror(column + dc)] += 1
    return laplacian


def edge_weights():
    """Node weights that make the mirrored operators symmetric."""
    import numpy as np
    axis = np.ones(GRID)
    axis[0] = axis[-1] = 0.5
    return np.outer(axis, axis).reshape(NODES)


def least_squares(counts, means, k_data, k_bend, laplacian, weights):
    """Minimum of sum w n (h - m)^2 + 2^(k_data - k_bend) sum w (L h)^2."""
    import numpy as np
    scale = 2.0 ** (k_data - k_bend)
    data_rows = np.sqrt(weights * counts)
    system = np.vstack([np.diag(data_rows), np.sqrt(scale * weights)[:, None] * laplacian])
    target = np.concatenate([data_rows * means, np.zeros(NODES)])
    solution, *_ = np.linalg.lstsq(system, target, rcond=None)
    return solution


def test_surface(seed):
    rng = random.Random(seed)
    surface = []
    for node in range(NODES):
        row, column = divmod(node, GRID)
        x = column / (GRID - 1)
        y = row / (GRID - 1)
        value = (3000 * math.sin(2.1 * x + 0.4) * math.cos(1.7 * y)
                 + 1500 * x * y - 900 * y * y + 400 * math.sin(9.0 * x * y)
                 + rng.uniform(-300, 300))
        surface.append(round(value))
    return surface


# Two rounding steps, or 1% of the solution where the data weight is small
CONVERGENCE_BOUND    = 2.0
CONVERGENCE_FRACTION = 0.01
DITHER_BOUND         = 2.0


class Checks:
    def __init__(self, plant_fault=None):
        self.plant_fault = plant_fault
        self.failed = 0
        self.passed = 0
        self.bounds = dict(BOUNDS)
        self.dither_function = dither
        if plant_fault == "bound":
            self.bounds["Q"] = BOUNDS["Q"] - 1
        if plant_fault == "dither":
            self.dither_function = lambda k, sweep_count: 0

    def report(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<12s} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    # Pipelined sweeps equal raster sweeps
    def wavefront(self):
        rng = random.Random(11)
        cases = ((9, 7, 24), (8, 6, 7), (11, 11, 30))
        grids = []
        for _ in cases:
            heights = [rng.randint(-20000, 20000) for _ in range(NODES)]
            acc = [make_word(rng.randint(0, 255), rng.randint(-(1 << 22), (1 << 22) - 1))
                   for _ in range(NODES)]
            grids.append((heights, acc))
        batch = BatchFitter([[word >> 24 for word in acc] for _, acc in grids],
                            [[signed(word, 24) for word in acc] for _, acc in grids],
                            [case[0] for case in cases], [case[1] for case in cases], [True] * len(cases))
        for index, (heights, _) in enumerate(grids):
            batch.heights[:, index] = heights
        batch.run([case[2] for case in cases])
        same = True
        for index, ((heights, acc), (k_data, k_bend, sweeps)) in enumerate(zip(grids, cases)):
            for sweep_count in range(sweeps):
                fitter_sweep(heights, acc, k_data, k_bend, sweep_count)
            same = same and list(batch.heights[:, index]) == heights
        self.report(same, "wavefront", "pipelined numpy sweeps equal raster sweeps "
                    "(24, 7 and 30 sweeps, random grids)")

    # Fitter convergence and dither
    def fitter(self):
        import numpy as np
        laplacian = mirrored_laplacian()
        weights = edge_weights()

        rng = np.random.default_rng(5)
        probe = rng.integers(-1000, 1000, NODES)
        stencil = np.array([sum(weight * probe[index] for index, weight in TAPS[node]) for node in range(NODES)])
        squared = np.rint(laplacian @ laplacian @ probe).astype(np.int64)
        self.report(bool(np.array_equal(stencil, squared)), "stencil",
                    "13-point mirrored stencil equals the squared mirrored Laplacian")

        surface = test_surface(3)
        cases = []
        for count in (255, 1):
            for k_data in (K_DATA_MIN, K_DATA_MAX):
                for k_bend in (K_BEND_MIN, K_BEND_MAX):
                    sweeps = max(64, 10 * (1 << k_data) // count)
                    cases.append(("converge", count, k_data, k_bend, True, sweeps))
        for k_data in (K_DATA_MIN, K_DATA_MAX):
            for dither_on in (False, True):
                sweeps = 10 * (1 << k_data)
                cases.append(("dither", 1, k_data, 8, dither_on, sweeps))

        grids = []
        for kind, count, k_data, k_bend, _, _ in cases:
            if kind == "converge":
                sums = [count * value for value in surface]
                means = np.array(surface, dtype=float)
                target = least_squares(np.full(NODES, float(count)), means, k_data, k_bend, laplacian, weights)
                grids.append(([count] * NODES, sums, target))
            else:
                grids.append(([1] * NODES, [-100] * NODES, np.full(NODES, -100.0)))

        # Grids with the same sweep count run together
        finals = {}
        for sweeps in sorted({case[5] for case in cases}):
            members = [index for index, case in enumerate(cases) if case[5] == sweeps]
            batch = BatchFitter([grids[index][0] for index in members], [grids[index][1] for index in members],
                                [cases[index][2] for index in members], [cases[index][3] for index in members],
                                [cases[index][4] for index in members], self.dither_function)
            batch.run([sweeps] * len(members))
            for column, index in enumerate(members):
                finals[index] = batch.heights[:, column].copy()

        for index, (kind, count, k_data, k_bend, dither_on, sweeps) in enumerate(cases):
            heights = finals[index].astype(float)
            target = grids[index][2]
            error = heights - target
            rms = float(np.sqrt(np.mean(error * error)))
            worst = float(np.max(np.abs(error)))
            label = f"n={count:<3d} k_data={k_data:<2d} k_bend={k_bend:<2d} sweeps={sweeps:<5d}"
            if kind == "converge":
                start = float(np.sqrt(np.mean(target ** 2)))
                bound = CONVERGENCE_BOUND
                if count < 255:
                    bound = max(CONVERGENCE_BOUND, CONVERGENCE_FRACTION * start)
                ok = rms < bound
                self.report(ok, "converge", f"{label} rms {rms:6.2f} max {worst:5.1f} mean {error.mean():6.2f} "
                            f"(solution rms {start:.0f}), bound rms {bound:.1f}")
            elif not dither_on:
                ok = bool(np.all(finals[index] == 0))
                self.report(ok, "no-dither", f"{label} sum -100: heights {heights.min():.0f} to "
                            f"{heights.max():.0f}, expected 0 everywhere")
            else:
                mean = float(heights.mean())
                ok = worst <= DITHER_BOUND
                self.report(ok, "dither", f"{label} sum -100: mean {mean:.2f}, worst |h+100| {worst:.0f}, "
                            f"bound {DITHER_BOUND:.0f}")

    # Coefficients and datapath bounds
    def datapath(self):
        high, low = 32767, -32768
        peaks = {name: 0 for name in BOUNDS}
        sources = {name: "" for name in BOUNDS}
        self.width_faults = 0
        self.evaluations = 0

        def measure(q, u, v, gains, source):
            trace = []
            evaluate(q, u, v, gains, trace)
            self.evaluations += 1
            largest_q = max(abs(value) for line in q for value in line)
            if largest_q > peaks["Q"]:
                peaks["Q"], sources["Q"] = largest_q, source
            for name, a, b, product, result in trace:
                if name == "diff":
                    self.width_faults += not fits(result, MAC_A_BITS)
                else:
                    self.width_faults += not fits(a, MAC_A_BITS)
                    self.width_faults += not fits(b, MAC_B_BITS)
                    self.width_faults += not fits(result, MAC_RESULT_BITS)
                value = abs(product if name == "gain" else result)
                if value > peaks[name]:
                    peaks[name], sources[name] = value, source

        def pattern_map(row_pattern, column_pattern, polarity):
            values = []
            for node in range(NODES):
                row, column = divmod(node, GRID)
                sign = row_pattern[row % len(row_pattern)] * column_pattern[column % len(column_pattern)] * polarity
                values.append(high if sign > 0 else low)
            return values

        # Alternating map
        alternating = [pattern_map((1, -1), (1, -1), polarity) for polarity in (1, -1)]
        worst_q = max(abs(value) for heights in alternating for i in range(GRID) for j in range(GRID)
                      for line in patch_coefficients(heights, i, j) for value in line)
        self.report(worst_q == 18432 and worst_q <= self.bounds["Q"], "worst-Q",
                    f"alternating map |Q| max {worst_q}, expected 18432, bound {self.bounds['Q']}")

        # Full-scale sign patterns, edges included
        gain_sets = ((32767, 32767, 32767, 32767, 32767), (-32768, -32768, -32768, -32768, -32768),
                     (-32768, 32767, -32768, 32767, -32768))
        fractions = (0, 1, 0x4000, 0x8000, 0xAAAA, 0xFFFF)
        edge_patches = (0, 1, 2, 3, 4, 5, 26, 27, 28, 29, 30, 31)
        patterns = ((1,), (1, -1), (1, 1, -1, -1), (1, -1, -1, 1), (1, 1, -1), (1, -1, 1, 1))
        for row_pattern in patterns:
            for column_pattern in patterns:
                for polarity in (1, -1):
                    heights = pattern_map(row_pattern, column_pattern, polarity)
                    for i in edge_patches:
                        for j in edge_patches:
                            q = patch_coefficients(heights, i, j)
                            for u in fractions:
                                for v in fractions[::2]:
                                    measure(q, u, v, gain_sets[self.evaluations % 3], "pattern map")

        # Random maps
        rng = random.Random(23)
        for index in range(12):
            if index < 6:
                heights = [rng.randint(low, high) for _ in range(NODES)]
            else:
                heights = [rng.choice((low, high)) for _ in range(NODES)]
            for _ in range(600):
                q = patch_coefficients(heights, rng.randrange(GRID), rng.randrange(GRID))
                measure(q, rng.randrange(65536), rng.randrange(65536), gain_sets[self.evaluations % 3], "random map")

        # Hill climb on one neighborhood, for the rounding of p_k and q_k
        for name in ("p", "q"):
            for k in range(4):
                for sign in (1, -1):
                    control, v = self.climb(name, k, sign, rng)
                    q = patch_transform(control)
                    for u in fractions:
                        measure(q, u, v, gain_sets[self.evaluations % 3], f"search {name}_{k}")

        for name in ("Q", "p", "q", "horner", "z", "diff", "gain"):
            ok = peaks[name] <= self.bounds[name]
            self.report(ok, f"bound-{name}", f"max |{name}| {peaks[name]} ({sources[name]}), "
                        f"bound {self.bounds[name]}")
        self.report(self.width_faults == 0, "widths",
                    f"{self.width_faults} operands or results outside {MAC_A_BITS}, {MAC_B_BITS} "
                    f"and {MAC_RESULT_BITS} bits in {self.evaluations} shots")

    @staticmethod
    def climb(name, k, sign, rng, restarts=3, steps=2000):
        """Full-scale neighborhood and v that push p_k or q_k furthest."""
        def score(control, v):
            p, dq = row_polynomials(patch_transform(control), v)
            return sign * (p[k] if name == "p" else dq[k])

        best = None
        for _ in range(restarts):
            control = [[(32767 if rng.random() < 0.5 else -32768) for _ in range(4)] for _ in range(4)]
            v = rng.randrange(65536)
            current = score(control, v)
            for _ in range(steps):
                trial = [line[:] for line in control]
                trial_v = v
                if rng.random() < 0.3:
                    trial_v = max(0, min(65535, v + rng.randint(-4000, 4000)))
                elif rng.random() < 0.3:
                    a, b = rng.randrange(4), rng.randrange(4)
                    trial[a][b] = 32767 if trial[a][b] < 0 else -32768
                else:
                    a, b = rng.randrange(4), rng.randrange(4)
                    trial[a][b] = max(-32768, min(32767, trial[a][b] + rng.randint(-64, 64)))
                value = score(trial, trial_v)
                if value >= current:
                    control, v, current = trial, trial_v, value
            if best is None or current > best[0]:
                best = (current, control, v)
        return best[1], best[2]

    def run(self):
        self.wavefront()
        self.fitter()
        self.datapath()
        print(f"{self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 else 1

# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    # numpy is imported later, so its thread pools start with one thread
    for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
        os.environ.setdefault(variable, "1")

    parser = argparse.ArgumentParser(description="Reference model of the height-map correction engine.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="fitter convergence, dither and datapath bounds")
    check.add_argument("--plant-fault", nargs="?", const="dither", choices=("dither", "bound"),
                       help="plant a wrong dither (default) or a wrong bound, so that the check fails")
    arguments = parser.parse_args(argv)
    if arguments.command == "check":
        return Checks(arguments.plant_fault).run()
    return 2


if __name__ == "__main__":
    sys.exit(main())
