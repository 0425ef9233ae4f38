====================================
Neodesha-TRF sector slice: interface
====================================

This document gives what is seen at the ports and registers of
``trf_slice``, fully enough to verify the block from. The behaviour behind it
is in ``doc/specification.rst``.

Ports
=====

=================== ===== ===== ======= ===========================================
port                dir   width clock   function
=================== ===== ===== ======= ===========================================
clk_core            in    1             core clock, 841.7 MHz (base), 921.9 MHz (fast)
rst_core_n          in    1     async   core reset, active low
clk_fab             in    1             fabric clock, 240.5 MHz
rst_fab_n           in    1     async   fabric reset, active low
stub_a_valid        in    1     core    stub lane A word valid (layers 1 to 3)
stub_a_data         in    40    core    stub lane A word
stub_b_valid        in    1     core    stub lane B word valid (layers 4 to 6)
stub_b_data         in    40    core    stub lane B word
trk_in_valid        in    1     core    track word valid
trk_in_data         in    64    core    track word
trk_in_ready        out   1     core    track word accepted when valid and ready
trk_out_valid       out   1     core    output word valid
trk_out_data        out   96    core    output word
trk_out_ready       in    1     core    output word taken when valid and ready
ahb_hsel            in    1     fab     AHB-Lite slave select
ahb_haddr           in    16    fab     byte address
ahb_htrans          in    2     fab     transfer type
ahb_hwrite          in    1     fab     write
ahb_hsize           in    3     fab     transfer size, only 2 (word) is legal
ahb_hburst          in    3     fab     ignored
ahb_hprot           in    4     fab     ignored
ahb_hwdata          in    32    fab     write data
ahb_hready          in    1     fab     previous transfer complete
ahb_hreadyout       out   1     fab     transfer done
ahb_hrdata          out   32    fab     read data
ahb_hresp           out   1     fab     0 OKAY, 1 ERROR
scan_en             in    1             scan shift enable, 0 in func
scan_mode           in    1             test mode, 0 in func
scan_in             in    16            scan chain inputs
scan_out            out   16            scan chain outputs
=================== ===== ===== ======= ===========================================

Every output comes from a flop, ``trk_in_ready`` through one gate with the
registered reset, and no input reaches an output through logic. A reset pin
that falls between clock edges reaches the outputs on edges of their own
clock only. ``trk_in_ready`` is low from the first edge after the pin falls.
From the second edge on, ``trk_out_valid`` is low, and ``ahb_hreadyout`` is
high with ``ahb_hresp`` at OKAY, as AHB-Lite asks of a slave in reset. The
outputs keep these values until at least the third edge after the pin
rises, when the synchronized reset is released. The stub lanes take words
from the first edge after the release, one edge before the first edge with
``trk_in_ready`` high, and a marker taken on that edge synchronizes its
lane. Before the second edge the neighbours must ignore ``trk_out_valid`` and
the bus outputs.

Stub word
=========

========= ====== ===========================================================
bits      field  meaning
========= ====== ===========================================================
39:38     code   0, 1, 2: layer of the lane (lane A layers 1-3, B 4-6); 3: marker
37:30     tag    marker only: event tag
33:17     phi    stub only: raw phi, 17-bit signed
16:0      z      stub only: raw z, 17-bit signed
========= ====== ===========================================================

Bits 37:34 of a stub and bits 29:0 of a marker are ignored. Stubs of one
layer get indices 0, 1, 2 and so on in arrival order within their event, and
a track points at a stub by that index.

Track input word
================

========= ======== ==========================================================
bits      field    meaning
========= ======== ==========================================================
63:62     \-       ignored
61        last     the event ends after this word
60:53     tag      event tag
52:48     class    fit class, 0 to 31
47:42     mask     layer mask, bit l for layer l+1; all zero: marker only
41:0      pointers stub index of layer l+1 in bits 7l+6:7l
========= ======== ==========================================================

A word with an empty mask carries no track. It must have ``last`` set and
ends an event without tracks; one with ``last`` clear is taken and dropped.

Output word
===========

========= ======== ==========================================================
bits      field    meaning
========= ======== ==========================================================
95:80     p0       curvature, 16-bit signed
79:64     p1       phi0, 16-bit signed
63:48     p2       cot(theta), 16-bit signed
47:32     p3       z0, 16-bit signed
31:28     bin_phi  chi-square bin, r-phi plane
27:24     bin_z    chi-square bin, r-z plane
23:18     mask     final stub mask; all zero: end-of-event word
17:13     class    fit class
12:8      quality  CHI2_CUT, INCOMPLETE, LAYER_MISSING, CLASS_OFF, STUB_LOST (bit 8 first)
7:0       tag      event tag
========= ======== ==========================================================

Registers
=========

