========================================
Neodesha-TRF sector slice: specification
========================================

Neodesha-TRF (level ``trf_slice``) is one of the 18 sector slices of the
level-1 trigger correlator's track input stage. Each slice receives the stubs
and the tracks of one event every 18 bunch crossings, which is 378 core
cycles. It stores the stubs of two events, queues the tracks, fetches the six
stubs of each track, refits the track with the linearized fit of its class,
removes duplicate tracks and sends the survivors to the regionizer. The fit
and the duplicate rule follow the linearized per-sector fit and the
duplicate-track removal described in *The Fast TracKer: a hardware track
finder for the ATLAS trigger* (sections on the track fitter and on duplicate
removal).

The block is flat, on ASAP7 with RVT and LVT cells only, with 11 SRAMs and
about 64,000 standard-cell instances after synthesis (see Size below). Port, register and timing details that
a testbench needs are in ``doc/interface.rst``.

.. contents::
   :local:
   :depth: 1

Clocks, resets and modes
========================

=========== ============ ====================== ====================== ============ ============================
clock port  SDC clock    func period, base      func period, faster    shift period domain
=========== ============ ====================== ====================== ============ ============================
clk_core    clk_core     1.188 ns (841.7 MHz)   1.0847 ns (921.9 MHz)  10.0 ns      everything but the bus slave
clk_fab     clk_fab      4.158 ns (240.5 MHz)   4.158 ns (240.5 MHz)   10.0 ns      AHB-Lite slave
=========== ============ ====================== ====================== ============ ============================

The block comes in two speed grades with the same RTL, function and ``ID``,
and the same outline, pins and supply bumps, so either drops into the same
slot and software can't tell them apart. In the base grade (release 1.10,
level ``trf_slice_eco4``) the core clock is the bunch clock times 21, so an
event period of 18 bunch crossings is 378 core cycles. In the faster grade
(release 1.11, level ``trf_slice_fast``) it is the bunch clock times 23, and
an event is 414 core cycles. Cycle counts in the rest
of this document are those of the base grade. The faster grade keeps every
per-track figure (one track per 9 cycles, a window latency of at most 32
cycles) and gains 36 cycles per event, which is room for 46 tracks instead
of 42. The two clocks are asynchronous.

Each clock has its own active-low reset (``rst_core_n``, ``rst_fab_n``). A
reset is asserted asynchronously into a two-stage reset synchronizer and
released through it. The synchronizer's output is registered once more in a
flop without a clear, and that flop gives the synchronous reset of every
other flop in the domain and, in the core, the gate of ``trk_in_ready``. So
the synchronous resets are asserted and ``trk_in_ready`` falls on the same
clock edge, the first one after the pin falls, the registers take their
reset values on the next edge, and no asynchronous edge reaches a port or a
clock-gate enable. Release follows three clock edges after the pin
rises. A metastable sample in that flop resolves within a cycle, as in a
synchronizer's second stage, and the reset is held for many cycles. Every
flop except the four synchronizer flops has a scan twin. From release 1.3
the layout also holds 78 spare scan flops, which are on no chain and no
clock (Spare cells, below).

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
100 MHz with ``scan_en`` = 1 and ``scan_mode`` = 1. With ``scan_mode`` set,
the third reset flop loads the reset pin instead of the synchronizer's
output, so a tester controls every synchronous reset from the pin, one clock
edge later. The select sits in front of that flop and not behind it, because
synthesis may build a select with a redundant term that gives the pin a
path to the logic even with ``scan_mode`` at 0. There are 16 scan chains and
no chain mixes the two domains. Every register group sits behind a
clock-gate wrapper around the kit's ICG cell, whose test enable is
``scan_en``.

Event framing
=============

Three streams carry an event: stub lane A (layers 1 to 3), stub lane B
(layers 4 to 6) and the track input. Each stream ends an event with a marker
that carries an 8-bit event tag, and tags count up by one per event, modulo
256.

* On a stub lane the marker is a word with layer code 3 and the tag in bits
  37:30.
* On the track input the marker is the ``last`` flag of the event's last
  track word. An event without tracks is ended by a word with an empty layer
  mask and ``last`` set.

Each stream keeps an expected tag E. For a marker (or a track word) with tag
T, let d = (T - E) mod 256.

* d = 0 is the normal case.
* 1 <= d <= 127 means that markers were lost. On a stub lane, the stubs since
  the last accepted marker stay in the store slot of E, and the events E to T
  are closed as incomplete. On the track input, events E to T - 1 are closed
  as incomplete before the word is taken as a word of event T; each closed
  event still produces its end-of-event output word. In both cases the
  stream's marker error counter counts one and E becomes T + 1 (stub lane)
  or T (track input, then advanced by the word's own ``last``).
* 128 <= d <= 255 is a stale or doubled marker (or track word). It is
  dropped and counted, and E is unchanged.

The end-of-event word of an event that any stream closed by a skip carries
the ``INCOMPLETE`` quality bit, and so does every track of that event that is
dispatched after the skip was seen. A skip on a stub lane is seen before the
event's tracks can be dispatched, because dispatch waits for both lanes. On
the track input a lost ``last`` flag is seen only at the next event's first
word, so tracks of the event that were dispatched before it are not flagged.
They were fitted with their own event's stubs, because every track word
carries its tag and is checked before it is queued. A word of E+1 that
arrives while E is expected is never fetched from E's slot: it waits, like
every track of E+1, until both stub lanes have passed E+1.

Each stream keeps a skip bit for each of the last 128 events that it
closed, addressed by bits 6:0 of the tag. Closing an event writes its bit:
1 when a skip closed it, 0 when its own marker did. An end token that the
track input inserts for a skip carries the skip in bit 62 of its queue word
as well. A token reads the bits of its event at dispatch, once the streams
have closed the event, so a skip marks every event that it closed until
that event's end-of-event word is out, whatever the streams send after it.
A track waits in the queue ahead of its event's end token, so it is at
most 128 events behind the track input and its bit is its own event's.

A stream is said to have passed event X when it is synchronized and
1 <= (E - X) mod 256 <= 127, or when (E - X) mod 256 = 128 and the stream
closed X by a skip. The second case is that of a skip of d = 127, which
leaves the lane 128 events past the first event that it closed. A stub lane
must therefore stay within 127 events of the oldest event not yet
dispatched, or 128 when a skip took it there. Further ahead its tags no
longer tell the events apart, and dispatch stops until the lane's tags come
round again.

A stub lane has passed X only once its layer buffers hold no stub of X
either, so a fetch never reads a stub that is still buffered. A track (or
an end-of-event word) of event X is dispatched only after both stub lanes
have passed X. Dispatch therefore waits only for markers that can still
arrive: a lane that skipped X, or that synchronized past X after a reset,
has passed it.

After a core reset every stream is unsynchronized. The stub store and the
track queue discard each stream up to and including its first end-of-event
marker, because pointers of an event that a reset cut in two would address
the wrong rows. That marker sets E to its tag plus one. Discarded words are
not counted as stubs or marker errors.

A reset that the three streams see in the same event brings them back in
step. A stub lane whose marker falls inside the reset synchronizes one event
later than the track input, and the tracks of that event find none of its
stubs. When the other lane is in step, it has written the event's stubs, and
the tracks lose only the late lane's three layers (``LAYER_MISSING``, counted
in ``POINTER_MISSES``), whichever lane synchronizes first. A track is then
dropped only when no layer remains.
When both lanes are late, every track of the event loses every layer and is
dropped, and only the event's end-of-event word is sent. In the other
direction, when the track input synchronizes to a later event than the stub
lanes, the slot of the event that no track will release is freed by the next
release, because a release frees every slot of its event or an older one. At
full load the event two after it can lose stubs while it waits for that
slot.

