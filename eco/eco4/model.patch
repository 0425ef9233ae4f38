--- a/model/eco4_cases.py
+++ b/model/eco4_cases.py
@@ -0,0 +1,141 @@
+#!/usr/bin/env python3
+"""Write the core reset scenarios of release 1.10 into a cases folder.
+
+The set-up is that of release 1.8 (eco3_cases.py): all three streams are
+synchronized at 29, events 30 and 31 come out normally, the late lane ends
+event 32 alone, the track input sends two of 32's three tracks, and the core
+reset comes 50 stub lines after the late lane's marker 32. From the first
+stub line after the release the late lane sends nine stubs of 33, which are
+discarded, and its marker 33, so it expects 34. The track input sends the
+third track of 32 with last on the next line, and the late lane then ends
+event 34 as well before the other lane has synchronized. Six lines after
+that marker 34 the other lane sends its marker 32, and it sends 33 and 34
+with their tracks one event at a time. From 35 on both lanes and the track
+input go on together up to 36. The tracks of 33 find only the stubs of the
+lane that synchronized last.
+
+The model runs before and after the reset, as in eco3_cases.py, so the
+expected words are those of both runs and the counters those of the second.
+"""
+
+import argparse
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import make_cases  # noqa: E402
+from eco3_cases import (CUT_TAG, EVENT_SPACING, FIRST_TAG, IN_STEP_DELAY, LANE_MASKS,  # noqa: E402
+                        LAST_TAG, RESET_AFTER_MARKER, STUBS_PER_LAYER, TRACK_DELAY,
+                        ResetScenario, outline)
+from trf_model import CLASS_OFF, LAYER_MISSING, pack_marker  # noqa: E402
+
+# the late lane's stubs of the event after the synchronizing marker start
+# one line after the third track of 32
+AHEAD_START = 2
+
+
+def ahead_lane(name, late, seed):
+    """The late lane is lane A (0) or B (1). It ends 34 before the other lane
+    sends its first marker after the reset."""
+    scenario = ResetScenario(name, seed)
+    other = 1 - late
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
+    # late lane and track input after the release
+    late_marker = scenario.lane_event(CUT_TAG + 1, late, scenario.reset_line) - 1
+    scenario.track(CUT_TAG, STUBS_PER_LAYER - 1, late_marker + 1)
+    ahead_marker = scenario.lane_event(CUT_TAG + 2, late, late_marker + AHEAD_START) - 1
+
+    # the other lane catches up
+    other_marker = ahead_marker + IN_STEP_DELAY
+    scenario.put(other, other_marker, [pack_marker(CUT_TAG)])
+    cycle = other_marker + 1
+    for number in (CUT_TAG + 1, CUT_TAG + 2):
+        scenario.lane_event(number, other, cycle)
+        for pointer in range(STUBS_PER_LAYER):
+            scenario.track(number, pointer, cycle)
+        cycle += EVENT_SPACING
+
+    # all three streams together
+    for number in range(CUT_TAG + 3, LAST_TAG + 1):
+        end = max(scenario.lane_event(number, lane, cycle) for lane in (0, 1))
+        for pointer in range(STUBS_PER_LAYER):
+            scenario.track(number, pointer, end + TRACK_DELAY)
+        cycle += EVENT_SPACING
+
+    scenario.notes.append(f"late lane {'AB'[late]} ends {CUT_TAG + 2} before lane {'AB'[other]} "
+                          f"synchronizes on {CUT_TAG}")
+
+    # outcome: the late lane's layers are missing from the tracks of 33
+    expected, block = scenario.run_model()
+    kept = LANE_MASKS[other]
+    words = []
+    for number in range(FIRST_TAG, CUT_TAG):
+        words += [(number, 0x3F, 0)] * STUBS_PER_LAYER + [(number, 0, 0)]
+    assert scenario.words_before == len(words)
+    words += [(CUT_TAG + 1, kept, LAYER_MISSING | CLASS_OFF)] * STUBS_PER_LAYER + [(CUT_TAG + 1, 0, 0)]
+    for number in range(CUT_TAG + 2, LAST_TAG + 1):
+        words += [(number, 0x3F, CLASS_OFF)] * STUBS_PER_LAYER + [(number, 0, 0)]
+    assert outline(expected) == words, outline(expected)
+
+    counters = block.counters()
+    tracks_out = STUBS_PER_LAYER * (LAST_TAG - CUT_TAG)
+    assert counters["POINTER_MISSES"] == STUBS_PER_LAYER, counters
+    assert counters["TRACKS_OUT"] == tracks_out, counters
+    assert counters["TRACKS_IN"] == tracks_out + 1, counters
+    assert not any(counters[name] for name in ("DUPLICATES", "STUBS_DROPPED_A", "STUBS_DROPPED_B",
+                                               "MARKER_ERRORS_A", "MARKER_ERRORS_B",
+                                               "MARKER_ERRORS_T", "EMPTY_TRACKS")), counters
+
+    # Each fit of 33 must differ from the others, from the other lane's
+    # stubs of 34 and 35 at the same pointers and from all six layers, and
+    # every fit of 35 and 36 from the stubs at its pointers two events
+    # before, so that a track fitted from the stubs of another slot shows.
+    cut = CUT_TAG + 1
+    own = [scenario.bins(cut, pointer, kept) for pointer in range(STUBS_PER_LAYER)]
+    assert len(set(own)) == STUBS_PER_LAYER, own
+    for pointer in range(STUBS_PER_LAYER):
+        for number in (cut + 1, cut + 2):
+            assert own[pointer] != scenario.bins(number, pointer, kept), (number, pointer, own)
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
+    scenarios = [ahead_lane("reset_ahead_a", 0, 191), ahead_lane("reset_ahead_b", 1, 192)]
+
+    for scenario in scenarios:
+        expected, block = scenario.write()
+        scenario.write_reset_files()
+        total, writes, traffic = scenario.core_cycles()
+        counters = " ".join(f"{name}={value}" for name, value in block.counters().items() if value)
+        print(f"{scenario.name:16s} {total:6d} core cycles ({writes:3d} bus writes, {traffic:5d} traffic)  "
+              f"{len(scenario.tracks):4d} track words  {len(expected):4d} output words  "
+              f"reset at stub line {scenario.reset_line}  {counters}")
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
-ID_VALUE = 0x54524605
+ID_VALUE = 0x54524606
 
 
 def origin_phi_address(layer):
