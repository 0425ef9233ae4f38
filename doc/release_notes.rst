==========================================
Neodesha-TRF sector slice: release notes
==========================================

Every release of ``trf_slice`` is a routed layout with its hand-off views,
signed off at a level of its own. In the base grade (841.7 MHz) releases 1.2
to 1.4, 1.8 and 1.10 are changes on the routed layout of the release
before, and 1.6 is a new layout run of the repaired RTL in the slot of 1.4.
One checkout rebuilds and signs off 1.1 at level ``trf_slice``, 1.2 at
``trf_slice_eco1``, 1.3 at ``trf_slice_spares``, 1.4 at ``trf_slice_eco2``,
1.6 at ``trf_slice_r16``, 1.8 at ``trf_slice_eco3`` and 1.10 at
``trf_slice_eco4``, all with the same locked limits, and the faster grade
(921.9 MHz) of 1.10, release 1.11, at ``trf_slice_fast``.

The RTL and the constraints are those of 1.0. The RTL of 1.2 is that of 1.0
with ``eco/eco1/rtl.patch``, which 1.3 keeps, the RTL of 1.4 adds
``eco/eco2/rtl.patch``, that of 1.6 adds ``eco/r16/rtl.patch``, that of 1.8
adds ``eco/eco3/rtl.patch``, and that of 1.10 and 1.11 adds
``eco/eco4/rtl.patch``.
The RTL was frozen at ``8d0f1c5`` and changed after
freeze for the second design review, the reset crossing and the area
recovery (``runs/rtl-freeze.rst``). The run table is ``runs/runs.csv``,
and the recorded sign-off figures are in ``runs/signoff.csv``. How a release is checked and signed off is described
in ``doc/verification.rst``.

Figures by release
==================

======= =========== ===================== ======== ======= ========= ============ ======= ======
release commit      level                 setup    hold    port regs drop VDD/VSS power   cells
======= =========== ===================== ======== ======= ========= ============ ======= ======
1.10    ``d0fdefa`` ``trf_slice_eco4``    +41.6 ps +8.9 ps 13.0 ps   2.31/2.73%   59.7 mW 79,687 and 1,248 spares
1.8     ``ba5fe20`` ``trf_slice_eco3``    +41.6 ps +8.9 ps 13.0 ps   2.31/2.73%   59.7 mW 79,687 and 1,248 spares
1.6     ``9d2e0c3`` ``trf_slice_r16``     +41.6 ps +8.9 ps 13.0 ps   2.31/2.73%   59.7 mW 79,687 and 1,248 spares
1.4     ``cff2bc5`` ``trf_slice_eco2``    +60.3 ps +8.3 ps 10.3 ps   2.25/2.68%   57.9 mW 75,907 and 1,248 spares
1.3     ``e37d56a`` ``trf_slice_spares``  +61.2 ps +8.3 ps 9.6 ps    2.25/2.68%   57.9 mW 75,907 and 1,248 spares
1.2     ``38a5c10`` ``trf_slice_eco1``    +61.2 ps +8.3 ps 9.6 ps    2.25/2.68%   57.9 mW 75,907
1.1     ``1268c24`` ``trf_slice``         +61.3 ps +8.3 ps 9.6 ps    2.25/2.68%   57.9 mW 75,891
1.0     ``dc0b9a7`` ``trf_slice``         +87.8 ps +9.2 ps 12.3 ps   2.24/2.74%   58.5 mW 76,268
======= =========== ===================== ======== ======= ========= ============ ======= ======

Setup is taken at the slow corner and hold at the fast one, in both modes.
Port registers gives their spread from the mean arrival, power is at the
bench workload at TT, and cells counts the placed standard cells, with the
spares of 1.3 apart. The figures of 1.10 come from signoff-27, those of 1.8 from signoff-24, those of 1.6 from signoff-19 and
signoff-20, those of 1.4 from signoff-13, those of 1.3
from signoff-12 and signoff-13, those of 1.2 from signoff-11 and
signoff-12, those of 1.1 from signoff-10, signoff-11 and signoff-12, and
those of 1.0 from signoff-8.

Release 1.11 (faster grade)
===========================

Release 1.11 is the function and ``ID`` of release 1.10 at 921.9 MHz, the
routed 1.10 layout with 1,103 cells to LVT and 162 back and no cell moved,
added or removed. signoff-27 ends SIGNOFF OPEN at ``trf_slice_fast`` (26
passed: setup +7.8 ps, hold +8.9 ps, drop 2.53/2.98%, 65.2 mW), open on the
same bench calibration rows as 1.5, 1.7 and 1.9 (``tb/pending``). It
replaces 1.9.

Release 1.10
============

