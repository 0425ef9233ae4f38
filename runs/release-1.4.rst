==========================================================
release-1.4: read-and-clear counter aliases on the spares
==========================================================

Release 1.4 is the routed layout of release 1.3 with ECO 2, made in metal
alone on 19 of its spare cells (``runs/eco2.rst``). Each event counter also
answers at its offset plus 0x100 with a read that clears in the cycle in
which it samples, and ``ID`` reads 0x54524603. The released RTL, constraints
and flow scripts stay as they were, so the same checkout rebuilds and signs
off 1.1 at level ``trf_slice``, 1.2 at ``trf_slice_eco1``, 1.3 at
``trf_slice_spares`` and 1.4 at ``trf_slice_eco2``, all four with the same
locked limits.

Release run
===========

Release 1.4 is commit ``cff2bc5``. It was built from a fresh clone of that
commit with an empty build folder. ``make signoff SIGNOFF_ARGS=--record``
(signoff-13) ran from 02:47 UTC. Each level's whole sign-off took about 43
minutes on this machine, so the release runs (``signoff run CONFIG
--release -j 7``, each into its own folder) ran beside it, one at a time,
each once its level had been signed off by ``make signoff``.

RESULTS
