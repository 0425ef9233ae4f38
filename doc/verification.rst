==========================================
Neodesha-TRF sector slice: verification
==========================================

Two commands check the block. ``make ci`` is the test command that CI runs
on every landing, and it stops at global placement. ``make signoff`` builds
every level of both grades to GDS and signs it off, and runs outside CI.

Continuous integration
======================

``make ci`` runs eight parts side by side, each with its own log in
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
  on a crossing that moves the address, where it must fail, and ``signoff
  run --early`` at the ECO 2 level
* the patched bench of release 1.6 with coverage and mutants, whose runs
  hold its framing and dispatch tests at the design's 12 lanes, the check
  that the committed cases of those tests are their generator's output, the
  dispatch test at 8 lanes in the simulator, the new tests on the 1.4 RTL,
  where they must fail beside two controls that pass there, the skip-wrap
  check on the 1.6 stub store, and ``signoff run --early`` at the 1.6 level
* the patched bench of release 1.8 with coverage and mutants, whose runs
  hold its core reset tests, in which one
  stub lane synchronizes an event late: the check that their committed
  cases are their generator's output, the tests at 8 lanes in the
  simulator, the tests on the 1.6 RTL, where the two in which the late lane
  synchronizes first must fail at their first wrong output word and the
  control, in which the lane in step does, must pass, and ``signoff run
  --early`` at the 1.8 level
* the patched bench of release 1.10 with coverage and mutants, whose
  core reset tests add two in which the late lane also ends the event after
  its first before the other lane synchronizes: the check of their cases,
  the five core reset tests at 8 lanes, the new tests on the 1.8 RTL, where
  they must fail at their first wrong output word and the three tests of
  1.8 pass, the check of the first track word after each reset on an RTL
  that holds ``trk_in_ready`` low there, where it must fail, ``signoff run
  --early`` at the 1.10 level and at the faster grade's level, the faster
  grade's drop-in check of its committed abstract against that of 1.4 with
  its bad case, the bad case of its Vt check and the bad case of its hold
  comparison (a layout list with a line that does not parse)
* the model self-check, the schedule check, the flow through global
  placement with its floorplan, pin-table, Vt and constraint checks, the
  abstract's shapes inside the die, the scan shift through all 16 chains,
  the equivalence of the placed netlist with the RTL, each own check's bad
  case, and ``signoff run --early`` on the placed design

The skip-wrap check drives the stub store past a wrap of the event tags
after a skip. ``make r16-skip-wrap-check`` runs it on the 1.6 store, in
``make ci``. ``make skip-wrap-check`` runs it on ``rtl/``, the store of
releases 1.1 to 1.4, where it fails (``runs/skip-wrap.rst``), and stays
outside ``make ci``.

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
release 1.6 it synthesizes the patched RTL, runs the whole flow and the
spare stage, builds its views, and runs the sign-off at level
``trf_slice_r16`` and the own checks with the spare and drop-in checks.
Releases 1.8 and 1.10 follow as ECO 2 does, each on the routed layout of
the release before, at levels ``trf_slice_eco3`` and ``trf_slice_eco4``.
For the faster grade it runs the metal change (none on 1.10, whose port has
no hold chain) and the Vt swaps on the 1.10 layout, its views, the sign-off
at level ``trf_slice_fast`` and the own checks with the drop-in check. It
runs all eight levels before it reports a failure. After it, ``make fast-hold-list`` compares the hold endpoints under
20 ps at FF of the layout timer with sign-off's, on the faster grade's
sign-off parasitics (``runs/fast-hold.rst``); it reports figures and judges
nothing.

A release is then held to its recorded figures by ``signoff run --release``
at each level, on the same build, one level at a time
(``runs/release-1.6.rst``).
