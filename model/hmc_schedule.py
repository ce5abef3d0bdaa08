#!/usr/bin/env python3
# ============================================================================
# hmc_schedule.py : modulo schedule generator for the evaluator
# ============================================================================

import argparse
import itertools
import math
import random
import sys
from dataclasses import dataclass

# ============================================================================
# Pipeline facts
# ============================================================================

OPERATIONS     = 32
UNIT_CHOICES   = (8, 7, 6)
MAC_LATENCY    = 2
FRACTION_CYCLE = 2
GAIN_CYCLE     = 17
OUTPUT_CYCLE   = 27
PATCH_CYCLE    = {3: 5, 2: 6, 1: 7, 0: 8}

A_BITS     = 18
B_BITS     = 19
C_BITS     = 21
FIELD_BITS = 16

# Held results keep the width of operand a, the widest that a result needs
HELD_BITS  = 18

GAINS = ("K_FOCUS", "K_MAGX", "K_MAGY", "K_ROT", "OFFSET_FOCUS")

# Source bus layout, shared by every configuration
SRC_ZERO   = 0
SRC_PATCH  = 1
SRC_U      = 5
SRC_V      = 6
SRC_GAIN   = 7
SRC_RESULT = 12
SRC_HOLD   = 20
UNIT_MAX   = 8

HOLD_COPY     = 0
HOLD_TRIPLE   = 1
HOLD_DIFF     = 2
HOLD_SATURATE = 3
KIND_NAMES = {HOLD_COPY: "HOLD_COPY", HOLD_TRIPLE: "HOLD_TRIPLE",
              HOLD_DIFF: "HOLD_DIFF", HOLD_SATURATE: "HOLD_SATURATE"}