Stub store
==========

Two stub lanes of 40-bit words arrive with a valid and no backpressure. A
stub word has a 2-bit layer code (0 to 2 for the three layers of its lane, 3
for the marker) and 17-bit signed raw phi and z. Six 256 x 34 SRAMs
(``fakeram7_256x34``), one per layer, hold the stubs. Address bit 7 is the
slot (the event tag's parity) and bits 6:0 the stub index, so each SRAM holds
up to 120 stubs for each of two events in flight.

Each layer has a write buffer of 32 entries in front of its SRAM. A stub that
arrives is appended to its layer's buffer, and the buffer writes one stub per
cycle into the SRAM at row (slot, count), where count is the layer's write
count for that slot. The fetch read always wins the SRAM's single port, so
the buffer catches up in the following cycles.

A slot serves one event at a time. A lane that writes or closes event Y takes
slot Y mod 2 if the slot is free, proceeds if the slot already serves Y, and
otherwise holds Y's stubs in the write buffers until the slot is released.
While one lane alone is synchronized after a core reset, only the slot of
its first event is taken, and its later events wait in the write buffers
until both lanes are synchronized. A slot is released after the reads of its event's last track, which happen when
the event's end-of-event token is dispatched, and a release clears the slot's
write counts and lost flags.

Stubs are dropped and counted (``STUBS_DROPPED_A`` or ``_B``), and the layer's
lost flag for that event is set, in three cases:

* the layer already holds 120 stubs of the event,
* the layer's write buffer is full when the stub arrives,
* the slot serves a later event than the stub's (possible only after a reset
  that leaves the streams out of step).

A track of event X whose final mask (after the pointer check) holds a layer
with the lost flag set carries the ``STUB_LOST`` quality bit.

**Write buffer depth.** The depth pays for two things: the reads that take
the port from a burst, and a slot that is released after the next event on
it has begun. With the fetch read winning, one layer SRAM needs at most 120
writes and 42 reads in a 378-cycle event. At II = 9 a burst of 120 stubs on
one layer gains one entry in each of the cycles that carry a fetch read, one
in nine, so it peaks at 14 entries when its slot is free. When the slot is
released L cycles after the burst's first stub, the buffer first gains L
entries and then about (120 - L) / 9 more, which is 28 for L = 16. Dispatch
holds while a draining layer buffer holds 31 or more of its 32 entries, so
a read never waits after dispatch, and a release at most 16 cycles late
loses no stub and never holds dispatch. A buffer whose head waits for an
unreleased slot never holds dispatch, because only dispatch can release
that slot.

**Track-stream timing contract.** With full events back to back, event E's
slot is needed again at event E+2's first stub, and it is released after the
reads of E's last track. The release may come up to 16 cycles after that
stub. The contract is: event E's end-of-event track word must be accepted at
``trk_in`` no later than 3 cycles after event E+2's first stub arrives on
either lane, with no other track of E still waiting in the queue. The
release then comes at most 13 cycles after the acceptance (input register 1,
dispatch window alignment up to 8, dispatch, reads and release 4). A later
end-of-event word is legal, but a bursting layer can then drop stubs of
E+2, whose tracks carry ``STUB_LOST``.

The stub side needs no rule of its own. A lane that ends event E with a
burst on one layer leaves at most 14 stubs buffered behind its marker, and
E's tracks are dispatched only after they are written. At full load, with
E's tracks offered from E's first stub on, E's last track is dispatched
about 8 cycles before E+2's first stub, so a 14-cycle delay brings its
release at most 6 cycles late, within what the buffers absorb.

Track queue and dispatch
========================

The track input is a 64-bit valid/ready word: class, event tag, the ``last``
flag, a 6-bit layer mask and one 7-bit stub pointer per layer. An input
register takes the word, and a skid register beside it catches a word that
arrives while ``trk_in_ready`` falls. From the input register the word moves
to a head register in front of dispatch or, while the head is taken, into a
128 x 64 SRAM (``fakeram7_128x64``), which refills the head register. An
empty queue is bypassed, so that a word reaches dispatch two cycles after it
was accepted on an idle block. With dispatch stopped the block takes 130
words before ``trk_in_ready`` stays low: 128 in the SRAM, one in the head
register and one in the input register. The skid register stays empty,
because ``trk_in_ready`` falls on the edge that fills the SRAM, and the word
taken on that edge goes to the input register. A dispatch read of the queue
SRAM drops ``trk_in_ready`` for that cycle. ``trk_in_ready`` is also gated by
the registered reset, so it falls on the clock edge at which the core enters
reset and no word is taken while the core is in reset.

Dispatch issues one token every II cycles at most. A token is a track, or an
end-of-event token for an event without tracks or closed by a skip. A track
with ``last`` set carries its event's end with it. Dispatch issues the head
token of event X when

* both stub lanes have passed X,
* no draining layer buffer holds 31 or more entries,
* no bus write or read of a constant SRAM is waiting (it takes the free
  cycle between two tracks' read bursts, so the next dispatch comes up to
  two cycles late),
* it holds a credit for the 4-entry buffer ahead of the duplicate window, and
* at least II cycles have passed since the previous dispatch.

The token leaves with the quality bits known at dispatch: ``INCOMPLETE`` if a
stream closed X by a skip, and, on tracks only, ``CLASS_OFF`` if the class's
enable bit in ``CLASS_ENABLE`` is clear. Every token takes a credit, end
tokens and dropped tracks included, and the duplicate window returns one
credit for each token it takes.

Stub fetch
==========

At dispatch, one read per layer fetches the track's stubs from the six SRAMs
in the same cycle. The pointer of each layer in the mask is compared with
that layer's write count for the slot, and a pointer at or above the count
removes the layer from the mask, sets ``LAYER_MISSING`` and counts one in
``POINTER_MISSES`` per track. So no unwritten row is ever used. A track whose
mask becomes empty is dropped and counted in ``EMPTY_TRACKS``, and takes no
window entry. If it carried ``last``, it still ends its event.

The raw coordinates are converted to sector-local ones:
phi = sat16(phi_raw - ORIGIN_PHI[layer]) and
z = sat16(z_raw - ORIGIN_Z[layer]), where the origins are 17-bit signed
registers and sat16 clamps to [-32768, 32767]. The 12 coordinates are
x[2l] = phi and x[2l+1] = z of layer l (l = 0 for layer 1). A masked layer's
coordinates are zero.

Fit engine
==========

Arithmetic
----------

All coordinates and constants are 16-bit two's complement. A class has these
124 constants, all from the constant SRAMs:

============ ======= =====================================================
constant     count   use
============ ======= =====================================================
A[j][i]      48      parameter j from coordinate i (4 x 12 matrix)
a[j]         4       parameter offsets
B[i][j]      48      prediction of coordinate i from parameter j (12 x 4)
b[i]         12      prediction offsets
w[i]         12      square-root weight of coordinate i
============ ======= =====================================================

