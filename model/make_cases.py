#!/usr/bin/env python3
"""Write the testbench scenarios in tests/cases/ from the reference model."""

import itertools
import math
import os
import sys

# one thread is plenty for the least-squares fits of the constants
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import geometry  # noqa: E402
from trf_model import (CHI2_CUT_PHI, CHI2_CUT_Z, BIN_SHIFT, CLASS_ENABLE, CONST_ADDR,  # noqa: E402
                       CONST_WDATA_HI, CONST_WDATA_LO, DUP_THRESHOLD, INCOMPLETE, N_LAYERS,
                       ClassConstants, Registers, TrackIn, TrackOut, fit,
                       local_coordinates, origin_phi_address, origin_z_address, pack_marker,
                       pack_stub, run_slice)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

EVENT_PERIOD = 378
FABRIC_PERIOD_NS = 4.158
CORE_PERIOD_NS = 1.188
FABRIC_CYCLES_PER_WRITE = 15
DRAIN_CYCLES = 120

_constants = {}


def constants(cls, aligned=False):
    key = (cls, aligned)
    if key not in _constants:
        radii = geometry.ALIGNED_RADII_MM if aligned else geometry.RADII_MM
        _constants[key] = geometry.class_constants(cls, radii)
    return _constants[key]


# Register writes

def constant_writes(cls, values):
    writes = []
    for m, words in enumerate(values.sram_words()):
        writes.append((CONST_ADDR, (m << 8) | (8 * cls)))
        for word in words:
            writes.append((CONST_WDATA_LO, word & 0xFFFFFFFF))
            writes.append((CONST_WDATA_HI, word >> 32))
    return writes


def register_writes(classes, threshold=3, cut_phi=0xFFFFF, cut_z=0xFFFFF, bin_shift=0):
    writes = []
    for layer in range(N_LAYERS):
        writes.append((origin_phi_address(layer), geometry.ORIGIN_PHI[layer] & 0x1FFFF))
        writes.append((origin_z_address(layer), geometry.ORIGIN_Z[layer] & 0x1FFFF))
    writes += [(DUP_THRESHOLD, threshold), (CHI2_CUT_PHI, cut_phi), (CHI2_CUT_Z, cut_z),
               (BIN_SHIFT, bin_shift)]
    writes.append((CLASS_ENABLE, sum(1 << cls for cls in classes)))
    return writes


def is_constant_write(write):
    return write[0] in (CONST_ADDR, CONST_WDATA_LO, CONST_WDATA_HI)


# Stubs of one event

class EventStubs:
    """Stubs of one event per layer, with handles that resolve to indices."""

    def __init__(self, number, rng):
        self.number = number
        self.rng = rng
        self.pending = [[] for _ in range(N_LAYERS)]
        self.fixed = [dict() for _ in range(N_LAYERS)]
        self.stubs = None

    @property
    def tag(self):
        return self.number % 256

    def add(self, layer, stub, position=None):
        self.pending[layer].append(stub)
        handle = (layer, len(self.pending[layer]) - 1)
        if position is not None:
            self.fixed[layer][handle[1]] = position
        return handle

    def add_particle(self, helix, noise=True):
        x = geometry.helix_coordinates(helix)
        rng = self.rng if noise else None
        return x, [self.add(layer, geometry.raw_stub(x, layer, rng)) for layer in range(N_LAYERS)]

    def add_displaced(self, x, layer, sigmas):
        """A stub displaced by a number of resolutions in phi, as from a near hit."""
        sigma = geometry.resolutions()
        moved = np.array(x, dtype=float)
        moved[2 * layer] += sigmas * sigma[2 * layer]
        return self.add(layer, geometry.raw_stub(moved, layer, self.rng))

    def noise_stub(self):
        phi = self.rng.uniform(-0.45, 0.45) / geometry.PHI_UNIT
        z = self.rng.uniform(-1400.0, 1400.0) / geometry.Z_UNIT_MM
        return (int(round(phi)) + geometry.ORIGIN_PHI[0], int(round(z)))

    def finish(self, counts):
        """Fill every layer with noise to its count and shuffle."""
        self.stubs = []
        self.index = []
        for layer in range(N_LAYERS):
            pending = self.pending[layer]
            total = max(counts[layer], len(pending))
            free = [slot for slot in range(total) if slot not in self.fixed[layer].values()]
            order = list(self.rng.permutation(free))
            index = {}
            for handle_index in range(len(pending)):
                if handle_index in self.fixed[layer]:
                    index[handle_index] = self.fixed[layer][handle_index]
                else:
                    index[handle_index] = int(order.pop())
            stubs = [None] * total
            for handle_index, position in index.items():
                stubs[position] = pending[handle_index]
            for position in range(total):
                if stubs[position] is None:
                    stubs[position] = self.noise_stub()
            self.stubs.append(stubs)
            self.index.append(index)

    def pointer(self, handle):
        if isinstance(handle, int):
            return handle
        layer, handle_index = handle
        return self.index[layer][handle_index]

    def lane_words(self, lane, order="interleave"):
        """Stub words of a lane, layer order kept, without the marker."""
        layers = [self.stubs[3 * lane + code] for code in range(3)]
        words = []
        if order == "interleave":
            for position in range(max(len(stubs) for stubs in layers)):
                for code in range(3):
                    if position < len(layers[code]):
                        words.append(pack_stub(code, *layers[code][position]))
        else:
            for code in range(3):
                words += [pack_stub(code, *stub) for stub in layers[code]]
        return words


class TrackPlan:
    def __init__(self, cls, handles, mask=None, last=False):
        self.cls = cls
        self.handles = handles
        self.mask = geometry.class_mask(cls) if mask is None else mask
        self.last = last

    def word(self, event):
        pointers = [0] * N_LAYERS
        for layer in range(N_LAYERS):
            if (self.mask >> layer) & 1:
                pointers[layer] = event.pointer(self.handles[layer])
        return TrackIn(tag=event.tag, cls=self.cls, mask=self.mask, pointers=pointers,
                       last=self.last).pack()


# Scenario

