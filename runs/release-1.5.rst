=======================================
release-1.5: the faster grade's release
=======================================

Release 1.5 is the faster speed grade of the block at level
``trf_slice_fast``: the function of 1.4 at 921.9 MHz, made on the routed 1.4
layout (``runs/fast-1.rst``, ``runs/fast-2.rst``). It is not released yet.
This record holds what has run and what the release still needs.

What has run
============

=========== =========== ================================================ ===============================
run         commit      what                                             result
=========== =========== ================================================ ===============================
fast-1      ``96f4feb`` ``--only timing`` on the 1.4 layout at 1084.7 ps -43.0 ps, 231 endpoints
signoff-14  ``f7c72a8`` whole sign-off of ``trf_slice_fast`` on the      SIGNOFF FAIL: bench, coverage,
                        development build, and the own checks            mutants, gatesim (the counter
                                                                         clears at 3.83 core cycles per
                                                                         fabric cycle), record
signoff-15  ``3a63aa0`` the same with ``--record`` and the bench items   SIGNOFF OPEN: 26 passed, bench,
                        in ``tb/pending``                                coverage, mutants and gatesim
                                                                         open on ``tb/pending``; 15
                                                                         figures recorded
=========== =========== ================================================ ===============================

The own checks of both runs passed: clock budgets (port registers 11.1 ps
from the mean at SS, 6.0 ps at FF), Vt mix (90.2% RVT, 11 LVT flops of at
most 20, spares RVT) and its bad case, scan shift through all 16 chains,
the read-back of the views, every shape inside the die, and the drop-in
check of the abstract with its bad case.

What the release still needs
============================

- ``make signoff`` from a clean clone with an empty build folder, which now
  builds and signs off five levels. Signoff-13 took 3 h 26 min for four, so
  the release session must plan for about four and a half hours.
- ``signoff run --release`` at each of the five levels on that build, one
  at a time, about 25 minutes each.
- The bench items of ``tb/pending`` stay open until the counter-clear tests
  can calibrate at 3.83 core cycles per fabric cycle. The bench is locked,
  so the release of 1.5 ends SIGNOFF OPEN, not PASS, unless that changes.
