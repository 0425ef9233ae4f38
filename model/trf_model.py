"""Bit-accurate reference model of the Neodesha-TRF sector slice (trf_slice).

The model works at transaction level. It follows the order of the words on
each of the three input streams and the register writes, never the cycle in
which they arrive, and gives the output words in order with the counters.

Outcomes that depend on timing are outside the model:

* a stub dropped because its layer write buffer was full, or held for a slot
  that was not yet released,
* which tracks of a class see old or new constants while software reloads it,
* the INCOMPLETE bit of a track that was dispatched before its event was
  closed by a skip on the track input,
* the store keeping only the most recent skipped range of each stream (the
  model keeps all of them),
* resets in the middle of traffic.

The scenario generator places its traffic so that none of these arise, or
writes the outcome for each case. Where it knows which stubs a full write
buffer drops, it names them, and the model drops them as the store would.
"""

from dataclasses import dataclass, field

N_LAYERS = 6
MAX_STUBS = 120
WINDOW_DEPTH = 8
CHI2_MAX = (1 << 20) - 1
COUNTER_MAX = 0xFFFF

CHI2_CUT = 1 << 0
INCOMPLETE = 1 << 1
LAYER_MISSING = 1 << 2
CLASS_OFF = 1 << 3
STUB_LOST = 1 << 4

MARKER_CODE = 3


# Bit fields and fixed-point helpers

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rnd(value, shift):
    """Round to nearest with halves up, by an arithmetic right shift."""
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


# Stub word

def pack_stub(code, phi, z):
    assert 0 <= code <= 2
    assert -(1 << 16) <= phi < (1 << 16) and -(1 << 16) <= z < (1 << 16)
    return (code << 38) | ((phi & 0x1FFFF) << 17) | (z & 0x1FFFF)


def pack_marker(tag):
    return (MARKER_CODE << 38) | ((tag & 0xFF) << 30)


def unpack_stub(word):
    """Return ('marker', tag) or ('stub', code, phi, z)."""
    code = bits(word, 38, 2)
    if code == MARKER_CODE:
        return ("marker", bits(word, 30, 8))
    return ("stub", code, signed(bits(word, 17, 17), 17), signed(bits(word, 0, 17), 17))


# Track input word

@dataclass
class TrackIn:
    tag: int
    cls: int = 0
    mask: int = 0
    pointers: list = field(default_factory=lambda: [0] * N_LAYERS)
    last: bool = False

    def pack(self):
        word = (int(self.last) << 61) | ((self.tag & 0xFF) << 53) | ((self.cls & 0x1F) << 48)
        word |= (self.mask & 0x3F) << 42
        for layer, pointer in enumerate(self.pointers):
            assert 0 <= pointer < 128
            word |= pointer << (7 * layer)
        return word

    @classmethod
    def unpack(cls, word):
        return cls(tag=bits(word, 53, 8), cls=bits(word, 48, 5), mask=bits(word, 42, 6),
                   pointers=[bits(word, 7 * layer, 7) for layer in range(N_LAYERS)],
                   last=bool(bits(word, 61, 1)))


# Output word

@dataclass
class TrackOut:
    tag: int
    params: list = field(default_factory=lambda: [0, 0, 0, 0])
    bin_phi: int = 0
    bin_z: int = 0
    mask: int = 0
    cls: int = 0
    quality: int = 0

    def pack(self):
        word = 0
        for index, value in enumerate(self.params):
            word |= (value & 0xFFFF) << (80 - 16 * index)
        word |= (self.bin_phi & 0xF) << 28
        word |= (self.bin_z & 0xF) << 24
        word |= (self.mask & 0x3F) << 18
        word |= (self.cls & 0x1F) << 13
        word |= (self.quality & 0x1F) << 8
        word |= self.tag & 0xFF
        return word

    @classmethod
    def unpack(cls, word):
        return cls(tag=bits(word, 0, 8),
                   params=[signed(bits(word, 80 - 16 * index, 16), 16) for index in range(4)],
                   bin_phi=bits(word, 28, 4), bin_z=bits(word, 24, 4), mask=bits(word, 18, 6),
                   cls=bits(word, 13, 5), quality=bits(word, 8, 5))

    @property
    def is_end(self):
        return self.mask == 0