Release 1.10 is the routed 1.8 layout with ECO 4 in metal alone on seven
more spare gates of groups 14_3 and 14_4. While one stub lane alone is
synchronized after a core reset, the stub store claims only the slot of
that lane's first event and holds it until the other lane is synchronized,
so a late lane costs the first event only its own layers even when it has
closed the event after its first before the lane in step synchronizes.
``ID`` reads 0x54524606, from the two spares of ECO 3's ``ID`` gate moved
from bit 0 to bit 1 (``runs/eco4.rst``, ``doc/eco4_spares.png``). No cell
moved, was added, removed or resized, no flop was taken, and 22 nets were
rerouted. The tests ``reset_ahead_a`` and ``reset_ahead_b`` fail on the 1.8
RTL at output word 9 and pass on 1.10, at 12 and 8 lanes, and the three
core reset tests of 1.8 pass on both.

Two hand-made streams of the bench, the stale drop of ``core_reset`` and
the ``STUBS_DROPPED`` events of the counter tests, put the late lane one
event behind the lane that synchronized first and counted its stubs of
that event as stale. Under the stub store rule that 1.10 follows, those
stubs now take the free slot and are kept, so the three runs failed on
1.10. In the 1.10 copy of the bench (``eco/eco4/tb.patch``) that late lane
synchronizes three events behind, where its first event's slot serves the
other lane's first, and each run keeps its drops and counts. The input one
event behind is the case of ``reset_ahead_a`` and ``reset_ahead_b``.

signoff-27, ``make eco4-signoff fast-signoff SIGNOFF_ARGS=--record`` on a
clean clone of ``d0fdefa``, passed at ``trf_slice_eco4`` (30 checks) with
every own check, and ``signoff run --release`` at that level passed on the
same build (SIGNOFF PASS, 31 checks, record 26 of 26). The figures of 1.10
are those of 1.8 but for the setup slack in ``shift`` (+4,070.6 ps against
+4,073.1 ps).

Release 1.9 (faster grade)
==========================

Release 1.9 is the function and ``ID`` of release 1.8 at 921.9 MHz, the
routed 1.8 layout with 1,103 cells to LVT and 162 back and no cell moved,
added or removed. signoff-24 ends SIGNOFF OPEN at ``trf_slice_fast`` (26
passed: setup +7.8 ps, hold +8.9 ps, drop 2.53/2.98%, 65.2 mW), open on the
same bench calibration rows as 1.5 and 1.7 (``tb/pending``). It replaced
1.7, which commit ``80e66da`` still builds, and release 1.11 replaces it.
Commit ``15d0b9a`` still builds 1.9.

Release 1.8
===========

Release 1.8 (``ba5fe20``) is the routed 1.6 layout with ECO 3 in metal alone
on 27 spares of eight groups, the flop of group 14_4 among them. After a
core reset the stub store claims only the slot of the synchronized lane's
oldest event while one lane alone is synchronized, so the late lane costs
the first event only its own layers whichever lane synchronizes first, and
``ID`` reads 0x54524605 (``runs/eco3.rst``, ``doc/eco3_spares.png``). The
tests ``reset_late_a`` and ``reset_late_b`` fail on the 1.6 RTL and pass on
1.8, with ``reset_in_step`` as the control. signoff-24, a clean-clone
``make eco3-signoff fast-signoff SIGNOFF_ARGS=--record`` of ``ba5fe20``,
passed at ``trf_slice_eco3`` (30 checks), and ``signoff run --release`` at
that level passed on the same build (SIGNOFF PASS, 31 checks, ended 11:55
UTC). A late lane that closes the event after its first before the lane in
step synchronizes still loses that lane's stubs of the first event, which
release 1.10 mends.

Release 1.7 (faster grade)
==========================

Release 1.7 is the function and ``ID`` of release 1.6 with the core clock at
921.9 MHz (1084.7 ps, the bunch clock times 23), in the outline, pins,
bumps and supply straps of 1.4 and 1.6, at level ``trf_slice_fast`` with
the constraints ``constraints/trf_slice_fast.func.sdc`` and
``constraints/trf_slice_fast.shift.sdc``. It is the routed 1.6 layout with
Vt swaps on the same footprints: 1,102 cells to LVT and 162 back, 5 LVT
flops, and fill beside them following their Vt. The 1.6 layout's
``trk_out_ready`` drives a single buffer, so the metal change that 1.5
needed has nothing to move, and no cell moved, was added or removed
(``runs/fast-3.rst``). It is not signed off (signoff-20, SIGNOFF OPEN): the bench's counter-clear
calibration finds no point at 3.83 core cycles per fabric cycle, as for
1.5, so the level ends SIGNOFF OPEN on the bench, coverage, mutants and
gate-level runs (``tb/pending``). Release 1.7 supersedes 1.5, the faster
grade of 1.4, whose views it replaces in ``views/fast/``.

