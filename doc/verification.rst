==========================================
Neodesha-TRF sector slice: verification
==========================================

Two commands check the block. ``make ci`` is the test command that CI runs
on every landing, and it stops at global placement. ``make signoff`` builds
every level of both grades to GDS and signs it off, and runs outside CI.

Continuous integration
======================

``make ci`` runs five parts side by side, each with its own log in
``build/ci/``:

* the testbench with coverage and mutants, through ``signoff run --only
  lock,design,bench,coverage,mutants``
* the four-state runs, and the proofs of the stub store's stale drop, the
  parameter tree's root sum at 12 lanes and the skipped range's reset
  value, each with its bad case
* the patched bench of ECO 1 with coverage and mutants, ``signoff run
  --early`` on the patched RTL's synthesis at the ECO's level and at the
  spares' level, and the ECO's new test on the 1.1 RTL and its reset test on
  an RTL where the clear beats the reset, where both must fail
* the patched bench of ECO 2 with coverage and mutants, its new test on the
  1.3 RTL, where it must fail, the address-hold check on every bench run and
  on a crossing that moves the address, where it must fail, ``signoff run
  --early`` at the ECO 2 level and at the faster grade's level, the faster
  grade's drop-in check of its committed abstract against that of 1.4 with
  its bad case, the bad case of its Vt check, and the bad case of its hold
  comparison (a layout list with a line that does not parse)
* the model self-check, the schedule check, the flow through global
  placement with its floorplan, pin-table, Vt and constraint checks, the
  abstract's shapes inside the die, the scan shift through all 16 chains,
  the equivalence of the placed netlist with the RTL, each own check's bad
  case, and ``signoff run --early`` on the placed design

``make skip-wrap-check`` stays outside ``make ci``. It drives the stub store
past a wrap of the event tags after a skip, and fails on the released RTL,
whose skipped range flags the same tags again 256 events later
(``runs/skip-wrap.rst``).

Release 1.6 has bench targets of its own, also outside ``make ci``. ``make
r16-bench`` runs the patched bench, whose runs hold the framing and dispatch
tests of 1.6 at the design's 12 lanes. ``make r16-bench-lanes8`` runs the
dispatch test at 8 lanes in the simulator, ``make r16-bench-old-rtl`` shows
the new tests failing on the 1.4 RTL beside two controls that pass there,
and ``make r16-skip-wrap-check`` runs the skip-wrap check on the 1.6 stub
store, which passes it.

Sign-off
========

``make signoff`` rebuilds the 1.1 layout to GDS, builds its hand-off views,
and runs the whole sign-off and the project's own checks (clock budgets, Vt
mix, four-state runs, scan shift, equivalence, read-back of the views and
every shape of the GDS and the abstract inside the die). Then it does the
same for ECO 1: the patched RTL's synthesis, the ECO stage on the routed
database, its views, the sign-off at level ``trf_slice_eco1`` and the own
checks on the ECO layout. For the spares it runs the plan, the spare stage
on the ECO layout, its views, the sign-off at level ``trf_slice_spares`` and
the own checks with the spare check and its bad cases. For ECO 2 it runs the
stage on the spares layout, its views, the sign-off at level
``trf_slice_eco2`` and the own checks with the list of taken spares. For
the faster grade it runs the metal change and the Vt swaps on the 1.4
layout, its views, the sign-off at level ``trf_slice_fast`` and the own
checks with the drop-in check. It runs all five levels before it reports a
failure. After it, ``make fast-hold-list`` compares the hold endpoints under
20 ps at FF of the layout timer with sign-off's, on the faster grade's
sign-off parasitics (``runs/fast-hold.rst``); it reports figures and judges
nothing.

A release is then held to its recorded figures by ``signoff run --release``
at each level, on the same build, one level at a time
(``runs/release-1.4.rst``).
