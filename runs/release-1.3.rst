==========================================
release-1.3: spare cells on the 1.2 layout
==========================================

Release 1.3 is the routed layout of release 1.2 with 78 groups of spare
cells (``runs/spares.rst``), so that the next functional change can be made
in metal alone. Its function is that of 1.2, and ``ID`` still reads
0x54524602. The released RTL, constraints and flow scripts stay as they
were, so the same checkout rebuilds and signs off 1.1 at level
``trf_slice``, 1.2 at ``trf_slice_eco1`` and 1.3 at ``trf_slice_spares``,
all three with the same locked limits.

Release run
===========

Release 1.3 is commit ``e37d56a``. It was built from a fresh clone of that
commit with an empty build folder, by four commands in a row:

::

    make signoff SIGNOFF_ARGS=--record     (18:40 to 19:36 UTC)
    signoff run signoff/trf_slice.toml --release -j 8
    signoff run signoff/trf_slice_eco1.toml --release -j 8
    signoff run signoff/trf_slice_spares.toml --release -j 8     (19:39 to 20:28 UTC)

``make signoff`` (signoff-12) exited 0 after 55 minutes. It rebuilt the
1.1 layout and its views, signed them off and ran the own checks, then did
the same for the ECO 1 layout and for the spares layout::

    SIGNOFF PASS trf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS trf_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS trf_slice_spares: 30 passed; not applicable: antenna, levels, faults, record

The own checks passed on all three layouts: the clock report (port
registers 10.3 ps from their mean at SS and 5.9 ps at FF on each), the Vt
mix (90.8% RVT and no SLVT, with the 1,248 spares counted apart and all
RVT), the four-state runs of the released and of the patched RTL from reset
and from four random starts, the scan shift through 16 chains (with the
78 spare flops off them on 1.3), the equivalence of 1.1's placed netlist
with its RTL, the read-back of ``views/``, ``views/eco1/`` and
``views/spares/`` with the die bounds of the three GDS files, and on 1.3
the spare check with its bad cases. The hand-off views that the run built
are byte for byte the committed ones in ``views/``, ``views/eco1/`` and
``views/spares/``. ``--record`` left the figures of ``trf_slice`` as they
were, added the bench's four new FIGURE lines to those of
``trf_slice_eco1``, and added the figures of ``trf_slice_spares`` to
``runs/signoff.csv``.

The three release runs passed, with every recorded figure within its bar
and the views rebuilt::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trf_slice_eco1: 31 passed; not applicable: antenna, levels, faults

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trf_slice_spares: 31 passed; not applicable: antenna, levels, faults

Nothing is pending, and ``signoff/pending`` and ``tb/pending`` don't exist.

Bench
=====

The bench of levels ``trf_slice_eco1`` and ``trf_slice_spares`` is the
released bench with ``eco/eco1/tb.patch``. For this release the patch
gained two trials in the ``counter_clear`` test, still in the run
``+test=registers,counter_clear,sparse_backpressure``:

- A clearing write acts in the first cycle of a core reset, with the
  counter's event, in mid-traffic, and a bus access starts in the first core
  cycle after release. The counter must read 0. The functional reset lasts
  at least two core cycles, and its second cycle zeroes the counter
  whichever won the first, so a one-cycle reset in scan mode (where the pin
  drives the reset) tells the order. On an RTL where the clear beats the
  reset, ``make eco1-bench-clear-beats-reset`` sees it fail::

      BENCH FAIL at 161371.274 ns: TRACKS_IN: clearing write in the first cycle of a one-cycle core reset in scan mode, with its event, leaves 1, expected 0

  To allow that pulse, the bench's check that a core reset is not released
  too early is skipped while ``scan_mode`` is 1, where the reset follows the
  pin by design.

- The cycle in which a read or a clear acts and the gap between a
  back-to-back read and clear are measured and printed as FIGURE lines. At
  the nominal periods the fabric edges fall alternately 0.11 ns before and
  0.48 ns after a core edge, and the run gives 7 and 6 core cycles and 24
  and 21 core cycles for the two places (``bench_access_cycle_late_edge``,
  ``bench_access_cycle_early_edge``, ``bench_read_clear_gap_late_edge`` and
  ``bench_read_clear_gap_early_edge`` in ``runs/signoff.csv``). The
  interface cites them. An expected 8 and 22 made the run fail once.

Bench coverage stays at 98.7% of lines and 96.9% of branches, with 29 of 30
and 19 of 20 mutants caught, and ``make eco1-bench-old-rtl`` still fails on
the 1.1 RTL as it must.

CI
==

A CI dry run of ``.ci/run`` on a fresh clone of ``e37d56a``, with an empty
HOME and the project's lock beside it, passed its four parts in 7 minutes
27 seconds. Its ECO part now also runs
``eco1-bench-clear-beats-reset`` and ``signoff run --early`` at level
``trf_slice_spares``.