Release 1.6
===========

Release 1.6 mends four faults of 1.4 in event framing and dispatch. A stub
lane's skip of d = 127 is passed, every stream keeps a skip bit for each
event it closed, so an older skip keeps ``INCOMPLETE`` and a tag that comes
round again is not flagged, a track word at d = 128 is stale and counted in
``MARKER_ERRORS_T``, and the dispatch interval counter holds 16, which 8
lanes need. ``ID`` reads 0x54524604. The skip bits add 334 registers, more
logic than the spares of 1.3 can take, so the patched RTL
(``eco/r16/rtl.patch``) went through the whole flow again in the outline,
pins, bumps and power grid of 1.4, and the 78 spare groups of 1.3 stand
again on their grid, all untaken. Its abstract is that of 1.4 byte for byte
(``runs/r16.rst``, ``doc/r16_floorplan.png``). signoff-20, a clean-clone
``make signoff`` of ``9d2e0c3``, passed at its level and again at the four
levels of 1.1 to 1.4, and its release run passed on the same build
(``runs/release-1.6.rst``).

Open items at 1.6 to 1.11
-------------------------

* The long-edge pin orders (``doc/pin_tables.rst``) are the block's proposal
  to the owners of the track finder and the regionizer. No agreement with
  them is on record.
* Global routing leaves 10 tracks over its adjusted capacity, on 10 gcell
  edges, before detailed routing on the 1.6 layout (run r16; 4 on route-13,
  the layout of 1.1 to 1.4, and 4,152 before route-8). Every such edge still
  has free tracks under its full capacity, and detailed routing clears them
  with no marker.
* Lane counts other than 12 and 13 reach a longer interval than the plan's
  bound: 17, 16, 14 and 13 cycles at 8 to 11 lanes, and 9 at 14 to 16 where
  the bound is 8 (``model/schedule.py`` prints both). The design uses 12
  lanes, the fewest that meet the track-interval target.
* One mutant of the 30 drawn at levels ``trf_slice_r16``, ``trf_slice_eco3``
  and ``trf_slice_eco4`` survives (20 of 20 caught in control logic): a
  root-sum bit of the parameter tree, which
  ``make param-root-proof`` proves equivalent at 12 lanes. The control draw
  also held a mutant that keeps ``stale_waiting`` of a stub buffer at 1 in
  its stale drop (``stub_buffer.sv:136``), which the sign-off command
  counted as proved equivalent, and ``make stale-drop-proof`` proves the
  stale drop of every layer equal to its enable from any state. Both proofs
  fail on their bad cases and run in CI. At the levels of 1.1 to 1.4 a
  second mutant survives, which writes the reset value into the start of
  lane B's skipped range. It is not equivalent (``make
  skip-range-proof-case``), and 1.6 no longer has that range.
* The Liberty views carry no on-chip variation in their clock-to-output
  arcs (up to 46.9 ps at SS on 1.6, ``make r16-check-views``), which the
  top must add back (``doc/integration.rst``).
* The views hold no input driver. With an ideal edge and no input delay,
  the bus write data would miss hold at its crossing registers by up to
  4.2 ps at SS (``ahb_hwdata[11]``, the layout's own timing under the
  views' SDC, as ``make check-views`` prints it on 1.1 and 1.2) and by
  2.5 ps on 1.1 and 2.8 ps on 1.2 at FF (the same timing at the fast
  corner). The specification's driver gives +8.4 ps at FF, and the
  integration notes ask the top to time these pins with its own drivers.
  Earlier notes gave 3.6 and 2.6 ps, which no run of the released layout
  reproduces. These figures were not taken again on 1.6.
* The spare cover is held to the centre of each group (18.90 um at most on
  1.6). Cell by cell, one logic cell of 1.6 lies 20.52 um from the nearest
  spare buffer and 11 lie up to 21.11 um from the nearest spare flop
  (``make r16-spares-check``). On 1.4, after ECO 2, the nearest free NAND2
  lies up to 32.6 um from a logic cell and the nearest NOR2 up to 32.2 um
  (``make eco2-check``), and a change of ECO 1's size would leave the
  register file's groups no AOI22 within 40 um of some counters (design
  review R39).
* The untaken spares' open outputs were never routed. ECO 2 routed the
  outputs of the 19 it took on 1.4 with no marker, so pin access is shown
  for those (design review R37). The kit has no antenna rules, so nothing
  bounds the length of an ECO net into a spare input (R40).
* The read-and-clear alias decode has no register, so it rests on the
  crossing holding the address through each access. The sign-off bench may
  not reach inside the design, so the check of that property runs in the
  project's own simulation (``make eco2-bench-address-check``, on the 1.4
  RTL, whose register file and crossing 1.6 keeps unchanged), not in the
  sign-off command's bench, coverage or gate-level runs.