With rnd(v, k) = (v + 2^(k-1)) >>> k (arithmetic shift, so halves round up)
and sat16 as above, the fit computes, for j = 0..3 and i = 0..11:

* p[j] = sat16(rnd(sum_i A[j][i] * x[i] + a[j] * 2^12, 12))
* pred[i] = sat16(rnd(sum_j B[i][j] * p[j] + b[i] * 2^12, 12))
* r[i] = x[i] - pred[i] (17 bits)
* s[i] = sat16(rnd(w[i] * r[i], 8)), and s[i] = 0 where layer i/2 is masked
* chi2_phi = min(2^20 - 1, (sum over even i of s[i]^2) >> 10)
* chi2_z = min(2^20 - 1, (sum over odd i of s[i]^2) >> 10)

Products are 32 bits and sums are kept in 36 bits, which never overflow. The
parameters are, in order, curvature (q/pT), phi0, cot(theta) and z0, in the
units that the class's constants define.

Lanes and schedule
------------------

The fit is 108 multiply-accumulates: 48 for the parameters, 48 for the
predictions and 12 for the weighting. ``N_LANES`` MAC lanes (a parameter
from 8 to 16, 12 in this design) follow a modulo schedule with an initiation
interval II. Each multiply takes two pipeline stages. The schedule for every
lane count is a table written by ``model/schedule.py``, which also checks it:
every operation once, no lane used twice in one slot, each constant SRAM
feeding its own lanes at most one word per cycle and at most 32 constants
per class, and every operand ready before use.

At 12 lanes, lane k serves coordinate k, and the reservation by slot mod 9
is: parameters in slots 0 to 3 (lane k multiplies A[j][k] x[k] in slot j),
the weighting of the track before in slot 4, predictions in slots 5 to 8
(lane k multiplies B[k][j] p[j] in slot 5+j). A parameter is back at the
lanes five cycles after its products start (multiply 2, tree 2, broadcast 1),
so p[0] is ready for slot 5 and p[3] for slot 8. A track's weighting falls in
slot 13, the next window's slot 4.

The constant SRAMs bound the interval, because each of the four SRAMs holds
32 constants of a class and gives one 64-bit word (four constants) a cycle
to its own lanes:

========= === === === === === === === === ===
N_LANES   8   9   10  11  12  13  14  15  16
II        14  13  11  10  9   9   8   8   8
========= === === === === === === === === ===

At 9 lanes one SRAM feeds three lanes, which can't take 36 of its 32
constants, and at 16 lanes a track's 31 words need 8 reads. With 12 lanes
the interval is 9 cycles, which is 42 tracks per 378-cycle event.

The table is a bound. Our datapath keeps each coordinate's four predictions,
its prediction offset and its weighting on one lane, and the parameter tree
takes one parameter a cycle. That reaches the bound at 12 and 13 lanes, the
counts that meet the throughput target, but not at the others:

=============== === === === === === === === === ===
N_LANES         8   9   10  11  12  13  14  15  16
II reached      17  16  14  13  9   9   9   9   9
=============== === === === === === === === === ===

Reaching the bound at the other counts would need prediction sums that cross
lanes and constant SRAMs. The dispatch interval is taken from the generated
table, so every lane count from 8 to 16 works at its reached interval.

A track's weighting normally runs in the next window's slot 4. When a bus
access delays a dispatch, so that the next track starts 10 to 13 cycles
later, the weighting waits for that slot, and the track reaches the window
up to 4 cycles later than on an idle block.

Constant store
--------------

Four 256 x 64 SRAMs (``fakeram_256x64``) hold the constants of 32 classes,
8 words per class at address class x 8 + word. A word holds four 16-bit
constants, in bits 15:0, 31:16, 47:32 and 63:48. The lanes form four groups
of consecutive lanes, one per SRAM, the first N_LANES mod 4 groups being one
lane larger, and each SRAM feeds its own group.

From 12 to 16 lanes, SRAM m holds the constants of coordinates 3m to 3m+2.
A word carries three coefficients, one for each of the first three lanes of
the group (lanes 3m to 3m+2 at 12 lanes), and one side constant:

====== ================================================== ==============================
word   bits 47:0, coordinates 3m+2 to 3m                  bits 63:48, side constant
====== ================================================== ==============================
0..3   A[word][3m+2], A[word][3m+1], A[word][3m]          0: a[m]; 1..3: b[3m+word-1]
4..7   B[3m+2][word-4], B[3m+1][word-4], B[3m][word-4]    4..6: w[3m+word-4]; 7: unused
====== ================================================== ==============================

Bits 15:0 carry coordinate 3m, bits 31:16 coordinate 3m+1 and bits 47:32
coordinate 3m+2. At 13 to 16 lanes a group's fourth lane stays idle.

From 8 to 11 lanes the layout is the one that the schedule search produced
for the lane count, and it follows no rule. Each constant sits in the SRAM
of the lane that uses it, in a word that is read no later than the cycle of
its first use. At 8 lanes, for example, a[0] sits in SRAM 1, word 2, bits
47:32. The tables at the end of this section give these layouts, and
constants must be loaded in the layout of the block's lane count.

A track's constants are read in 8 consecutive cycles, so at II = 9 one
cycle in nine is free for the bus. A bus write assembles a 64-bit word from
two register writes and writes it whole, waiting for the end of the current
track's read burst. Dispatch holds while it waits, so the next dispatch comes
up to two cycles late, and every constant word is atomic. Reloading a class
takes 64 bus writes, far longer than a track, so each class has an enable bit
in ``CLASS_ENABLE``. Software clears it before a reload and sets it after, and
tracks of a disabled class are sent with ``CLASS_OFF`` set.

At full load (42 tracks in every 378-cycle event) dispatch has no spare
cycle, so every constant access moves all later dispatches until an event
with fewer tracks lets the queue catch up. Releases then come later than
the track-stream contract counts on, by up to two cycles for each access
since the queue was last empty. A few accesses are absorbed by the layer
buffers (the ``contract_bus`` run measures a release 19 cycles after E+2's
first stub after three of them, with no stub lost), but a class reload under
full load delays releases far enough for a bursting layer to drop stubs.
Constants should be reloaded between runs or while the load is light.

The word layouts at 8 to 11 lanes are printed by ``python3 model/schedule.py
--layout --lanes 8 9 10 11``:

