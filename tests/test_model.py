"""Self-check of the reference model (pytest, or python3 tests/test_model.py)."""

import itertools
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

import trf_model as model  # noqa: E402
from trf_model import (ClassConstants, DuplicateWindow, FittedTrack, LaneStream, Registers,  # noqa: E402
                       TrackIn, TrackOut, TrackStream, chi2_bin, fit, pack_marker, pack_stub,
                       rnd, run_slice, sat16)


# Rounding, saturation and bins

def test_rounding_and_saturation():
    assert rnd(2047, 12) == 0
    assert rnd(2048, 12) == 1
    assert rnd(-2048, 12) == 0
    assert rnd(-2049, 12) == -1
    assert rnd(-6144, 12) == -1
    assert rnd(-7808, 8) == -30
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert chi2_bin(0, 0) == 0
    assert chi2_bin(1, 0) == 1
    assert chi2_bin(7, 1) == 2
    assert chi2_bin(1, 1) == 0
    assert chi2_bin(1 << 19, 0) == 15
    assert chi2_bin(1 << 19, 7) == 13


# Word formats

def test_word_formats():
    assert pack_stub(2, -1, 1) == (2 << 38) | (0x1FFFF << 17) | 1
    assert pack_marker(0xA5) == (3 << 38) | (0xA5 << 30)
    assert model.unpack_stub(pack_stub(1, -65536, 65535)) == ("stub", 1, -65536, 65535)

    word = TrackIn(tag=0x3C, cls=17, mask=0x2B, pointers=[1, 2, 3, 4, 5, 127], last=True).pack()
    assert word == ((1 << 61) | (0x3C << 53) | (17 << 48) | (0x2B << 42) | 1 | (2 << 7)
                    | (3 << 14) | (4 << 21) | (5 << 28) | (127 << 35))
    assert TrackIn.unpack(word).pointers == [1, 2, 3, 4, 5, 127]

    out = TrackOut(tag=0x81, params=[-1, 2, -32768, 32767], bin_phi=15, bin_z=3, mask=0x3F,
                   cls=31, quality=0b10101)
    assert out.pack() == ((0xFFFF << 80) | (2 << 64) | (0x8000 << 48) | (0x7FFF << 32)
                          | (15 << 28) | (3 << 24) | (0x3F << 18) | (31 << 13) | (0b10101 << 8)
                          | 0x81)
    assert TrackOut.unpack(out.pack()) == out


def test_constant_words_and_registers():
    registers = Registers()
    registers.write(model.CONST_ADDR, 0x1FF)
    registers.write(model.CONST_WDATA_LO, 0x89ABCDEF)
    registers.write(model.CONST_WDATA_HI, 0x01234567)
    assert registers.const_ram[1][0xFF] == 0x0123456789ABCDEF
    assert registers.read(model.CONST_ADDR) == 0x200
    registers.write(model.CONST_ADDR, 0x1FF)
    assert registers.read(model.CONST_RDATA_LO) == 0x89ABCDEF
    assert registers.read(model.CONST_RDATA_HI) == 0x01234567

    registers.write(model.origin_phi_address(2), 0x1FFF0)
    assert registers.origin_phi[2] == -16

    # A[1][4] sits in SRAM 1, word 1, lane bits 31:16; b[3] is that word's side constant
    constants = ClassConstants(A=[[0] * 12 for _ in range(4)], a=[0] * 4,
                               B=[[0] * 4 for _ in range(12)], b=[0] * 12, w=[0] * 12)
    constants.A[1][4] = -2
    constants.b[3] = 0x1234
    constants.w[11] = 77
    words = constants.sram_words()
    assert words[1][1] == (0x1234 << 48) | (0xFFFE << 16)
    assert words[3][6] == 77 << 48
    assert ClassConstants.from_words(words) == constants


# Fit arithmetic, figures worked out by hand

def test_hand_computed_fit():
    A = [[0] * 12 for _ in range(4)]
    B = [[0] * 4 for _ in range(12)]
    a, b, w = [0] * 4, [0] * 12, [0] * 12
    A[0][0] = 4096
    A[1][1] = 2048
    A[1][2] = 2048
    A[3][0] = 32767
    a[2] = 7
    a[3] = 32767
    B[0][0] = 4096
    B[1][1] = -4096
    B[2][3] = 8192
    b[0] = 3
    b[4] = 50
    w[0], w[1], w[2], w[3], w[4] = 256, 128, 300, 1000, 256
    constants = ClassConstants(A, a, B, b, w)
    x = [100, -51, 30] + [0] * 9

    result = fit(constants, x, 0b000011)

    # p1 = rnd(2048 x (-51 + 30), 12) = rnd(-43008, 12), and -10.5 rounds up to -10
    # p3 = rnd(32767 x 100 + 32767 x 4096, 12) = 33567 saturates
    assert result.params == [100, -10, 7, 32767]
    # pred2 = 2 x 32767 saturates, so r2 = 30 - 32767
    assert result.residuals[:5] == [-3, -61, -32737, 0, -50]
    # s1 = rnd(128 x -61, 8) = -30.5 rounds up to -30; s2 saturates; layer 3 is masked
    assert result.weighted[:5] == [-3, -30, -32768, 0, 0]
    # (9 + 32768^2) >> 10 = 1048576 clamps, and 900 >> 10 = 0
    assert result.chi2_phi == (1 << 20) - 1
    assert result.chi2_z == 0