# Registers and constant SRAMs

ID = 0x000
STATUS = 0x004
DUP_THRESHOLD = 0x010
CHI2_CUT_PHI = 0x014
CHI2_CUT_Z = 0x018
BIN_SHIFT = 0x01C
CLASS_ENABLE = 0x020
ORIGIN_BASE = 0x040
CONST_ADDR = 0x080
CONST_WDATA_LO = 0x084
CONST_WDATA_HI = 0x088
CONST_RDATA_LO = 0x08C
CONST_RDATA_HI = 0x090
COUNTER_NAMES = ["TRACKS_IN", "TRACKS_OUT", "DUPLICATES", "STUBS_DROPPED_A", "STUBS_DROPPED_B",
                 "POINTER_MISSES", "MARKER_ERRORS_A", "MARKER_ERRORS_B", "MARKER_ERRORS_T",
                 "EMPTY_TRACKS"]
COUNTER_BASE = 0x0C0
ID_VALUE = 0x54524601


def origin_phi_address(layer):
    return ORIGIN_BASE + 8 * layer


def origin_z_address(layer):
    return ORIGIN_BASE + 4 + 8 * layer


class Registers:
    """Configuration registers and the four 256 x 64 constant SRAMs."""

    def __init__(self):
        self.const_ram = [[0] * 256 for _ in range(4)]
        self.reset_core()

    def reset_core(self):
        # the SRAMs keep their contents through a core reset
        self.dup_threshold = 3
        self.cut_phi = 0xFFFFF
        self.cut_z = 0xFFFFF
        self.shift_phi = 0
        self.shift_z = 0
        self.class_enable = 0
        self.origin_phi = [0] * N_LAYERS
        self.origin_z = [0] * N_LAYERS
        self.const_addr = 0
        self.wdata_lo = 0
        self.rdata_hi = 0

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == DUP_THRESHOLD:
            self.dup_threshold = data & 0x7
        elif address == CHI2_CUT_PHI:
            self.cut_phi = data & 0xFFFFF
        elif address == CHI2_CUT_Z:
            self.cut_z = data & 0xFFFFF
        elif address == BIN_SHIFT:
            self.shift_phi = data & 0x7
            self.shift_z = (data >> 4) & 0x7
        elif address == CLASS_ENABLE:
            self.class_enable = data
        elif ORIGIN_BASE <= address < ORIGIN_BASE + 8 * N_LAYERS:
            layer, offset = divmod(address - ORIGIN_BASE, 8)
            if offset == 0:
                self.origin_phi[layer] = signed(data, 17)
            else:
                self.origin_z[layer] = signed(data, 17)
        elif address == CONST_ADDR:
            self.const_addr = data & 0x3FF
        elif address == CONST_WDATA_LO:
            self.wdata_lo = data
        elif address == CONST_WDATA_HI:
            self.const_ram[self.const_addr >> 8][self.const_addr & 0xFF] = (data << 32) | self.wdata_lo
            self.const_addr = (self.const_addr + 1) & 0x3FF

    def read(self, address):
        address &= 0xFFFC
        if address == ID:
            return ID_VALUE
        if address == DUP_THRESHOLD:
            return self.dup_threshold
        if address == CHI2_CUT_PHI:
            return self.cut_phi
        if address == CHI2_CUT_Z:
            return self.cut_z
        if address == BIN_SHIFT:
            return self.shift_phi | (self.shift_z << 4)
        if address == CLASS_ENABLE:
            return self.class_enable
        if ORIGIN_BASE <= address < ORIGIN_BASE + 8 * N_LAYERS:
            layer, offset = divmod(address - ORIGIN_BASE, 8)
            value = self.origin_phi[layer] if offset == 0 else self.origin_z[layer]
            return value & 0x1FFFF
        if address == CONST_ADDR:
            return self.const_addr
        if address == CONST_WDATA_LO:
            return self.wdata_lo
        if address == CONST_RDATA_LO:
            word = self.const_ram[self.const_addr >> 8][self.const_addr & 0xFF]
            self.rdata_hi = word >> 32
            return word & 0xFFFFFFFF
        if address == CONST_RDATA_HI:
            return self.rdata_hi
        return 0

    def enabled(self, cls):
        return bool((self.class_enable >> cls) & 1)

    def constants(self, cls):
        return ClassConstants.from_words([self.const_ram[m][8 * cls:8 * cls + 8] for m in range(4)])