.. table:: 8 lanes

   ==== ==== ========= ========== ========== ==========
   SRAM word bits 15:0 bits 31:16 bits 47:32 bits 63:48
   ==== ==== ========= ========== ========== ==========
   0    0    A[3][9]   A[3][0]    A[3][7]    unused
   0    1    A[1][4]   A[0][8]    A[0][2]    A[0][5]
   0    2    A[2][3]   A[2][4]    A[1][9]    A[1][1]
   0    3    B[10][3]  B[7][3]    A[2][8]    A[2][10]
   0    4    b[7]      b[10]      B[10][0]   B[7][0]
   0    5    B[7][2]   B[4][3]    B[10][1]   B[7][1]
   0    6    B[4][1]   B[4][0]    b[4]       B[10][2]
   0    7    w[4]      w[10]      w[7]       B[4][2]
   1    0    A[3][11]  A[3][3]    A[3][6]    unused
   1    1    A[1][6]   A[0][10]   A[0][0]    A[0][6]
   1    2    A[2][5]   A[1][10]   a[0]       A[1][2]
   1    3    B[1][0]   A[2][9]    B[1][3]    A[2][2]
   1    4    B[5][0]   B[3][3]    b[1]       B[5][3]
   1    5    b[3]      B[5][1]    B[1][1]    b[5]
   1    6    B[3][1]   B[5][2]    B[1][2]    B[3][0]
   1    7    w[3]      w[5]       w[1]       B[3][2]
   2    0    A[3][8]   A[3][1]    A[3][4]    unused
   2    1    A[1][5]   A[0][11]   A[0][1]    A[0][7]
   2    2    A[2][1]   A[2][6]    A[1][8]    A[1][0]
   2    3    B[6][3]   B[11][3]   A[2][7]    A[2][11]
   2    4    b[6]      b[11]      B[6][0]    B[11][0]
   2    5    B[11][2]  B[9][3]    B[6][1]    B[11][1]
   2    6    B[9][1]   B[9][0]    b[9]       B[6][2]
   2    7    w[9]      w[6]       w[11]      B[9][2]
   3    0    A[3][10]  A[3][2]    A[3][5]    unused
   3    1    A[0][9]   a[3]       A[0][3]    A[0][4]
   3    2    B[2][3]   A[1][11]   A[1][3]    A[1][7]
   3    3    B[0][3]   B[8][3]    a[1]       A[2][0]
   3    4    a[2]      B[0][0]    B[2][0]    b[2]
   3    5    B[2][1]   B[8][0]    b[0]       b[8]
   3    6    B[0][2]   B[2][2]    B[8][1]    B[0][1]
   3    7    w[8]      w[0]       w[2]       B[8][2]
   ==== ==== ========= ========== ========== ==========

.. table:: 9 lanes

   ==== ==== ========= ========== ========== ==========
   SRAM word bits 15:0 bits 31:16 bits 47:32 bits 63:48
   ==== ==== ========= ========== ========== ==========
   0    0    A[2][2]   A[1][7]    A[1][0]    unused
   0    1    A[2][9]   A[2][10]   A[2][0]    A[2][1]
   0    2    A[0][10]  A[0][0]    A[0][1]    A[0][2]
   0    3    A[3][0]   A[3][1]    A[3][2]    A[0][9]
   0    4    A[3][3]   A[3][4]    A[3][5]    a[0]
   0    5    A[3][11]  A[3][6]    A[3][7]    A[3][8]
   0    6    B[6][2]   B[6][1]    A[3][9]    A[3][10]
   0    7    w[6]      B[6][3]    B[6][0]    b[6]
   1    0    A[1][9]   A[1][3]    A[1][5]    unused
   1    1    A[0][4]   A[0][7]    A[2][6]    A[2][7]
   1    2    B[3][1]   B[10][1]   B[8][1]    B[1][1]
   1    3    B[8][2]   B[1][2]    b[1]       b[8]
   1    4    B[3][2]   B[10][2]   b[3]       b[10]
   1    5    B[3][0]   B[10][0]   B[8][0]    B[1][0]
   1    6    B[3][3]   B[10][3]   B[8][3]    B[1][3]
   1    7    w[3]      w[10]      w[8]       w[1]
   2    0    A[1][11]  A[1][4]    A[1][6]    unused
   2    1    A[0][5]   A[0][6]    A[2][4]    A[2][5]
   2    2    B[2][1]   B[5][1]    B[9][1]    B[7][1]
   2    3    B[9][2]   B[7][2]    b[7]       b[9]
   2    4    B[2][2]   B[5][2]    b[2]       b[5]
   2    5    B[2][0]   B[5][0]    B[9][0]    B[7][0]
   2    6    B[2][3]   B[5][3]    B[9][3]    B[7][3]
   2    7    w[2]      w[5]       w[9]       w[7]
   3    0    A[1][10]  A[1][1]    A[1][2]    unused
   3    1    a[1]      A[2][3]    A[2][8]    A[1][8]
   3    2    a[2]      A[0][3]    A[0][8]    A[2][11]
   3    3    B[0][1]   B[4][1]    B[11][1]   A[0][11]
   3    4    B[4][2]   B[11][2]   b[4]       b[11]
   3    5    B[11][0]  B[0][2]    b[0]       a[3]
   3    6    B[4][3]   B[11][3]   B[0][0]    B[4][0]
   3    7    w[11]     w[0]       w[4]       B[0][3]
   ==== ==== ========= ========== ========== ==========

.. table:: 10 lanes

   ==== ==== ========= ========== ========== ==========
   SRAM word bits 15:0 bits 31:16 bits 47:32 bits 63:48
   ==== ==== ========= ========== ========== ==========
   0    0    A[1][0]   A[1][1]    A[1][2]    unused
   0    1    A[0][1]   A[0][3]    A[1][10]   A[1][11]
   0    2    A[0][10]  A[0][11]   a[1]       A[0][0]
   0    3    a[0]      A[2][0]    A[2][1]    A[2][5]
   0    4    A[3][1]   A[3][4]    A[2][10]   A[2][11]
   0    5    A[3][7]   A[3][8]    A[3][9]    A[3][0]
   0    6    B[7][0]   A[3][10]   A[3][11]   B[7][1]
   0    7    w[7]      B[7][3]    B[7][2]    b[7]
   1    0    A[1][3]   A[1][4]    A[1][5]    unused
   1    1    A[2][4]   A[0][2]    A[0][4]    A[0][5]
   1    2    A[3][3]   A[3][5]    A[2][2]    A[2][3]
   1    3    B[0][1]   B[6][1]    a[2]       A[3][2]
   1    4    B[11][0]  B[0][0]    B[6][0]    B[11][1]
   1    5    B[6][2]   b[0]       b[6]       b[11]
   1    6    B[0][3]   B[6][3]    B[11][2]   B[0][2]
   1    7    w[11]     w[0]       w[6]       B[11][3]
   2    0    A[0][7]   A[1][7]    A[1][8]    unused
   2    1    B[9][1]   A[2][8]    A[2][9]    A[0][6]
   2    2    b[10]     B[5][1]    B[8][1]    B[10][1]
   2    3    a[3]      B[10][0]   B[9][0]    b[9]
   2    4    B[5][0]   B[8][0]    b[5]       b[8]
   2    5    B[5][2]   B[8][2]    B[10][2]   B[9][2]
   2    6    B[5][3]   B[8][3]    B[10][3]   B[9][3]
   2    7    w[5]      w[8]       w[10]      w[9]
   3    0    A[0][9]   A[1][6]    A[1][9]    unused
   3    1    B[4][1]   A[2][6]    A[2][7]    A[0][8]
   3    2    b[4]      B[2][1]    B[1][1]    A[3][6]
   3    3    b[1]      b[2]       B[2][0]    B[4][0]
   3    4    B[2][2]   B[4][2]    B[3][1]    B[1][0]
   3    5    B[3][2]   B[3][0]    B[1][2]    b[3]
   3    6    B[3][3]   B[1][3]    B[2][3]    B[4][3]
   3    7    w[3]      w[1]       w[2]       w[4]
   ==== ==== ========= ========== ========== ==========