class Scenario:
    def __init__(self, name, classes, first_tag, seed, **settings):
        self.name = name
        self.classes = classes
        self.rng = np.random.default_rng(seed)
        self.lanes = [dict(), dict()]
        self.tracks = []
        self.number = first_tag
        self.registers_only = register_writes(classes, **settings)
        self.config = self.registers_only[:-1]
        for cls in classes:
            self.config += constant_writes(cls, constants(cls))
        self.config.append(self.registers_only[-1])
        self.reload = []
        self.ready_low = None
        self.dropped_cycles = (set(), set())
        self.notes = []

        # the block discards each stream through its first marker after reset
        sync = self.number - 1
        self.put(0, 0, [pack_marker(sync)])
        self.put(1, 0, [pack_marker(sync)])
        self.offer(0, TrackIn(tag=sync % 256, last=True).pack())

    def put(self, lane, cycle, words):
        for word in words:
            assert cycle not in self.lanes[lane], f"{self.name}: lane {lane} busy at {cycle}"
            self.lanes[lane][cycle] = word
            cycle += 1
        return cycle

    def offer(self, earliest, word):
        if self.tracks:
            earliest = max(earliest, self.tracks[-1][0])
        self.tracks.append((earliest, word))

    def new_event(self):
        event = EventStubs(self.number, self.rng)
        self.number += 1
        return event

    def marker(self, event):
        return pack_marker(event.tag)

    def emit(self, event, start_a, start_b):
        """Both lanes with markers; returns the cycle after the later marker."""
        end_a = self.put(0, start_a, event.lane_words(0) + [self.marker(event)])
        end_b = self.put(1, start_b, event.lane_words(1) + [self.marker(event)])
        return max(end_a, end_b)

    def emit_tracks(self, event, plans, earliest):
        for plan in plans:
            self.offer(earliest, plan.word(event))

    def end_only(self, event, earliest):
        self.offer(earliest, TrackIn(tag=event.tag, last=True).pack())

    # Model

    def lane_stream(self, lane):
        return [self.lanes[lane][cycle] for cycle in sorted(self.lanes[lane])]

    def run_model(self, config=None):
        registers = Registers()
        for address, data in (config or self.config):
            registers.write(address, data)
        dropped = tuple({position for position, cycle in enumerate(sorted(self.lanes[lane]))
                         if cycle in self.dropped_cycles[lane]} for lane in range(2))
        return run_slice(registers, self.lane_stream(0), self.lane_stream(1),
                         [word for _, word in self.tracks], dropped)

    # Files

    def last_cycle(self):
        stub_end = max(max(lane) if lane else 0 for lane in self.lanes)
        return max(stub_end, self.tracks[-1][0] if self.tracks else 0)

    def core_cycles(self):
        writes = len(self.config)
        bus = writes * FABRIC_CYCLES_PER_WRITE * FABRIC_PERIOD_NS / CORE_PERIOD_NS
        traffic = self.last_cycle() + DRAIN_CYCLES if self.tracks else 0
        return int(math.ceil(bus)) + traffic, writes, traffic

    def stub_lines(self):
        if not any(self.lanes):
            return []
        lines = []
        for cycle in range(max(max(lane) if lane else 0 for lane in self.lanes) + 1):
            value = 0
            word_a = self.lanes[0].get(cycle)
            word_b = self.lanes[1].get(cycle)
            if word_a is not None:
                value |= (1 << 81) | (word_a << 40)
            if word_b is not None:
                value |= (1 << 80) | word_b
            lines.append(value)
        return lines

    def write(self, expected2=None):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        expected, block = self.run_model()
        files = {
            "stub.hex": (self.stub_lines(), 21),
            "tracks.hex": ([(earliest << 64) | word for earliest, word in self.tracks], 24),
            "expected.hex": (expected, 24),
            "config.hex": ([(address << 32) | data for address, data in self.config], 12),
            "config_regs.hex": ([(address << 32) | data for address, data in self.registers_only],
                                12),
            "counters.hex": (list(block.counters().values()), 8),
        }
        if self.reload:
            files["reload.hex"] = ([(address << 32) | data for address, data in self.reload], 12)
        if self.ready_low is not None:
            files["ready.hex"] = (list(self.ready_low), 8)
        if expected2 is not None:
            assert len(expected2) == len(expected)
            files["expected2.hex"] = (expected2, 24)
        counts = [len(files[name][0]) if name in files else 0
                  for name in ("stub.hex", "tracks.hex", "expected.hex", "config.hex",
                               "reload.hex", "config_regs.hex")]
        files["counts.hex"] = (counts, 8)
        for name in os.listdir(folder):
            if name.endswith(".hex") and name not in files:
                os.remove(os.path.join(folder, name))
        for name, (values, digits) in files.items():
            write_hex(os.path.join(folder, name), values, digits)
        return expected, block