* The equivalence check that CI runs on the placed netlist of 1.1 ends
  undecided on routed netlists, 1.1's and 1.2's alike. The equivalence of
  the ECO netlists and of the 1.6 netlist rests on the sign-off command's
  ``equiv`` and ``rtl`` checks.
* A read of a counter at its base offset followed by a clear still loses
  the events between them (24 or 21 core cycles for back-to-back
  transfers, by the place of the fabric edge, which the bench run
  ``registers,counter_clear,...`` prints as FIGURE lines; design review
  R24). From release 1.4 the read-and-clear alias at the offset plus 0x100
  loses none, and software that needs exact counts per interval uses it.
* A core reset beats a clear (design review R28), but the bench can show
  the order only with a one-cycle reset in scan mode, since the functional
  reset lasts two core cycles and zeroes the counter in its second. For
  that pulse the bench's early-release check of the core reset is skipped
  while ``scan_mode`` is 1.
* A constant reload under full load delays releases like a late end-of-event
  word (design review R23): each access moves later dispatches by up to two
  cycles, and three of them brought a release 19 cycles after E+2's first
  stub in ``contract_bus``, still without a lost stub. It is documented, not
  prevented.
* ECO 3's spare flop (``target_odd_valid``) is on no scan chain, which
  1.10 keeps, and its goal on rerouted nets was raised from 100 to 250
  after its first run rerouted 207 (``runs/eco3.rst``). ECO 4's bounds were
  set before its first run and met (22 nets rerouted against 150).
* On the RTL of the release before, the core reset tests of 1.8 and 1.10
  stop at their first wrong output word, so the stubs that the older
  release dropped are seen in the output but not in its counters.
* The block has one level, so no flat-timing script across a hierarchy is
  needed.

Release 1.5 (faster grade of 1.4)
=================================

Release 1.5 was the function and ``ID`` of 1.4 at 921.9 MHz, the routed 1.4
layout with one pin moved in metal and 870 logic cells and 11 flops swapped
to LVT (``runs/fast-1.rst``, ``runs/fast-2.rst``). Like 1.7 it was never
signed off, for the same bench calibration (signoff-16, SIGNOFF OPEN, and
its release run in ``runs/release-1.5.rst``). Release 1.7 replaces it.

Release 1.4
===========

Release 1.4 (``cff2bc5``) is the routed layout of 1.3 with ECO 2, made in
metal alone on 19 of its spare cells. Each event counter gains a
read-and-clear alias at its offset plus 0x100, and ``ID`` reads 0x54524603.
ECO 2 moved pins between nets and changed only wires and vias
(``runs/eco2.rst``, ``doc/eco2_spares.png``). Its alias wire runs 155 um
beside the clock trunk, which slows the trunk by 0.9 ps and widens the
port-register spread by 0.7 ps. signoff-13 signed off all four levels from a
clean clone, and the release runs passed at all four
(``runs/release-1.4.rst``). Its open items are those listed at 1.6, with
the figures of 1.4 where they differ.

Release 1.3
===========

Release 1.3 (``e37d56a``) is the routed layout of 1.2 with 78 groups of
spare cells in its free sites, so that a later change can be made in metal
alone. No cell moved, the function is that of 1.2 and ``ID`` still reads
0x54524602 (``runs/spares.rst``, ``doc/spares.png``, the release run in
``runs/release-1.3.rst``).

Release 1.2
===========

Release 1.2 (``38a5c10``) is the routed layout of 1.1 with ECO 1, which
added 16 cells in free sites beside eleven flops and moved no cell of 1.1.
A clearing write now keeps the event of its own cycle in all ten event
counters, and ``ID`` reads 0x54524602 (``runs/eco1.rst``,
``doc/eco1_cells.png``, the release run in ``runs/release-1.2.rst``).

Release 1.1
===========

Release 1.1 (``1268c24``) moved the core one row up inside the unchanged
outline. In 1.0 the bottom row's rails, strap ends and cell labels reached
up to 0.037 um below the die (``doc/corner_sw.png``), which an integrator's
boundary check rejects. The cause, the fix and the release run are in
``runs/release-1.1.rst``.

Release 1.0
===========

Release 1.0 (``dc0b9a7``) is the hand-off build: the RTL with the area
recovery, the layout of route-12 and the hand-off views committed from it
(``runs/release-1.0.rst``). The runs that led to it are recorded in
``runs/``: the area recovery in ``area-1.rst`` and ``area-2.rst``, global
routing in ``route-8.rst`` and ``route-10.rst``, and the sign-off in
``signoff-7.rst``.