.. table:: 11 lanes

   ==== ==== ========= ========== ========== ==========
   SRAM word bits 15:0 bits 31:16 bits 47:32 bits 63:48
   ==== ==== ========= ========== ========== ==========
   0    0    A[1][2]   A[1][3]    A[1][8]    unused
   0    1    A[0][7]   A[3][2]    A[3][4]    A[3][8]
   0    2    A[2][4]   A[2][7]    A[0][3]    A[0][5]
   0    3    A[2][11]  B[2][1]    B[7][1]    A[2][2]
   0    4    b[7]      B[0][1]    B[2][3]    B[7][3]
   0    5    B[7][0]   b[0]       B[0][3]    b[2]
   0    6    B[2][2]   B[7][2]    B[0][0]    B[2][0]
   0    7    w[0]      w[2]       w[7]       B[0][2]
   1    0    A[1][1]   A[1][5]    A[1][7]    unused
   1    1    A[0][4]   A[3][1]    A[3][3]    A[3][6]
   1    2    A[2][5]   A[2][8]    A[0][1]    A[0][2]
   1    3    A[2][10]  B[1][1]    B[6][1]    A[2][3]
   1    4    b[6]      B[1][3]    B[6][3]    B[4][1]
   1    5    B[4][0]   b[4]       B[4][3]    b[1]
   1    6    B[6][2]   B[4][2]    B[1][0]    B[6][0]
   1    7    w[1]      w[6]       w[4]       B[1][2]
   2    0    A[1][0]   A[1][4]    A[1][6]    unused
   2    1    A[3][0]   A[3][5]    A[3][7]    A[1][11]
   2    2    A[0][6]   A[0][8]    A[3][11]   a[1]
   2    3    A[2][1]   A[2][6]    A[0][11]   A[0][0]
   2    4    B[11][1]  B[5][1]    a[0]       A[2][0]
   2    5    a[2]      B[11][3]   B[5][3]    A[2][9]
   2    6    B[11][0]  B[5][0]    b[5]       b[11]
   2    7    w[11]     w[5]       B[11][2]   B[5][2]
   3    0    A[3][10]  A[1][9]    A[1][10]   unused
   3    1    a[3]      A[0][9]    A[0][10]   A[3][9]
   3    2    B[8][1]   B[9][1]    B[3][1]    B[10][1]
   3    3    B[3][3]   B[10][3]   b[3]       b[10]
   3    4    B[8][3]   B[9][3]    b[8]       b[9]
   3    5    B[8][0]   B[9][0]    B[3][0]    B[10][0]
   3    6    B[8][2]   B[9][2]    B[3][2]    B[10][2]
   3    7    w[8]      w[9]       w[3]       w[10]
   ==== ==== ========= ========== ========== ==========

Track quality
=============

Each fitted track gets its chi-square bins and quality bits:

* bin_phi = min(15, bit length of (chi2_phi >> BIN_SHIFT.PHI)), and bin_z
  likewise, where the bit length of 0 is 0;
* ``CHI2_CUT`` is set if chi2_phi > CHI2_CUT_PHI or chi2_z > CHI2_CUT_Z.

Quality bits of the output word:

=== ============== ===================================================
bit name           set when
=== ============== ===================================================
0   CHI2_CUT       a plane's chi-square is above its cut
1   INCOMPLETE     a stream closed the event by a skip
2   LAYER_MISSING  a pointer was at or above its layer's write count
3   CLASS_OFF      the class was disabled at dispatch
4   STUB_LOST      a stub of the event on one of the track's layers was dropped
=== ============== ===================================================

Duplicate removal
=================

The duplicate window holds 8 entries of one event in arrival order. An entry
is a fitted track that is either live or dead: a dropped or removed track
stays in the window as a dead entry, so that tracks arriving later are still
compared with it. Two tracks share a stub on a layer where both final masks
are set and both pointers are equal. A new track N matches an entry when they
share at least ``DUP_THRESHOLD`` stubs (1 to 6; 0 turns removal off and 7
never matches). Tracks are ranked by ``CLASS_OFF`` first and then by their
chi-square, chi2_phi + chi2_z. A track of a disabled class ranks worse than
every track of an enabled class, whatever its chi-square, because its fit may
have used constants that were half loaded. For a new track N:

1. every matching live entry that ranks worse than N is made dead
   (removed);
2. N is dropped if any matching entry, live or dead, ranks better than N or
   equal to it;
3. N enters at the newest end, dead if it was dropped, and if 9 entries are
   then held the oldest leaves the window and is sent if it is live.

So a track survives when no matching track of the event within the window
ranks better (a tie keeps the earlier one), and the survivors don't depend on
the arrival order. For example, take H1 (chi-square 5) and H2 (1)
that don't match each other and N (3) that matches both. In the order H1,
H2, N, the track N removes H1 and is dropped. In the order N, H2, H1, H2
removes N, and H1 is then dropped against the dead N. Every one of the six
orders leaves H2 alone. A chain works the same way. With A (1), B (2) and
C (3), where A matches B and B matches C but A and C don't match, B is
dropped against A and C against B, so A alone is sent in every order, also
when B was dropped before C arrived. A decision that drops or removes any track counts
one in ``DUPLICATES``.

At an event's end every live entry is sent in arrival order, and then the
event's end-of-event word, before the next event's first track enters. The
compare is two register stages without forwarding, so the buffer ahead of it
passes a track at most once every two cycles. That costs nothing, since II is
at least 8, and after output backpressure it keeps a burst from comparing
against a window that lacks the track before.

Output
======

The output is a 96-bit valid/ready word from a register. A track word holds
the four parameters, the two chi-square bins, the final stub mask, the class,
the quality bits and the event tag. Each event ends with exactly one
end-of-event word, which has an empty stub mask, zero parameters, bins and
class, the event tag, and ``INCOMPLETE`` if the event was closed by a skip.
A track with an empty mask is never sent, so an empty mask marks the end of
an event. The regionizer assigns every word to an event by its tag, and an
event without tracks still gives its end-of-event word. For example, event
5 with two tracks, event 6 with none and event 7 with one give the words
(5, track), (5, track), (5, end), (6, end), (7, track), (7, end), whatever
the backpressure.

**Flow control.** The fit pipeline never stalls. Dispatch issues a token only
with a credit for the 4-entry buffer ahead of the duplicate window, and the
credit returns when the window takes the token. So output backpressure stops
the window, then dispatch, then the queue and finally ``trk_in_ready``.

Resets
======

================ ==========================================================
reset            effect
================ ==========================================================
core alone       Every core register returns to its reset value, including
                 the configuration registers and the class enable bits. The
                 SRAMs keep their contents. Events in flight are lost and no
                 output word is sent for them. ``trk_in_ready`` falls on the
                 first clock edge after the assertion, with the logic.
                 After release each stream is discarded up to and
                 including its first end-of-event marker. The bus
                 slave ends every access to a core register with the
                 two-cycle ERROR response while the core is in reset and
                 until the crossing is idle again.
fabric alone     The bus slave and its half of the crossing return to idle.
                 An access in flight is either completed in the core or
                 not, never twice. The configuration is unchanged because it
                 lives in the core domain. The core keeps processing events.
