===============================
release-1.0: the hand-off build
===============================

Release 1.0 is commit ``dc0b9a7``: the RTL with the area recovery, the
layout of route-12 and the hand-off views committed from it. It was built
from a fresh clone of that commit with an empty build folder, by three
commands in a row:

::

    make signoff SIGNOFF_ARGS=--record     (10:46 to 11:07 UTC)
    make handoff                           (11:07 to 11:08)
    signoff run signoff/trf_slice.toml --release -j 8 --out build/signoff/release
                                           (11:08 to 11:27)

Verdicts
========

``make signoff`` (signoff-8) exited 0. The sign-off command ended

::

    SIGNOFF PASS trf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project's own checks that follow it all passed: the clock report
(port registers 11.5 ps from their mean at SS, 8.1 ps at FF), the Vt mix
(76,268 standard cells, 89.7% RVT, no SLVT), the four-state run from reset
and from four random start states, the scan shift through 16 chains, the
equivalence of the placed scan netlist with the RTL, and the read-back of
the committed views (``check_views: all checks pass``). ``--record`` wrote
the figures to ``runs/signoff.csv``, which the record check then compares.

``make handoff`` exited 0 and wrote the GDS, netlist, SPEF, both mode SDCs,
the LEF abstract and Liberty at SS, TT and FF. The LEF and Liberty files are
byte for byte the committed ones in ``views/``.

The release run ended

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

so the release bars hold with nothing open. ``signoff/pending`` and
``tb/pending`` don't exist.

Figures against runs/signoff.csv
================================

The record check passed on all 17 figures. Against the figures that stood
before (signoff-6, the layout of ``22e45d8``):

======================= ========== ==========
figure                  signoff-6  release
======================= ========== ==========
setup slack (SS)        +39.0 ps   +87.8 ps
hold slack (FF)         +8.2 ps    +9.2 ps
cells after synthesis   69,976     63,916
standard-cell area      14,439 um2 12,618 um2
wire length             729,354 um 546,555 um
timed endpoints         82,203     78,522
excepted endpoints      1,676      1,658
power at TT             59.8 mW    58.5 mW
die area                28,294 um2 28,294 um2
track interval          9          9
window latency          27         27
======================= ========== ==========

Drop is 2.24% on VDD and 2.74% on VSS, coverage 98.7% of lines and 96.9% of
branches, and 29 of 30 and 19 of 20 mutants are caught.

Open at release
===============

Nothing that the sign-off command or the specification's targets judge is
open. What the README lists as open stays so: the long-edge pin orders are
the block's proposal, with no agreement of the neighbours' owners on record;
global routing leaves 5 tracks over its adjusted capacity before detailed
routing, which clears them; two equivalent mutants survive; the Liberty
views carry no on-chip variation on their outputs; and a constant reload
under full load acts as a late end-of-event word.
