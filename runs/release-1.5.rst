=======================================
release-1.5: the faster grade's release
=======================================

Release 1.5 is the faster speed grade of the block at level
``trf_slice_fast``: the function of 1.4 at 921.9 MHz, made on the routed 1.4
layout (``runs/fast-1.rst``, ``runs/fast-2.rst``). It is not signed off:
its level ends SIGNOFF OPEN on two runs of the locked bench. This record
holds what has run and what stays open.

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
signoff-16  ``75ed319`` ``make signoff`` of the five levels from a clean SIGNOFF PASS at the four base
                        clone with an empty build folder, 12:25 to       levels (30, 31, 31 and 31
                        15:23 UTC (2 h 58 min)                           passed); SIGNOFF OPEN at
                                                                         ``trf_slice_fast`` (27 passed,
                                                                         the same four items open);
                                                                         make exit 0
fast-hold   ``bfd961b`` ``make fast-hold-list`` on the signoff-16 build  7,773 hold endpoints under
                                                                         20 ps in each mode; layout
                                                                         timer never more than 0.5 ps
                                                                         above sign-off
                                                                         (``runs/fast-hold.rst``)
release-1.5 ``bfd961b`` ``signoff run --release`` at ``trf_slice_fast``  SIGNOFF FAIL: 27 passed, record
                        on the signoff-16 build, ``--out``               17 of 17; bench, coverage,
                        ``build/signoff/fast_release``, 15:42 to 16:16   mutants and gatesim failed (the
                        UTC                                              four ``tb/pending`` items,
                                                                         which a release may not leave
                                                                         open)
release-    ``bfd961b`` ``signoff run --release`` at ``trf_slice_eco2``, SIGNOFF PASS at each: 31, 30
base                    ``trf_slice`` and ``trf_slice_eco1`` on the      and 31 passed, record 26 of 26,
                        signoff-16 build, one at a time, 16:17 to 17:48  17 of 17 and 21 of 21;
                        UTC; ``trf_slice_spares`` not run                ``trf_slice_spares`` not run
=========== =========== ================================================ ===============================

Signoff-16 ran on a clone of ``75ed319``. The commits after it, up to the
one that holds this record, add the hold comparison and change documents
and run records only; none is an input of a layout or a view. Its figures
are those of signoff-13 (base levels) and signoff-15 (fast grade) to the
last digit: setup +60.3 ps and hold +8.3 ps on 1.4, setup +9.9 ps, hold
+8.1 ps, drop 2.46% VDD and 2.93% VSS, power 63.16 mW and leakage
1.4335 mW on 1.5, with 0 cells added, removed or moved, 1,295 resized and
2 nets rerouted. Every committed view of the five levels (``views/``) is
byte for byte the one that the run built. The stages of the fast grade
printed the same lines as on the development build (870 cells to LVT, 425
back, 5,030 fill cells, worst shift hold +7.7 ps).

The own checks of signoff-14, signoff-15 and signoff-16 passed: clock budgets (port registers 11.1 ps
from the mean at SS, 6.0 ps at FF), Vt mix (90.2% RVT, 11 LVT flops of at
most 20, spares RVT) and its bad case, scan shift through all 16 chains,
the read-back of the views, every shape inside the die, and the drop-in
check of the abstract with its bad case.

What stays open
===============

- The bench items of ``tb/pending`` stay open until the counter-clear tests
  can calibrate at 3.83 core cycles per fabric cycle. The bench is locked,
  so the level ends SIGNOFF OPEN, not PASS, and ``signoff run --release``,
  which allows nothing open, fails at ``trf_slice_fast`` on them alone
  (release-1.5 above).
- The release run of ``trf_slice_spares`` (1.3) was made on the build of
  signoff-13 (``runs/release-1.4.rst``) and not repeated on the build of
  signoff-16, for lack of session time; the other three base levels passed
  theirs again (release-base above).