================ ==========================================================

The core reset's assertion is synchronized into the fabric domain. Either
reset clears its own half of the crossing handshake, and the other half then
returns to idle before it starts another access.

Latency
=======

On an idle block with 12 lanes, a track accepted at ``trk_in`` enters the
duplicate window at most 32 core cycles later. The budget is:

============================================ ====== =======
step                                         cycles ends at
============================================ ====== =======
input register, queue bypass, dispatch       2      2
SRAM address and read, output register       2      4
conversion to sector-local coordinates       2      6
lane slots 0 to 13, weighting in slot 13     14     20
weighting multiply                           1      21
squaring and plane trees                     4      25
cuts, bins, quality                          1      26
duplicate compare and window entry           2      28
============================================ ====== =======

That leaves 4 cycles for what placement may demand. The entry cycle isn't
visible at the ports, so the testbench measures the output latency L of a
lone track that carries its event's ``last`` flag: the number of clock edges
from the edge that accepts it at ``trk_in`` (valid and ready both high) to
the edge that loads it into the output register, after which
``trk_out_valid`` is high with it. The window entry is the edge that writes
the track into the window, and the flush at the end of an event loads the
oldest held track into an idle output register exactly FLUSH_DELAY = 2 edges
after that entry, so the window latency is L - 2. The testbench prints it as ``FIGURE window_latency``.

Throughput
==========

At 12 lanes the block takes one track every 9 core cycles, 42 tracks in a
378-cycle event. The testbench's workload offers full events back to back
(120 stubs on some layers, 42 or more tracks per event with the track input
held valid) and prints ``FIGURE track_interval``, the core cycles per
accepted track over the sustained part of the run.

Floorplan and clocking
======================

Outline
-------

The block is a strip of about 5:1 between its two neighbours: the track
finder abuts the north long edge and the regionizer the south one. The core
area is the synthesized standard-cell area plus the SRAM area, over the
starting utilization of 54%:

============================== ===================================
item                           area
============================== ===================================
standard cells (synthesis)     9,858 um2 (62,053 cells)
6 stub SRAMs, 8.93 x 42.0 um   2,250 um2
4 constant SRAMs, 16.72 x 42.0 2,809 um2
1 queue SRAM, 16.72 x 21.6     361 um2
core at 54%                    28,294 um2, 376.1 x 75.1 um
============================== ===================================

Scan flops, clock gates, hold buffers and repair then brought the placed
utilization to about 61%. The outline followed synthesis until RTL freeze
and never grows after it. The 32-entry layer buffers that came after freeze
(review finding R14) added about 4,100 flops and filled the same core to
60%. The fit lanes then dropped the control registers that their schedule
rows fix, and synthesis was allowed the kit's thin cells (``runs/area-2.rst``),
which brought the block back to 52.8% of the core of release 1.0.

Core inside the die
-------------------

Every shape of the block must lie inside its die, since the neighbours abut
it. Several layers reach past the rows that carry them:

============================= ============ ==================================
shape                         past the row cause
============================= ============ ==================================
M1 and M2 rails               0.009 um     half of the 0.018 um rail width
PDN vias and M5 strap ends    0.023 um     enclosures on the outer rail
cell layers (gate cut, LIG)   0.022 um     drawn across the cell's edge
P_SUB labels of logic cells   0.105 um     below the cell, or above it in a
                                           flipped row, and 0.048 um past one
                                           side in some cells
============================= ============ ==================================

The rows must start on the kit's 0.27 um M2 track period, which counts from
the die's origin, so the smallest south margin that covers 0.105 um is one
row. The core therefore runs from y = 0.27 um to 75.06 um and holds 277 rows,
one fewer than in release 1.0, whose core started at the die's edge. The
north edge keeps 0.165 um. In x, every row ends in a tap cell placed as an
end cap, and it draws nothing past its sides, so no logic cell and none of
its side labels stand at a row's end. The core keeps the die's west edge and
ends at 376.11 um, on the 0.054 um site grid and 0.017 um short of the east
edge. The M6 and M8 straps, the SRAMs and the pins keep their places over
the die.

The core is 376.11 x 74.79 um (28,129 um2). The 14,909 um2 of cells and
SRAMs at synthesis start at 53.0% of it, within the 54% target. ``make
check-floorplan`` holds the rows, supply shapes and pins inside the die, and
``make check-views`` every shape of the abstract and of the GDS.

Size
----

The plan estimated about 50,000 instances. Synthesis at ``760b68c`` gives
63,916 standard cells with 18,630 flops, 9,620 um2 of standard cells and
5,289 um2 of SRAMs (``make area`` prints the breakdown):

================== ====== =========== ===================================
unit               cells  area (um2)  main content
================== ====== =========== ===================================
fit engine         30,055 4,063       12 lanes of 2,100 to 2,200 cells
                                      (283 um2 each), parameter and
                                      chi-square trees
stub store         20,969 3,671       six layer buffers of 32 x 34-bit
                                      entries (517 um2 each), write-data
                                      selects
duplicate window   5,349  869         8 held tracks and the 4-entry
                                      buffer ahead of them
others             7,543  1,017       queue, fetch, constants, registers,
                                      bus slave, crossing, output
SRAMs              11     5,289       6 stub, 4 constant, 1 queue
================== ====== =========== ===================================

The count is higher than planned because the 32-entry buffers that R14
called for hold 6,528 flops of stub data alone, and because the kit's thin
cells replace a larger cell by two or three smaller ones. Placement, scan and
repair add buffers, and the routed block holds the cells that the README
gives.

Twelve lanes is the smallest count that meets the throughput target. The
datapath reaches an interval of 17, 16, 14 and 13 cycles at 8 to 11 lanes
(``model/schedule.py``), against the 9 cycles that 42 tracks in a 378-cycle
event need, and 12 lanes reach 9. Trial synthesis at 8 and 10 lanes saved
only 9% and 4% of the cells (``runs/synth-lanes.rst``), since most of the
block does not scale with the lanes.

SRAM row and channels
---------------------

The 11 SRAMs stand in one row along the north edge, tops on the core's edge
and origins on the 0.048 um M4 track grid (off it the router finds no access
to their pins). West to east the row is: layer 1, constant SRAM 0, layer 2,
constant SRAM 1, layer 3, the queue SRAM at the centre, layer 4, constant
SRAM 2, layer 5, constant SRAM 3 and layer 6. Every SRAM has its pins on one
M4 side edge, so the west group is mirrored (MY) and the east group kept (R0)
and all pins face the centre. Each SRAM has a logic channel on its pin side
(about 19 um in the west group and 24 um in the east group), and 2 um beyond
the row cut on the pin side stays free of cells for the pins' vias and hold
buffers. The west end keeps 24 um free for the bus slave, registers and
crossings, and the band below the row holds the lanes under their SRAMs, with
the parameter tree's root, the chi-square trees and the output register near
the centre.

Spare cells
-----------

From release 1.3 the layout carries 78 groups of spare cells, so that a later
functional change can be made in metal alone. Every logic cell must lie
within 20 um (Manhattan) of the centre of a complete group. The grid follows
the rows and the SRAM row:

