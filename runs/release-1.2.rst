=====================================
release-1.2: ECO 1 on the 1.1 layout
=====================================

Release 1.2 is the routed layout of release 1.1 with ECO 1 (``runs/eco1.rst``).
A clearing write now keeps the event of its own cycle in all ten event
counters, and ``ID`` reads 0x54524602. The released RTL, constraints and flow
scripts stay as they were, so the same checkout still rebuilds and signs off
1.1 at level ``trf_slice``, and 1.2 is signed off at its own level,
``trf_slice_eco1``, with the same locked limits.

Release run
===========

Release 1.2 is commit ``38a5c10``. It was built from a fresh clone of that
commit with an empty build folder, by three commands in a row:

::

    make signoff SIGNOFF_ARGS=--record     (15:58 to 16:37 UTC)
    signoff run signoff/trf_slice.toml --release -j 8
    signoff run signoff/trf_slice_eco1.toml --release -j 8

``make signoff`` (signoff-11) exited 0. It rebuilt the 1.1 layout and its
views, signed them off, ran the own checks, and then did the same for the
ECO::

    SIGNOFF PASS trf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS trf_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record

The own checks passed on both layouts: the clock report (port registers
10.3 ps from their mean at SS and 5.9 ps at FF on each), the Vt mix (90.8%
RVT, no SLVT, on 75,891 and 75,907 standard cells), the four-state runs of
the released and of the patched RTL from reset and from four random
starts, the scan shift through 16 chains (the placed netlist of 1.1 and
the routed ECO netlist), the equivalence of 1.1's placed netlist with its
RTL, the read-back of ``views/`` and ``views/eco1/`` and the die bounds of
both GDS files. The hand-off views that the run built, for 1.1 in
``build/handoff/`` and for 1.2 in ``build/eco1/handoff/``, are byte for byte
the committed ones in ``views/`` and ``views/eco1/``. ``--record`` left the
figures of ``trf_slice`` as signoff-10 recorded them and added those of
``trf_slice_eco1`` to ``runs/signoff.csv``.

Both release runs passed, with every recorded figure within its bar and
the views rebuilt::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trf_slice_eco1: 31 passed; not applicable: antenna, levels, faults

Nothing is pending, and ``signoff/pending`` and ``tb/pending`` don't exist.

The bench of level ``trf_slice_eco1`` is the released bench with
``eco/eco1/tb.patch``, which expects the new ``ID`` and adds the
``counter_clear`` test. ``make eco1-bench-old-rtl`` runs that test on the
1.1 RTL, where it fails as it must: all ten counters and the saturated one
read 0 after a clear in their event's cycle, for example::

    BENCH FAIL at 18660.398 ns: TRACKS_IN: clearing write in the core cycle of its event leaves 0, expected 1

and the released bench still passes on the 1.1 RTL (``make bench``).

A CI dry run of ``.ci/run`` on a fresh clone of ``38a5c10``, with an empty
HOME and the project's lock beside it, passed its four parts in 6 minutes
14 seconds while the sign-off ran beside it.

Hold at the bus inputs
======================

The review of release 1.1 found two figures for the bus write data's hold
without an input driver: -3.6 ps at SS in the README and -4.2 ps at
``ahb_hwdata[11]`` in this folder's 1.1 record. Timing the routed 1.1 layout
with its own SPEF under the views' SDC (the SDC without ``set_driving_cell``)
gives -4.2 ps at SS, the figure that ``make check-views`` prints, and
-2.5 ps at FF, both at ``ahb_hwdata[11]``. The 1.2 layout gives -4.2 ps and
-2.8 ps. No run of the released layout reproduces -3.6 ps, or the -2.6 ps
at FF that went with it, so the README and the integration notes now give
-4.2 and -2.5 ps and name the timing they come from. With the
specification's ``BUFx4`` driver the same timing gives +8.4 ps at FF on
both layouts.

Not checked
===========

The DRC deck ran on a sample of the die's windows, as on every sign-off
here, and the SRAMs' typical-only views leave power, drop and the SRAM
paths as estimates. The equivalence check of the own checks ends undecided
on routed netlists, so the ECO netlist's equivalence rests on the sign-off
command's ``equiv`` and ``rtl`` checks (``runs/eco1.rst``).
