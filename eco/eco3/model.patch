--- a/model/eco3_cases.py
+++ b/model/eco3_cases.py
@@ -0,0 +1,252 @@
+#!/usr/bin/env python3
+"""Write the core reset scenarios of release 1.8 into a cases folder.
+
+In each, one stub lane synchronizes one event later than the track input
+after a core reset. All three streams are synchronized at 29, and events 30
+and 31 come out normally. The late lane then sends event 32 with its
+marker, the track input the first two of 32's three tracks, and the core
+reset comes 50 stub lines after that marker. From the first stub line after
+the release the late lane sends nine stubs of 33, which are discarded, and
+its marker 33, so it expects 34. The lane in step sends its marker 32 six
+lines later, or six lines earlier in the control, on the line on which the
+track input sends 32's third track with last. Both then expect 33, and the
+lanes go on one event apart up to 36, so the tracks of 33 find only the
+stubs of the lane in step.
+
+The model follows no reset in the middle of traffic, so it runs twice: on
+the words before the reset with the configuration, and on the words after
+it with the registers at their reset values (class 0 disabled, DUP_THRESHOLD
+3), the constant SRAMs kept. The expected output is the first run's words
+and then the second's, and the counters are the second run's, as the reset
+clears them.
+"""
+
+import argparse
+import functools
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import make_cases  # noqa: E402
+import r16_cases  # noqa: E402
+from make_cases import Scenario, write_hex  # noqa: E402
+from trf_model import (CLASS_ENABLE, CLASS_OFF, DUP_THRESHOLD, LAYER_MISSING, N_LAYERS,  # noqa: E402
+                       ClassConstants, Registers, TrackIn, TrackOut, chi2_bin, fit,
+                       local_coordinates, pack_marker, pack_stub, run_slice)
+
+RESET_CLASS = 0
+FIRST_TAG = 30
+CUT_TAG = 32
+LAST_TAG = 36
+STUBS_PER_LAYER = 3
+EVENT_SPACING = 60
+TRACK_DELAY = 4
+RESET_AFTER_MARKER = 50
+IN_STEP_DELAY = 6
+LANE_MASKS = (0x07, 0x38)
+
+# A = B = a = b = 0 and every w = 256: the parameters are 0 and the
+# residuals are the coordinates, so a fit is told apart by its chi-square
+# bins alone. Stub magnitudes are drawn over powers of two, so that the
+# bins vary from stub to stub.
+ZERO_FIT = ClassConstants([[0] * 12 for _ in range(4)], [0] * 4, [[0] * 4 for _ in range(12)],
+                          [0] * 12, [256] * 12)
+MAGNITUDE_BITS = (3.0, 10.5)
+
+
+@functools.lru_cache(maxsize=None)
+def lanes8_constant_writes():
+    """The constant writes of the class in the 8-lane word layout; the
+    schedule takes seconds to build, so it is built once."""
+    return r16_cases.layout_writes(RESET_CLASS, ZERO_FIT, 8)
+
+
+class ResetScenario(Scenario):
+    """A scenario with one core reset at a stub line. The origins stay at
+    their reset value 0, so the reset leaves the coordinates as they were."""
+
+    def __init__(self, name, seed):
+        super().__init__(name, [], FIRST_TAG, seed)
+        enable = (CLASS_ENABLE, 1 << RESET_CLASS)
+        self.registers_only = [(DUP_THRESHOLD, 0), enable]
+        self.config = [(DUP_THRESHOLD, 0)] + make_cases.constant_writes(RESET_CLASS, ZERO_FIT) + [enable]
+        self.config_lanes8 = [(DUP_THRESHOLD, 0)] + lanes8_constant_writes() + [enable]
+        assert len(self.config_lanes8) == len(self.config)
+        self.reset_line = None
+        self.tracks_before = None
+        self.stubs = {}
+
+    def stub_value(self):
+        def one():
+            magnitude = int(round(2.0 ** self.rng.uniform(*MAGNITUDE_BITS)))
+            return magnitude if self.rng.integers(2) else -magnitude
+        return one(), one()
+
+    def lane_event(self, number, lane, start, marker=True):
+        """Three stubs on each layer of a lane, layers interleaved, then the
+        marker; returns the line after the last word."""
+        words = []
+        for _ in range(STUBS_PER_LAYER):
+            for code in range(3):
+                stub = self.stub_value()
+                self.stubs.setdefault((number, 3 * lane + code), []).append(stub)
+                words.append(pack_stub(code, *stub))
+        if marker:
+            words.append(pack_marker(number))
+        return self.put(lane, start, words)
+
+    def track(self, number, pointer, earliest):
+        self.offer(earliest, TrackIn(tag=number % 256, cls=RESET_CLASS, mask=0x3F,
+                                     pointers=[pointer] * N_LAYERS,
+                                     last=pointer == STUBS_PER_LAYER - 1).pack())
+
+    def mark_reset(self, line):
+        assert line > max(max(lane) for lane in self.lanes)
+        self.reset_line = line
+        self.tracks_before = len(self.tracks)
+
+    def run_model(self, config=None):
+        registers = Registers()
+        for address, data in (config or self.config):
+            registers.write(address, data)
+
+        def lane_words(lane, after):
+            return [word for cycle, word in sorted(self.lanes[lane].items())
+                    if (cycle >= self.reset_line) == after]
+
+        track_words = [word for _, word in self.tracks]
+        before, _ = run_slice(registers, lane_words(0, False), lane_words(1, False),
+                              track_words[:self.tracks_before])
+        registers.reset_core()
+        after, block = run_slice(registers, lane_words(0, True), lane_words(1, True),
+                                 track_words[self.tracks_before:])
+        self.words_before = len(before)
+        return before + after, block
+
+    def write_reset_files(self):
+        folder = os.path.join(make_cases.CASES, self.name)
+        write_hex(os.path.join(folder, "reset.hex"),
+                  [self.reset_line, self.words_before, self.tracks_before], 8)
+        write_hex(os.path.join(folder, "config_lanes8.hex"),
+                  [(address << 32) | data for address, data in self.config_lanes8], 12)
+
+    def bins(self, number, pointer, mask):
+        """Chi-square bins of the fit of the stubs at one pointer of an event"""
+        stubs = [self.stubs[(number, layer)][pointer] if (mask >> layer) & 1 else None
+                 for layer in range(N_LAYERS)]
+        registers = Registers()
+        result = fit(ZERO_FIT, local_coordinates(stubs, mask, registers), mask)
+        return chi2_bin(result.chi2_phi, 0), chi2_bin(result.chi2_z, 0)
+
+
+def outline(words):
+    """(tag, mask, quality) of each output word."""
+    return [(out.tag, out.mask, out.quality) for out in map(TrackOut.unpack, words)]
+
+
+def late_lane(name, late, control, seed):
+    """The late lane is lane A (0) or B (1); in the control the lane in step
+    sends its first marker before the late lane does."""
+    scenario = ResetScenario(name, seed)
+    in_step = 1 - late
+
+    cycle = 10
+    for number in range(FIRST_TAG, CUT_TAG):
+        end = max(scenario.lane_event(number, lane, cycle) for lane in (0, 1))
+        for pointer in range(STUBS_PER_LAYER):
+            scenario.track(number, pointer, end + TRACK_DELAY)
+        cycle += EVENT_SPACING
+
+    # the late lane ends the cut event, and two of its tracks wait
+    end = scenario.lane_event(CUT_TAG, late, cycle)
+    for pointer in range(STUBS_PER_LAYER - 1):
+        scenario.track(CUT_TAG, pointer, end + TRACK_DELAY)
+    scenario.mark_reset(end - 1 + RESET_AFTER_MARKER)
+
+    # first words after the release
+    late_marker = scenario.lane_event(CUT_TAG + 1, late, scenario.reset_line) - 1
+    in_step_marker = late_marker + (-IN_STEP_DELAY if control else IN_STEP_DELAY)
+    scenario.put(in_step, in_step_marker, [pack_marker(CUT_TAG)])
+    scenario.track(CUT_TAG, STUBS_PER_LAYER - 1, in_step_marker)
+
+    # the lanes one event apart from then on
+    cycle = late_marker + IN_STEP_DELAY + 1
+    for number in range(CUT_TAG + 1, LAST_TAG + 1):
+        scenario.lane_event(number, in_step, cycle)
+        if number < LAST_TAG:
+            scenario.lane_event(number + 1, late, cycle)
+        for pointer in range(STUBS_PER_LAYER):
+            scenario.track(number, pointer, cycle)
+        cycle += EVENT_SPACING
+
+    first = "lane in step" if control else "late lane"
+    scenario.notes.append(f"late lane {'AB'[late]}, the {first} synchronizes first after the reset")
+
+    # outcome: the late lane's layers are missing from the tracks of 33
+    expected, block = scenario.run_model()
+    kept = LANE_MASKS[in_step]
+    words = []
+    for number in range(FIRST_TAG, CUT_TAG):
+        words += [(number, 0x3F, 0)] * STUBS_PER_LAYER + [(number, 0, 0)]
+    assert scenario.words_before == len(words)
+    words += [(CUT_TAG + 1, kept, LAYER_MISSING | CLASS_OFF)] * STUBS_PER_LAYER + [(CUT_TAG + 1, 0, 0)]
+    for number in range(CUT_TAG + 2, LAST_TAG + 1):
+        words += [(number, 0x3F, CLASS_OFF)] * STUBS_PER_LAYER + [(number, 0, 0)]
+    assert outline(expected) == words, outline(expected)
+    counters = block.counters()
+    tracks_out = STUBS_PER_LAYER * (LAST_TAG - CUT_TAG)
+    assert counters["POINTER_MISSES"] == STUBS_PER_LAYER, counters
+    assert counters["TRACKS_OUT"] == tracks_out, counters
+    # the third track of 32 synchronizes the track input: discarded, but
+    # taken with a mask, so counted
+    assert counters["TRACKS_IN"] == tracks_out + 1, counters
+    assert not any(counters[name] for name in ("DUPLICATES", "STUBS_DROPPED_A", "STUBS_DROPPED_B",
+                                               "MARKER_ERRORS_A", "MARKER_ERRORS_B",
+                                               "MARKER_ERRORS_T", "EMPTY_TRACKS")), counters
+
+    # The fits of 33 must tell its stubs from the stubs of 35 at the same
+    # pointers (the event that the slot of 33 serves in release 1.6), from
+    # the six layers with the late lane's discarded stubs, and from each
+    # other, and every fit of 35 and 36 from the stubs at its pointers two
+    # events before, in the same slot, so that a track fitted from other
+    # stubs shows.
+    cut = CUT_TAG + 1
+    own = [scenario.bins(cut, pointer, kept) for pointer in range(STUBS_PER_LAYER)]
+    assert len(set(own)) == STUBS_PER_LAYER, own
+    for pointer in range(STUBS_PER_LAYER):
+        assert own[pointer] != scenario.bins(cut + 2, pointer, kept), (pointer, own)
+        assert own[pointer] != scenario.bins(cut, pointer, 0x3F), (pointer, own)
+    for number in range(cut + 2, LAST_TAG + 1):
+        for pointer in range(STUBS_PER_LAYER):
+            assert scenario.bins(number, pointer, 0x3F) != scenario.bins(number - 2, pointer, 0x3F), \
+                (number, pointer)
+    return scenario
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
+    parser.add_argument("--cases", default=os.path.join(os.getcwd(), "tests", "cases"),
+                        help="folder that takes one subfolder per scenario")
+    args = parser.parse_args()
+
+    make_cases.CASES = args.cases
+    scenarios = [late_lane("reset_late_a", 0, False, 184), late_lane("reset_late_b", 1, False, 185),
+                 late_lane("reset_in_step", 0, True, 184)]
+
+    outputs = {}
+    for scenario in scenarios:
+        expected, block = scenario.write()
+        scenario.write_reset_files()
+        outputs[scenario.name] = expected
+        total, writes, traffic = scenario.core_cycles()
+        counters = " ".join(f"{name}={value}" for name, value in block.counters().items() if value)
+        print(f"{scenario.name:16s} {total:6d} core cycles ({writes:3d} bus writes, {traffic:5d} traffic)  "
+              f"{len(scenario.tracks):4d} track words  {len(expected):4d} output words  "
+              f"reset at stub line {scenario.reset_line}  {counters}")
+    # the control differs from the first case only in the order of the first markers
+    assert outputs["reset_in_step"] == outputs["reset_late_a"]
+
+
+if __name__ == "__main__":
+    main()
--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -157,7 +157,7 @@
                  "POINTER_MISSES", "MARKER_ERRORS_A", "MARKER_ERRORS_B", "MARKER_ERRORS_T",
                  "EMPTY_TRACKS"]
 COUNTER_BASE = 0x0C0
-ID_VALUE = 0x54524604
+ID_VALUE = 0x54524605
 
 
 def origin_phi_address(layer):