- Group rows are 56 cell rows (15.12 um) apart, from the 28th row up. The
  31 um band below the SRAM row then holds two group rows, and every row of
  the band lies within 7.83 um of one of them. The SRAM row's channels hold
  three.
- Columns stand at the centre of each of the 11 channels of the SRAM row and
  at the centre of each of the 11 SRAMs. Every channel holds a column
  whatever its width, and the column pitch is 12.9 to 21.4 um, so a cell is
  at most 10.7 um from a column in x.
- A grid point inside an SRAM's 2 um halo or its pin-side keep-out (4.162 um
  from the pin edge) gets no group.

The farthest logic cell of 1.2 lies 18.2 um from a grid point, which leaves
the rest of the 20 um for a group's spread about its point. The rule is
measured to the centre of a group's bounding box, and on the 1.3 layout a
cell of a group lies up to 4.5 um from that centre (``runs/spares.rst``).

Each group holds RVT cells only: four INVx1, one BUFx2, two NAND2x1, two
NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1 and one SDFHx1, the chains' scan
flop, with three TIELOx1 cells. Every input is tied low. The gates' inputs
share two ties (11 and 12 inputs), and the flop's D, SI, SE and CLK have the
third, so the flop adds no clock sink and sits on no chain. Outputs are left
open. A group covers 1.56 um2, and the 78 groups take 0.97% of the standard
cell area of 1.2. Four inverters, not two, let one group take two AO31
functions, which ECO 1's ten counters need near the register file
(``runs/spares.rst``). Cells are named ``spare_<column>_<row>_<kind>``, with
a suffix ``_<n>`` where a group holds more than one of a kind.

Pins
----

======== ======= ==============================================================
edge     layer   pins
======== ======= ==============================================================
north    M5      ``stub_a_*`` above layers 1 to 3, ``trk_in_*`` above the queue
                 SRAM, ``stub_b_*`` above layers 4 to 6
south    M5      ``trk_out_*`` at the centre
west     M4      clocks, resets, ``ahb_*``, ``scan_*``
======== ======= ==============================================================

Power grid
----------

M1 and M2 carry the rails. M5 straps (pitch 5.4 um) and M6 straps (5.4 um)
join them to M7 landing straps (21.6 um), and M8 (13.5 um) and M9 (27 um)
form the power-only mesh whose M9 straps are the block's supply pins. Each
SRAM gets denser M5 straps over its M4 supply pins, landing on the M6 straps.
Vias from M6 to M7 and from M8 to M9 keep the deck's cut spacing (cut pitch
0.078 and 0.114 um), which is wider than the technology LEF's. Static drop is
at most 3% on each rail with 1.5 mW for each SRAM, fed at the bump positions
that the integration notes give.

Clock structure
---------------

The core clock enters on the west edge and runs without taps on M6 and M7,
at double width and spacing, to the centre of the strip. From there equal
east and west branches feed 16 taps, one for each slice of 23.5 um, and the
tree builder works below the taps. Every clock gate is copied once for each
group of at most 16 of its registers within one slice, so every gated branch
stays in its slice. The taps are then matched to the median tap's delay with
delay buffers and sizing. The SRAM clock pins are taken off the clock before
the tree is built and hung on the nearest ungated leaf afterwards. The
fabric clock has its own small tree at the west end.

The registers that capture ``stub_*`` and ``trk_in_*`` or launch
``trk_out_*`` must arrive within 30 ps of their mean, which a trunk fed from
one end can't meet (review finding R8); the project's clock report checks it
at every corner.

Vt and scan
-----------

Synthesis uses the RVT and LVT libraries of a platform copy that leaves out
every SLVT view. Flops, clock gates and clock buffers are RVT. After routing,
LVT cells with slack are swapped back to RVT until RVT is at least 30% of the
standard cells (filler, tap and decap excluded). The faster grade is the
routed 1.4 layout with Vt swaps (``runs/fast-2.rst``): logic cells on paths
short of the new period go to LVT, and so do at most 20 flops whose paths
need it and whose scan-shift hold at FF has 15 ps or more. Clock gates,
clock buffers and the spares stay RVT. Scan flops are swapped in
after the floorplan and stitched by location after a first global placement
into 16 chains: chain 0 holds the 111 fabric-clock flops, and chains 1 to 15
1,234 or 1,235 core flops each. The four reset-synchronizer flops and, from
release 1.3, the 78 spare flops stay off the chains.

Releases and ECOs
=================

A released layout changes by ECO, or by a new layout run in the release's
outline and pins where an ECO can't carry the change. The released RTL,
constraints and flow scripts stay as they are, so ``make`` still rebuilds the
released database exactly and ``make signoff`` still signs it off at level
``trf_slice``. A functional change is a set of patches in ``eco/ECO/`` (RTL,
model, testbench) that make applies to a copy under ``build/``, plus a layout
script that edits the routed database of the release or, for a new run, the
flow's stages on the patched netlist. Each change has its own sign-off level
with the release's limits and a ``[frozen]`` table that names what it must
not touch. An ECO also has goals that bound its cells and nets.

=========== ========= ====================================================
release     level     content
=========== ========= ====================================================
1.0, 1.1    trf_slice the block as built by the flow; 1.1 keeps every shape
                      inside the die
1.2         trf_slice ECO 1 on the routed 1.1 layout: counters keep the
            _eco1     event of a clearing write's cycle, ``ID`` reads
                      0x54524602
1.3         trf_slice 78 spare-cell groups on the routed 1.2 layout, with
            _spares   the function of 1.2 (``ID`` still reads 0x54524602)
1.4         trf_slice ECO 2 in metal alone on the spares of 1.3: read-and-
            _eco2     clear aliases of the counters, ``ID`` reads 0x54524603
1.5         trf_slice the function of 1.4 at 921.9 MHz, the 1.4 layout with
            _fast     Vt swaps and one pin moved in metal, never signed off
1.6         trf_slice event framing and dispatch repaired, a new layout
            _r16      run in the outline and pins of 1.4, ``ID`` reads
                      0x54524604
1.7         trf_slice the function of 1.6 at 921.9 MHz, the 1.6 layout with
            _fast     Vt swaps alone, not signed off
1.8         trf_slice ECO 3 in metal alone on the spares of 1.6: the slot
            _eco3     claim after a core reset, ``ID`` reads 0x54524605
1.9         trf_slice the function of 1.8 at 921.9 MHz, the 1.8 layout with
            _fast     Vt swaps alone, not signed off
1.10        trf_slice ECO 4 in metal alone on the spares of 1.8: one slot
            _eco4     claimed while one lane alone is synchronized,
                      ``ID`` reads 0x54524606
1.11        trf_slice the function of 1.10 at 921.9 MHz, the 1.10 layout
            _fast     with Vt swaps alone, not signed off
=========== ========= ====================================================

Releases 1.5, 1.7, 1.9 and 1.11 share the level ``trf_slice_fast``, which a
checkout builds for the latest of them only.

ECO 1
-----

In releases 1.0 and 1.1 a clearing write that lands in the cycle of a
counter's event wins, and that event is lost. In 1.2 the clear keeps the event
of its own cycle, on all ten counters and also when the counter is saturated,
and ``ID`` gets revision 2 (``doc/interface.rst`` gives both). Events between a
read and a later clear are still counted by neither, so software that needs
exact totals reads without clearing. No other register changes.