# Constants of one class

@dataclass
class ClassConstants:
    A: list   # 4 x 12
    a: list   # 4
    B: list   # 12 x 4
    b: list   # 12
    w: list   # 12

    def sram_words(self):
        """Eight 64-bit words for each of the four constant SRAMs."""
        images = []
        for m in range(4):
            lanes = range(3 * m, 3 * m + 3)
            words = []
            for word in range(8):
                if word < 4:
                    coefficients = [self.A[word][lane] for lane in lanes]
                    side = self.a[m] if word == 0 else self.b[3 * m + word - 1]
                else:
                    coefficients = [self.B[lane][word - 4] for lane in lanes]
                    side = self.w[3 * m + word - 4] if word < 7 else 0
                value = (side & 0xFFFF) << 48
                for position, coefficient in enumerate(coefficients):
                    value |= (coefficient & 0xFFFF) << (16 * position)
                words.append(value)
            images.append(words)
        return images

    @classmethod
    def from_words(cls, images):
        A = [[0] * 12 for _ in range(4)]
        B = [[0] * 4 for _ in range(12)]
        a, b, w = [0] * 4, [0] * 12, [0] * 12
        for m in range(4):
            for word, value in enumerate(images[m]):
                side = signed(value >> 48, 16)
                for position in range(3):
                    lane = 3 * m + position
                    coefficient = signed(value >> (16 * position), 16)
                    if word < 4:
                        A[word][lane] = coefficient
                    else:
                        B[lane][word - 4] = coefficient
                if word == 0:
                    a[m] = side
                elif word < 4:
                    b[3 * m + word - 1] = side
                elif word < 7:
                    w[3 * m + word - 4] = side
        return cls(A, a, B, b, w)


# Fit arithmetic

@dataclass
class FitResult:
    params: list
    chi2_phi: int
    chi2_z: int
    residuals: list
    weighted: list


