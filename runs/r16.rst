===========================================================
r16: framing and dispatch repairs in a new layout run (1.6)
===========================================================

Release 1.6 mends four faults of the released RTL, each seen at the ports
with legal input:

* A stub lane skip of d = 127 stopped the block for good. The skip set the
  lane's expected tag to E + 128, and the lane's "passed" test accepted only
  distances 1 to 127, so the first event that the skip closed was never
  passed and every later event waited behind it.
* Each stream kept only its most recent skipped range. An older skip lost
  ``INCOMPLETE`` as soon as the stream skipped again, and the range flagged
  the same tags again 256 events later (``runs/skip-wrap.rst``).
* A track word at d = 128 was neither a skip nor stale, so it was dropped
  without a count in ``MARKER_ERRORS_T``.
* At 8 lanes the dispatch interval of 17 cycles did not fit the 4-bit
  interval counter, which loaded 0, so tokens went out two cycles apart.

The RTL change is ``eco/r16/rtl.patch`` on the 1.4 sources, the bench change
``eco/r16/tb.patch``, and the level ``signoff/trf_slice_r16.toml``.

Logic
=====

Each stub lane now writes a skip bit for each event that it closes, 128 bits
addressed by tag bits 6:0. A normal marker closes E and clears its bit, and
a skip closes E to T and sets theirs, in one cycle, from two thermometer
masks of E and T. Dispatch reads the bit of the query tag. The bit is read
only once both lanes have passed the query, and then it holds the query's
own event, because a lane never runs 128 events past the oldest event not
yet dispatched. A lane also passes the query when it is exactly 128 events
past it and its bit says that it skipped it, which is the case of a skip of
d = 127.

The track queue writes one bit per closed event in the same way, one a
cycle, as each end token or last track word leaves the input register. An
end token that a skip inserts also carries the skip in queue bit 62, which
was unused. A token's own skip is then that bit, or, for a track, the bit
of its event once the stream has closed it. A track waits ahead of its
event's end token, so it is at most 128 events behind the track input, and
the end tokens, which can be 129 behind, carry their own bit. A word at
d = 128 to 255 is stale and counted. The interval counter takes
``$clog2(INTERVAL)`` bits, 4 at 12 lanes as before and 5 at 8 lanes.

Synthesis of the 1.4 RTL gives 62,534 cells and 14,811.1 um2, and of the
1.6 RTL 66,870 cells, 18,964 of them registers (334 more), and 15,181.7 um2,
53.97% of the frozen core with the SRAMs.

Why a new run
=============

The change adds 334 registers and about 4,300 cells. Release 1.3 left 78
spare flops and 1,170 spare gates for metal-only changes, so the repairs
can't be made on the spares of 1.4, and an ECO that places that much new
logic among the routed cells of 1.4 would move most of their neighbours. We
laid the patched netlist out again with the release flow, its settings and
hooks unchanged, in the outline, pins and power grid of 1.4, and placed the
spare groups of 1.3 on their committed grid (``make r16-final``). The level
freezes the outline, ports, pins and pin order of 1.4.

Tests
=====

Each fault has a test at the block's ports in the bench patch
(``eco/r16/tb.patch``), with its stimulus and expected words written by
``model/r16_cases.py`` from the reference model, whose lanes now pass every
event they have closed (``eco/r16/model.patch``). The 12-lane tests join
the design file's bench runs. ``make r16-bench-old-rtl`` runs them on the
1.4 RTL, where each new test must fail at its first wrong word or count and
the controls must pass:

=================== ============================================ ==========
test                first failure on the 1.4 RTL                 1.6
=================== ============================================ ==========
skip_127            no output word for 2000 core cycles after    129 words
                    the last input, 0 of 129 seen
skip_126 (control)  passes                                       passes
skips_lane          output word 1 (tag 5) without INCOMPLETE     passes
skips_track         output word 1 (tag 10) without INCOMPLETE    passes
skips_wrap          output word 264, the end word of event 263   passes
                    (tag 7), with INCOMPLETE
