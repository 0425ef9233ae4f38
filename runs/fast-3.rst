=====================================================
fast-3: the faster grade on the 1.6 layout (1.7)
=====================================================

The faster grade carries the function of the release it is built on, so
with release 1.6 it takes the repairs of ``eco/r16`` as well. We ran the
grade's stage (``make fast-final``) on the routed 1.6 database instead of
the 1.4 one, with the same scripts, margins and thread count as fast-2. The
level ``signoff/trf_slice_fast.toml`` now names 1.6's design file,
synthesis and DEF as its start.

Metal change
============

On 1.4 the duplicate window's gate enables took ``trk_out_ready`` at the end
of a chain of hold buffers, and fast-2 moved them to the port's first
buffer. The 1.6 layout came out of the flow with a single buffer on
``trk_out_ready``, which already feeds the window, so there is no chain and
nothing to move::

  start: setup -72.5 ps, hold 9.6 ps
  trk_out_ready passes 1 buffers, no hold chain: nothing to move

``flow/fast_eco.tcl`` now notes that case and goes on, where it stopped
before.

Vt swaps
========

At 1084.7 ps the 1.6 layout misses setup by 72.5 ps in the layout timer
(TNS -4.24 ns), against 43.0 ps for 1.4 in fast-1. The worst paths run
through the fit lanes' accumulators into the residual registers
(``g_lane[10]``, sum to residual), on cell delay, as on 1.4. The new skip
logic is not among them. One round of swaps closed it::

  round 1, 1102 cells to LVT: setup 5.1 ps, TNS 0.0 ps, hold 9.6 ps
  recovery, 162 cells back to RVT: setup 5.1 ps, TNS 0.0 ps, hold 9.6 ps
  4872 fill cells changed Vt
  shift_hold: worst hold 9.6 ps

======================== ===================== =====================
figure                   1.5 on 1.4 (fast-2)   1.7 on 1.6 (fast-3)
======================== ===================== =====================
setup at start           -55.3 ps after the    -72.5 ps, no metal
                         metal change          change
cells to LVT, back       870, 425              1,102, 162
LVT flops                11                    5
RVT share                90.2%                 92.5%
nets rerouted            2                     0
layout timer at the end  +5.0 ps, hold +7.7 ps +5.1 ps, hold +9.6 ps
======================== ===================== =====================

Sign-off
========

signoff-18 ran every check of level ``trf_slice_fast`` but the bench,
coverage, mutants, gate-level runs, goals and record on the development
build: 25 checks passed, setup +7.8 ps in ``func`` at SS, hold +8.9 ps at
FF, power 65.15 mW at TT on the bench workload. The abstract is that of 1.4
and 1.6 byte for byte (``make fast-dropin-check``), and the clock tree is
that of 1.6, since the swaps leave clock cells alone.

The bench's counter-clear calibration still finds no point at 3.83 core
cycles per fabric cycle, so the level stays open on the ``tb/pending`` rows,
as for 1.5.
