=====================================================
fast-2: Vt swaps on the routed 1.4 layout (step 2)
=====================================================

Choice
======

``runs/fast-1.rst`` shows 231 endpoints short by at most 43 ps, every one of
them on cell delay, with wires at 2 to 8% of each path. Two routes were
open: a change of the 1.4 layout, or a new implementation from synthesis at
the new clock. We take the change of the layout, for these reasons:

- The failing cones are small. About 900 RVT cells lie on a path under the
  stage's margin, so the RVT share stays near 90% against a floor of 30%.
- ASAP7 draws an LVT cell on the footprint and pins of its RVT twin, so a
  swap moves no cell and touches no wire. The clock tree, the spares, the
  pins and the power grid stay exactly as released, and so do the
  parasitics, which keeps the layout timer's correlation of ``fast-1``
  valid for the result.
- A new implementation would have to redo placement, tree, hold repair,
  spares and routing, and prove the drop-in all over again, for paths that
  are short by less than a tenth of their length.

Plan
====

The stage is ``flow/fast_vt.tcl`` (``make fast-layout``). It reads the
routed 1.4 database with the layout tool's own SPEF for both corners and the
grade's functional constraints, then:

1. swaps to LVT every RVT cell whose worst path has less than 5 ps of setup
   slack at SS. Clock buffers, clock gates, tie cells and the spares keep
   RVT. A register may swap only if its least hold slack in scan shift at
   FF, measured on the 1.4 layout by ``flow/fast_shift_hold.tcl``, is
   15 ps or more, because an LVT register's faster clock-to-output comes
   off the hold slack of the next register on its chain;
2. returns to RVT any cell of step 1 on a path under 3 ps of hold at FF;
3. takes LVT cells with more than 15 ps of setup slack back to RVT in
   batches, most slack first, keeping a batch only if no path falls under
   the margins;
4. gives each run of fill cells in a row the Vt of an LVT cell at either
   end of it, so that the LVT implant has no gap between two LVT cells;
5. writes the database, which the stock final steps then report and merge
   into the GDS (``make fast-final``).

Hold cells are added only if a hold path at FF cannot be mended by taking
its cells back to RVT. Each goes into a free site, with its nets routed as
an ECO.

Goals
=====

Set in ``signoff/trf_slice_fast.toml`` before the stage first ran under make:

============== ======== ============================================
figure         bound    why
============== ======== ============================================
cells_moved    0        a Vt swap keeps the place
cells_removed  0        nothing is taken out
cells_added    40       room for hold cells on a few short paths
============== ======== ============================================

``[frozen]`` keeps ports, placement, clock_tree, logic, pins, pin_order
and outline from the 1.4 layout, and leaves base_layers out because the
implants change.

What changed on the way
=======================

Three trial runs of the Vt stage on the 1.4 database, each timed by sign-off
(``--only timing``), showed two classes that Vt swaps of logic cells alone
do not close. The goals above were set before the first make run of the
stage and did not change.

================================= ============= ============ ==================================
trial                             stage, setup  sign-off     what was left
================================= ============= ============ ==================================
logic cells only                  -19.6 ps      not run      39 paths from ``u_cfg_regs/g_origin``
                                                             to ``u_stub_fetch/coord``
logic cells and registers         -7.3 ps       -3.4 ps      7 of the 56 paths from
                                                             ``trk_out_ready`` to the window gates
and 41 clock gates to LVT         +5.0 ps       not judged   ``frozen`` fails on ``clock_tree``
================================= ============= ============ ==================================

- **Origin registers.** ``g_origin[11].value[0]`` drives the coordinate
  adders of every layer from its QN, 16.4 fF at 142 ps of slew, so its
  clock-to-output is 159.5 ps at SS. Every cell behind it was already LVT.
  An LVT register is at least 24 ps faster from clock to output at SS. The stage therefore lets a
  register go LVT when its worst path misses and its least hold slack in
  scan shift at FF, on the start, is 15 ps or more, since its faster
  clock-to-output comes off the hold slack of the next register on its
  chain. The specification and ``scripts/vt_mix.tcl`` (``-lvt_flops``)
  allow at most 20 such flops in this grade. The stage took 11.
- **Window gates.** The enable of each duplicate-window clock gate comes
  from ``trk_out_ready``, whose 450 ps budget counts from the mean register
  clock, while the gate takes its clock 115 ps earlier and needs 80 ps of
  setup (ICGx5, RVT). Four hold buffers and the input buffer stand between
  the pin and the gates' logic, because the same net feeds two gates of the
  track output whose registers need the hold delay. Swapping the gates to
  LVT closed the class but changes clock tree cells, which the level keeps.
  ``flow/fast_eco.tcl`` instead moves the window's one load on that net,
  the NOR3 ``remap8238``, to the output of the port's first buffer and
  routes the two nets again. The window paths then have +46.4 ps before any
  swap, and the hold through the moved pin is +9.0 ps at FF. This is a
  metal change of one pin, which the plan did not foresee. The goal on
  ``cells_added`` stays unused.

Result
======

``make fast-final`` (commit ``f7c72a8``) ran the metal change, the swaps
and the stock final steps:

