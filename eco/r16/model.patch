--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -11,8 +11,8 @@
 * which tracks of a class see old or new constants while software reloads it,
 * the INCOMPLETE bit of a track that was dispatched before its event was
   closed by a skip on the track input,
-* the store keeping only the most recent skipped range of each stream (the
-  model keeps all of them),
+* a stub lane that runs more than 127 events ahead of dispatch (128 after a
+  skip of 127), where its tags no longer tell the events apart,
 * resets in the middle of traffic.
 
 The scenario generator places its traffic so that none of these arise, or
@@ -157,7 +157,7 @@
                  "POINTER_MISSES", "MARKER_ERRORS_A", "MARKER_ERRORS_B", "MARKER_ERRORS_T",
                  "EMPTY_TRACKS"]
 COUNTER_BASE = 0x0C0
-ID_VALUE = 0x54524603
+ID_VALUE = 0x54524604
 
 
 def origin_phi_address(layer):
@@ -426,7 +426,11 @@
         self._open()
 
     def passed(self, event):
-        return self.synchronized and 1 <= self.expected - event <= 127
+        # A marker leaves the lane 1 to 127 events past every event it
+        # closes, or 128 past the first one after a skip of 127, and both
+        # count as passed. The scenarios keep each lane within that reach of
+        # dispatch, so an event that the lane has closed is one it passed.
+        return self.synchronized and event < self.expected
 
     def layer(self, event, code):
         stored = self.events.get(event)
