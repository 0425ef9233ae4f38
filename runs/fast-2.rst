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