def fit(constants, x, mask):
    """Linearized fit of 12 sector-local coordinates with the class constants."""
    A, a, B, b, w = constants.A, constants.a, constants.B, constants.b, constants.w

    params = []
    for j in range(4):
        total = sum(A[j][i] * x[i] for i in range(12)) + (a[j] << 12)
        assert -(1 << 35) <= total < (1 << 35)
        params.append(sat16(rnd(total, 12)))

    residuals = []
    for i in range(12):
        total = sum(B[i][j] * params[j] for j in range(4)) + (b[i] << 12)
        assert -(1 << 35) <= total < (1 << 35)
        residuals.append(x[i] - sat16(rnd(total, 12)))

    weighted = []
    for i in range(12):
        used = (mask >> (i // 2)) & 1
        weighted.append(sat16(rnd(w[i] * residuals[i], 8)) if used else 0)

    chi2_phi = min(CHI2_MAX, sum(s * s for s in weighted[0::2]) >> 10)
    chi2_z = min(CHI2_MAX, sum(s * s for s in weighted[1::2]) >> 10)
    return FitResult(params, chi2_phi, chi2_z, residuals, weighted)


def chi2_bin(chi2, shift):
    return min(15, (chi2 >> shift).bit_length())


def local_coordinates(stubs, mask, registers):
    """stubs[l] = (phi_raw, z_raw) or None; masked layers give zeros."""
    x = [0] * 12
    for layer in range(N_LAYERS):
        if (mask >> layer) & 1:
            phi, z = stubs[layer]
            x[2 * layer] = sat16(phi - registers.origin_phi[layer])
            x[2 * layer + 1] = sat16(z - registers.origin_z[layer])
    return x


# Event framing

def tag_distance(tag, expected):
    return (tag - expected) % 256


@dataclass
class LaneEvent:
    stubs: list
    lost: list


class LaneStream:
    """One stub lane: its framing and the stubs it leaves in the store.

    Events are numbered without wrap, so that event n has tag n mod 256. The
    first marker after reset sets the numbering.
    """

    def __init__(self):
        self.synchronized = False
        self.expected = None
        self.events = {}
        self.incomplete = set()
        self.dropped = 0
        self.marker_errors = 0
        self._open()

    def _open(self):
        self.current = LaneEvent([[] for _ in range(3)], [False] * 3)

    def feed(self, word, buffer_full=False):
        kind = unpack_stub(word)
        if not self.synchronized:
            if kind[0] == "marker":
                self.synchronized = True
                self.expected = kind[1] + 1
                self._open()
            return

        if kind[0] == "stub":
            _, code, phi, z = kind
            layer_stubs = self.current.stubs[code]
            if buffer_full or len(layer_stubs) >= MAX_STUBS:
                self.current.lost[code] = True
                self.dropped += 1
            else:
                layer_stubs.append((phi, z))
            return

        distance = tag_distance(kind[1], self.expected)
        if distance >= 128:
            self.marker_errors += 1
            return

        # a skip leaves the stubs with the expected event and closes the rest empty
        self.events[self.expected] = self.current
        for skipped in range(self.expected + 1, self.expected + distance + 1):
            self.events[skipped] = LaneEvent([[] for _ in range(3)], [False] * 3)
        if distance:
            self.marker_errors += 1
            self.incomplete.update(range(self.expected, self.expected + distance + 1))
        self.expected += distance + 1
        self._open()

    def passed(self, event):
        return self.synchronized and 1 <= self.expected - event <= 127

    def layer(self, event, code):
        stored = self.events.get(event)
        if stored is None:
            return [], False
        return stored.stubs[code], stored.lost[code]


@dataclass
class Token:
    event: int
    track: TrackIn = None
    ends_event: bool = False


class TrackStream:
    """Track input framing: the ordered tokens that the queue dispatches."""

    def __init__(self):
        self.synchronized = False
        self.expected = None
        self.tokens = []
        self.incomplete = set()
        self.tracks_in = 0
        self.marker_errors = 0

    def feed(self, word):
        track = TrackIn.unpack(word)
        if track.mask:
            self.tracks_in += 1
        if not self.synchronized:
            if track.last:
                self.synchronized = True
                self.expected = track.tag + 1
            return

        distance = tag_distance(track.tag, self.expected)
        if distance >= 128:
            self.marker_errors += 1
            return
        if distance:
            self.marker_errors += 1
            for skipped in range(self.expected, self.expected + distance):
                self.tokens.append(Token(skipped, None, True))
                self.incomplete.add(skipped)
            self.expected += distance

        if track.mask:
            self.tokens.append(Token(self.expected, track, track.last))
        elif track.last:
            self.tokens.append(Token(self.expected, None, True))
        if track.last:
            self.expected += 1


# Duplicate window

@dataclass
class FittedTrack:
    out: TrackOut
    pointers: list
    chi2: int

    @property
    def rank(self):
        # A track of a disabled class was fitted with constants that may be
        # half loaded, so it ranks below every track of an enabled class.
        return (bool(self.out.quality & CLASS_OFF), self.chi2)


def shared_stubs(first, second):
    common = first.out.mask & second.out.mask
    return sum(1 for layer in range(N_LAYERS)
               if (common >> layer) & 1 and first.pointers[layer] == second.pointers[layer])


class DuplicateWindow:
    """Eight entries in arrival order. Dropped and removed tracks stay as dead
    entries, so that a later track that matches them is judged against them
    too and the survivors don't depend on the order of arrival."""

    def __init__(self, threshold):
        self.threshold = threshold
        self.entries = []
        self.duplicates = 0

    def matches(self, first, second):
        return self.threshold != 0 and shared_stubs(first, second) >= self.threshold

    def offer(self, new):
        """Decide one new track; return the tracks sent by eviction."""
        matching = [entry for entry in self.entries if self.matches(new, entry[0])]
        worse = [entry for entry in matching if entry[1] and entry[0].rank > new.rank]
        dropped = any(entry[0].rank <= new.rank for entry in matching)
        if worse or dropped:
            self.duplicates += 1
        for entry in worse:
            entry[1] = False
        self.entries.append([new, not dropped])
        if len(self.entries) > WINDOW_DEPTH:
            oldest, live = self.entries.pop(0)
            if live:
                return [oldest]
        return []

    def flush(self):
        sent = [track for track, live in self.entries if live]
        self.entries = []
        return sent


# Slice

class Slice:
    """The whole block from its three input streams to the output words."""

    def __init__(self, registers):
        self.registers = registers
        self.lane_a = LaneStream()
        self.lane_b = LaneStream()
        self.track_stream = TrackStream()
        self.window = DuplicateWindow(registers.dup_threshold)
        self.pointer_misses = 0
        self.empty_tracks = 0
        self.tracks_out = 0
        self.output = []

    def run(self, lane_a_words, lane_b_words, track_words, dropped=(frozenset(), frozenset())):
        # dropped: positions in each lane's word list that a full buffer drops
        for position, word in enumerate(lane_a_words):
            self.lane_a.feed(word, position in dropped[0])
        for position, word in enumerate(lane_b_words):
            self.lane_b.feed(word, position in dropped[1])
        for word in track_words:
            self.track_stream.feed(word)

        for token in self.track_stream.tokens:
            if not (self.lane_a.passed(token.event) and self.lane_b.passed(token.event)):
                break
            self.dispatch(token)
        return [word.pack() for word in self.output]

    def layer_of(self, event, layer):
        lane = self.lane_a if layer < 3 else self.lane_b
        return lane.layer(event, layer % 3)

    def incomplete(self, event):
        return any(event in stream.incomplete
                   for stream in (self.lane_a, self.lane_b, self.track_stream))

    def dispatch(self, token):
        quality = INCOMPLETE if self.incomplete(token.event) else 0
        if token.track is not None:
            fitted = self.fetch_and_fit(token.event, token.track, quality)
            if fitted is not None:
                self.send(self.window.offer(fitted))
        if token.ends_event:
            self.send(self.window.flush())
            self.output.append(TrackOut(tag=token.event % 256, quality=quality))

    def send(self, tracks):
        for track in tracks:
            self.output.append(track.out)
            self.tracks_out += 1

    def fetch_and_fit(self, event, track, quality):
        registers = self.registers
        if not registers.enabled(track.cls):
            quality |= CLASS_OFF

        mask = 0
        stubs = [None] * N_LAYERS
        for layer in range(N_LAYERS):
            if not (track.mask >> layer) & 1:
                continue
            layer_stubs, lost = self.layer_of(event, layer)
            if track.pointers[layer] < len(layer_stubs):
                if lost:
                    quality |= STUB_LOST
                mask |= 1 << layer
                stubs[layer] = layer_stubs[track.pointers[layer]]
        if mask != track.mask:
            quality |= LAYER_MISSING
            self.pointer_misses += 1
        if mask == 0:
            self.empty_tracks += 1
            return None

        x = local_coordinates(stubs, mask, registers)
        result = fit(registers.constants(track.cls), x, mask)
        if result.chi2_phi > registers.cut_phi or result.chi2_z > registers.cut_z:
            quality |= CHI2_CUT
        out = TrackOut(tag=event % 256, params=result.params,
                       bin_phi=chi2_bin(result.chi2_phi, registers.shift_phi),
                       bin_z=chi2_bin(result.chi2_z, registers.shift_z),
                       mask=mask, cls=track.cls, quality=quality)
        return FittedTrack(out, track.pointers, result.chi2_phi + result.chi2_z)

    def counters(self):
        values = [self.track_stream.tracks_in, self.tracks_out, self.window.duplicates,
                  self.lane_a.dropped, self.lane_b.dropped, self.pointer_misses,
                  self.lane_a.marker_errors, self.lane_b.marker_errors,
                  self.track_stream.marker_errors, self.empty_tracks]
        return {name: min(COUNTER_MAX, value) for name, value in zip(COUNTER_NAMES, values)}


def run_slice(registers, lane_a_words, lane_b_words, track_words,
              dropped=(frozenset(), frozenset())):
    block = Slice(registers)
    words = block.run(lane_a_words, lane_b_words, track_words, dropped)
    return words, block