The RTL change is ``eco/eco1/rtl.patch``. In each counter the clear no longer
shares the reset's branch, and it loads the counter's event into bit 0.

In the netlist, bit 0 of a counter loads ~q0 & ~(clear | ~rst_n) under its
clock gate, whose enable already holds the clear, and the other bits load 0
on a clear in both releases. So the change is one term on bit 0, d0 | (clear
& rst_n & event), which one AO31 cell in front of the flop adds. Where the
event reaches the register file straight from a register's inverted output,
or the clear exists only in the inverted sense, an inverter comes with it,
so a counter costs one to three cells. ``ID`` bit 0 changes from 1 to 0 and bit
1 from 0 to 1. The read data register loads ``ID`` when
rst_n & ~core_read_done & ~haddr[2], so bit 0 gets an OA21 that forces it low
there and bit 1 an AO21 and a NOR2 that force it high. The ECO therefore adds
between 13 and 33 logic cells and removes none, with the fill cells under
them (``runs/eco1.rst``).

The 1.1 layout has no spare cells, so the new cells are placed in free sites
beside their flops, in place of filler and decap cells. This changes the
base layers, so ECO 1 is not a metal-only change. Every other cell, the clock
tree and the pins stay where they are.

Spare cells
-----------

Release 1.3 adds the spare groups of the floorplan to the routed 1.2 layout.
The groups go into sites that filler and decap cells held, and each group's
ties are routed, so the base layers change once more. No cell, connection or
pin of the function changes, but the router may move the wires of
neighbouring nets, clock nets included, to make room for the tie wires. A
later ECO on 1.3 takes gates of the nearest groups and changes only metal
and vias. Spares add no function, so ``ID``
reads 0x54524602 in 1.2 and 1.3 alike, and the two releases differ only in
layout.

ECO 2
-----

Before 1.4, software that wanted exact counts per interval had to read a
counter and take differences, because a read followed by a clearing write
loses the events between them (21 to 24 core cycles back to back). Release
1.4 adds a read-and-clear alias of each counter at its offset plus 0x100,
which returns the count and clears the counter in the core cycle in which
the read samples it (``doc/interface.rst``). ``ID`` gets revision 3. The
RTL change is ``eco/eco2/rtl.patch``:

.. code-block:: systemverilog

   assign access_alias = request_address[15:6] == 10'b00_0000_0111;
   assign write_strobe = stage & ((access_write & access_mapped) | access_alias);

and the read multiplexer answers for ``access_mapped | access_alias``. An
alias offset carries index bits 5 and 4 set, so a read there opens the same
counter gate that a clearing write opens, in the cycle in which the read
data is sampled, and the counter restarts at 0 or at 1 as after a clearing
write. Offsets 0x1E8 to 0x1FC reach no register. The decode needs no register
because the crossing holds ``request_address`` in fabric registers from
before the request until after the response. A check bound into the
register file asserts it in every testbench run of the project's own
simulation (``make eco2-bench-address-check``).
That path is one of the fabric-to-core paths that the constraints bound at
one core period. ``ID`` bit 0 goes back to its 1.1 gate, and the OA21 that
ECO 1 put in front of it is left with its output open and its inputs on
their nets.

The change is made in metal alone on the 1.3 layout, with 19 spare gates of
eight groups (``runs/eco2.rst``, ``eco/eco2/spares_taken.csv``). The decode
sits in the two groups nearest the address registers at the west edge, four
spare buffers carry it 155 um east, and the groups beside the strobe merge
it into the register enables and the read multiplexer. The response logic,
which starts a constant access, keeps the strobe and ``access_mapped``
without the alias, so the longest path of an access does not grow. No cell
is added, removed, moved or resized, no spare flop is taken, and the scan
chains are those of 1.3.

ECO 3
-----

In release 1.6 the store claimed both slots as soon as one stub lane was
synchronized after a core reset, for that lane's oldest event and the one
after it. When the late lane synchronized first, with its oldest event at
E + 1, the slot of E + 2 was taken before the lane in step had written event
E, which needs the same slot, and every stub of E on that lane was dropped
as stale. Release 1.8 claims only the slot of the oldest event while one lane
alone is synchronized, and both slots once both lanes are, so the first
event keeps the in-step lane's layers in either order while the late lane is
still in its first event. ``ID`` gets revision 5. The RTL change is ``eco/eco3/rtl.patch``:

.. code-block:: systemverilog

   target_valid     <= &lane_oldest_valid || |lane_oldest_valid && !oldest_event[0];
   target_odd_valid <= &lane_oldest_valid || |lane_oldest_valid && oldest_event[0];

and the even slot of each layer takes its next owner with ``target_valid``,
the odd one with ``target_odd_valid``.

The change is made in metal alone on the 1.6 layout, with 27 spare cells of
eight groups (``runs/eco3.rst``, ``eco/eco3/spares_taken.csv``). The
existing ``target_valid`` register keeps the even slot, and the spare flop
of group 14_4, beside it, holds ``target_odd_valid`` on the same clock leaf. It is on
no scan chain. Its claim reaches the six odd-slot loads of the layers at
both ends of the row through spare buffers, and the reset joins it in the
groups beside them. ``ID`` bit 0 loads 1 on an ``ID`` read through an AOI22
and two inverters in the group nearest the bus registers. No cell is added,
removed, moved or resized, and the clock tree gains the spare flop as its
only new sink.

ECO 4
-----

In release 1.8 the lane that is synchronized alone claims the slot of its
oldest event, and that event moves on when the lane closes its first
event. A late lane that closes its first event before the lane in step
synchronizes therefore claims the slot of the event after it, which the
lane in step needs for its first event. With lane A late, lane A
synchronizes at its marker 33 and closes 34 before lane B's marker 32, so
the odd slot goes to 35 and lane B's stubs of 33 are dropped as stale.
Release 1.10 claims only the slot of the first event of the lane that is
synchronized alone, holds that claim, and claims the other slot once both
lanes are synchronized. The stubs of the lane's later events wait in the
write buffers meanwhile. ``ID`` gets revision 6. The RTL change is
``eco/eco4/rtl.patch``:

.. code-block:: systemverilog

   target_valid     <= target_valid || &lane_oldest_valid
                       || |lane_oldest_valid && !oldest_event[0] && !target_odd_valid;
   target_odd_valid <= target_odd_valid || &lane_oldest_valid
                       || |lane_oldest_valid && oldest_event[0] && !target_valid;

In the first cycle in which a lane's ``lane_oldest_valid`` is set, its
oldest event is the event after its first marker, because the valid bit
and the oldest event each pass two registers from the edge that takes that
marker. Once both lanes are synchronized
both claims are set, as in 1.8, and they stay set until the next reset.

The change is made in metal alone on the 1.8 layout, with seven spare
gates of groups 14_3 and 14_4 beside the two claim registers
(``runs/eco4.rst``, ``eco/eco4/spares_taken.csv``). Each claim feeds back
into its own D gate, and the AOI22 and inverter that ECO 3 put behind
``ID`` bit 0 move behind bit 1, whose AO32 has the same address bit and
read term, while bit 0 goes back to its AO32. No cell is added, removed,
moved or resized, no flop is taken, and the clock tree and the scan chains
are those of 1.8.