skips_reach         output word 1 (tag 1) without INCOMPLETE     passes
stale_track         MARKER_ERRORS_T reads 2, expected 4          passes
dispatch_interval,  passes, pair 9 cycles apart                  passes,
12 lanes (control)                                               9.000
dispatch_interval,  the design's assertion in ``fit_engine.sv``; 17 cycles,
8 lanes             without assertions, output word 3 differs    17.000
=================== ============================================ ==========

``skips_reach`` keeps the lanes 126 events ahead of the track input while
their skip bits are still needed. It came from a surviving mutant of the
first draw, which held bit 8 of a lane's range mask at 0. The 8-lane run
(``make r16-bench-lanes8``) goes through the project's own simulator call,
because the sign-off bench builds the design's 12 lanes only. The bench
measures the spacing at the outputs, against a lone track's timing, so on
1.4 it reads one cycle, not the two cycles between the dispatches
themselves. ``make r16-skip-wrap-check`` runs ``checks/skip_wrap_tb.sv``
on the 1.6 stub store and passes. On the 1.4 store it misses 6 of 6
queries after the wrap, as ``make skip-wrap-check`` does on ``rtl/``.

The bench with coverage and mutants (``make r16-bench-ci``) covered 98.7% of
the lines and 97.0% of the branches and caught 29 of 30 mutants (20 of 20
in control logic). The survivor is the parameter tree's root-sum bit, which
``make param-root-proof`` proves equivalent at 12 lanes.

Layout
======

``make r16-final`` ran every stage of the release flow on the 1.6 netlist
in the flow variant ``r16_run``, then placed the spare groups. The layout
timer's figures after each stage:

=========================== ========= ======== ===========================
stage                       setup SS  hold FF  note
=========================== ========= ======== ===========================
placement                   +58.9 ps  +15.5 ps repair after legal placement
clock tree and repair       +28.2 ps  +10.0 ps 16 taps, trunk at 33.21 um
routing, Vt recovery        +30.8 ps  +9.6 ps  0 markers, RVT 93.7%, no swap
spare groups and fill       +30.8 ps  +9.6 ps  1,248 cells, 0 antenna faults
=========================== ========= ======== ===========================

Global routing ended with 10 gcell edges 10 tracks over their adjusted
capacity, each with free tracks under its full capacity (4 on route-13),
and detailed routing left no marker. The spare stage took 1,818 fill and
decap cells out for the groups, and every group's centre stands within
1.23 um of its grid point.

========================== ======================= =======================
figure                     1.4 (signoff-13)        1.6 (signoff-19)
========================== ======================= =======================
setup at SS, ``func``      +60.3 ps                +41.6 ps
hold at FF                 +8.3 ps                 +8.9 ps
port register spread       10.3 ps                 13.0 ps
drop VDD, VSS              2.25%, 2.68%            2.31%, 2.73%
power at TT, workload      57.9 mW                 59.7 mW
placed cells and spares    75,907 and 1,248        79,687 and 1,248
RVT share                  90.8%                   93.7%
cells after synthesis      62,523                  66,859
========================== ======================= =======================

Sign-off
========

signoff-17 ran every check of level ``trf_slice_r16`` but the bench items
on the development build. signoff-19 (``make r16-signoff
SIGNOFF_ARGS=--record``) then ended SIGNOFF PASS with 30 checks passed and
the same figures, and recorded them in ``runs/signoff.csv``. The project's
own checks passed on it: clock budgets, Vt mix with the spares apart,
four-state runs of the patched RTL, scan shift through all 16 chains with
the 78 spare flops on none, the read-back of the views, the spare check
and the drop-in check of the abstract against that of 1.4. The worst setup
path runs from a lane's accumulator to its residual register, and the new
skip logic is not among the worst paths.
