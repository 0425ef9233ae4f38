#!/usr/bin/env python3
"""Write the testbench's own variants of two scenarios into tests/cases/.

workload_sustained is the workload with every track of the full events
offered from the first full event's first stub on. The queue then fills and
holds the track input off, so the accepted-track interval follows the block
and not the earliest cycles of the stimulus.

duplicates_backpressure is the duplicates scenario with the duplicate pair
moved to the first two track words of its event. The testbench holds the
output off across the flush of the event before, so that the pair waits in
the buffer ahead of the duplicate window and reaches the compare back to back.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from trf_model import TrackIn  # noqa: E402


def tag_of(word):
    return TrackIn.unpack(word).tag


def workload_sustained():
    scenario = make_cases.workload()
    scenario.name = "workload_sustained"

    # words 0 and 1 are the synchronizing end word and the lone track
    first_full = 2
    start = scenario.tracks[first_full][0]
    scenario.tracks = (scenario.tracks[:first_full]
                       + [(start, word) for _, word in scenario.tracks[first_full:]])
    scenario.notes.append(f"every full-event track offered from cycle {start}")
    return scenario


def duplicates_backpressure():
    scenario = make_cases.duplicates()
    scenario.name = "duplicates_backpressure"

    # the pair is the first two words of the last event that share four stubs
    last_tag = tag_of(scenario.tracks[-1][1])
    first = next(index for index, (_, word) in enumerate(scenario.tracks) if tag_of(word) == last_tag)
    words = [TrackIn.unpack(word) for _, word in scenario.tracks[first:]]
    pair = next(index for index in range(len(words) - 1)
                if sum(1 for layer in range(6)
                       if (words[index].mask & words[index + 1].mask) >> layer & 1
                       and words[index].pointers[layer] == words[index + 1].pointers[layer]) >= 4)
    assert pair + 1 < len(words) - 1, "the pair must not carry the event's last flag"
    order = [pair, pair + 1] + [index for index in range(len(words)) if index not in (pair, pair + 1)]
    earliest = scenario.tracks[first][0]
    scenario.tracks = (scenario.tracks[:first]
                       + [(earliest, scenario.tracks[first + index][1]) for index in order])
    scenario.notes.append(f"tag {last_tag:02x}: duplicate pair in its first two track words")
    return scenario


def main():
    for scenario in (workload_sustained(), duplicates_backpressure()):
        expected, block = scenario.write()
        tracks = sum(1 for word in expected if word & (0x3F << 18))
        print(f"{scenario.name:24s} {len(scenario.tracks):4d} track words  {tracks:4d} tracks out  "
              f"{len(expected) - tracks:3d} events")


if __name__ == "__main__":
    main()