def write_hex(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            assert 0 <= value < (1 << (4 * digits)), f"{path}: value too wide"
            stream.write(f"{value:0{digits}x}\n")


# Track helpers

def fit_of(plan, event, registers, stubs_from=None):
    """The model's fit of a planned track, with the stubs of another event if given."""
    source = stubs_from or event
    stubs = [source.stubs[layer][event.pointer(plan.handles[layer])]
             if (plan.mask >> layer) & 1 else None for layer in range(N_LAYERS)]
    x = local_coordinates(stubs, plan.mask, registers)
    return fit(constants(plan.cls), x, plan.mask)


def chi2_of(plan, event, registers):
    """Chi-square sum of a planned track, from the model's own fit."""
    result = fit_of(plan, event, registers)
    return result.chi2_phi + result.chi2_z


def geometry_registers():
    registers = Registers()
    registers.origin_phi = list(geometry.ORIGIN_PHI)
    registers.origin_z = list(geometry.ORIGIN_Z)
    return registers


def particle_track(scenario, event, cls, curvature_limit=geometry.MAX_CURVATURE):
    helix = geometry.random_helix(scenario.rng, cls // 8, curvature_limit)
    x, handles = event.add_particle(helix)
    return x, handles


def duplicate_of(scenario, event, cls, x, handles, shared):
    """A second track of the same particle that keeps `shared` of its stubs."""
    mask = geometry.class_mask(cls)
    layers = [layer for layer in range(N_LAYERS) if (mask >> layer) & 1]
    keep = set(scenario.rng.choice(layers, size=min(shared, len(layers)), replace=False).tolist())
    copy = list(handles)
    for layer in layers:
        if layer not in keep:
            copy[layer] = event.add_displaced(x, layer, float(scenario.rng.uniform(2.0, 8.0)))
    return copy


def fake_handles(scenario, donors):
    """One stub from each of several particles, a combination with large chi-square."""
    return [donors[int(scenario.rng.integers(len(donors)))][layer] for layer in range(N_LAYERS)]


def standard_event(scenario, event, classes, particles, duplicates=0, fakes=0, missing=0,
                   shared=3):
    """Plans of particle tracks, duplicates next to their originals, and fakes."""
    rng = scenario.rng
    plans = []
    donors = []
    for index in range(particles):
        cls = classes[int(rng.integers(len(classes)))]
        x, handles = particle_track(scenario, event, cls)
        donors.append(handles)
        plans.append(TrackPlan(cls, handles))
        if index < duplicates:
            plans.append(TrackPlan(cls, duplicate_of(scenario, event, cls, x, handles, shared)))
    for _ in range(fakes):
        if len(donors) >= 2:
            plans.append(TrackPlan(classes[0], fake_handles(scenario, donors)))
    for _ in range(missing):
        if plans:
            plan = plans[int(rng.integers(len(plans)))]
            layers = [layer for layer in range(N_LAYERS) if (plan.mask >> layer) & 1]
            layer = int(rng.choice(layers))
            handles = list(plan.handles)
            handles[layer] = ("miss", layer)
            plans.append(TrackPlan(plan.cls, handles, plan.mask))
    return plans


def resolve_misses(event, plans):
    for plan in plans:
        for layer, handle in enumerate(plan.handles):
            if isinstance(handle, tuple) and handle[0] == "miss":
                plan.handles[layer] = len(event.stubs[layer]) + int(event.rng.integers(0, 4))


def close_event(event, plans):
    if plans:
        plans[-1].last = True


def small_event(scenario, start, classes, particles, counts_range=(0, 20), duplicates=0,
                fakes=0, missing=0, shared=3, track_delay=4):
    event = scenario.new_event()
    plans = standard_event(scenario, event, classes, particles, duplicates, fakes, missing, shared)
    counts = [int(scenario.rng.integers(*counts_range)) for _ in range(N_LAYERS)]
    event.finish(counts)
    resolve_misses(event, plans)
    end = scenario.emit(event, start, start)
    if plans:
        close_event(event, plans)
        scenario.emit_tracks(event, plans, end + track_delay)
    else:
        scenario.end_only(event, end + track_delay)
    return event, plans


# Scenarios

def full_event(scenario, start, counts_a, counts_b, burst=False, last_earliest=None,
               classes=(8, 16), duplicates=4, fakes=4):
    event = scenario.new_event()
    particles = 42 - duplicates - fakes
    plans = standard_event(scenario, event, list(classes), particles, duplicates, fakes)
    assert len(plans) == 42
    event.finish(list(counts_a) + list(counts_b))
    scenario.put(0, start, event.lane_words(0, "layers" if burst else "interleave")
                 + [scenario.marker(event)])
    scenario.put(1, start, event.lane_words(1) + [scenario.marker(event)])
    close_event(event, plans)
    for plan in plans[:-1]:
        scenario.offer(start, plan.word(event))
    scenario.offer(start if last_earliest is None else last_earliest, plans[-1].word(event))
    return event


def workload():
    scenario = Scenario("workload", [8, 16], 250, seed=11, cut_phi=64, cut_z=64)

    # lone track on an idle block for the latency figure
    event = scenario.new_event()
    x, handles = particle_track(scenario, event, 8)
    event.finish([2] * N_LAYERS)
    end = scenario.emit(event, 10, 10)
    scenario.emit_tracks(event, [TrackPlan(8, handles, last=True)], end + 40)

    start = 400
    for _ in range(9):
        full_event(scenario, start, (120, 120, 120), (100, 80, 60))
        start += EVENT_PERIOD
    return scenario


# latest acceptance of event E's end word after event E+2's first stub
CONTRACT_LIMIT = 3


def contract(name, lateness, seed):
    scenario = Scenario(name, [8, 16], 3, seed=seed, cut_phi=64, cut_z=64)
    first = 10
    for index in range(8):
        start = first + index * EVENT_PERIOD
        full_event(scenario, start, (120, 100, 100), (80, 80, 80), burst=True,
                   last_earliest=start + 2 * EVENT_PERIOD + lateness)
    return scenario


# staged constant word of a class that no track uses, rewritten under traffic
BUS_CONST_ADDR = 8 * 31
BUS_CONST_LOW = 0x5A5A0F0F


def contract_bus():
    """contract with a bus access at the end word of most events. The track
    before each end word is taken 2 cycles earlier, so that the end word waits
    the longest dispatch interval, and the access is timed to hold it further.
    Every track is a distinct particle, so that every window entry is live and
    the output shows each dispatch."""
    scenario = Scenario("contract_bus", [8, 16], 3, seed=15, cut_phi=64, cut_z=64)
    scenario.config.insert(-1, (CONST_ADDR, BUS_CONST_ADDR))
    scenario.config.insert(-1, (CONST_WDATA_LO, BUS_CONST_LOW))

    first = 10
    for index in range(8):
        start = first + index * EVENT_PERIOD
        limit = start + 2 * EVENT_PERIOD + CONTRACT_LIMIT
        event = scenario.new_event()
        plans = standard_event(scenario, event, [8, 16], 42)
        event.finish([120, 100, 100, 80, 80, 80])
        scenario.put(0, start, event.lane_words(0, "layers") + [scenario.marker(event)])
        scenario.put(1, start, event.lane_words(1) + [scenario.marker(event)])
        close_event(event, plans)
        for plan in plans[:-2]:
            scenario.offer(start, plan.word(event))
        scenario.offer(limit - 2, plans[-2].word(event))
        scenario.offer(limit, plans[-1].word(event))

    # one line for each end word that has an event E+2 after it; zero: no access
    accesses = ["none", "constant", "register", "constant", "none", "constant"]
    for number, access in enumerate(accesses):
        if access == "constant":
            scenario.reload.append((CONST_WDATA_HI, 0x1000 + number))
        elif access == "register":
            scenario.reload.append((DUP_THRESHOLD, 3))
        else:
            scenario.reload.append((0, 0))
    assert scenario.run_model()[0] == scenario.run_model(
        scenario.config + [write for write in scenario.reload if write[0]])[0]
    scenario.notes.append("bus accesses at the end words: " + " ".join(accesses))
    return scenario


def two_event_instance(scenario, start, lane, code):
    """A control event, a feeder event, event E and event E+1 on one lane.

    The burst layer's stubs come last in the control event and in E, and the
    next event's stubs on that layer follow the marker at once. The feeder's
    12 tokens are dispatched during E's burst, so their reads leave stubs of E
    buffered behind its marker; the control event has no reads in its burst.
    The feeder's last dispatch comes 21 cycles before E's marker, so that only
    the buffer holds E's track back."""
    other = 1 - lane
    small = 3

    def lane_words(event, burst_last):
        words = {}
        for code_index in range(3):
            layer = 3 * lane + code_index
            words[code_index] = [pack_stub(code_index, *stub) for stub in event.stubs[layer]]
        burst = words.pop(code)
        rest = [word for code_index in sorted(words) for word in words[code_index]]
        return rest + burst if burst_last else burst + rest

    def other_words(event):
        return event.lane_words(other) + [scenario.marker(event)]

    def one_track(event):
        x, handles = particle_track(scenario, event, 8)
        return [TrackPlan(8, handles, last=True)]

    counts = [small] * N_LAYERS
    layer = 3 * lane + code

    # control: burst of 60 with an idle dispatch
    control = scenario.new_event()
    control_plans = one_track(control)
    control.finish([60 if index == layer else small for index in range(N_LAYERS)])
    scenario.put(other, start, other_words(control))
    end = scenario.put(lane, start + 2, lane_words(control, True) + [scenario.marker(control)])
    scenario.emit_tracks(control, control_plans, start)

    # feeder: its tokens are dispatched during E's burst
    feeder = scenario.new_event()
    feeder_plans = standard_event(scenario, feeder, [8], 12)
    feeder.finish([max(16, small)] * N_LAYERS)
    close_event(feeder, feeder_plans)
    scenario.put(other, end, other_words(feeder))
    end = scenario.put(lane, end, lane_words(feeder, False) + [scenario.marker(feeder)])

    # E: 120 stubs on the burst layer at its end
    event = scenario.new_event()
    event_plans = one_track(event)
    event.finish([120 if index == layer else small for index in range(N_LAYERS)])
    e_start = end + 40
    scenario.put(other, e_start, other_words(event))
    burst_start = e_start + 2 * small
    scenario.emit_tracks(feeder, feeder_plans, burst_start - 2)
    scenario.emit_tracks(event, event_plans, burst_start - 2)
    marker = scenario.put(lane, e_start, lane_words(event, True) + [scenario.marker(event)])

    # E+1: its burst layer first, straight after E's marker
    following = scenario.new_event()
    following_plans = standard_event(scenario, following, [8], 2)
    following.finish([30 if index == layer else small for index in range(N_LAYERS)])
    close_event(following, following_plans)
    end = scenario.put(lane, marker, lane_words(following, False) + [scenario.marker(following)])
    scenario.put(other, marker + 1, other_words(following))
    scenario.emit_tracks(following, following_plans, end + 4)
    scenario.notes.append(f"lane {'AB'[lane]} layer {layer + 1}: control {control.tag:02x}, "
                          f"feeder {feeder.tag:02x}, E {event.tag:02x} marker at {marker - 1}")
    return end + 400


def two_events_buffered():
    scenario = Scenario("two_events_buffered", [8], 40, seed=17)
    start = 10
    start = two_event_instance(scenario, start, 0, 0)
    two_event_instance(scenario, start, 1, 2)
    return scenario


def sparse_backpressure():
    """Output held off from before event X's tracks until after X+7's stubs.
    X has 40 tracks, more than the window and its buffer take without output,
    so the slots stay with X and X+1, and every stub of X+2 to X+7 waits in its
    layer buffer. From the 33rd on a layer, they are dropped. No stub arrives
    between the release of the output and the end of the backlog."""
    scenario = Scenario("sparse_backpressure", [8, 9, 10], 100, seed=19)
    rng = scenario.rng
    start = 10
    small_event(scenario, start, [8, 9], 2, (2, 6))
    start += 200

    # X and X+1 take both slots
    held = scenario.new_event()
    held_plans = standard_event(scenario, held, [8, 9, 10], 40)
    held.finish([44] * N_LAYERS)
    close_event(held, held_plans)
    low = start - 10
    scenario.emit(held, start, start)
    scenario.emit_tracks(held, held_plans, start)
    small_event(scenario, start + 150, [8, 9], 3, (2, 6))
    start += 400

    # X+2 to X+7: few stubs, empty layers, all buffered
    layer_counts = [
        [6, 0, 9, 4, 12, 3],
        [8, 5, 0, 7, 10, 0],
        [0, 9, 6, 8, 9, 4],
        [7, 6, 5, 0, 8, 6],
        [9, 0, 7, 9, 0, 8],
        [8, 7, 8, 6, 5, 10],
    ]
    buffered = [0] * N_LAYERS
    for counts in layer_counts:
        event = scenario.new_event()
        plans = []
        for cls in (8, 9, 10, 8):
            x, handles = particle_track(scenario, event, cls)
            plans.append(TrackPlan(cls, handles))
        for plan in plans:
            for index in range(N_LAYERS):
                if counts[index] == 0 and (plan.mask >> index) & 1:
                    plan.handles[index] = 0
        for index in range(N_LAYERS):
            if counts[index] == 0:
                event.pending[index] = []
        event.finish(counts)
        # tracks pointing at the first and at the last stub of a layer
        plans.append(TrackPlan(8, [0] * N_LAYERS))
        plans.append(TrackPlan(8, [max(0, count - 1) for count in counts]))
        close_event(event, plans)
        end = scenario.emit(event, start, start)
        scenario.emit_tracks(event, plans, end + 4)
        for lane in range(2):
            cycles = sorted(cycle for cycle in scenario.lanes[lane] if start <= cycle < end)
            for cycle in cycles:
                kind = scenario.lanes[lane][cycle] >> 38
                if kind == 3:
                    continue
                index = 3 * lane + kind
                buffered[index] += 1
                if buffered[index] > 32:
                    scenario.dropped_cycles[lane].add(cycle)
        start += int(rng.integers(60, 90))

    # output released well after the last of these stubs; the backlog drains
    # before the next stub
    high = start + 100
    scenario.ready_low = (low, high)
    start = high + 2000
    for _ in range(2):
        small_event(scenario, start, [8, 9], 3, (2, 8))
        start += 200
    scenario.notes.append(f"trk_out_ready low from cycle {low} to {high}; "
                          f"stubs per layer behind the held slots {buffered}")
    return scenario


def r11_event(scenario, start, order):
    """Held H1 worse than N, held H2 better, N matching both, H1 and H2 apart."""
    registers = geometry_registers()
    while True:
        event = scenario.new_event()
        helix = geometry.random_helix(scenario.rng, 1, 0.1)
        x, good = event.add_particle(helix)
        near = [event.add_displaced(x, layer, 6.0) for layer in range(3)]
        far = [event.add_displaced(x, layer, 40.0) for layer in range(3, 6)]
        event.finish([8] * N_LAYERS)
        tracks = {
            "H2": TrackPlan(8, good[:3] + good[3:]),
            "N": TrackPlan(8, near + good[3:]),
            "H1": TrackPlan(8, near + far),
        }
        chi2 = {name: chi2_of(plan, event, registers) for name, plan in tracks.items()}
        if chi2["H2"] < chi2["N"] < chi2["H1"]:
            break
        scenario.number -= 1
    plans = [tracks[name] for name in order]
    close_event(event, plans)
    end = scenario.emit(event, start, start)
    scenario.emit_tracks(event, plans, end + 4)
    scenario.notes.append(f"tag {event.tag:02x}: order {' '.join(order)}")


def distinct_event(scenario, start, count, extra=()):
    """count tracks that share fewer stubs than the threshold, then extra duplicates."""
    event = scenario.new_event()
    plans = []
    particles = []
    for _ in range(count):
        x, handles = particle_track(scenario, event, 8)
        particles.append((x, handles))
        plans.append(TrackPlan(8, handles))
    # two tracks that share two stubs, one short of the threshold
    plans[1].handles = plans[0].handles[:2] + plans[1].handles[2:]
    for original, shared in extra:
        x, handles = particles[original]
        plans.append(TrackPlan(8, duplicate_of(scenario, event, 8, x, handles, shared)))
    event.finish([16] * N_LAYERS)
    close_event(event, plans)
    end = scenario.emit(event, start, start)
    scenario.emit_tracks(event, plans, end + 4)
    return event


def duplicates():
    scenario = Scenario("duplicates", [8, 10], 120, seed=21, cut_phi=0x400, cut_z=0x400,
                        bin_shift=0x21)
    start = 10
    orders = [("H1", "H2", "N"), ("H1", "N", "H2"), ("H2", "H1", "N"),
              ("H2", "N", "H1"), ("N", "H1", "H2"), ("N", "H2", "H1")]
    for order in orders:
        r11_event(scenario, start, order)
        start += 250

    # eviction: held tracks beyond the window depth are sent
    distinct_event(scenario, start, 9)
    start += 250
    distinct_event(scenario, start, 10, extra=[(0, 4)])
    start += 250
    distinct_event(scenario, start, 11, extra=[(8, 3)])
    start += 250
    distinct_event(scenario, start, 12, extra=[(0, 5), (10, 3)])
    start += 250

    # duplicate pair back to back after output backpressure
    event = scenario.new_event()
    plans = []
    for index in range(5):
        x, handles = particle_track(scenario, event, 8 if index % 2 else 10)
        plans.append(TrackPlan(8 if index % 2 else 10, handles))
    x, handles = particle_track(scenario, event, 8)
    plans.insert(4, TrackPlan(8, handles))
    plans.insert(5, TrackPlan(8, duplicate_of(scenario, event, 8, x, handles, 4)))
    event.finish([12] * N_LAYERS)
    close_event(event, plans)
    end = scenario.emit(event, start, start)
    scenario.emit_tracks(event, plans, end + 4)
    scenario.notes.append(f"tag {event.tag:02x}: duplicate pair in track words 5 and 6")
    return scenario


def events_out(expected):
    """Output words by event tag: ([track words], end word)."""
    events = {}
    for word in expected:
        out = TrackOut.unpack(word)
        tracks, _ = events.setdefault(out.tag, ([], None))
        if out.is_end:
            events[out.tag] = (tracks, out)
        else:
            tracks.append(out)
    return events


def check_survivors(scenario, wanted):
    """The model sends exactly the wanted tracks, as (class, parameters), per tag."""
    expected, _ = scenario.run_model()
    events = events_out(expected)
    for tag, tracks in wanted.items():
        sent = [(out.cls, out.params) for out in events[tag][0]]
        assert sent == tracks, f"{scenario.name}: tag {tag:02x} sends {sent}, not {tracks}"


def chain_event(scenario, start, order, survivors):
    """A shares layers 1 to 3 with B, and B layers 4 to 6 with C; A and C share none."""
    registers = geometry_registers()
    while True:
        event = scenario.new_event()
        helix = geometry.random_helix(scenario.rng, 1, 0.1)
        x, good = event.add_particle(helix)
        inner = [event.add_displaced(x, layer, 8.0) for layer in range(3)]
        outer = [event.add_displaced(x, layer, 5.0) for layer in range(3, 6)]
        event.finish([8] * N_LAYERS)
        tracks = {
            "A": TrackPlan(8, good),
            "B": TrackPlan(8, good[:3] + outer),
            "C": TrackPlan(8, inner + outer),
        }
        chi2 = {name: chi2_of(plan, event, registers) for name, plan in tracks.items()}
        if chi2["A"] < chi2["B"] < chi2["C"]:
            break
        scenario.number -= 1
    plans = [tracks[name] for name in order]
    close_event(event, plans)
    end = scenario.emit(event, start, start)
    scenario.emit_tracks(event, plans, end + 4)
    survivors[event.tag] = [(8, fit_of(tracks["A"], event, registers).params)]
    scenario.notes.append(f"tag {event.tag:02x}: order {' '.join(order)}, chi-square "
                          + " ".join(f"{name} {chi2[name]}" for name in "ABC"))


def dup_chain():
    scenario = Scenario("dup_chain", [8], 20, seed=22)
    survivors = {}
    start = 10
    for order in itertools.permutations("ABC"):
        chain_event(scenario, start, order, survivors)
        start += 250
    check_survivors(scenario, survivors)
    return scenario


# Disabled class in the duplicate compare: class 5 is loaded with zero
# weights, so its chi-square is always 0, and left disabled
OFF_CLASS = 5
ON_CLASS = 6


def without_weights(values):
    return ClassConstants(values.A, values.a, values.B, values.b, [0] * 12)


def rank_event(scenario, start, order, survivors):
    """X of an enabled class, and Y and Z of the disabled one. Y shares layers
    1 to 4 with X, and Z shares layers 1 to 3 with Y."""
    registers = geometry_registers()
    while True:
        event = scenario.new_event()
        helix = geometry.random_helix(scenario.rng, 0, 0.1)
        x, good = event.add_particle(helix)
        displaced = [event.add_displaced(x, layer, 6.0) for layer in range(3)]
        other = [event.add_displaced(x, layer, -4.0) for layer in (3, 5)]
        event.finish([8] * N_LAYERS)
        tracks = {
            "X": TrackPlan(ON_CLASS, displaced + good[3:]),
            "Y": TrackPlan(OFF_CLASS, displaced + good[3:]),
            "Z": TrackPlan(OFF_CLASS, displaced + [other[0], good[4], other[1]]),
        }
        chi2_x = chi2_of(tracks["X"], event, registers)
        if chi2_x >= 20:
            break
        scenario.number -= 1
    plans = [tracks[name] for name in order]
    close_event(event, plans)
    end = scenario.emit(event, start, start)
    scenario.emit_tracks(event, plans, end + 4)
    # X wins whenever it is there, and of Y and Z, both at chi-square 0, the earlier
    best = "X" if "X" in order else order[0]
    survivors[event.tag] = [(tracks[best].cls, fit_of(tracks[best], event, registers).params)]
    scenario.notes.append(f"tag {event.tag:02x}: order {' '.join(order)}, X chi-square {chi2_x}")


def class_off():
    scenario = Scenario("class_off", [ON_CLASS], 150, seed=23)
    scenario.config[-1:-1] = constant_writes(OFF_CLASS, without_weights(constants(OFF_CLASS)))
    survivors = {}
    start = 10
    for order in (("X", "Y"), ("Y", "X"), ("Y", "Z"), ("Z", "Y"), ("Y", "X", "Z")):
        rank_event(scenario, start, order, survivors)
        start += 250
    check_survivors(scenario, survivors)
    return scenario


def markers():
    scenario = Scenario("markers", [8, 16], 40, seed=31)
    period = 300
    start = 10

    def plain(start, particles=4):
        return small_event(scenario, start, [8, 16], particles, (4, 12), duplicates=1)

    def planned(particles=4):
        event = scenario.new_event()
        plans = standard_event(scenario, event, [8, 16], particles, 1)
        event.finish([int(scenario.rng.integers(4, 12)) for _ in range(N_LAYERS)])
        close_event(event, plans)
        return event, plans

    plain(start)
    start += period

    # lane A loses the marker of the first event of a pair
    first, first_plans = planned()
    second, second_plans = planned()
    scenario.put(0, start, first.lane_words(0))
    end_b = scenario.put(1, start, first.lane_words(1) + [scenario.marker(first)])
    scenario.emit_tracks(first, first_plans, end_b + 4)
    start += period
    end = scenario.emit(second, start, start)
    scenario.emit_tracks(second, second_plans, end + 4)
    scenario.notes.append(f"tags {first.tag:02x} {second.tag:02x}: lane A marker lost")
    start += period

    plain(start)
    start += period

    # lane B loses a marker
    first, first_plans = planned()
    second, second_plans = planned()
    end_a = scenario.put(0, start, first.lane_words(0) + [scenario.marker(first)])
    scenario.put(1, start, first.lane_words(1))
    scenario.emit_tracks(first, first_plans, end_a + 4)
    start += period
    end = scenario.emit(second, start, start)
    scenario.emit_tracks(second, second_plans, end + 4)
    scenario.notes.append(f"tags {first.tag:02x} {second.tag:02x}: lane B marker lost")
    start += period

    plain(start)
    start += period

    # last flag lost on the track input. The next event's first word is offered
    # well before this event's stub markers, so that every track of this event
    # is dispatched after the skip is seen.
    event, plans = planned()
    plans[-1].last = False
    scenario.put(0, start, event.lane_words(0))
    scenario.put(1, start, event.lane_words(1))
    scenario.put(0, start + 150, [scenario.marker(event)])
    scenario.put(1, start + 150, [scenario.marker(event)])
    scenario.emit_tracks(event, plans, start + 4)
    following, following_plans = planned()
    scenario.emit_tracks(following, following_plans[:1], start + 60)
    start += period
    end = scenario.emit(following, start, start)
    scenario.emit_tracks(following, following_plans[1:], end + 4)
    scenario.notes.append(f"tag {event.tag:02x}: last flag lost on the track input")
    start += period

    # doubled marker on lane A
    event, plans = planned()
    end_a = scenario.put(0, start, event.lane_words(0) + [scenario.marker(event)])
    end_a = scenario.put(0, end_a + 3, [scenario.marker(event)])
    end_b = scenario.put(1, start, event.lane_words(1) + [scenario.marker(event)])
    scenario.emit_tracks(event, plans, max(end_a, end_b) + 4)
    scenario.notes.append(f"tag {event.tag:02x}: lane A marker doubled")
    start += period

    # doubled end-of-event word on the track input
    event, plans = plain(start)
    scenario.end_only(event, scenario.tracks[-1][0] + 1)
    scenario.notes.append(f"tag {event.tag:02x}: end-of-event track word doubled")
    start += period

    plain(start)
    start += period

    # lane A loses two markers in a row. Lane B holds the third event's stubs
    # back until the first event's slot can be released.
    events = [planned() for _ in range(3)]
    for index, (event, plans) in enumerate(events):
        words_a = events[index][0].lane_words(0)
        if index == 2:
            words_a.append(scenario.marker(event))
        end_a = scenario.put(0, start, words_a)
        start_b = start + 150 if index == 2 else start
        end_b = scenario.put(1, start_b, event.lane_words(1) + [scenario.marker(event)])
        scenario.emit_tracks(event, plans, max(end_a, end_b) + 4 if index == 2 else end_b + 4)
        start += period
    scenario.notes.append(f"tags {events[0][0].tag:02x} to {events[2][0].tag:02x}: "
                          "lane A loses two markers")

    plain(start)
    start += period

    # An event without track words is closed by the next event's first word.
    # Its stubs are all in by then and the queue is empty, so its end token
    # is dispatched in the cycle that the skip is seen.
    skipped = scenario.new_event()
    skipped.finish([int(scenario.rng.integers(4, 12)) for _ in range(N_LAYERS)])
    scenario.emit(skipped, start, start)
    start += period
    following, following_plans = planned()
    end = scenario.emit(following, start, start)
    scenario.emit_tracks(following, following_plans, end + 4)
    scenario.notes.append(f"tag {skipped.tag:02x}: no track words, closed by the next event's first word")
    return scenario


def framing():
    """Event 5 with two tracks, 6 with none and 7 with one, close together."""
    scenario = Scenario("framing", [8], 5, seed=25)
    start = 10
    for particles in (2, 0, 1):
        small_event(scenario, start, [8], particles, (4, 10))
        start += 60
    expected, _ = scenario.run_model()
    words = [(out.tag, "end" if out.is_end else "track") for out in map(TrackOut.unpack, expected)]
    assert words == [(5, "track"), (5, "track"), (5, "end"), (6, "end"), (7, "track"),
                     (7, "end")], words
    return scenario


def lost_last():
    """Event E loses its last flag, and every track word of E+1 comes before
    E+1's stubs. Its pointers are below E's write counts, so a fetch from E's
    slot would give valid stubs and another fit."""
    scenario = Scenario("lost_last", [8], 170, seed=27)
    registers = geometry_registers()
    start = 10
    small_event(scenario, start, [8], 3, (6, 12))
    start += 200

    lost = scenario.new_event()
    lost_plans = standard_event(scenario, lost, [8], 4, duplicates=1)
    lost.finish([24] * N_LAYERS)
    following = scenario.new_event()
    following_plans = standard_event(scenario, following, [8], 4, duplicates=1)
    following.finish([16] * N_LAYERS)
    close_event(following, following_plans)

    # E's markers come late, so that all of E's tracks are dispatched after
    # E+1's first word has closed E
    scenario.put(0, start, lost.lane_words(0))
    scenario.put(1, start, lost.lane_words(1))
    scenario.put(0, start + 150, [scenario.marker(lost)])
    scenario.put(1, start + 150, [scenario.marker(lost)])
    scenario.emit_tracks(lost, lost_plans, start + 4)
    scenario.emit_tracks(following, following_plans, start + 60)
    scenario.emit(following, start + 250, start + 250)
    scenario.notes.append(f"tag {lost.tag:02x}: last flag lost; tag {following.tag:02x}: "
                          "track words before its stubs")
    start += 500
    small_event(scenario, start, [8], 3, (6, 12))

    for plan in following_plans:
        own = fit_of(plan, following, registers).params
        assert own != fit_of(plan, following, registers, stubs_from=lost).params
    expected, block = scenario.run_model()
    events = events_out(expected)
    assert events[lost.tag][1].quality == INCOMPLETE
    assert all(out.quality & INCOMPLETE for out in events[lost.tag][0])
    assert events[following.tag][0] and not any(out.quality & INCOMPLETE
                                                 for out in events[following.tag][0])
    assert block.counters()["MARKER_ERRORS_T"] == 1
    return scenario


def pointers():
    scenario = Scenario("pointers", [8, 9], 200, seed=41)
    rng = scenario.rng
    start = 10

    # 121 stubs on layer 1: the last one is dropped
    event = scenario.new_event()
    plans = []
    x, handles = particle_track(scenario, event, 8)
    handles[0] = event.add(0, geometry.raw_stub(x, 0, rng), position=120)
    plans.append(TrackPlan(8, handles))
    x, handles = particle_track(scenario, event, 8)
    handles[0] = event.add(0, geometry.raw_stub(x, 0, rng), position=119)
    plans.append(TrackPlan(8, handles))
    x, handles = particle_track(scenario, event, 9)
    plans.append(TrackPlan(9, handles))
    x, handles = particle_track(scenario, event, 8)
    plans.append(TrackPlan(8, handles))
    event.finish([121, 20, 20, 20, 20, 20])
    close_event(event, plans)
    scenario.put(0, start, event.lane_words(0, "layers") + [scenario.marker(event)])
    scenario.put(1, start, event.lane_words(1) + [scenario.marker(event)])
    scenario.emit_tracks(event, plans, start + 200)
    scenario.notes.append(f"tag {event.tag:02x}: 121 stubs on layer 1, pointers 120 and 119")
    start += 400

    # short layers: layer 5 holds 4 stubs and layer 6 none
    event = scenario.new_event()
    plans = []
    x, handles = particle_track(scenario, event, 8)
    plans.append(TrackPlan(8, handles[:4] + [4, 0]))
    x, handles = particle_track(scenario, event, 8)
    plans.append(TrackPlan(8, handles[:4] + [100, 127]))
    x, handles = particle_track(scenario, event, 9)
    plans.append(TrackPlan(9, [0, handles[1], 127] + handles[3:5] + [5]))
    plans.append(TrackPlan(8, [30, 31, 32, 33, 60, 0]))
    x, handles = particle_track(scenario, event, 8)
    plans.append(TrackPlan(8, handles[:4] + [handles[4], 0]))
    event.pending[5] = []
    event.finish([6, 6, 6, 6, 4, 0])
    close_event(event, plans)
    end = scenario.emit(event, start, start)
    scenario.emit_tracks(event, plans, end + 4)
    scenario.notes.append(f"tag {event.tag:02x}: pointers above short layers, one track misses all")
    start += 250

    # the track with last misses every layer
    event = scenario.new_event()
    plans = standard_event(scenario, event, [8, 9], 2)
    plans.append(TrackPlan(9, [0, 40, 41, 42, 43, 44]))
    event.finish([5] * N_LAYERS)
    close_event(event, plans)
    end = scenario.emit(event, start, start)
    scenario.emit_tracks(event, plans, end + 4)
    scenario.notes.append(f"tag {event.tag:02x}: the last track misses every layer")
    start += 250

    # an event without tracks, then a plain one
    event = scenario.new_event()
    event.finish([3] * N_LAYERS)
    end = scenario.emit(event, start, start)
    scenario.end_only(event, end + 4)
    start += 250
    small_event(scenario, start, [8, 9], 3, (2, 8), missing=1)
    return scenario


def reload():
    scenario = Scenario("reload", [8, 16], 90, seed=51, cut_phi=64, cut_z=64)
    start = 10
    for _ in range(24):
        event = scenario.new_event()
        plans = []
        for cls in (8, 16, 8, 16):
            x, handles = particle_track(scenario, event, cls)
            plans.append(TrackPlan(cls, handles))
        event.finish([int(scenario.rng.integers(4, 10)) for _ in range(N_LAYERS)])
        close_event(event, plans)
        end = scenario.emit(event, start, start)
        scenario.emit_tracks(event, plans, end + 4)
        start += 200

    enable = (1 << 8) | (1 << 16)
    scenario.reload = ([(CLASS_ENABLE, enable & ~(1 << 8))]
                       + constant_writes(8, constants(8, aligned=True))
                       + [(CLASS_ENABLE, enable)])
    new_config = scenario.config + scenario.reload
    expected2, _ = scenario.run_model(new_config)
    return scenario, expected2


def reset_traffic(name, seed, track_spacing=None):
    """Six small events. With a spacing, each event's track words are offered
    from its fifth stub cycle on, one every track_spacing cycles, so that the
    track input is busy while the stubs arrive."""
    scenario = Scenario(name, [8, 16], 60, seed=seed, cut_phi=64, cut_z=64)
    start = 10
    for _ in range(6):
        if track_spacing is None:
            small_event(scenario, start, [8, 16], 5, (10, 30), duplicates=1, fakes=1)
        else:
            event = scenario.new_event()
            plans = standard_event(scenario, event, [8, 16], 5, duplicates=1, fakes=1)
            event.finish([int(scenario.rng.integers(10, 30)) for _ in range(N_LAYERS)])
            scenario.emit(event, start, start)
            close_event(event, plans)
            for index, plan in enumerate(plans):
                scenario.offer(start + 4 + track_spacing * index, plan.word(event))
        start += EVENT_PERIOD
    return scenario


def registers():
    scenario = Scenario("registers", [], 0, seed=61)
    scenario.lanes = [dict(), dict()]
    scenario.tracks = []
    scenario.config = [
        (DUP_THRESHOLD, 5),
        (CHI2_CUT_PHI, 0x12345),
        (CHI2_CUT_Z, 0xABCDE),
        (BIN_SHIFT, 0x53),
        (CLASS_ENABLE, 0xA5A5A5A5),
        (origin_phi_address(2), 0x1FFF0),
        (origin_z_address(5), 0x0ABCD),
        (CONST_ADDR, 0x2A5),
        (CONST_WDATA_LO, 0x89ABCDEF),
        (CONST_WDATA_HI, 0x01234567),
    ]
    scenario.registers_only = [write for write in scenario.config if not is_constant_write(write)]
    return scenario


def random_case(name, seed, classes, threshold, cut, bin_shift):
    scenario = Scenario(name, classes, int(seed) % 256, seed=seed, threshold=threshold,
                        cut_phi=cut, cut_z=cut, bin_shift=bin_shift)
    rng = scenario.rng
    start = 10
    for _ in range(12):
        particles = int(rng.integers(0, 9))
        small_event(scenario, start, classes, particles, (0, 25),
                    duplicates=int(rng.integers(0, 3)), fakes=int(rng.integers(0, 2)),
                    missing=int(rng.integers(0, 2)), shared=int(rng.integers(2, 6)))
        start += 200
    return scenario


def main():
    os.makedirs(CASES, exist_ok=True)
    summary = []

    scenarios = [workload(), duplicates(), dup_chain(), class_off(), markers(), lost_last(),
                 framing(), pointers()]
    reload_scenario, expected2 = reload()
    scenarios += [contract("contract", CONTRACT_LIMIT, 13),
                  contract("contract_late", CONTRACT_LIMIT + 20, 33),
                  contract_bus(), two_events_buffered(), sparse_backpressure(),
                  reset_traffic("core_reset", 71, track_spacing=3), reset_traffic("fab_reset", 72),
                  registers(),
                  random_case("random_1", 81, [9, 16], 2, 48, 0x10),
                  random_case("random_2", 82, [8, 23], 4, 0xFFFFF, 0x01)]

    for scenario in scenarios:
        expected, block = scenario.write()
        summary.append((scenario, expected, block))
    expected, block = reload_scenario.write(expected2)
    summary.append((reload_scenario, expected, block))

    # constant SRAM images of all 32 classes
    images = geometry.sram_images([constants(cls) for cls in range(geometry.N_CLASSES)])
    for m, image in enumerate(images):
        write_hex(os.path.join(CASES, f"const_sram{m}.hex"), image, 16)

    # a copy of one expected file with one bit of p0 flipped, for the self-check
    words = [int(line, 16) for line in open(os.path.join(CASES, "duplicates", "expected.hex"))]
    target = next(index for index, word in enumerate(words) if not TrackOut.unpack(word).is_end)
    words[target] ^= 1 << 80
    write_hex(os.path.join(CASES, "corrupted_expected.hex"), words, 24)

    # the testbench's own variants of the workload and duplicates
    import bench_cases
    bench_cases.main()

    build = os.path.join(ROOT, "build", "model")
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(build, "cases_summary.txt"), "w") as report:
        for scenario, expected, block in summary:
            total, writes, traffic = scenario.core_cycles()
            tracks = sum(1 for word in expected if not TrackOut.unpack(word).is_end)
            ends = len(expected) - tracks
            line = (f"{scenario.name:14s} {total:6d} core cycles ({writes:3d} bus writes, "
                    f"{traffic:5d} traffic)  {len(scenario.tracks):4d} track words  "
                    f"{tracks:4d} tracks out  {ends:3d} events")
            print(line)
            report.write(line + "\n")
            counters = block.counters()
            report.write("    " + " ".join(f"{name}={value}" for name, value in counters.items()
                                           if value) + "\n")
            for note in scenario.notes:
                report.write(f"    {note}\n")


if __name__ == "__main__":
    main()