--- a/model/r16_cases.py
+++ b/model/r16_cases.py
@@ -0,0 +1,356 @@
+#!/usr/bin/env python3
+"""Write the event framing and dispatch scenarios of release 1.6 into a cases folder."""
+
+import argparse
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import geometry  # noqa: E402
+import make_cases  # noqa: E402
+import schedule  # noqa: E402
+from make_cases import Scenario, TrackPlan, constants, particle_track  # noqa: E402
+from trf_model import (CONST_ADDR, CONST_WDATA_HI, CONST_WDATA_LO, INCOMPLETE,  # noqa: E402
+                       N_LAYERS, TrackIn, TrackOut, pack_marker)
+
+FRAMING_CLASS = 0
+MARKER_SPACING = 12
+WRAP_SPACING = 10
+
+
+def outline(expected):
+    """(tag, end word, INCOMPLETE) of each output word."""
+    words = [TrackOut.unpack(word) for word in expected]
+    return [(out.tag, out.is_end, bool(out.quality & INCOMPLETE)) for out in words]
+
+
+def one_stub_event(scenario):
+    """An event with one stub per layer, from a particle of the framing class,
+    and the plan of its track with last set."""
+    event = scenario.new_event()
+    _, handles = particle_track(scenario, event, FRAMING_CLASS)
+    event.finish([1] * N_LAYERS)
+    return event, TrackPlan(FRAMING_CLASS, handles, last=True)
+
+
+# Lane B skips from 40 to 40 + distance, lane A and the track input go on
+# one event at a time up to 167
+
+def lane_b_skip(name, distance, seed):
+    scenario = Scenario(name, [FRAMING_CLASS], 40, seed=seed)
+    event, plan = one_stub_event(scenario)
+    scenario.put(0, 10, event.lane_words(0) + [scenario.marker(event)])
+    scenario.put(1, 10, event.lane_words(1))
+    scenario.put(1, 20, [pack_marker(event.tag + distance)])
+    scenario.offer(24, plan.word(event))
+
+    cycle = 40
+    for tag in range(41, 168):
+        scenario.put(0, cycle, [pack_marker(tag)])
+        scenario.offer(cycle + 2, TrackIn(tag=tag, last=True).pack())
+        cycle += MARKER_SPACING
+    scenario.notes.append(f"lane B skips from 40 to {40 + distance}")
+
+    # Lane B closes 40 to 40 + distance by its skip, so every word up to
+    # there is flagged, and an event it has not closed stays in the queue.
+    expected, _ = scenario.run_model()
+    last = min(167, 40 + distance)
+    assert outline(expected) == ([(40, False, True)]
+                                 + [(tag, True, True) for tag in range(40, last + 1)]), name
+    return scenario
+
+
+# Lane A sends only the markers of 6, 7 and 9, so one skip closes 5 and 6
+# and another 8 and 9, and both ranges must stay flagged
+
+def skips_lane():
+    scenario = Scenario("skips_lane", [FRAMING_CLASS], 5, seed=162, threshold=0)
+    start = 10
+    last_marker = 0
+    plans = []
+    for _ in range(5):
+        event = scenario.new_event()
+        helix = geometry.random_helix(scenario.rng, 0)
+        x = geometry.helix_coordinates(helix)
+        for layer in range(3, N_LAYERS):
+            event.add(layer, geometry.raw_stub(x, layer, scenario.rng), position=layer - 3)
+        event.finish([0, 0, 0, 3, 3, 3])
+        last_marker = scenario.put(1, start, event.lane_words(1))
+        scenario.put(1, last_marker, [scenario.marker(event)])
+        if event.tag in (6, 7, 9):
+            scenario.put(0, last_marker, [scenario.marker(event)])
+        plans.append((event, [TrackPlan(FRAMING_CLASS, [0, 0, 0, 0, 1, 2], mask=0x38),
+                              TrackPlan(FRAMING_CLASS, [0, 0, 0, 0, 1, 2], mask=0x38, last=True)]))
+        start += MARKER_SPACING
+    for event, event_plans in plans:
+        scenario.emit_tracks(event, event_plans, last_marker + 200)
+    scenario.notes.append("lane A markers 6, 7 and 9 only")
+
+    expected, _ = scenario.run_model()
+    assert outline(expected) == [(tag, end, tag != 7) for tag in range(5, 10)
+                                 for end in (False, False, True)]
+    return scenario
+
+
+# The track input closes 10 and 11 with a word of 12, and 13 with a word of
+# 14, before the lanes send any of them
+
+def skips_track():
+    scenario = Scenario("skips_track", [FRAMING_CLASS], 10, seed=163)
+    events = []
+    for _ in range(5):
+        event = scenario.new_event()
+        handles = [particle_track(scenario, event, FRAMING_CLASS)[1] for _ in range(2)]
+        event.finish([3] * N_LAYERS)
+        events.append((event, handles))
+
+    for index in (0, 2, 4):
+        event, handles = events[index]
+        scenario.emit_tracks(event, [TrackPlan(FRAMING_CLASS, handles[0]),
+                                     TrackPlan(FRAMING_CLASS, handles[1], last=index > 0)], 10)
+
+    start = 66
+    for event, _ in events:
+        scenario.emit(event, start, start)
+        start += MARKER_SPACING
+    scenario.notes.append("track words of 10 without last, then of 12 and 14, before any stub")
+
+    expected, _ = scenario.run_model()
+    assert outline(expected) == [(10, False, True), (10, False, True), (10, True, True),
+                                 (11, True, True),
+                                 (12, False, False), (12, False, False), (12, True, False),
+                                 (13, True, True),
+                                 (14, False, False), (14, False, False), (14, True, False)]
+    return scenario
+
+
+# Events 1 to 270 back to back, with lane A's marker of 7 and the track
+# input's last flag of 20 lost. The tags of 7 and 8 come round again in 263
+# and 264, which no stream skipped.
+
+def skips_wrap():
+    scenario = Scenario("skips_wrap", [FRAMING_CLASS], 1, seed=164)
+    cycle = 10
+    for number in range(1, 271):
+        if number in (8, 264):
+            event, plan = one_stub_event(scenario)
+        else:
+            event = scenario.new_event()
+            event.finish([0] * N_LAYERS)
+            plan = None
+        marker = [] if number == 7 else [scenario.marker(event)]
+        scenario.put(0, cycle, event.lane_words(0) + marker)
+        scenario.put(1, cycle, event.lane_words(1) + [scenario.marker(event)])
+        if plan is not None:
+            scenario.offer(cycle + 5, plan.word(event))
+        else:
+            scenario.offer(cycle + 5, TrackIn(tag=event.tag, last=number != 20).pack())
+        cycle += WRAP_SPACING
+    scenario.notes.append("lane A loses marker 7, the track input the last flag of 20")
+
+    expected, _ = scenario.run_model()
+    words = outline(expected)
+    ends = [index for index, (_, end, _) in enumerate(words) if end]
+    assert len(ends) == 270
+    flagged = [number for number, index in enumerate(ends, 1) if words[index][2]]
+    assert flagged == [7, 8, 20], flagged
+    assert [tag for tag, end, _ in words if not end] == [8, 8]
+    return scenario
+
+
+# Skips that the lanes carry 127 events ahead of dispatch. Lane A loses
+# every odd marker of 1 to 128 and lane B every odd marker of 129 to 256, so
+# each closes those events in pairs by skips, and 257 to 384 are normal.
+# The track input sends the end word of each event when the lanes send the
+# marker 126 events later, so every skip bit must hold while the lane that
+# wrote it closes the next 126 events normally.
+
+REACH = 126
+
+
+def skips_reach():
+    scenario = Scenario("skips_reach", [FRAMING_CLASS], 1, seed=167)
+    cycle = 10
+    marker_cycles = {}
+    for number in range(1, 385):
+        event = scenario.new_event()
+        event.finish([0] * N_LAYERS)
+        if not (number <= 128 and number % 2):
+            scenario.put(0, cycle, [scenario.marker(event)])
+        if not (128 < number <= 256 and number % 2):
+            scenario.put(1, cycle, [scenario.marker(event)])
+        marker_cycles[number] = cycle
+        cycle += MARKER_SPACING
+    for number in range(1, 385):
+        scenario.offer(marker_cycles.get(number + REACH, cycle) + 2,
+                       TrackIn(tag=number % 256, last=True).pack())
+    scenario.notes.append("skips on lane A in 1 to 128 and on lane B in 129 to 256, "
+                          f"the track input {REACH} events behind")
+
+    expected, _ = scenario.run_model()
+    assert outline(expected) == [(number % 256, True, number <= 256) for number in range(1, 385)]
+    return scenario
+
+
+# Stale track words at d = 128, 129, 255 and 128 again, then event 10
+
+def stale_track():
+    scenario = Scenario("stale_track", [FRAMING_CLASS], 10, seed=165)
+    stale = [TrackIn(tag=138, cls=FRAMING_CLASS, mask=0x3F, last=True),
+             TrackIn(tag=139, last=True),
+             TrackIn(tag=9, cls=FRAMING_CLASS, mask=0x3F, last=True),
+             TrackIn(tag=138, cls=FRAMING_CLASS, mask=0x3F, last=True)]
+    for index, word in enumerate(stale):
+        scenario.offer(10 + 30 * index, word.pack())
+
+    event, plan = one_stub_event(scenario)
+    end = scenario.emit(event, 130, 130)
+    scenario.offer(end + 4, plan.word(event))
+    scenario.notes.append("track words of tags 138, 139, 9 and 138 while 10 is expected")
+
+    expected, block = scenario.run_model()
+    assert outline(expected) == [(10, False, False), (10, True, False)]
+    counters = block.counters()
+    assert counters["MARKER_ERRORS_T"] == 4 and counters["TRACKS_IN"] == 4, counters
+    return scenario
+
+
+# Dispatch interval at a lane count, with the constants in that count's
+# word layout
+
+def reached_interval(lanes):
+    return schedule.KNOWN_SHORTFALL.get(lanes, schedule.PLAN_II[lanes])
+
+
+def layout_writes(cls, values, lanes):
+    """Constant writes of a class in the word layout of model/schedule.py."""
+    fields = {("A", j, i): values.A[j][i] for j in range(4) for i in range(12)}
+    fields.update({("a", j): values.a[j] for j in range(4)})
+    fields.update({("B", i, j): values.B[i][j] for i in range(12) for j in range(4)})
+    fields.update({("b", i): values.b[i] for i in range(12)})
+    fields.update({("w", i): values.w[i] for i in range(12)})
+
+    plan, _ = schedule.build(lanes, reached_interval(lanes), 0)
+    assert plan is not None, f"no schedule for {lanes} lanes"
+    words = [[0] * schedule.WORDS for _ in range(schedule.SRAMS)]
+    for (m, word, field), name in plan.words.items():
+        words[m][word] |= (fields[tuple(name)] & 0xFFFF) << (16 * field)
+
+    writes = []
+    for m in range(schedule.SRAMS):
+        writes.append((CONST_ADDR, (m << 8) | (8 * cls)))
+        for word in words[m]:
+            writes.append((CONST_WDATA_LO, word & 0xFFFFFFFF))
+            writes.append((CONST_WDATA_HI, word >> 32))
+    return writes
+
+
+class LaneScenario(Scenario):
+    """The model reads the constants in the layout of the specification, so it
+    runs on that configuration while config.hex holds the lane count's."""
+
+    def __init__(self, name, classes, first_tag, seed, lanes, **settings):
+        super().__init__(name, classes, first_tag, seed, **settings)
+        self.model_config = list(self.config)
+        self.config = self.registers_only[:-1]
+        for cls in classes:
+            self.config += layout_writes(cls, constants(cls), lanes)
+        self.config.append(self.registers_only[-1])
+
+    def run_model(self, config=None):
+        return super().run_model(config or self.model_config)
+
+
+SUSTAINED_EVENTS = 8
+SUSTAINED_TRACKS = 40
+
+
+def dispatch_interval(lanes):
+    interval = reached_interval(lanes)
+    scenario = LaneScenario(f"dispatch_lanes{lanes}", [FRAMING_CLASS], 100, seed=166,
+                            lanes=lanes, threshold=0)
+
+    # a lone track for the reference latency, then two tracks of one event
+    # offered together
+    event, plan = one_stub_event(scenario)
+    end = scenario.emit(event, 10, 10)
+    scenario.offer(end + 40, plan.word(event))
+
+    event, plan = one_stub_event(scenario)
+    end = scenario.emit(event, 300, 300)
+    scenario.emit_tracks(event, [TrackPlan(FRAMING_CLASS, plan.handles), plan], end + 40)
+
+    # Full events, every track offered from the first one's first stub. The
+    # queue holds the input off from then on, and each event's stubs come
+    # once the slot two events back is released at the reached interval.
+    start = 600
+    first_dispatch = start + 3 * SUSTAINED_TRACKS + 5
+    for index in range(SUSTAINED_EVENTS):
+        event = scenario.new_event()
+        plans = [TrackPlan(FRAMING_CLASS, particle_track(scenario, event, FRAMING_CLASS)[1])
+                 for _ in range(SUSTAINED_TRACKS)]
+        event.finish([SUSTAINED_TRACKS] * N_LAYERS)
+        plans[-1].last = True
+        if index == 0:
+            stubs = start
+        elif index == 1:
+            stubs = first_dispatch + 5
+        else:
+            stubs = first_dispatch + (index - 1) * SUSTAINED_TRACKS * interval + 100
+        scenario.emit(event, stubs, stubs)
+        scenario.emit_tracks(event, plans, start)
+    scenario.notes.append(f"{lanes} lanes, {SUSTAINED_EVENTS * SUSTAINED_TRACKS} tracks queued "
+                          f"at interval {interval}")
+
+    expected, _ = scenario.run_model()
+    words = outline(expected)
+    assert [(tag, end) for tag, end, _ in words[:5]] == [(100, False), (100, True), (101, False),
+                                                        (101, False), (101, True)]
+    assert sum(1 for _, end, _ in words if not end) == 3 + SUSTAINED_EVENTS * SUSTAINED_TRACKS
+    assert not any(incomplete for _, _, incomplete in words)
+    return scenario
+
+
+def check_layout():
+    """At 12 lanes the schedule's layout must be the specification's."""
+    for cls in (0, 8):
+        values = constants(cls)
+        images = values.sram_words()
+        writes = layout_writes(cls, values, 12)
+        words = [[] for _ in range(4)]
+        for address, data in writes:
+            if address == CONST_ADDR:
+                m = data >> 8
+            elif address == CONST_WDATA_LO:
+                low = data
+            elif address == CONST_WDATA_HI:
+                words[m].append((data << 32) | low)
+        assert words == images, f"class {cls}: 12-lane layout differs from the specification's"
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--cases", default=os.path.join(os.getcwd(), "tests", "cases"),
+                        help="folder that takes one subfolder per scenario")
+    args = parser.parse_args()
+
+    check_layout()
+    make_cases.CASES = args.cases
+    scenarios = [lane_b_skip("skip_127", 127, 160), lane_b_skip("skip_126", 126, 161),
+                 skips_lane(), skips_track(), skips_wrap(), skips_reach(), stale_track(),
+                 dispatch_interval(8), dispatch_interval(12)]
+
+    outputs = {}
+    for scenario in scenarios:
+        expected, block = scenario.write()
+        outputs[scenario.name] = expected
+        total, writes, traffic = scenario.core_cycles()
+        counters = " ".join(f"{name}={value}" for name, value in block.counters().items() if value)
+        print(f"{scenario.name:16s} {total:6d} core cycles ({writes:3d} bus writes, {traffic:5d} traffic)  "
+              f"{len(scenario.tracks):4d} track words  {len(expected):4d} output words  {counters}")
+    assert outputs["dispatch_lanes8"] == outputs["dispatch_lanes12"]
+
+
+if __name__ == "__main__":
+    main()
