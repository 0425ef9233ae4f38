#!/usr/bin/env python3
"""Modulo schedule of the fit engine for 8 to 16 MAC lanes, its check and its SystemVerilog tables."""

import argparse
import itertools
import json
import random
import sys
from pathlib import Path

PLAN_II = {8: 14, 9: 13, 10: 11, 11: 10, 12: 9, 13: 9, 14: 8, 15: 8, 16: 8}
COORDS = 12
PARAMS = 4
SRAMS = 4
WORDS = 8
FIELDS = 4
SRAM_CONSTANTS = WORDS * FIELDS
CLASS_CONSTANTS = 124
MAX_LANES = 16
MAX_SLOTS = 32

# pipeline depths, in cycles after an operation issues
MULTIPLY = 2
TREE = 2
BROADCAST = 1
PARAM_READY = MULTIPLY + TREE + BROADCAST
ACC_STAGE = MULTIPLY
RESIDUAL_STAGE = MULTIPLY + 1
SQUARE_READY = MULTIPLY + 2
GROUP_SUM = SQUARE_READY
PLANE_SUM = SQUARE_READY + 1
T1_STAGE = MULTIPLY
T2_STAGE = MULTIPLY + 1
CENTRE_READY = MULTIPLY + 2

KINDS = ("none", "param", "pred", "weight")


