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
commit with an empty build folder by ``make signoff SIGNOFF_ARGS=--record``
(signoff-13, 02:47 to 06:13 UTC). It rebuilt the 1.1 layout and its views,
signed them off and ran the own checks, then did the same for the ECO 1
layout, the spares layout and the ECO 2 layout::

    SIGNOFF PASS trf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS trf_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS trf_slice_spares: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS trf_slice_eco2: 30 passed; not applicable: antenna, levels, faults, record

Each level's whole sign-off took 43 to 46 minutes on this machine (it took
15 to 18 in the 1.3 session), and the flow, the ECO stages and the own
checks the rest. The ECO 2 layout of the clean build is byte for byte the
one of the development build, and the views that the run built are byte for
byte the committed ones in ``views/``, ``views/eco1/``, ``views/spares/``
and ``views/eco2/``.

The own checks passed on all four layouts: the clock report, the Vt mix
(90.8% RVT and no SLVT, with the 1,248 spares counted apart and all RVT),
the four-state runs of the released and of both patched RTLs from reset and
from four random starts, the scan shift through 16 chains (with the 78
spare flops off them on 1.3 and 1.4), the equivalence of 1.1's placed
netlist with its RTL, the read-back of the four sets of views with the die
bounds of the four GDS files, on 1.3 the spare check with its bad cases,
and on 1.4 the spare check with the list of taken spares and its bad
cases. ``--record`` left the figures of the three earlier levels as they
were and added those of ``trf_slice_eco2`` to ``runs/signoff.csv``.

Release runs
============

``signoff run --release -j 12`` then ran on the same clone and build, one
configuration at a time, each with its own ``--out``: ``trf_slice_eco2``
first (06:33 to 07:04 UTC), then ``trf_slice`` (07:22 to 07:44),
``trf_slice_eco1`` (07:44 to 08:07) and ``trf_slice_spares`` (08:07 to
08:35). Each passed with every recorded figure within its bar and the views
rebuilt byte for byte::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trf_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trf_slice_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trf_slice_spares: 31 passed; not applicable: antenna, levels, faults
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS trf_slice_eco2: 31 passed; not applicable: antenna, levels, faults

A first attempt at the ``trf_slice`` release run went beside ``make
signoff`` while the ECO 1 level ran. The two together took the machine to
44.5 GB of its 47 GB, and a guard stopped the release run at 15 minutes,
before the sign-off itself was at risk. Alone, a release run took 21 to 31
minutes. The release runs read the clone's ``runs/signoff.csv`` with the
rows that ``--record`` had added, which are the committed ones.

CI
==

CI now runs five parts side by side. A dry run of ``.ci/run`` on a fresh
clone passed in 20 minutes 7 seconds with each ECO part running its targets
one at a time, and in 16 minutes 54 seconds with three at a time, where the
layout part, the longest chain, ended last. An earlier dry run failed its
ECO 2 part on a race between two parts renewing the platform's content
stamp, which now goes through a temporary file of each part's own. With the
bench and ECO parts at a lower priority than the layout part, a dry run of
``f0ba46a`` (the release commit and its records) passed its five parts in
17 minutes 49 seconds, so the priority gained nothing: the layout part
still ended last, at 17.4 minutes. CI itself passed the landing of
``fe1bc1c`` (these records) in 11.3 minutes.