.. code-block:: text

   fast_eco: moved u_dup_window/remap8238/A to net9666
   fast_eco: routed: setup -55.3 ps, hold 7.7 ps
   fast: start: setup -55.3 ps, TNS -3672.9 ps, hold 7.7 ps, RVT 68918, LVT 6989, SLVT 0, RVT share 90.8%
   fast: round 1, 870 cells to LVT: setup 5.0 ps, TNS 0.0 ps, hold 7.7 ps, RVT 68048, LVT 7859, SLVT 0, RVT share 89.6%
   fast: recovery, 425 cells back to RVT: setup 5.0 ps, TNS 0.0 ps, hold 7.7 ps, RVT 68473, LVT 7434, SLVT 0, RVT share 90.2%
   fast: 5030 fill cells changed Vt
   shift_hold: worst hold 7.7 ps

The detailed route of the two nets left no marker. The recovery stops once
failing batches have been halved below ten cells, so of the 6,096 LVT cells
with over 15 ps of slack only 425 went back; leakage is far inside its budget (below), so we left it
there.

The sign-off of the level (signoff-14, ``make fast-signoff`` on the
development build)
passed timing, frozen, goals, DRC, LVS, routing, power and drop, and failed
only in the bench items of ``tb/pending`` (the counter-clear calibrations of
the locked bench at 3.83 core cycles per fabric cycle) and the record:

========================== ==================== ====================
figure                     1.4 at 841.7 MHz     1.5 at 921.9 MHz
========================== ==================== ====================
setup, func, SS            +60.3 ps             +9.9 ps
TNS, func, SS              0                    0
setup, shift, SS           +3,963.1 ps          +3,963.1 ps
hold, func and shift, FF   +8.3 ps              +8.1 ps
port-register spread       10.3 ps              10.3 ps
clock latency, SS          474.1 ps             474.1 ps
clock skew                 29.3 ps              29.3 ps
drop VDD / VSS             2.25 / 2.68%         2.46 / 2.93%
power, workload, TT        57.86 mW             63.16 mW
leakage, TT                1.4332 mW            1.4335 mW
RVT share                  90.8%                90.2%
LVT cells (flops)          6,989 (0)            7,434 (11)
cells                      75,907 and 1,248     75,907 and 1,248
                           spares               spares
cell area                  12,666.8 um2         12,666.8 um2
wire length                536,512 um           536,515 um
vias                       727,587              727,588
========================== ==================== ====================

The 1.4 figures are those of its release run (``runs/release-1.4.rst``).
Power and drop rest on the SRAMs' typical views and the 1.65 mW per SRAM of
the limits. The worst setup path is a lane path from
``u_stub_fetch/coord_valid`` (+9.9 ps), 4.9 ps better than the stage read
it, inside the correlation of ``fast-1``. ``frozen`` counted 0 cells added,
moved or removed, 1,295 resized (the logic swaps and the fill) and 2 nets
rerouted. The abstract is byte for byte that of 1.4, and ``make
fast-dropin-check`` holds it to it.

The ten worst paths after the change, split as in ``fast-1`` (a layout
session on the final database with signoff-15's SS parasitics):

======== ====== ===== ==== ==== ==========================================
slack    cell   wire  RVT  LVT  startpoint to endpoint
======== ====== ===== ==== ==== ==========================================
+5.4     914.6  43.0  8    12   ``lane_oldest[0][2]`` to ``target_high[5]``
+9.5     913.7  24.0  8    10   ``coord_valid`` to lane 7 ``sum[15]``
+10.2    950.8  9.3   2    20   ``g_origin[1].value[0]`` to ``coord[18]``
+10.7    909.1  28.8  6    14   ``coord_valid`` to lane 6 ``sum[11]``
+11.1    910.6  30.2  8    14   ``coord_valid`` to lane 0 ``carry[21]``
+11.3    917.5  31.4  4    16   ``coord_valid`` to lane 1 ``sum[19]``
+11.4    918.4  25.4  9    12   ``coord_valid`` to lane 6 ``sum[14]``
+11.6    952.5  8.9   2    20   ``g_origin[1].value[0]`` to ``coord[27]``
+11.6    918.2  20.2  6    14   ``coord_valid`` to lane 8 ``sum[21]``
+11.7    919.6  28.0  6    15   ``coord_valid`` to lane 1 ``sum[21]``
======== ====== ===== ==== ==== ==========================================

Sign-off reads the lane paths within 0.4 ps of this session, as in
``fast-1``, but the stub store path to ``target_high[5]`` at +15.9 ps,
10.5 ps better. The session gives that path 18.9 ps of clock reconvergence
credit, and the lane paths about 31 ps. We did not find where sign-off's
credit differs, so the correlation of ``fast-1`` holds for the paths it
covers, and this one is an exception on the safe side.

Not done
========

- The counter-clear runs of the bench are not judged at this clock
  (``tb/pending``), and with them coverage, mutants and two gate-level runs.
- The hold list under 20 ps in both timers, asked by design review R57, was
  made later, on the build of signoff-16 (``runs/fast-hold.rst``).