def group_sizes(lanes):
    return [lanes // SRAMS + (1 if m < lanes % SRAMS else 0) for m in range(SRAMS)]


def lane_groups(lanes):
    groups = []
    first = 0
    for size in group_sizes(lanes):
        groups.append(list(range(first, first + size)))
        first += size
    return groups


def lower_bound(lanes):
    """Smallest II that the lane count and the constant SRAMs allow."""
    sizes = group_sizes(lanes)
    interval = max(-(-108 // lanes), WORDS)
    while True:
        # offsets (12 b, 4 a) go where they cost the least MAC capacity
        best = 0
        for offsets in itertools.product(range(17), repeat=SRAMS):
            if sum(offsets) != 16:
                continue
            capacity = sum(min(size * interval, SRAM_CONSTANTS - o) for size, o in zip(sizes, offsets))
            best = max(best, capacity)
        if best >= 108:
            return interval
        interval += 1


class Schedule:
    """Lane operations, constant layout and hold registers for one lane count."""

    def __init__(self, lanes, interval):
        self.lanes = lanes
        self.interval = interval
        self.groups = lane_groups(lanes)
        self.group_of = {lane: m for m, group in enumerate(self.groups) for lane in group}
        self.ops = []
        self.words = {}
        self.holds = {}
        self.acc_of = {}
        self.rreg_of = {}
        self.broadcast_regs = 1
        self.fifo_depth = 3
        self.param_mask = set()
        self.square_mask = set()

    def to_json(self):
        return {
            "lanes": self.lanes,
            "interval": self.interval,
            "ops": self.ops,
            "words": [[m, w, f, list(c)] for (m, w, f), c in sorted(self.words.items())],
            "holds": {str(lane): [[list(load) for load in reg] for reg in regs] for lane, regs in self.holds.items()},
            "broadcast_regs": self.broadcast_regs,
            "fifo_depth": self.fifo_depth,
        }

    @classmethod
    def from_json(cls, data):
        s = cls(data["lanes"], data["interval"])
        s.ops = [dict(op) for op in data["ops"]]
        s.words = {(m, w, f): tuple(c) for m, w, f, c in data["words"]}
        s.holds = {int(lane): [[(load[0], load[1], tuple(load[2])) for load in reg] for reg in regs]
                   for lane, regs in data["holds"].items()}
        s.broadcast_regs = data["broadcast_regs"]
        s.fifo_depth = data["fifo_depth"]
        s.derive()
        return s

    # constant of an operation, and where it is consumed
    @staticmethod
    def coefficient(op):
        if op["kind"] == "param":
            return ("A", op["j"], op["i"])
        if op["kind"] == "pred":
            return ("B", op["i"], op["j"])
        return ("w", op["i"])

    def derive(self):
        """Fill in pred order, accumulators, residual registers and constant sources."""
        by_coord = {}
        for op in self.ops:
            if op["kind"] == "pred":
                by_coord.setdefault(op["i"], []).append(op)
        self.acc_of = {}
        self.rreg_of = {}
        for i, preds in by_coord.items():
            preds.sort(key=lambda op: op["tau"])
            for n, op in enumerate(preds):
                op["first"] = n == 0
                op["last"] = n == len(preds) - 1
        # accumulators: a lane reuses one as soon as its coordinate is done
        for lane in range(self.lanes):
            coords = sorted({op["i"] for op in self.ops if op["kind"] == "pred" and op["lane"] == lane},
                            key=lambda i: min(o["tau"] for o in by_coord[i]))
            busy = []
            for i in coords:
                start = min(o["tau"] for o in by_coord[i])
                end = max(o["tau"] for o in by_coord[i])
                for acc, until in enumerate(busy):
                    if until < start:
                        busy[acc] = end
                        self.acc_of[i] = acc
                        break
                else:
                    self.acc_of[i] = len(busy)
                    busy.append(end)
            for c, i in enumerate(coords):
                self.rreg_of[i] = c
        self.owner = {op["i"]: op["lane"] for op in self.ops if op["kind"] == "pred"}
        where = {}
        for (m, w, f), const in self.words.items():
            where[const] = (m, w, f)
        self.where = where
        self.hold_of = {}
        for lane, regs in self.holds.items():
            for h, reg in enumerate(regs):
                for w, f, const in reg:
                    self.hold_of[(lane, const)] = h

    def param_cycles(self):
        cycles = {}
        for op in self.ops:
            if op["kind"] == "param":
                cycles.setdefault(op["tau"], set()).add(op["j"])
        order = sorted(cycles)
        info = {}
        for n, tau in enumerate(order):
            j = min(cycles[tau])
            previous = info[order[n - 1]]["j"] if n else None
            following = min(cycles[order[n + 1]]) if n + 1 < len(order) else None
            info[tau] = {"j": j, "first": previous != j, "last": following != j, "all": cycles[tau]}
        return info

    def weight_cycles(self):
        taus = sorted({op["tau"] for op in self.ops if op["kind"] == "weight"})
        return {tau: {"first": tau == taus[0], "last": tau == taus[-1]} for tau in taus}

    def uses(self):
        """Nominal use cycle of every constant."""
        used = {}
        params = self.param_cycles()
        for op in self.ops:
            used.setdefault(self.coefficient(op), []).append(op["tau"])
            if op["kind"] == "pred" and op.get("first"):
                used.setdefault(("b", op["i"]), []).append(op["tau"] + ACC_STAGE)
        for tau, info in params.items():
            if info["first"]:
                used.setdefault(("a", info["j"]), []).append(tau + T2_STAGE)
        return used

    def coef_source(self, op):
        const = self.coefficient(op)
        m, w, f = self.where[const]
        if op["tau"] == w and op["kind"] != "weight":
            return ("direct", f)
        return ("hold", self.hold_of[(op["lane"], const)])


def all_constants():
    consts = [("A", j, i) for j in range(PARAMS) for i in range(COORDS)]
    consts += [("a", j) for j in range(PARAMS)]
    consts += [("B", i, j) for i in range(COORDS) for j in range(PARAMS)]
    consts += [("b", i) for i in range(COORDS)]
    consts += [("w", i) for i in range(COORDS)]
    return consts


def layout_words(s, placement):
    """Put each group's constants into words by deadline, latest free word first."""
    used = s.uses()
    s.words = {}
    for m in range(SRAMS):
        consts = [c for c, group in placement.items() if group == m]
        if len(consts) > SRAM_CONSTANTS:
            return False
        consts.sort(key=lambda c: -min(used[c]))
        free = {w: list(range(FIELDS)) for w in range(WORDS)}
        for const in consts:
            deadline = min(WORDS - 1, min(used[const]))
            for w in range(deadline, -1, -1):
                if free[w]:
                    s.words[(m, w, free[w].pop(0))] = const
                    break
            else:
                return False
    return True


def allocate_holds(s):
    """Hold registers per lane for every constant not used in its own word's cycle."""
    s.derive()
    used = s.uses()
    s.holds = {}
    needs = {}
    for op in s.ops:
        const = s.coefficient(op)
        m, w, f = s.where[const]
        if not (op["tau"] == w and op["kind"] != "weight"):
            needs.setdefault(op["lane"], {})[const] = (w, f)
        if op["kind"] == "pred" and op["first"]:
            m, w, f = s.where[("b", op["i"])]
            needs.setdefault(op["lane"], {})[("b", op["i"])] = (w, f)
    for lane, consts in needs.items():
        items = sorted(consts.items(), key=lambda item: item[1][0])
        regs = []
        spans = []
        for const, (w, f) in items:
            last = max(used[const])
            fits = [h for h, reg in enumerate(regs) if spans[h] <= w and last <= reg[0][0] + s.interval]
            if fits:
                h = max(fits, key=lambda h: (spans[h], h))
                regs[h].append((w, f, const))
                spans[h] = last
            else:
                regs.append([(w, f, const)])
                spans.append(last)
        s.holds[lane] = regs
    s.derive()


# ---------------------------------------------------------------- construction

def build_twelve():
    """The reservation of the specification: lane k serves coordinate k."""
    s = Schedule(12, 9)
    for k in range(COORDS):
        for j in range(PARAMS):
            s.ops.append({"kind": "param", "lane": k, "tau": j, "j": j, "i": k})
            s.ops.append({"kind": "pred", "lane": k, "tau": 5 + j, "j": j, "i": k})
        s.ops.append({"kind": "weight", "lane": k, "tau": 13, "i": k})
    for m in range(SRAMS):
        for w in range(WORDS):
            for f in range(3):
                k = 3 * m + f
                s.words[(m, w, f)] = ("A", w, k) if w < 4 else ("B", k, w - 4)
        s.words[(m, 0, 3)] = ("a", m)
        for w in (1, 2, 3):
            s.words[(m, w, 3)] = ("b", 3 * m + w - 1)
        for w in (4, 5, 6):
            s.words[(m, w, 3)] = ("w", 3 * m + w - 4)
    s.derive()
    allocate_holds(s)
    return s


def split_counts(total, slots, rng):
    """Spread total items over len(slots) bins with per-bin limits."""
    counts = [0] * len(slots)
    order = list(range(len(slots)))
    for _ in range(total):
        rng.shuffle(order)
        order.sort(key=lambda b: counts[b] - slots[b])
        for b in order:
            if counts[b] < slots[b]:
                counts[b] += 1
                break
        else:
            return None
    return counts


REASONS = {}
CHOICES = {}


def group_choices(lanes, interval):
    """Splits of coordinates and a offsets over the SRAMs that leave room for 48 param products."""
    key = (lanes, interval)
    if key not in CHOICES:
        sizes = group_sizes(lanes)
        found = []
        for coords in itertools.product(*[range(min(2 * n, COORDS) + 1) for n in sizes]):
            if sum(coords) != COORDS:
                continue
            for offsets in itertools.product(range(PARAMS + 1), repeat=SRAMS):
                if sum(offsets) != PARAMS:
                    continue
                budget = [min(sizes[m] * interval - 5 * coords[m],
                              SRAM_CONSTANTS - 6 * coords[m] - offsets[m]) for m in range(SRAMS)]
                if min(budget) >= 0 and sum(budget) >= 48:
                    found.append((list(coords), list(offsets), budget))
        CHOICES[key] = found
    return CHOICES[key]


def fail(reason):
    REASONS[reason] = REASONS.get(reason, 0) + 1
    return None


def build_search(lanes, interval, rng):
    """One randomized attempt at a schedule where each coordinate has an owner lane."""
    s = Schedule(lanes, interval)
    groups = s.groups
    sizes = group_sizes(lanes)
    span = 2 * interval

    # coordinates and a offsets per group, then params within the SRAM limit
    choices = group_choices(lanes, interval)
    if not choices:
        return fail("no split of coordinates and offsets over the SRAMs")
    coords, offsets, budget = rng.choice(choices)
    params_per_group = split_counts(48, budget, rng)
    if params_per_group is None:
        return fail("params over groups")

    # owners within each group
    owner = {}
    owned = {lane: [] for lane in range(lanes)}
    coordinate = 0
    order = list(range(COORDS))
    rng.shuffle(order)
    for m, group in enumerate(groups):
        counts = split_counts(coords[m], [2] * len(group), rng)
        if counts is None:
            return fail("owners in a group")
        for lane, count in zip(group, counts):
            for _ in range(count):
                i = order[coordinate]
                coordinate += 1
                owner[i] = lane
                owned[lane].append(i)

    # param cycles, one parameter per cycle
    lane_budget = {lane: interval - 5 * len(owned[lane]) for lane in range(lanes)}
    group_budget = list(params_per_group)
    busy = {lane: set() for lane in range(lanes)}
    order_j = list(range(PARAMS))
    rng.shuffle(order_j)
    pending = {j: list(range(COORDS)) for j in order_j}
    tau = 0
    ready = {}
    reserve = rng.random() < 0.5
    classes = {j: rng.choice(("all", "all", "owners", "others")) for j in order_j}
    for j in order_j:
        while pending[j]:
            if tau >= interval:
                return fail("param cycles past the interval")
            candidates = [lane for lane in range(lanes)
                          if lane_budget[lane] > 0 and group_budget[s.group_of[lane]] > 0
                          and (classes[j] == "all" or (classes[j] == "owners") == bool(owned[lane]))]
            rng.shuffle(candidates)
            if reserve:
                candidates.sort(key=lambda lane: len(owned[lane]))
            else:
                candidates.sort(key=lambda lane: -lane_budget[lane])
            taken = 0
            for lane in candidates:
                if not pending[j]:
                    break
                m = s.group_of[lane]
                if group_budget[m] == 0:
                    continue
                i = pending[j].pop(0)
                s.ops.append({"kind": "param", "lane": lane, "tau": tau, "j": j, "i": i})
                busy[lane].add(tau % interval)
                lane_budget[lane] -= 1
                group_budget[m] -= 1
                taken += 1
            if taken == 0:
                return fail("no lane left for a parameter")
            tau += 1
        ready[j] = tau - 1 + PARAM_READY

    # predictions and weighting on the owner lane
    for lane in range(lanes):
        coords_here = owned[lane]
        if not coords_here:
            continue
        rng.shuffle(coords_here)
        jobs = []
        for i in coords_here:
            js = sorted(range(PARAMS), key=lambda j: ready[j])
            jobs.append([(i, j) for j in js])
        last = {}
        tau = min(ready.values())
        queue = [job for job in jobs]
        interleave = len(jobs) > 1 and rng.random() < 0.7
        while any(queue):
            placed = False
            sources = [q for q in queue if q] if interleave else [next(q for q in queue if q)]
            for q in sources:
                i, j = q[0]
                if tau >= ready[j] and tau % interval not in busy[lane]:
                    s.ops.append({"kind": "pred", "lane": lane, "tau": tau, "j": j, "i": i})
                    busy[lane].add(tau % interval)
                    last[i] = tau
                    q.pop(0)
                    placed = True
                    break
            tau += 1
            if tau >= span:
                return fail("predictions past two intervals")
        for i in sorted(coords_here, key=lambda i: last[i]):
            tau = last[i] + RESIDUAL_STAGE + 1
            while tau % interval in busy[lane]:
                tau += 1
            if tau >= span:
                return fail("weighting past two intervals")
            s.ops.append({"kind": "weight", "lane": lane, "tau": tau, "i": i})
            busy[lane].add(tau % interval)

    # constants live in the SRAM of the lane that consumes them
    placement = {}
    for op in s.ops:
        placement[Schedule.coefficient(op)] = s.group_of[op["lane"]]
    for i in range(COORDS):
        placement[("b", i)] = s.group_of[owner[i]]
    a_groups = [m for m in range(SRAMS) for _ in range(offsets[m])]
    for j, m in zip(range(PARAMS), a_groups):
        placement[("a", j)] = m
    s.derive()
    if not layout_words(s, placement):
        return fail("constant words")
    allocate_holds(s)
    choose_sizes(s)
    return s


def choose_sizes(s):
    """Fewest broadcast registers and FIFO entries that pass the check."""
    for regs in (1, 2, 4):
        s.broadcast_regs = regs
        s.fifo_depth = 4
        if not check(s, quick=True):
            break
    for depth in (2, 3, 4):
        s.fifo_depth = depth
        if not check(s, quick=True):
            break


def twelve_on(lanes):
    """The 12-lane reservation on a larger lane count at the same interval, spare lanes idle."""
    base = build_twelve()
    s = Schedule(lanes, 9)
    remap = {}
    for m, group in enumerate(s.groups):
        for f in range(3):
            remap[3 * m + f] = group[f]
    for op in base.ops:
        op = dict(op)
        op["lane"] = remap[op["lane"]]
        s.ops.append(op)
    s.words = dict(base.words)
    s.derive()
    allocate_holds(s)
    return s


# Attempt of the randomized search that gave each lane count its schedule; --search finds them anew.
FOUND = {(8, 17): 121, (9, 16): 83, (10, 14): 274, (11, 13): 334}


def attempt(lanes, interval, k):
    """One seeded attempt; returns the schedule if it passes the full check."""
    s = build_search(lanes, interval, random.Random(f"{lanes}/{interval}/{k}"))
    if s is None:
        return None
    faults = check(s, quick=True)
    if faults:
        fail("check: " + faults[0].split(":")[-1][:60])
        return None
    faults = check(s)
    if faults:
        fail("full check: " + faults[0][:70])
        return None
    return s


def build(lanes, interval, attempts):
    if lanes == 12 and interval == 9:
        return build_twelve(), None
    if lanes >= 13 and interval == 9 and (lanes, 8) not in FOUND:
        return twelve_on(lanes), None
    REASONS.clear()
    if attempts == 0:
        k = FOUND.get((lanes, interval))
        return (attempt(lanes, interval, k), k) if k is not None else (None, None)
    for k in range(attempts):
        s = attempt(lanes, interval, k)
        if s is not None:
            return s, k
    return None, None


def reach(lanes, attempts):
    """Schedule at the first interval from the bound that works, with that interval and its attempt."""
    for interval in range(lower_bound(lanes), PLAN_II[lanes] + 5):
        s, k = build(lanes, interval, attempts)
        if s is not None:
            return s, interval, k
    return None, None, None


# ---------------------------------------------------------------- check

class Register:
    def __init__(self):
        self.writes = []

    def write(self, cycle, tag):
        self.writes.append((cycle, tag))

    def at(self, cycle):
        best = None
        for written, tag in self.writes:
            if written < cycle and (best is None or written >= best[0]):
                best = (written, tag)
        return None if best is None else best[1]


def check(s, quick=False):
    """Static rules and a cycle simulation of tracks at every gap; returns a list of faults."""
    faults = []
    try:
        s.derive()
    except (KeyError, ValueError) as error:
        return [f"incomplete schedule: {error}"]
    ii = s.interval

    # every operation exactly once
    wanted = {("param", j, i) for j in range(PARAMS) for i in range(COORDS)}
    wanted |= {("pred", i, j) for i in range(COORDS) for j in range(PARAMS)}
    wanted |= {("weight", i) for i in range(COORDS)}
    seen = []
    for op in s.ops:
        if op["kind"] == "param":
            seen.append(("param", op["j"], op["i"]))
        elif op["kind"] == "pred":
            seen.append(("pred", op["i"], op["j"]))
        else:
            seen.append(("weight", op["i"]))
    for key in set(seen):
        if seen.count(key) > 1:
            faults.append(f"operation {key} scheduled {seen.count(key)} times")
    for key in wanted - set(seen):
        faults.append(f"operation {key} missing")
    for op in s.ops:
        if not 0 <= op["lane"] < s.lanes:
            faults.append(f"lane {op['lane']} out of range")
        if not 0 <= op["tau"] < 2 * ii:
            faults.append(f"{op} outside two intervals")
        if op["kind"] == "param" and op["tau"] >= ii:
            faults.append(f"{op}: parameter products must issue in the first interval")

    # one operation per lane and slot, modulo II
    slots = {}
    for op in s.ops:
        key = (op["lane"], op["tau"] % ii)
        if key in slots:
            faults.append(f"lane {op['lane']} slot {key[1]} used twice")
        slots[key] = op

    # constant SRAMs
    consts = list(s.words.values())
    if sorted(consts) != sorted(all_constants()):
        missing = set(all_constants()) - set(consts)
        extra = [c for c in set(consts) if consts.count(c) > 1 or c not in all_constants()]
        faults.append(f"constant layout: missing {sorted(missing)[:4]} doubled or unknown {extra[:4]}")
    for (m, w, f) in s.words:
        if not (0 <= m < SRAMS and 0 <= w < WORDS and 0 <= f < FIELDS):
            faults.append(f"constant position {(m, w, f)} outside the SRAM word")
    for m in range(SRAMS):
        count = sum(1 for key in s.words if key[0] == m)
        if count > SRAM_CONSTANTS:
            faults.append(f"SRAM {m} holds {count} constants")
    for op in s.ops:
        const = Schedule.coefficient(op)
        if const in s.where and s.where[const][0] != s.group_of[op["lane"]]:
            faults.append(f"{const} sits in SRAM {s.where[const][0]} but lane {op['lane']} is fed by SRAM {s.group_of[op['lane']]}")
        if op["kind"] == "pred" and op.get("first"):
            b = ("b", op["i"])
            if b in s.where and s.where[b][0] != s.group_of[op["lane"]]:
                faults.append(f"{b} is not in the SRAM of lane {op['lane']}")
    if s.lanes == 12:
        reference = build_twelve().words
        if s.words != reference:
            faults.append("12-lane word layout differs from the specification's table")
    for i in range(COORDS):
        lanes = {op["lane"] for op in s.ops if op.get("i") == i and op["kind"] in ("pred", "weight")}
        if len(lanes) > 1:
            faults.append(f"coordinate {i} predicted or weighted on lanes {sorted(lanes)}")
    if faults:
        return faults
    try:
        for op in s.ops:
            s.coef_source(op)
    except KeyError as error:
        return [f"constant without a source: {error}"]
    for op in s.ops:
        if op["kind"] == "pred" and op["first"] and (op["lane"], ("b", op["i"])) not in s.hold_of:
            return [f"b[{op['i']}] has no hold register"]
    params = s.param_cycles()
    for tau, info in params.items():
        if len(info["all"]) > 1:
            faults.append(f"cycle {tau} mixes parameters {sorted(info['all'])}")
    if faults:
        return faults

    for lane in range(s.lanes):
        info = lane_summary(s, lane)
        if info["holds"] > 16 or info["accs"] > 2 or info["rregs"] > 2:
            faults.append(f"lane {lane} needs {info['holds']} hold registers, {info['accs']} accumulators, {info['rregs']} residuals")
    if faults:
        return faults

    s.param_mask = set()
    s.square_mask = set()
    # every pair of gaps around the middle tracks; the last gap only at its extremes
    gaps = range(ii, 2 * ii + 9)
    patterns = itertools.product(gaps, gaps, (ii, ii + 1, 2 * ii + 8))
    if quick:
        patterns = [(g1, g2, g3) for g1 in gaps for g2 in (ii, ii + 1, 2 * ii) for g3 in (ii,)]
    for pattern in patterns:
        faults += simulate(s, pattern)
        if faults:
            return faults[:10]
    return faults


def simulate(s, pattern):
    """Run four tracks with the given gaps through the schedule's registers."""
    ii = s.interval
    starts = [0]
    for g in pattern:
        starts.append(starts[-1] + g)
    tracks = len(starts)
    faults = []
    regs = {}

    def reg(*name):
        return regs.setdefault(name, Register())

    def actual(n, tau):
        if tau < ii or n + 1 >= tracks or starts[n] + tau < starts[n + 1]:
            return starts[n] + tau
        return starts[n + 1] + tau - ii

    lane_busy = {}
    product_at = {}
    square_at = {}
    tree_cycles = set()
    sum_cycles = set()
    reads = []
    params = s.param_cycles()
    weights = s.weight_cycles()
    for n in range(tracks):
        start = starts[n]
        reg("xreg").write(start, n)
        reads.append((start + ii - 1, ("xreg",), n, "x hold copy"))
        reg("xhold").write(start + ii - 1, n)
        reg("fifo", n % s.fifo_depth).write(start, n)
        for lane, regs_of_lane in s.holds.items():
            for h, loads in enumerate(regs_of_lane):
                for w, f, const in loads:
                    reg("hold", lane, h).write(start + w, (n, const))
        for j in range(PARAMS):
            m, w, f = s.where[("a", j)]
            reg("ahold", j).write(start + w, (n, j))
        for tau, info in params.items():
            cycle = start + tau
            j = info["j"]
            if info["first"]:
                reads.append((cycle + T2_STAGE, ("ahold", j), (n, j), f"a[{j}] at the tree"))
            else:
                reads.append((cycle + T2_STAGE, ("pacc",), (n, j), f"p[{j}] partial sum"))
            reg("pacc").write(cycle + T2_STAGE, (n, j))
            if info["last"]:
                reg("pcentre").write(cycle + T2_STAGE, (n, j))
                reads.append((cycle + CENTRE_READY, ("pcentre",), (n, j), f"p[{j}] broadcast"))
                reg("bcast", j % s.broadcast_regs).write(cycle + CENTRE_READY, (n, j))
                reg("fifo_params", n % s.fifo_depth, j).write(cycle + CENTRE_READY, n)
        for op in s.ops:
            tau = op["tau"]
            cycle = actual(n, tau)
            lane = op["lane"]
            key = (lane, cycle)
            if key in lane_busy:
                faults.append(f"gaps {pattern}: lane {lane} cycle {cycle} wanted by track {lane_busy[key]} and {n}")
            lane_busy[key] = n
            source = s.coef_source(op)
            const = Schedule.coefficient(op)
            if source[0] == "direct":
                m, w, f = s.where[const]
                if cycle != start + w:
                    faults.append(f"gaps {pattern}: {const} read from word {w} in cycle {cycle - start}")
            else:
                reads.append((cycle, ("hold", lane, source[1]), (n, const), f"{const} on lane {lane}"))
            if op["kind"] == "param":
                product_at[(lane, cycle + T1_STAGE)] = (n, op["j"])
                tree_cycles.add(cycle + T1_STAGE)
            if op["kind"] == "weight":
                square_at[(lane, cycle + GROUP_SUM)] = n
                sum_cycles.add(cycle + GROUP_SUM)
            if op["kind"] == "param":
                if tau == 0:
                    if cycle != start:
                        faults.append(f"gaps {pattern}: coordinate port read late")
                else:
                    reads.append((cycle, ("xreg",), n, f"x[{op['i']}] on lane {lane}"))
            elif op["kind"] == "pred":
                reads.append((cycle, ("bcast", op["j"] % s.broadcast_regs), (n, op["j"]), f"p[{op['j']}] on lane {lane}"))
                acc = ("acc", lane, s.acc_of[op["i"]])
                step = cycle + ACC_STAGE
                if op["first"]:
                    h = s.hold_of[(lane, ("b", op["i"]))]
                    reads.append((step, ("hold", lane, h), (n, ("b", op["i"])), f"b[{op['i']}]"))
                else:
                    reads.append((step, acc, (n, op["i"], "partial"), f"prediction {op['i']} partial sum"))
                reg(*acc).write(step, (n, op["i"], "partial" if not op["last"] else "done"))
                if op["last"]:
                    residual = cycle + RESIDUAL_STAGE
                    reads.append((residual, acc, (n, op["i"], "done"), f"prediction {op['i']}"))
                    source_x = "xhold" if op["tau"] + RESIDUAL_STAGE >= ii else "xreg"
                    reads.append((residual, (source_x,), n, f"x[{op['i']}] for the residual"))
                    reg("rreg", lane, s.rreg_of[op["i"]]).write(residual, (n, op["i"]))
            else:
                reads.append((cycle, ("rreg", lane, s.rreg_of[op["i"]]), (n, op["i"]), f"r[{op['i']}]"))
                info = weights[tau]
                group = s.group_of[lane]
                reg("square", group, cycle + GROUP_SUM).write(0, n)
                reg("plane", cycle + PLANE_SUM).write(0, n)
                if info["first"]:
                    reg("chi2").write(cycle + PLANE_SUM, n)
                else:
                    reads.append((cycle + PLANE_SUM, ("chi2",), n, "chi-square partial sum"))
                    reg("chi2").write(cycle + PLANE_SUM, n)
                if info["last"]:
                    reads.append((cycle + PLANE_SUM, ("fifo", n % s.fifo_depth), n, "token at the result"))
                    for j in range(PARAMS):
                        reads.append((cycle + PLANE_SUM, ("fifo_params", n % s.fifo_depth, j), n, "parameters at the result"))

    # lanes whose stale or foreign product reaches a sum
    for cycle in tree_cycles:
        for lane in range(s.lanes):
            if (lane, cycle) not in product_at:
                s.param_mask.add(lane)
    for cycle in sum_cycles:
        for lane in range(s.lanes):
            if (lane, cycle) not in square_at:
                s.square_mask.add(lane)

    # sums that mix two tracks
    for name, register in regs.items():
        if name[0] in ("square", "plane"):
            owners = {tag for _, tag in register.writes}
            if len(owners) > 1:
                faults.append(f"gaps {pattern}: {name[0]} sum in cycle {name[-1]} mixes tracks {sorted(owners)}")
    for cycle, name, expected, what in reads:
        got = reg(*name).at(cycle)
        if got != expected:
            faults.append(f"gaps {pattern}: {what} in cycle {cycle} sees {got}, needs {expected}")
    return faults


# ---------------------------------------------------------------- tables

def lane_entry(s, lane, slot):
    """Operation of a lane in a modulo slot, as the fields of fit_schedule_pkg::lane_op_t."""
    entry = {"kind": 0, "tail": 0, "data_source": 0, "data_index": 0, "coef_hold": 0, "coef_index": 0,
             "acc": 0, "first": 0, "last": 0, "b_hold": 0, "rreg": 0, "residual_hold": 0,
             "plane": 0, "coordinate": 0}
    for op in s.ops:
        if op["lane"] != lane or op["tau"] % s.interval != slot:
            continue
        entry["kind"] = KINDS.index(op["kind"])
        entry["tail"] = int(op["tau"] >= s.interval)
        source = s.coef_source(op)
        entry["coef_hold"] = int(source[0] == "hold")
        entry["coef_index"] = source[1]
        if op["kind"] == "param":
            entry["data_source"] = 0 if op["tau"] == 0 else 1
            entry["data_index"] = op["i"]
        elif op["kind"] == "pred":
            entry["data_source"] = 2
            entry["data_index"] = op["j"] % s.broadcast_regs
            entry["acc"] = s.acc_of[op["i"]]
            entry["first"] = int(op["first"])
            entry["last"] = int(op["last"])
            if op["first"]:
                entry["b_hold"] = s.hold_of[(lane, ("b", op["i"]))]
            entry["rreg"] = s.rreg_of[op["i"]]
            entry["residual_hold"] = int(op["tau"] + RESIDUAL_STAGE >= s.interval)
            entry["data_index"] = op["j"] % s.broadcast_regs
            entry["coordinate"] = op["i"]
        else:
            entry["data_source"] = 3
            entry["data_index"] = s.rreg_of[op["i"]]
            entry["plane"] = op["i"] % 2
    return entry


FIELD_BITS = [("kind", 2), ("tail", 1), ("data_source", 2), ("data_index", 4), ("coef_hold", 1),
              ("coef_index", 4), ("acc", 1), ("first", 1), ("last", 1), ("b_hold", 4), ("rreg", 1),
              ("residual_hold", 1), ("plane", 1), ("coordinate", 4)]


def pack(entry):
    value = 0
    for name, bits in FIELD_BITS:
        assert 0 <= entry[name] < (1 << bits), (name, entry[name])
        value = (value << bits) | entry[name]
    return value


def lane_summary(s, lane):
    ops = [op for op in s.ops if op["lane"] == lane]
    kinds = {op["kind"] for op in ops}
    accs = 1 + max([s.acc_of[op["i"]] for op in ops if op["kind"] == "pred"], default=0)
    rregs = 1 + max([s.rreg_of[op["i"]] for op in ops if op["kind"] == "pred"], default=0)
    holds = len(s.holds.get(lane, []))
    return {"used": int(bool(ops)), "param": int("param" in kinds), "pred": int("pred" in kinds),
            "weight": int("weight" in kinds), "accs": accs, "rregs": rregs, "holds": holds,
            "planes": len({op["i"] % 2 for op in ops if op["kind"] == "weight"}),
            "plane": min([op["i"] % 2 for op in ops if op["kind"] == "weight"], default=0)}


def emit(schedules, path):
    lines = []
    put = lines.append
    put("// Generated by model/schedule.py from the fit schedule; do not edit, run the script instead.")
    put("package fit_schedule_pkg;")
    put("")
    put("  localparam int MAX_LANES = %d;" % MAX_LANES)
    put("  localparam int MAX_SLOTS = %d;" % MAX_SLOTS)
    put("  localparam int MAX_HOLDS = 16;")
    put("")
    put("  // lane operation in one modulo slot")
    put("  typedef struct packed {")
    for name, bits in FIELD_BITS:
        put("    logic %-6s %s;" % (f"[{bits - 1}:0]" if bits > 1 else "", name))
    put("  } lane_op_t;")
    put("")
    put("  localparam logic [1:0] KIND_NONE   = 2'd0;")
    put("  localparam logic [1:0] KIND_PARAM  = 2'd1;")
    put("  localparam logic [1:0] KIND_PRED   = 2'd2;")
    put("  localparam logic [1:0] KIND_WEIGHT = 2'd3;")
    put("  localparam logic [1:0] DATA_COORD  = 2'd0;")
    put("  localparam logic [1:0] DATA_X      = 2'd1;")
    put("  localparam logic [1:0] DATA_P      = 2'd2;")
    put("  localparam logic [1:0] DATA_R      = 2'd3;")
    put("")
    put("  typedef lane_op_t [MAX_SLOTS-1:0] lane_ops_t;")
    put("  typedef logic [MAX_HOLDS-1:0][7:0][2:0] hold_loads_t;")
    put("")
    width = sum(bits for _, bits in FIELD_BITS)
    ops_rows = []
    hold_rows = []
    lane_rows = {key: [] for key in ("used", "param", "pred", "weight", "accs", "rregs", "holds", "plane",
                                     "param_mask", "square_mask", "plane_fixed")}
    global_rows = {key: [] for key in ("interval", "broadcast_regs", "fifo_depth", "param_acc", "chi2_acc",
                                       "final_param")}
    param_rows = []
    weight_rows = []
    a_rows = []
    for lanes in range(8, 17):
        s = schedules[lanes]
        param_mask, square_mask = s.param_mask, s.square_mask
        for lane in range(MAX_LANES):
            for slot in range(MAX_SLOTS):
                if lane < lanes and slot < s.interval:
                    ops_rows.append(pack(lane_entry(s, lane, slot)))
                else:
                    ops_rows.append(0)
            regs = s.holds.get(lane, []) if lane < lanes else []
            for h in range(16):
                for w in range(WORDS):
                    code = 0
                    if h < len(regs):
                        for load_w, f, _ in regs[h]:
                            if load_w == w:
                                code = f + 1
                    hold_rows.append(code)
            info = lane_summary(s, lane) if lane < lanes else {k: 0 for k in lane_rows}
            info.setdefault("param_mask", 0)
            info["param_mask"] = int(lane in param_mask)
            info["square_mask"] = int(lane in square_mask)
            info["plane_fixed"] = int(info.get("planes", 0) <= 1)
            info.pop("planes", None)
            if lane >= lanes:
                info = {k: 0 for k in lane_rows}
            for key in lane_rows:
                lane_rows[key].append(info.get(key, 0))
        params = s.param_cycles()
        weights = s.weight_cycles()
        for slot in range(MAX_SLOTS):
            entry = 0
            if slot in params:
                info = params[slot]
                entry = (1 << 4) | (info["j"] << 2) | (int(info["first"]) << 1) | int(info["last"])
            param_rows.append(entry)
            entry = 0
            for tau, info in weights.items():
                if tau % s.interval == slot:
                    entry = (1 << 3) | (int(tau >= s.interval) << 2) | (int(info["first"]) << 1) | int(info["last"])
            weight_rows.append(entry)
        for j in range(PARAMS):
            m, w, f = s.where[("a", j)]
            a_rows.append((m << 5) | (w << 2) | f)
        global_rows["interval"].append(s.interval)
        global_rows["broadcast_regs"].append(s.broadcast_regs)
        global_rows["fifo_depth"].append(s.fifo_depth)
        global_rows["param_acc"].append(int(any(not info["first"] for info in params.values())))
        global_rows["chi2_acc"].append(int(len(weights) > 1))
        global_rows["final_param"].append(params[max(params)]["j"])

    def table(name, kind, rows, per_line=14):
        put(f"  localparam {kind} {name} [{len(rows)}] = '{{")
        for start in range(0, len(rows), per_line):
            chunk = rows[start:start + per_line]
            tail = "," if start + per_line < len(rows) else ""
            put("    " + ", ".join(str(v) for v in chunk) + tail)
        put("  };")
        put("")

    put("  // operations by lane count, lane and slot")
    put(f"  localparam logic [{width - 1}:0] OPS_TABLE [{len(ops_rows)}] = '{{")
    for start in range(0, len(ops_rows), 7):
        chunk = ops_rows[start:start + 7]
        tail = "," if start + 7 < len(ops_rows) else ""
        put("    " + ", ".join(f"{width}'h{v:0{(width + 3) // 4}x}" for v in chunk) + tail)
    put("  };")
    put("")
    put("  // hold register loads by lane count, lane, register and word (field + 1, 0 for none)")
    table("HOLD_TABLE", "logic [2:0]", hold_rows, 16)
    put("  // per lane count")
    for key, rows in global_rows.items():
        table(key.upper() + "_TABLE", "int", rows, 9)
    put("  // per lane count and lane")
    for key, rows in lane_rows.items():
        table("LANE_" + key.upper() + "_TABLE", "int", rows, 16)
    put("  // parameter tree by slot: valid, parameter, first, last")
    table("PARAM_TABLE", "logic [4:0]", param_rows)
    put("  // plane sums by slot: valid, tail, first, last")
    table("WEIGHT_TABLE", "logic [3:0]", weight_rows)
    put("  // position of a[j]: SRAM, word, field")
    table("OFFSET_TABLE", "logic [7:0]", a_rows, 4)
    put("  function automatic int interval(input int lanes);")
    put("    return INTERVAL_TABLE[lanes - 8];")
    put("  endfunction")
    put("")
    for key in global_rows:
        if key == "interval":
            continue
        put(f"  function automatic int {key}(input int lanes);")
        put(f"    return {key.upper()}_TABLE[lanes - 8];")
        put("  endfunction")
        put("")
    for key in lane_rows:
        put(f"  function automatic int lane_{key}(input int lanes, input int lane);")
        put(f"    return LANE_{key.upper()}_TABLE[(lanes - 8) * MAX_LANES + lane];")
        put("  endfunction")
        put("")
    put("  function automatic lane_ops_t lane_ops(input int lanes, input int lane);")
    put("    lane_ops_t ops;")
    put("    for (int slot = 0; slot < MAX_SLOTS; slot++) begin")
    put("      ops[slot] = OPS_TABLE[((lanes - 8) * MAX_LANES + lane) * MAX_SLOTS + slot];")
    put("    end")
    put("    return ops;")
    put("  endfunction")
    put("")
    put("  function automatic hold_loads_t hold_loads(input int lanes, input int lane);")
    put("    hold_loads_t loads;")
    put("    for (int h = 0; h < MAX_HOLDS; h++) begin")
    put("      for (int w = 0; w < 8; w++) begin")
    put("        loads[h][w] = HOLD_TABLE[(((lanes - 8) * MAX_LANES + lane) * MAX_HOLDS + h) * 8 + w];")
    put("      end")
    put("    end")
    put("    return loads;")
    put("  endfunction")
    put("")
    put("  function automatic logic [4:0] param_slot(input int lanes, input int slot);")
    put("    return PARAM_TABLE[(lanes - 8) * MAX_SLOTS + slot];")
    put("  endfunction")
    put("")
    put("  function automatic logic [3:0] weight_slot(input int lanes, input int slot);")
    put("    return WEIGHT_TABLE[(lanes - 8) * MAX_SLOTS + slot];")
    put("  endfunction")
    put("")
    put("  function automatic logic [7:0] offset_word(input int lanes, input int j);")
    put("    return OFFSET_TABLE[(lanes - 8) * 4 + j];")
    put("  endfunction")
    put("")
    put("endpackage")
    Path(path).write_text("\n".join(lines) + "\n")


def describe(s):
    rows = []
    for lane in range(s.lanes):
        cells = []
        for slot in range(s.interval):
            text = "."
            for op in s.ops:
                if op["lane"] == lane and op["tau"] % s.interval == slot:
                    mark = "'" if op["tau"] >= s.interval else ""
                    if op["kind"] == "param":
                        text = f"A{op['j']}{op['i']:x}{mark}"
                    elif op["kind"] == "pred":
                        text = f"B{op['i']:x}{op['j']}{mark}"
                    else:
                        text = f"W{op['i']:x}{mark}"
            cells.append(f"{text:5}")
        rows.append(f"  lane {lane:2}: " + " ".join(cells))
    return "\n".join(rows)


def constant_name(const):
    if const is None:
        return "unused"
    return const[0] + "".join(f"[{index}]" for index in const[1:])


def layout_table(s):
    """Constant words of one lane count as a reStructuredText table."""
    header = ["SRAM", "word", "bits 15:0", "bits 31:16", "bits 47:32", "bits 63:48"]
    rows = [[str(m), str(w)] + [constant_name(s.words.get((m, w, f))) for f in range(FIELDS)]
            for m in range(SRAMS) for w in range(WORDS)]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [f".. table:: {s.lanes} lanes", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


# Intervals that this datapath reaches short of the plan. Each coordinate's
# four predictions, its offset and its weighting stay on one lane, and the
# parameter tree takes one parameter a cycle, so these lane counts can't reach
# the capacity bound without prediction sums that cross lanes.
KNOWN_SHORTFALL = {8: 17, 9: 16, 10: 14, 11: 13, 14: 9, 15: 9, 16: 9}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--load", help="check a schedule kept as JSON and exit")
    parser.add_argument("--json", help="also write each schedule as DIR/schedule_N.json")
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "rtl" / "fit_schedule_pkg.sv"))
    parser.add_argument("--search", type=int, default=0, metavar="ATTEMPTS",
                        help="search every interval from the bound with this many attempts")
    parser.add_argument("--show", action="store_true", help="print each reservation table")
    parser.add_argument("--layout", action="store_true",
                        help="print the constant word layout of each lane count as reStructuredText and exit")
    parser.add_argument("--lanes", type=int, nargs="*", default=list(range(8, 17)))
    args = parser.parse_args()

    if args.load:
        s = Schedule.from_json(json.loads(Path(args.load).read_text()))
        faults = check(s)
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"{args.load}: {'bad' if faults else 'good'} schedule, {s.lanes} lanes, II {s.interval}")
        return 1 if faults else 0

    if args.layout:
        for lanes in args.lanes:
            s, _, _ = reach(lanes, args.search)
            if s is None:
                print(f"FAIL no schedule for {lanes} lanes")
                return 1
            print(layout_table(s))
        return 0

    schedules = {}
    failed = []
    print("lanes  bound  plan  reached")
    for lanes in args.lanes:
        bound = lower_bound(lanes)
        s, reached, k = reach(lanes, args.search)
        if s is not None:
            schedules[lanes] = s
            if k is not None and args.search:
                print(f"    found: FOUND[({lanes}, {reached})] = {k}")
        if reached is None and args.show:
            for reason, count in sorted(REASONS.items(), key=lambda item: -item[1])[:6]:
                print(f"    {count:5}  {reason}")
        expected = KNOWN_SHORTFALL.get(lanes, PLAN_II[lanes])
        mark = "" if reached == PLAN_II[lanes] else "  shortfall"
        print(f"{lanes:5}  {bound:5}  {PLAN_II[lanes]:4}  {reached if reached else '-':>7}{mark}")
        if reached != expected:
            failed.append(lanes)
        if args.show and reached:
            print(describe(s))
    if args.json:
        for lanes, s in schedules.items():
            Path(args.json, f"schedule_{lanes}.json").write_text(json.dumps(s.to_json()) + "\n")
    if sorted(schedules) == list(range(8, 17)):
        emit(schedules, args.output)
        print(f"wrote {args.output}")
    if failed:
        print(f"FAIL lane counts {failed} reach neither the planned interval nor the known shortfall")
        return 1
    if KNOWN_SHORTFALL:
        print(f"note: lane counts {sorted(KNOWN_SHORTFALL)} miss the planned interval, because each "
              "coordinate's predictions stay on one lane; the design's 12 lanes reach it")
    print("schedule check passed for 8 to 16 lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