def initiation_interval(units):
    return -(-OPERATIONS // units)


def gain_read_window(ii):
    """Cycles in which an operation may read a gain copy."""
    # A write takes effect at the end of its cycle 17. Packets are at least
    # II cycles apart, so a read between cycles 18 - II and 17 + II sees the
    # writes of earlier packets and none of later ones. The copy register
    # in front of the units adds a cycle.
    return GAIN_CYCLE + 1 - ii + 1, GAIN_CYCLE + ii + 1


# ============================================================================
# Arithmetic
# ============================================================================

def wrap(value, bits, is_signed=True):
    value &= (1 << bits) - 1
    if is_signed and value >> (bits - 1):
        value -= 1 << bits
    return value


def mac(a, b, c, shift):
    return ((a * b + (1 << (shift - 1))) >> shift) + c


def sat16(value):
    return max(-32768, min(32767, value))


M6 = ((1, 4, 1, 0), (-3, 0, 3, 0), (3, -6, 3, 0), (-1, 3, -3, 1))


def patch_from_heights(points):
    """Q[k][l] of a 4 x 4 block of control points P[a][b]."""
    columns = [[sum(M6[l][b] * points[a][b] for b in range(4)) for l in range(4)] for a in range(4)]
    full = [[sum(M6[k][a] * columns[a][l] for a in range(4)) for l in range(4)] for k in range(4)]
    return [[(full[k][l] + 128) >> 8 for l in range(4)] for k in range(4)]


def reference(q, u, v, gains):
    k_focus, k_magx, k_magy, k_rot, offset_focus = gains
    p = [0] * 4
    slope = [0] * 4
    for k in range(4):
        t1 = mac(q[k][3], v, q[k][2], 16)
        t2 = mac(t1, v, q[k][1], 16)
        p[k] = mac(t2, v, q[k][0], 16)
        d1 = mac(3 * q[k][3], v, 2 * q[k][2], 16)
        slope[k] = mac(d1, v, q[k][1], 16)
    z = mac(mac(mac(p[3], u, p[2], 16), u, p[1], 16), u, p[0], 16)
    zu = mac(mac(p[3], 3 * u, 2 * p[2], 16), u, p[1], 16)
    zv = mac(mac(mac(slope[3], u, slope[2], 16), u, slope[1], 16), u, slope[0], 16)
    return (sat16(mac(z, k_focus, offset_focus, 12)),
            sat16(mac(zu, k_magx, 0, 12)),
            sat16(mac(zv, k_magy, 0, 12)),
            sat16(mac(zv - zu, k_rot, 0, 12)))


# ============================================================================
# Operations and values
# ============================================================================

@dataclass(frozen=True)
class Operation:
    name: str
    a: str
    b: str
    c: str
    double_c: bool
    gain: bool
    text: str


def build_operations():
    ops = []

    def add(name, a, b, c, double_c=False, gain=False, text=""):
        ops.append(Operation(name, a, b, c, double_c, gain, text))

    for k in (3, 2, 1, 0):
        add(f"t1_{k}", f"Q{k}3", "v", f"Q{k}2", text=f"mac(Q[{k}][3], v, Q[{k}][2])")
        add(f"d1_{k}", f"3Q{k}3", "v", f"Q{k}2", double_c=True, text=f"mac(3*Q[{k}][3], v, 2*Q[{k}][2])")
        add(f"t2_{k}", f"t1_{k}", "v", f"Q{k}1", text=f"mac(t1_{k}, v, Q[{k}][1])")
        add(f"q_{k}", f"d1_{k}", "v", f"Q{k}1", text=f"mac(d1_{k}, v, Q[{k}][1])")
        add(f"p_{k}", f"t2_{k}", "v", f"Q{k}0", text=f"mac(t2_{k}, v, Q[{k}][0])")
    add("z1", "p_3", "u", "p_2", text="mac(p_3, u, p_2)")
    add("z2", "z1", "u", "p_1", text="mac(z1, u, p_1)")
    add("z", "z2", "u", "p_0", text="mac(z2, u, p_0)")
    add("e1", "p_3", "3u", "p_2", double_c=True, text="mac(p_3, 3*u, 2*p_2)")
    add("zu", "e1", "u", "p_1", text="mac(e1, u, p_1)")
    add("f1", "q_3", "u", "q_2", text="mac(q_3, u, q_2)")
    add("f2", "f1", "u", "q_1", text="mac(f1, u, q_1)")
    add("zv", "f2", "u", "q_0", text="mac(f2, u, q_0)")
    add("focus", "z", "K_FOCUS", "OFFSET_FOCUS", gain=True, text="mac(z, K_FOCUS, OFFSET_FOCUS)")
    add("magx", "zu", "K_MAGX", "", gain=True, text="mac(zu, K_MAGX, 0)")
    add("magy", "zv", "K_MAGY", "", gain=True, text="mac(zv, K_MAGY, 0)")
    add("rot", "zv-zu", "K_ROT", "", gain=True, text="mac(zv - zu, K_ROT, 0)")
    assert len(ops) == OPERATIONS
    return ops


OPS = build_operations()
OP_BY_NAME = {op.name: op for op in OPS}
FIELD_OPS = ("focus", "magx", "magy", "rot")

# Values formed outside the units: name -> (kind, bases, width, unsigned)
DERIVED = {}
for _k in (3, 2, 1, 0):
    DERIVED[f"3Q{_k}3"] = (HOLD_TRIPLE, (f"Q{_k}3",), HELD_BITS, False)
DERIVED["3u"] = (HOLD_TRIPLE, ("u",), HELD_BITS, True)
DERIVED["zv-zu"] = (HOLD_DIFF, ("zv", "zu"), HELD_BITS, False)
for _name in FIELD_OPS:
    DERIVED[f"sat_{_name}"] = (HOLD_SATURATE, (_name,), FIELD_BITS, False)


def value_kind(name):
    if name in OP_BY_NAME:
        return "result"
    if name in DERIVED:
        return "derived"
    if name in GAINS:
        return "gain"
    if name in ("u", "v"):
        return "fraction"
    if name.startswith("Q"):
        return "patch"
    raise ValueError(name)


def patch_row(name):
    return int(name[1]), int(name[2])


def value_width(name):
    kind = value_kind(name)
    if kind == "patch":
        return 16, False
    if kind == "fraction":
        return 16, True
    if kind == "derived":
        return DERIVED[name][2], DERIVED[name][3]
    return HELD_BITS, False


# ============================================================================
# Scheduling
# ============================================================================

class Problem:
    def __init__(self, units):
        self.units = units
        self.ii = initiation_interval(units)
        self.idle_budget = units * self.ii - OPERATIONS
        self.gain_low, self.gain_high = gain_read_window(self.ii)
        self.consumers = {op.name: [] for op in OPS}
        for op in OPS:
            for operand, delay in ((op.a, MAC_LATENCY), (op.b, MAC_LATENCY), (op.c, MAC_LATENCY - 1)):
                if operand in OP_BY_NAME:
                    self.consumers[operand].append((op.name, delay))
        self.consumers["zv"].append(("rot", MAC_LATENCY + 1))
        self.consumers["zu"].append(("rot", MAC_LATENCY + 1))
        self.latest = self._latest()
        self.earliest = self._earliest()

    def _latest(self):
        latest = {}
        for name in reversed([op.name for op in OPS]):
            op = OP_BY_NAME[name]
            if op.gain:
                bound = OUTPUT_CYCLE - 1 - MAC_LATENCY
                bound = min(bound, self.gain_high)
                if op.c in GAINS:
                    bound = min(bound, self.gain_high - 1)
            else:
                bound = min(latest[consumer] - delay for consumer, delay in self.consumers[name])
            latest[name] = bound
        return latest

    def _earliest(self):
        earliest = {}
        for op in OPS:
            earliest[op.name] = max(self.first_read(operand, earliest, slot)
                                    for slot, operand in enumerate((op.a, op.b, op.c)))
        return earliest

    def first_read(self, value, issue, slot):
        """Earliest issue cycle of an operation that reads value as operand a, b (slot 0, 1) or c (2)."""
        late = 1 if slot == 2 else 0
        if value == "":
            return 0
        kind = value_kind(value)
        if kind == "patch":
            k, _ = patch_row(value)
            return PATCH_CYCLE[k] - late
        if kind == "fraction":
            return FRACTION_CYCLE + 1 - late
        if kind == "gain":
            return self.gain_low - late
        if kind == "result":
            if value not in issue:
                return None
            return issue[value] + MAC_LATENCY - late
        bases = DERIVED[value][1]
        times = []
        for base in bases:
            if value_kind(base) == "result":
                if base not in issue:
                    return None
                times.append(issue[base] + MAC_LATENCY)
            elif value_kind(base) == "patch":
                times.append(PATCH_CYCLE[patch_row(base)[0]])
            else:
                times.append(FRACTION_CYCLE)
        return max(times) + 1 - late

    def ready(self, op, t, issue):
        for slot, operand in enumerate((op.a, op.b, op.c)):
            first = self.first_read(operand, issue, slot)
            if first is None or first > t:
                return False
        if op.gain:
            if t > self.gain_high or (op.c in GAINS and t + 1 > self.gain_high):
                return False
        return True


def read_events(issue):
    """Every read of every value: value -> list of cycles."""
    reads = {}

    def note(value, cycle):
        if value:
            reads.setdefault(value, []).append(cycle)

    for op in OPS:
        if op.name not in issue:
            continue
        s = issue[op.name]
        note(op.a, s)
        note(op.b, s)
        note(op.c, s + 1)
    for name, (kind, bases, _, _) in DERIVED.items():
        load = derived_load(name, issue)
        if load is None:
            continue
        for base in bases:
            note(base, load)
    for name in FIELD_OPS:
        if name in issue:
            note(f"sat_{name}", OUTPUT_CYCLE)
    return reads


def derived_load(name, issue):
    """Cycle at whose end a derived register is loaded."""
    kind = DERIVED[name][0]
    if kind == HOLD_SATURATE:
        base = DERIVED[name][1][0]
        return issue[base] + MAC_LATENCY if base in issue else None
    readers = [op for op in OPS if name in (op.a, op.b) and op.name in issue]
    if not readers:
        return None
    return min(issue[op.name] for op in readers) - 1


def value_origin(name, issue):
    """Cycle in which a value first sits in a register."""
    kind = value_kind(name)
    if kind == "patch":
        return PATCH_CYCLE[patch_row(name)[0]]
    if kind == "fraction":
        return FRACTION_CYCLE
    if kind == "result":
        return issue[name] + MAC_LATENCY if name in issue else None
    if kind == "derived":
        return derived_load(name, issue)
    return None


def chain_length(name, origin, last_read, ii):
    if value_kind(name) == "derived":
        return max(1, math.ceil((last_read - origin) / ii))
    if last_read <= origin:
        return 0
    return math.ceil((last_read - origin) / ii)


def hold_cost(issue, ii, t=None):
    """Bits of delay registers; with t, a lower bound for a partial schedule."""
    reads = read_events(issue)
    total = 0
    names = set(reads)
    if t is not None:
        names |= {op.a for op in OPS if op.name not in issue} | {op.c for op in OPS if op.name not in issue}
        names.discard("")
    for name in names:
        kind = value_kind(name)
        if kind == "gain":
            continue
        origin = value_origin(name, issue)
        if origin is None:
            continue
        last = max(reads.get(name, [origin]))
        if t is not None and any(name in (op.a, op.b, op.c) for op in OPS if op.name not in issue):
            last = max(last, t - 1)
        width, _ = value_width(name)
        total += chain_length(name, origin, last, ii) * width
    if t is not None:
        total += sum(FIELD_BITS for name in FIELD_OPS if name not in issue)
    return total


class Search:
    """Branch and bound over issue cycles, least delay-register bits first."""

    # A unit takes the operations of one shot in II consecutive cycles.
    # Packets are accepted at any spacing of II or more, not on a fixed
    # phase, and only such windows keep two shots apart on every unit. The
    # search opens the windows cycle by cycle as operations need them.

    def __init__(self, problem, node_limit):
        self.p = problem
        self.node_limit = node_limit
        self.nodes = 0
        self.best = None
        self.best_cost = None
        self.urgency = {op.name: (problem.latest[op.name], -len(problem.consumers[op.name]), op.name)
                        for op in OPS}

    def run(self):
        start = min(self.p.earliest.values())
        self._step(start, {}, [], 0)
        return self.best, self.best_cost

    def _step(self, t, issue, windows, idle):
        if self.nodes >= self.node_limit:
            return
        self.nodes += 1
        p = self.p
        left = [op for op in OPS if op.name not in issue]
        active = [w for w in windows if w > t - p.ii]
        if not left:
            tail = sum(w + p.ii - t for w in active)
            if idle + tail > p.idle_budget:
                return
            cost = hold_cost(issue, p.ii)
            if self.best_cost is None or cost < self.best_cost:
                self.best, self.best_cost = dict(issue), cost
            return
        if any(p.latest[op.name] < t for op in left):
            return
        if self.best_cost is not None and hold_cost(issue, p.ii, t) >= self.best_cost:
            return
        ready = sorted((op for op in left if p.ready(op, t, issue)), key=lambda op: self.urgency[op.name])
        forced = [op for op in ready if p.latest[op.name] == t]
        if any(p.latest[op.name] == t for op in left if op not in ready):
            return
        spare = p.idle_budget - idle
        low = max(len(forced), len(active) - spare, 0)
        high = min(len(ready), len(active) + p.units - len(windows))
        optional = [op for op in ready if op not in forced]
        for count in range(high, low - 1, -1):
            for extra in itertools.combinations(optional, count - len(forced)):
                chosen = forced + list(extra)
                opened = max(0, count - len(active))
                for op in chosen:
                    issue[op.name] = t
                self._step(t + 1, issue, windows + [t] * opened, idle + max(0, len(active) - count))
                for op in chosen:
                    del issue[op.name]
                if self.nodes >= self.node_limit:
                    return


# ============================================================================
# Units, registers and tables
# ============================================================================

@dataclass
class OpRow:
    unit: int
    cycle: int
    a: int
    b: int
    c: int
    double_c: bool
    gain: bool
    name: str


@dataclass
class HoldRow:
    cycle: int
    kind: int
    src: int
    src2: int
    width: int
    unsigned: bool
    value: str
    first: int
    last: int


@dataclass
class Tables:
    units: int
    ii: int
    ops: list
    holds: list
    fields: list
    gate_first: int
    gate_last: int
    issue: dict
    unit_of: dict


def assign_units(issue, problem):
    """Windows of II consecutive cycles, one per unit, filled cycle by cycle."""
    ii = problem.ii
    by_cycle = {}
    for name, cycle in issue.items():
        by_cycle.setdefault(cycle, []).append(name)
    windows = []
    unit_of = {}
    for t in range(min(by_cycle), max(by_cycle) + 1):
        names = sorted(by_cycle.get(t, []), key=lambda n: [op.name for op in OPS].index(n))
        active = [u for u, w in enumerate(windows) if w > t - ii]
        while len(active) < len(names):
            windows.append(t)
            active.append(len(windows) - 1)
        free = list(active)
        # Keep a chain on the unit that produced its a operand
        for name in list(names):
            producer = OP_BY_NAME[name].a
            if producer in unit_of and unit_of[producer] in free and issue[producer] + MAC_LATENCY == t:
                unit_of[name] = unit_of[producer]
                free.remove(unit_of[name])
                names.remove(name)
        for name in names:
            unit_of[name] = free.pop(0)
    if len(windows) > problem.units:
        raise RuntimeError("schedule needs more units than it has")
    return unit_of


def build_tables(issue, unit_of, problem):
    ii = problem.ii
    reads = read_events(issue)
    holds = []
    chains = {}

    def origin_source(name):
        kind = value_kind(name)
        if kind == "patch":
            return SRC_PATCH + patch_row(name)[1]
        if kind == "fraction":
            return SRC_U if name == "u" else SRC_V
        if kind == "result":
            return SRC_RESULT + unit_of[name]
        if kind == "gain":
            return SRC_GAIN + GAINS.index(name)
        raise ValueError(name)

    def locate(name, cycle):
        """Source index that holds value name in the given cycle."""
        kind = value_kind(name)
        if kind == "gain":
            return origin_source(name)
        origin = value_origin(name, issue)
        if kind != "derived" and cycle <= origin:
            return origin_source(name)
        index = math.ceil((cycle - origin) / ii) - 1
        return SRC_HOLD + chains[name][index]

    # Plain values first, then values formed from them
    op_names = [op.name for op in OPS]

    def plain_key(name):
        kind = value_kind(name)
        if kind == "fraction":
            return (0, name)
        if kind == "patch":
            k, l = patch_row(name)
            return (1, 3 - k, 3 - l)
        return (2, op_names.index(name))

    order = sorted((n for n in reads if value_kind(n) not in ("derived", "gain")), key=plain_key)
    order += [n for n in DERIVED if n in reads]
    for name in order:
        origin = value_origin(name, issue)
        last = max(reads[name])
        length = chain_length(name, origin, last, ii)
        width, unsigned = value_width(name)
        chains[name] = []
        for j in range(length):
            load = origin + j * ii
            if j == 0 and value_kind(name) == "derived":
                kind, bases, _, _ = DERIVED[name]
                src = locate(bases[0], load)
                src2 = locate(bases[1], load) if len(bases) > 1 else SRC_ZERO
            else:
                kind = HOLD_COPY
                src = origin_source(name) if j == 0 else SRC_HOLD + chains[name][j - 1]
                src2 = SRC_ZERO
            holds.append(HoldRow(load, kind, src, src2, width, unsigned, name,
                                 load + 1, min(load + ii, last)))
            chains[name].append(len(holds) - 1)

    rows = []
    for op in OPS:
        s = issue[op.name]
        rows.append(OpRow(unit_of[op.name], s, locate(op.a, s), locate(op.b, s),
                          locate(op.c, s + 1) if op.c else SRC_ZERO, op.double_c, op.gain, op.name))
    rows.sort(key=lambda r: (r.unit, r.cycle))
    fields = [locate(f"sat_{name}", OUTPUT_CYCLE) for name in FIELD_OPS]

    # Gated registers load from the first hold to the last result
    loads = [h.cycle for h in holds] + [r.cycle + 1 for r in rows]
    gain_reads = [r.cycle - 1 for r in rows if r.gain]
    first = min(loads + [r.cycle for r in rows] + gain_reads)
    last = max(loads)
    return Tables(problem.units, ii, rows, holds, fields, first, last, dict(issue), dict(unit_of))


def schedule(units, node_limit):
    problem = Problem(units)
    search = Search(problem, node_limit)
    issue, cost = search.run()
    if issue is None:
        raise RuntimeError(f"no schedule for {units} units within {node_limit} nodes")
    unit_of = assign_units(issue, problem)
    return build_tables(issue, unit_of, problem), cost, search.nodes


# ============================================================================
# Check
# ============================================================================

class Failure(Exception):
    pass


def check_static(tables):
    errors = []
    names = [r.name for r in tables.ops]
    if sorted(names) != sorted(op.name for op in OPS):
        errors.append("the table does not hold each of the 32 operations exactly once")
    for unit in range(tables.units):
        cycles = [r.cycle for r in tables.ops if r.unit == unit]
        if len(set(cycles)) != len(cycles):
            errors.append(f"unit {unit} issues two operations in one cycle")
        if cycles and max(cycles) - min(cycles) >= tables.ii:
            errors.append(f"unit {unit} spans cycles {min(cycles)} to {max(cycles)}, more than II = {tables.ii}")
        residues = [c % tables.ii for c in cycles]
        if len(set(residues)) != len(residues):
            errors.append(f"unit {unit} issues two operations in one cycle modulo II")
    if any(r.unit >= tables.units or r.unit < 0 for r in tables.ops):
        errors.append("an operation is placed on a unit that does not exist")
    for r in tables.ops:
        if r.gain and r.cycle + MAC_LATENCY >= OUTPUT_CYCLE:
            errors.append(f"{r.name} is final after the output register loads")
        # The units copy each select from the token one stage earlier, and
        # the tokens shift unchanged only from cycle 3 on
        if r.cycle < 4:
            errors.append(f"{r.name} issues before cycle 4")
    return errors


class Register:
    __slots__ = ("tag", "value")

    def __init__(self):
        self.tag = None
        self.value = 0


def simulate(tables, starts, shots, gains):
    """Cycle model of the tables: every read must find the value that it expects."""
    ii = tables.ii
    patch = [Register() for _ in range(4)]
    fraction = {"u": Register(), "v": Register()}
    results = [Register() for _ in range(UNIT_MAX)]
    stage1 = [None] * UNIT_MAX
    holds = [Register() for _ in tables.holds]
    outputs = {}
    low, high = gain_read_window(ii)
    horizon = max(starts) + OUTPUT_CYCLE + 2

    def live(t):
        return [(n, t - s) for n, s in enumerate(starts) if 0 <= t - s <= OUTPUT_CYCLE]

    def read(index, t, expect, shot, what, bits):
        if index == SRC_ZERO:
            reg = None
        elif SRC_PATCH <= index < SRC_U:
            reg = patch[index - SRC_PATCH]
        elif index in (SRC_U, SRC_V):
            reg = fraction["u" if index == SRC_U else "v"]
        elif SRC_GAIN <= index < SRC_RESULT:
            g = index - SRC_GAIN
            rel = t - starts[shot]
            if not low <= rel <= high:
                raise Failure(f"{what} reads {GAINS[g]} in cycle {rel}, outside cycles {low} to {high}")
            if not tables.gate_first <= rel - 1 <= tables.gate_last:
                raise Failure(f"{what} reads a gain copy that the clock gate left stale")
            return wrap(gains[shot][g], 16)
        elif SRC_RESULT <= index < SRC_HOLD:
            if index - SRC_RESULT >= tables.units:
                raise Failure(f"{what} reads the result of a unit that does not exist")
            reg = results[index - SRC_RESULT]
        else:
            reg = holds[index - SRC_HOLD]
        if expect == "":
            if reg is not None:
                raise Failure(f"{what} reads a register where 0 is expected")
            return 0
        if reg is None or reg.tag != (expect, shot):
            found = "nothing" if reg is None or reg.tag is None else f"{reg.tag[0]} of shot {reg.tag[1]}"
            raise Failure(f"{what} of shot {shot} in cycle {t - starts[shot]} expects {expect}, finds {found}")
        return wrap(reg.value, bits)

    for t in range(min(starts), horizon):
        now = live(t)
        enabled = any(tables.gate_first <= rel <= tables.gate_last for _, rel in now)
        issued = [None] * UNIT_MAX

        # Stage 1: issue
        for shot, rel in now:
            for r in tables.ops:
                if r.cycle != rel:
                    continue
                op = OP_BY_NAME[r.name]
                what = f"{r.name} on unit {r.unit}"
                if issued[r.unit] is not None:
                    raise Failure(f"unit {r.unit} issues {issued[r.unit][1]} and {r.name} in one cycle")
                if not enabled:
                    raise Failure(f"{what} issues while the clock gate is closed")
                a = read(r.a, t, op.a, shot, what + ", operand a", A_BITS)
                b = read(r.b, t, op.b, shot, what + ", operand b", B_BITS)
                issued[r.unit] = (shot, r.name, a * b)

        # Stage 2: add c
        finished = [None] * UNIT_MAX
        for unit in range(tables.units):
            if stage1[unit] is None:
                continue
            if not enabled:
                raise Failure(f"the result of {stage1[unit][1]} is lost to the closed clock gate")
            shot, name, product = stage1[unit]
            r = next(row for row in tables.ops if row.name == name)
            op = OP_BY_NAME[name]
            c = read(r.c, t, op.c, shot, f"{name} on unit {unit}, operand c", C_BITS)
            if r.double_c:
                c = wrap(2 * c, C_BITS)
            shift = 12 if r.gain else 16
            value = wrap(((product + (1 << (shift - 1))) >> shift) + c, C_BITS)
            finished[unit] = ((name, shot), value)

        # Delay registers
        loads = []
        for shot, rel in now:
            for index, h in enumerate(tables.holds):
                if h.cycle != rel:
                    continue
                what = f"hold[{index}] ({h.value})"
                if not enabled:
                    raise Failure(f"{what} loads while the clock gate is closed")
                expect = h.value if h.kind == HOLD_COPY else DERIVED[h.value][1][0]
                x = read(h.src, t, expect, shot, what, C_BITS)
                if h.kind == HOLD_TRIPLE:
                    x = 3 * x
                elif h.kind == HOLD_DIFF:
                    x = x - read(h.src2, t, DERIVED[h.value][1][1], shot, what, C_BITS)
                elif h.kind == HOLD_SATURATE:
                    x = sat16(x)
                loads.append((index, (h.value, shot), wrap(x, h.width, not h.unsigned)))

        # Output register
        for shot, rel in now:
            if rel == OUTPUT_CYCLE:
                fields = []
                for name, index in zip(FIELD_OPS, tables.fields):
                    fields.append(read(index, t, f"sat_{name}", shot, f"field {name}", FIELD_BITS))
                outputs[shot] = tuple(fields)

        # Clock edge
        for index, tag, value in loads:
            holds[index].tag, holds[index].value = tag, value
        if enabled:
            for unit in range(tables.units):
                stage1[unit] = issued[unit]
                if finished[unit] is not None:
                    results[unit].tag, results[unit].value = finished[unit]
                else:
                    results[unit].tag = None
        else:
            for unit in range(tables.units):
                results[unit].tag = None
        for reg in list(fraction.values()) + patch:
            reg.tag = None
        for shot, rel in now:
            if rel + 1 == FRACTION_CYCLE:
                for name in ("u", "v"):
                    fraction[name].tag = (name, shot)
                    fraction[name].value = shots[shot][name]
            for k, cycle in PATCH_CYCLE.items():
                if rel + 1 == cycle:
                    for l in range(4):
                        patch[l].tag = (f"Q{k}{l}", shot)
                        patch[l].value = shots[shot]["q"][k][l]
    return outputs


def random_shot(rng):
    pattern = rng.random()
    points = [[0] * 4 for _ in range(4)]
    for a in range(4):
        for b in range(4):
            if pattern < 0.2:
                points[a][b] = 32767 if (a + b) % 2 else -32768
            elif pattern < 0.3:
                points[a][b] = rng.choice((-32768, 32767))
            else:
                points[a][b] = rng.randint(-32768, 32767)
    u = rng.choice((0, 65535, rng.randint(0, 65535)))
    v = rng.choice((0, 65535, rng.randint(0, 65535)))
    return {"q": patch_from_heights(points), "u": u, "v": v}


def random_gains(rng):
    return tuple(rng.choice((-32768, 32767, 4096, rng.randint(-32768, 32767))) for _ in GAINS)


def check_tables(tables, trials=12, seed=1):
    """Static rules, then cycle runs at full rate and with random gaps."""
    errors = check_static(tables)
    if errors:
        return errors
    rng = random.Random(seed)
    patterns = [[tables.ii] * 10]
    for _ in range(trials):
        patterns.append([tables.ii + rng.choice((0, 0, 1, 2, 3, tables.ii, 2 * tables.ii + 1)) for _ in range(10)])
    for gaps in patterns:
        starts = [0]
        for gap in gaps:
            starts.append(starts[-1] + gap)
        shots = [random_shot(rng) for _ in starts]
        gains = [random_gains(rng) for _ in starts]
        try:
            outputs = simulate(tables, starts, shots, gains)
        except Failure as failure:
            return [str(failure)]
        for n, shot in enumerate(shots):
            expect = reference(shot["q"], shot["u"], shot["v"], gains[n])
            if outputs.get(n) != expect:
                return [f"shot {n} gives {outputs.get(n)}, the reference {expect}"]
    return []


# ============================================================================
# Self-test: plant faults and see the check catch them
# ============================================================================

def planted_faults(tables):
    problem = Problem(tables.units)

    def copy():
        return Tables(tables.units, tables.ii,
                      [OpRow(**vars(r)) for r in tables.ops],
                      [HoldRow(**vars(h)) for h in tables.holds],
                      list(tables.fields), tables.gate_first, tables.gate_last,
                      dict(tables.issue), dict(tables.unit_of))

    def rebuilt(issue):
        return build_tables(issue, tables.unit_of, problem)

    faults = []

    # t2_3 trades cycles with the operation before it on its unit
    issue = dict(tables.issue)
    unit = tables.unit_of["t2_3"]
    early = issue["t2_3"] - 1
    neighbour = next((n for n, c in issue.items() if c == early and tables.unit_of[n] == unit), None)
    if neighbour:
        issue[neighbour] = issue["t2_3"]
    issue["t2_3"] = early
    faults.append(("t2_3 issued before t1_3 is final (dependence)", rebuilt(issue)))

    bad = copy()
    row = next(r for r in bad.ops if r.name == "z1")
    other = next(r for r in bad.ops if r.cycle == row.cycle and r.unit != row.unit)
    row.unit = other.unit
    faults.append(("z1 moved onto a unit busy in its cycle (resource)", bad))

    bad = copy()
    for unit in range(bad.units):
        rows = sorted((r for r in bad.ops if r.unit == unit), key=lambda r: r.cycle)
        if len(rows) >= 2:
            rows[-1].cycle += bad.ii
            break
    faults.append(("an operation pushed out of its unit's window (resource)", bad))

    bad = copy()
    chained = [h for h in bad.holds if h.kind == HOLD_COPY and h.src >= SRC_HOLD]
    target = SRC_HOLD + bad.holds.index(chained[0])
    for r in bad.ops:
        for field in ("a", "b", "c"):
            if getattr(r, field) == target:
                setattr(r, field, chained[0].src)
    bad.fields = [chained[0].src if f == target else f for f in bad.fields]
    for h in bad.holds:
        if h.src == target:
            h.src = chained[0].src
    faults.append((f"a delay register of {chained[0].value} left out of its chain (lifetime)", bad))

    bad = copy()
    narrow = next(h for h in bad.holds if value_kind(h.value) == "result")
    narrow.width = 12
    faults.append((f"delay register of {narrow.value} cut to 12 bits (width)", bad))

    # The gain unit moved as a whole, so that only the gain window breaks
    issue = dict(tables.issue)
    gain_unit = tables.unit_of["rot"]
    shift = problem.gain_high + 1 - max(issue[n] for n in FIELD_OPS)
    for name in issue:
        if tables.unit_of[name] == gain_unit:
            issue[name] += shift
    faults.append((f"gain operations {shift} cycles late (gain window)", rebuilt(issue)))

    bad = copy()
    bad.gate_last -= 3
    faults.append(("clock gate closed before the last result", bad))
    return faults


def self_test(tables):
    caught = 0
    faults = planted_faults(tables)
    for what, bad in faults:
        errors = check_tables(bad, trials=4)
        verdict = "caught" if errors else "MISSED"
        if errors:
            caught += 1
        print(f"  {verdict:7s} {what}: {errors[0] if errors else 'the check passed'}")
    return caught == len(faults)


# ============================================================================
# Package text
# ============================================================================

def value_text(value):
    if value_kind(value) == "patch":
        k, l = patch_row(value)
        return f"Q[{k}][{l}]"
    if value.startswith("3Q"):
        return f"3*Q[{value[2]}][3]"
    if value.startswith("sat_"):
        return f"sat16({value[4:]})"
    return value


def package_text(all_tables, command):
    hold_max = max(len(t.holds) for t in all_tables)
    lines = []
    out = lines.append
    out("// ============================================================================")
    out("// hmc_schedule_pkg.sv : evaluator schedule tables, generated by hmc_schedule.py")
    out("// ============================================================================")
    out("")
    out("// Regenerate after any change of the generator, with")
    out(f"//   {command}")
    out("")
    out("package hmc_schedule_pkg;")
    out("")
    out("  // --------------------------------------------------------------------------")
    out("  // Source bus")
    out("  // --------------------------------------------------------------------------")
    out("")
    out(f"  localparam int SRC_ZERO   = {SRC_ZERO};")
    out(f"  localparam int SRC_PATCH  = {SRC_PATCH};   // coefficient l of patch_rdata, l = 0 to 3")
    out(f"  localparam int SRC_U      = {SRC_U};")
    out(f"  localparam int SRC_V      = {SRC_V};")
    out(f"  localparam int SRC_GAIN   = {SRC_GAIN};   // K_FOCUS, K_MAGX, K_MAGY, K_ROT, OFFSET_FOCUS")
    out(f"  localparam int SRC_RESULT = {SRC_RESULT};  // result register of each unit")
    out(f"  localparam int SRC_HOLD   = {SRC_HOLD};  // delay registers")
    out(f"  localparam int HOLD_MAX   = {hold_max};")
    out(f"  localparam int SRC_COUNT  = SRC_HOLD + HOLD_MAX;")
    out(f"  localparam int UNIT_MAX   = {UNIT_MAX};")
    out(f"  localparam int OP_COUNT   = {OPERATIONS};")
    out("")
    out("  // Delay register kinds")
    out("  localparam int HOLD_COPY     = 0;")
    out("  localparam int HOLD_TRIPLE   = 1;  // src + 2 * src")
    out("  localparam int HOLD_DIFF     = 2;  // src - src2")
    out("  localparam int HOLD_SATURATE = 3;  // sat16(src)")
    out("")
    out("  // Operand c is read one cycle after issue, in the unit's second stage")
    out("  typedef struct packed {")
    out("    int unit;")
    out("    int cycle;")
    out("    int a;")
    out("    int b;")
    out("    int c;")
    out("    int c_double;")
    out("    int gain;")
    out("  } op_t;")
    out("")
    out("  // Loaded at the end of the cycle, read in the cycles after it")
    out("  typedef struct packed {")
    out("    int cycle;")
    out("    int kind;")
    out("    int src;")
    out("    int src2;")
    out("    int width;")
    out("    int is_unsigned;")
    out("  } hold_t;")
    out("")
    out("  typedef struct packed {")
    out("    int ii;")
    out("    int hold_count;")
    out("    int gate_first;")
    out("    int gate_last;")
    out("    int focus;")
    out("    int magx;")
    out("    int magy;")
    out("    int rot;")
    out("  } plan_t;")
    for tables in all_tables:
        n = tables.units
        out("")
        out("  // --------------------------------------------------------------------------")
        out(f"  // {n} units, II = {tables.ii}")
        out("  // --------------------------------------------------------------------------")
        out("")
        focus, magx, magy, rot = (src_text(f) for f in tables.fields)
        out(f"  localparam plan_t PLAN_{n} = '{{")
        out(f"    ii:         {tables.ii},")
        out(f"    hold_count: {len(tables.holds)},")
        out(f"    gate_first: {tables.gate_first},   // clock gate open from this cycle")
        out(f"    gate_last:  {tables.gate_last},  // to this one")
        out(f"    focus:      {focus},  // correction fields in cycle {OUTPUT_CYCLE}")
        out(f"    magx:       {magx},")
        out(f"    magy:       {magy},")
        out(f"    rot:        {rot}")
        out("  };")
        out("")
        out(f"  localparam op_t OPS_{n} [OP_COUNT] = '{{")
        out("    //  unit   cycle  a                  b                  c                  x2  gain     operation")
        for index, r in enumerate(tables.ops):
            op = OP_BY_NAME[r.name]
            comma = "," if index < len(tables.ops) - 1 else " "
            out(f"    '{{ {r.unit},     {r.cycle:2d},    {src_text(r.a) + ',':18s} {src_text(r.b) + ',':18s} "
                f"{src_text(r.c) + ',':18s} {int(r.double_c)},  {int(r.gain)} }}{comma}  // {r.name} = {op.text}")
        out("  };")
        out("")
        out(f"  localparam hold_t HOLDS_{n} [HOLD_MAX] = '{{")
        out("    //  cycle  kind           src                src2               width  unsigned    value, cycles held")
        for index in range(hold_max):
            comma = "," if index < hold_max - 1 else " "
            if index < len(tables.holds):
                h = tables.holds[index]
                note = f"// hold[{index}] {value_text(h.value)}, cycles {h.first} to {h.last}"
                out(f"    '{{ {h.cycle:2d},    {KIND_NAMES[h.kind] + ',':15s} {src_text(h.src) + ',':18s} "
                    f"{src_text(h.src2) + ',':18s} {h.width:2d},    {int(h.unsigned)} }}{comma}  {note}")
            else:
                out(f"    '{{  0,    {'HOLD_COPY,':15s} {'SRC_ZERO,':18s} {'SRC_ZERO,':18s}  1,    0 }}{comma}  "
                    f"// unused")
        out("  };")
    out("")
    out("  // --------------------------------------------------------------------------")
    out("  // Selection by unit count")
    out("  // --------------------------------------------------------------------------")
    out("")
    for kind, type_name, args, index in (("plan", "plan_t", "", ""), ("op", "op_t", ", int index", "[index]"),
                                         ("hold", "hold_t", ", int index", "[index]")):
        table = {"plan": "PLAN", "op": "OPS", "hold": "HOLDS"}[kind]
        out(f"  function automatic {type_name} {kind}_entry(int num_mac{args});")
        out("    case (num_mac)")
        for tables in all_tables[1:]:
            out(f"      {tables.units}:       return {table}_{tables.units}{index};")
        out(f"      default: return {table}_{all_tables[0].units}{index};")
        out("    endcase")
        out("  endfunction")
        out("")
    out("endpackage")
    return "\n".join(lines) + "\n"


def src_text(index):
    if index == SRC_ZERO:
        return "SRC_ZERO"
    if SRC_PATCH <= index < SRC_U:
        return f"SRC_PATCH + {index - SRC_PATCH}"
    if index == SRC_U:
        return "SRC_U"
    if index == SRC_V:
        return "SRC_V"
    if SRC_GAIN <= index < SRC_RESULT:
        return f"SRC_GAIN + {index - SRC_GAIN}"
    if SRC_RESULT <= index < SRC_HOLD:
        return f"SRC_RESULT + {index - SRC_RESULT}"
    return f"SRC_HOLD + {index - SRC_HOLD}"


def report(tables, cost, nodes):
    print(f"{tables.units} units, II = {tables.ii}: {len(tables.holds)} delay registers, "
          f"{cost} bits, clock gate open in cycles {tables.gate_first} to {tables.gate_last}, "
          f"{nodes} search nodes")
    first = min(r.cycle for r in tables.ops)
    last = max(r.cycle for r in tables.ops)
    print("      unit " + " ".join(f"{u:6d}" for u in range(tables.units)))
    for cycle in range(first, last + 1):
        cells = []
        for unit in range(tables.units):
            row = next((r for r in tables.ops if r.unit == unit and r.cycle == cycle), None)
            cells.append(f"{row.name if row else '.':>6s}")
        print(f"  cycle {cycle:2d}  " + " ".join(cells))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Modulo schedule of the evaluator's multiply-add units.")
    parser.add_argument("--output", help="write the SystemVerilog package to this file")
    parser.add_argument("--units", type=int, choices=UNIT_CHOICES, action="append",
                        help="only this unit count (repeatable); default all")
    parser.add_argument("--nodes", type=int, default=20000, help="search nodes per unit count")
    parser.add_argument("--report", action="store_true", help="print each schedule")
    parser.add_argument("--compare", metavar="FILE",
                        help="exit non-zero unless FILE holds exactly the package that this run generates")
    parser.add_argument("--self-test", action="store_true",
                        help="plant faults in each schedule and show that the check catches them")
    args = parser.parse_args()

    choices = args.units or list(UNIT_CHOICES)
    all_tables = []
    status = 0
    for units in choices:
        tables, cost, nodes = schedule(units, args.nodes)
        if args.report:
            report(tables, cost, nodes)
        errors = check_tables(tables)
        for error in errors:
            print(f"error: {units} units: {error}", file=sys.stderr)
        if errors:
            status = 1
        else:
            print(f"{units} units, II = {tables.ii}: schedule checked, {len(tables.holds)} delay registers, {cost} bits")
        if args.self_test:
            print(f"{units} units: planted faults")
            if not self_test(tables):
                status = 1
        all_tables.append(tables)

    if (args.output or args.compare) and status == 0:
        if sorted(choices, reverse=True) != list(UNIT_CHOICES):
            print("error: the package needs every unit count", file=sys.stderr)
            return 1
        command = "python3 model/hmc_schedule.py --output rtl/hmc_schedule_pkg.sv"
        text = package_text(all_tables, command)
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(text)
        if args.compare:
            with open(args.compare) as handle:
                if handle.read() != text:
                    print(f"error: {args.compare} differs from the generated package", file=sys.stderr)
                    status = 1
                else:
                    print(f"{args.compare} matches the generated package")
    return status


if __name__ == "__main__":
    sys.exit(main())