The slave answers 32-bit transfers (``ahb_hsize`` = 2) at word addresses;
``ahb_haddr[1:0]`` is ignored. Other sizes get the two-cycle ERROR response.
IDLE and BUSY transfers get a zero-wait OKAY. Addresses in the table marked
*fabric* are answered in the fabric domain with no wait state, even while the
core is in reset. All others cross into the core domain and are answered
with wait states. Unmapped addresses read as zero, and writes to them and to
read-only registers are ignored, with an OKAY response. Bits outside a
register's fields read as zero and are ignored on a write. The ORIGIN
registers, for example, read 0 in bits 31:17 and not the sign of their
17-bit value.

====== ================ ====== ========== ===========================================
offset name             access reset      fields
====== ================ ====== ========== ===========================================
0x000  ID               R      0x54524606 fabric; 31:8 block code 0x545246, 7:0 revision
0x004  STATUS           R      \-         fabric; bit 0 core in reset, bit 1 crossing busy:
                                          1 from a core access's address phase until at
                                          most 3 fabric cycles after the access completes,
                                          and from either reset until the crossing is idle
0x010  DUP_THRESHOLD    RW     3          2:0 shared stubs that make a duplicate; 0 off
0x014  CHI2_CUT_PHI     RW     0xFFFFF    19:0 r-phi chi-square cut
0x018  CHI2_CUT_Z       RW     0xFFFFF    19:0 r-z chi-square cut
0x01C  BIN_SHIFT        RW     0          2:0 r-phi shift, 6:4 r-z shift
0x020  CLASS_ENABLE     RW     0          31:0 one enable bit per class
0x040  ORIGIN_PHI_1     RW     0          16:0 layer 1 phi origin, signed; layer l at 0x040 + 8(l-1)
0x044  ORIGIN_Z_1       RW     0          16:0 layer 1 z origin, signed; layer l at 0x044 + 8(l-1)
0x080  CONST_ADDR       RW     0          9:8 SRAM, 7:0 word address (class x 8 + word)
0x084  CONST_WDATA_LO   RW     0          31:0 staging, constant bits 31:0
0x088  CONST_WDATA_HI   RW     0          31:0 constant bits 63:32; a write stores the word
0x08C  CONST_RDATA_LO   R      \-         31:0 reads the word at CONST_ADDR, returns bits 31:0
0x090  CONST_RDATA_HI   R      0          31:0 bits 63:32 of the last word read
0x0C0  TRACKS_IN        R/clr  0          15:0 track words accepted with a non-empty mask
0x0C4  TRACKS_OUT       R/clr  0          15:0 track words sent (end words excluded)
0x0C8  DUPLICATES       R/clr  0          15:0 duplicate decisions that removed a track
0x0CC  STUBS_DROPPED_A  R/clr  0          15:0 stubs dropped on lane A
0x0D0  STUBS_DROPPED_B  R/clr  0          15:0 stubs dropped on lane B
0x0D4  POINTER_MISSES   R/clr  0          15:0 tracks that lost a layer to the pointer check
0x0D8  MARKER_ERRORS_A  R/clr  0          15:0 mismatching markers on lane A
0x0DC  MARKER_ERRORS_B  R/clr  0          15:0 mismatching markers on lane B
0x0E0  MARKER_ERRORS_T  R/clr  0          15:0 mismatching tags on the track input
0x0E4  EMPTY_TRACKS     R/clr  0          15:0 tracks dropped with an empty mask
0x1C0  TRACKS_IN_RC     R&clr  0          read-and-clear alias of TRACKS_IN; each counter at
                                          its offset plus 0x100, up to EMPTY_TRACKS_RC at 0x1E4
====== ================ ====== ========== ===========================================

The revision in ``ID`` is 1 in releases 1.0 and 1.1, 2 in releases 1.2
and 1.3, 3 in releases 1.4 and 1.5, 4 in releases 1.6 and 1.7, 5 in
releases 1.8 and 1.9 and 6 in releases 1.10 and 1.11, so software should
recognise the block by the block code alone.

A STATUS read whose address phase is sampled on the edge that completes a
core access, or on one of the next two fabric edges, can read bit 1 as 1,
and a later one reads 0. In simulation at the nominal clocks only the first
two read 1. The third allows for a synchronizer that resolves late and for
crossing paths at their bound of one core period. The cleared acknowledge
then reaches the fabric at most five core periods (5.9 ns in the base grade)
after the fabric withdraws the request on the edge that raises
``ahb_hreadyout``, which is less than two fabric periods (8.3 ns).

Counters saturate at 0xFFFF, and a write of any value clears one. A read or
a clear acts in one core cycle. In simulation at the nominal periods the fabric
edges fall alternately 0.11 ns before and 0.48 ns after a core edge, and the
access acts in the seventh or the sixth core cycle after the fabric edge that
samples the address phase (the testbench run
``+test=registers,counter_clear,sparse_backpressure`` prints them as
``FIGURE access_cycle_late_edge`` and ``FIGURE access_cycle_early_edge``).
With clocks of unrelated phase the
crossing's synchronizers can move it by a core cycle, so a testbench that
needs the exact cycle calibrates it. An event of a cycle that lies between a
read and a later clear of the same counter is counted by neither. Back to
back, the clear acts 24 core cycles after a read sampled 0.11 ns before a
core edge and 21 after one sampled 0.48 ns after a core edge (``FIGURE
read_clear_gap_late_edge`` and ``FIGURE read_clear_gap_early_edge`` of the
same run), so before release 1.4 software that needed exact totals had to
read without clearing and take differences.