# Duplicate window

def fitted(name, pointers, chi2):
    return FittedTrack(TrackOut(tag=1, mask=0x3F, cls=name), pointers, chi2)


def r11_tracks():
    # N shares layers 1 to 3 with H1 and layers 4 to 6 with H2; H1 and H2 share none
    return {"H1": fitted(1, [1, 1, 1, 5, 5, 5], 5),
            "H2": fitted(2, [2, 2, 2, 0, 0, 0], 1),
            "N": fitted(3, [1, 1, 1, 0, 0, 0], 3)}


def survivors(order, threshold=3):
    tracks = r11_tracks()
    window = DuplicateWindow(threshold)
    sent = []
    for name in order:
        sent += window.offer(tracks[name])
    sent += window.flush()
    names = {track.out.cls: name for name, track in tracks.items()}
    return [names[track.out.cls] for track in sent], window.duplicates


def test_r11_six_orders():
    # dead entries keep N in the compare, so H1 meets it in every order
    assert survivors(["H1", "H2", "N"]) == (["H2"], 1)
    assert survivors(["H1", "N", "H2"]) == (["H2"], 2)
    assert survivors(["H2", "H1", "N"]) == (["H2"], 1)
    assert survivors(["N", "H1", "H2"]) == (["H2"], 2)
    assert survivors(["H2", "N", "H1"]) == (["H2"], 2)
    assert survivors(["N", "H2", "H1"]) == (["H2"], 2)


def test_chain_six_orders():
    # A matches B and B matches C, A and C apart: B falls to A and C to B in every order
    tracks = {"A": fitted(1, [1, 1, 1, 2, 2, 2], 1),
              "B": fitted(2, [1, 1, 1, 3, 3, 3], 2),
              "C": fitted(3, [4, 4, 4, 3, 3, 3], 3)}
    for order in itertools.permutations("ABC"):
        window = DuplicateWindow(3)
        sent = []
        for name in order:
            sent += window.offer(tracks[name])
        sent += window.flush()
        assert sent == [tracks["A"]], order


def test_disabled_class_ranks_last():
    enabled = fitted(1, [1, 2, 3, 4, 5, 6], 40)
    disabled = fitted(2, [1, 2, 3, 4, 0, 0], 0)
    disabled.out.quality = model.CLASS_OFF
    for order in ([enabled, disabled], [disabled, enabled]):
        window = DuplicateWindow(3)
        for track in order:
            window.offer(track)
        assert window.flush() == [enabled]

    # between two disabled tracks the chi-square decides, and a tie keeps the earlier
    other = fitted(3, [1, 2, 3, 0, 0, 0], 0)
    other.out.quality = model.CLASS_OFF
    window = DuplicateWindow(3)
    window.offer(other)
    window.offer(disabled)
    assert window.flush() == [other]


def test_threshold_and_ties():
    assert survivors(["H1", "H2", "N"], threshold=0) == (["H1", "H2", "N"], 0)
    assert survivors(["H1", "H2", "N"], threshold=4) == (["H1", "H2", "N"], 0)

    window = DuplicateWindow(3)
    first = fitted(1, [1, 2, 3, 4, 5, 6], 9)
    second = fitted(2, [1, 2, 3, 0, 0, 0], 9)
    assert window.offer(first) == []
    assert window.offer(second) == []
    assert window.flush() == [first]


def test_eviction():
    window = DuplicateWindow(3)
    tracks = [fitted(index, [index] * 6, 10) for index in range(10)]
    sent = []
    for track in tracks:
        sent += window.offer(track)
    assert sent == tracks[:2]
    # a copy of the evicted first track finds nothing to match
    assert window.offer(fitted(20, [0] * 6, 1)) == [tracks[2]]
    assert window.duplicates == 0


# Event framing