From release 1.4 each counter also answers at its offset plus 0x100 (names
ending in ``_RC``, 0x1C0 to 0x1E4). A read there returns the count and clears
the counter in the core cycle in which the read samples it, so a series of
such reads loses no event and their values add up to the total. An event of
that same cycle is kept, as for a clearing write: the counter restarts at 1
and the value returned does not include it. A write to an alias clears the
counter like a write at the base offset. All other offsets from 0x100 to
0x1FF stay unmapped, including 0x1E8 to 0x1FC. A read-and-clear acts in the
seventh or the sixth core cycle after the fabric edge that samples its
address phase, as any other access does (the testbench run
``+test=fab_reset,counter_read_clear`` prints ``FIGURE
read_and_clear_cycle_late_edge`` and ``_early_edge``). A read at the base
offset followed by a clearing write still loses the events between them,
and a clearing write that follows a read-and-clear back to back drops the
24 or 21 core cycles' events since it (``FIGURE
read_and_clear_to_clear_gap_late_edge`` and ``_early_edge`` of the same
run). At one event
every 9 core cycles a counter saturates after about 0.7 ms. A write of
CONST_WDATA_HI stores {CONST_WDATA_HI, CONST_WDATA_LO} at CONST_ADDR and then
increments CONST_ADDR by one, so a class loads with 16 writes per SRAM.

Where requests meet
===================

============================================ ==================================================
case                                         outcome
============================================ ==================================================
stub write and fetch read on one stub SRAM   the read wins; the write waits in the layer buffer
bus access and a track's constant reads      the bus waits for the end of the track's 8 reads,
                                             then takes one cycle; dispatch holds while it waits,
                                             so the next dispatch comes up to two cycles late; a
                                             track sees the old or the new word whole, never half
                                             of each
register write and dispatch in one cycle     the dispatch uses the old value of CLASS_ENABLE
counter increment and clearing write         the counter restarts at 1, so the increment of that
                                             cycle is kept, also on a saturated counter (releases
                                             1.0 and 1.1: the write won and the increment was lost)
clearing write and core reset                the reset wins and the counter is 0
read-and-clear and counter increment         the read returns the count before the increment,
                                             and the counter restarts at 1
read-and-clear of a saturated counter        the read returns 0xFFFF and the counter restarts
                                             at 0, or at 1 with an increment in that cycle
read-and-clear in the first cycle of a core  the reset wins: the counter is 0 and the access
reset                                        ends with the two-cycle ERROR response
read-and-clear as the first access after a   ERROR until the crossing is idle, as for any access;
core reset                                   then it returns the events since the release
read-and-clear and clearing write at the     the bus serves them one after the other, and each
base offset                                  clears; the later one returns or drops only the
                                             events since the earlier one's cycle
counter increment and read                   the read returns the count before the increment
two tracks decided in consecutive cycles     impossible: the window takes a track at most every
                                             two cycles
new track and held or dead entry with equal  the entry wins and the new one is dropped
rank (class enable, then chi-square)
core reset during a bus access to the core   ERROR response, two cycles
core reset during a stub or track transfer   the word is lost; ``trk_in_ready`` is low from the
                                             first clock edge after the assertion
first bus access after core reset release    ERROR until the crossing is idle, then normal
first bus access after fabric reset release  normal; it waits for the crossing to be idle
first stream word after core reset release   discarded up to the stream's first end-of-event
                                             marker
============================================ ==================================================

Integration notes
=================

* The track-stream timing contract: event E's end-of-event track word must be
  accepted at ``trk_in`` no later than 3 cycles after event E+2's first stub
  on either lane, with no other track of E waiting, or stubs of a bursting
  layer may be dropped. Constant accesses over the bus hold dispatch, so at
  full load a class reload counts as a late end-of-event word: reload
  constants between runs or while the load is light.
* Every output word carries its event tag in bits 7:0, and every event,
  with or without tracks, ends with one end-of-event word (empty mask). The
  regionizer must assign words to events by the tag, not by arrival time.
* After a core reset each stream restarts at the event after its first
  end-of-event marker. An event before the track input's restart has no
  tracks, and one before a stub lane's restart has none of that lane's stubs
  (specification, Event framing). At full load the first events after a
  restart in which the streams disagree can lose stubs. Apply the reset so
  that the three streams see it in the same event.
* Pin places, clock insertion delays, reset pulse widths, scan chains, the
  supply bumps and the hand-off views are in ``doc/integration.rst``.