def test_lane_skip_and_stale_rules():
    lane = LaneStream()
    lane.feed(pack_stub(0, 1, 1))
    lane.feed(pack_marker(9))
    assert lane.expected == 10 and lane.events == {}

    lane.feed(pack_stub(0, 5, 5))
    lane.feed(pack_marker(10))
    lane.feed(pack_stub(1, 6, 6))
    lane.feed(pack_marker(13))
    assert lane.expected == 14
    assert lane.marker_errors == 1
    assert lane.incomplete == {11, 12, 13}
    assert lane.layer(11, 1) == ([(6, 6)], False)
    assert lane.layer(13, 1) == ([], False)

    lane.feed(pack_marker(13))
    lane.feed(pack_marker(13 + 129))
    assert lane.expected == 14 and lane.marker_errors == 3
    assert lane.passed(13) and not lane.passed(14)

    for index in range(121):
        lane.feed(pack_stub(2, index, 0))
    lane.feed(pack_marker(14))
    assert lane.dropped == 1
    assert len(lane.layer(14, 2)[0]) == 120 and lane.layer(14, 2)[1]

    # a stub that a full write buffer drops sets the lost flag and takes no index
    lane.feed(pack_stub(0, 1, 1))
    lane.feed(pack_stub(0, 2, 2), buffer_full=True)
    lane.feed(pack_marker(15))
    assert lane.dropped == 2
    assert lane.layer(15, 0) == ([(1, 1)], True)


def test_track_stream_rules():
    stream = TrackStream()
    stream.feed(TrackIn(tag=250, mask=1).pack())
    stream.feed(TrackIn(tag=250, last=True).pack())
    assert stream.expected == 251 and stream.tokens == []

    stream.feed(TrackIn(tag=251, mask=1).pack())
    stream.feed(TrackIn(tag=253, mask=1, last=True).pack())
    stream.feed(TrackIn(tag=253, last=True).pack())
    stream.feed(TrackIn(tag=254, last=True).pack())
    events = [(token.event, token.track is not None, token.ends_event) for token in stream.tokens]
    assert events == [(251, True, False), (251, False, True), (252, False, True),
                      (253, True, True), (254, False, True)]
    assert stream.incomplete == {251, 252}
    assert stream.marker_errors == 2
    assert stream.expected == 255


# Scenario files against the model

def read_hex(path):
    assert os.path.exists(path), f"missing {path}"
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def scenario_inputs(name):
    folder = os.path.join(CASES, name)
    lane_a, lane_b = [], []
    for line in read_hex(os.path.join(folder, "stub.hex")):
        if (line >> 81) & 1:
            lane_a.append((line >> 40) & ((1 << 40) - 1))
        if (line >> 80) & 1:
            lane_b.append(line & ((1 << 40) - 1))
    tracks = [line & ((1 << 64) - 1) for line in read_hex(os.path.join(folder, "tracks.hex"))]
    config = [(line >> 32, line & 0xFFFFFFFF) for line in read_hex(os.path.join(folder, "config.hex"))]
    return lane_a, lane_b, tracks, config


def model_output(name, extra_writes=()):
    lane_a, lane_b, tracks, config = scenario_inputs(name)
    registers = Registers()
    for address, data in list(config) + list(extra_writes):
        registers.write(address, data)
    words, _ = run_slice(registers, lane_a, lane_b, tracks)
    return words


def mismatches(expected, actual):
    lines = [index for index, (want, got) in enumerate(zip(expected, actual)) if want != got]
    if len(expected) != len(actual):
        lines.append(min(len(expected), len(actual)))
    return lines


SCENARIOS = ["workload", "duplicates", "dup_chain", "class_off", "markers", "lost_last", "framing",
             "pointers", "reload", "contract", "contract_late", "contract_bus",
             "two_events_buffered", "core_reset", "fab_reset", "registers", "random_1", "random_2"]


def test_scenario_files_match_model():
    for name in SCENARIOS:
        expected = read_hex(os.path.join(CASES, name, "expected.hex"))
        assert mismatches(expected, model_output(name)) == [], name
        counts = read_hex(os.path.join(CASES, name, "counts.hex"))
        assert counts[2] == len(expected), name

    reload_writes = [(line >> 32, line & 0xFFFFFFFF)
                     for line in read_hex(os.path.join(CASES, "reload", "reload.hex"))]
    expected2 = read_hex(os.path.join(CASES, "reload", "expected2.hex"))
    assert mismatches(expected2, model_output("reload", reload_writes)) == []


def test_sparse_backpressure_drops():
    # the expected output holds the drops of the full buffers, which the files alone don't give
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import make_cases
    scenario = make_cases.sparse_backpressure()
    expected = read_hex(os.path.join(CASES, "sparse_backpressure", "expected.hex"))
    words, block = scenario.run_model()
    assert mismatches(expected, words) == []
    assert block.counters()["STUBS_DROPPED_A"] > 0 and block.counters()["STUBS_DROPPED_B"] > 0
    assert mismatches(expected, model_output("sparse_backpressure")) != []


def test_corrupted_expected_is_caught():
    corrupted = read_hex(os.path.join(CASES, "corrupted_expected.hex"))
    good = read_hex(os.path.join(CASES, "duplicates", "expected.hex"))
    found = mismatches(corrupted, model_output("duplicates"))
    assert found == [0], found
    assert corrupted[0] ^ good[0] == 1 << 80


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:  # report every test, then fail
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
