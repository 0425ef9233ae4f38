=======================================
release-1.1: the core inside the die
=======================================

Release 1.0 drew the bottom row of the core on the die's south edge. The
rails, the PDN vias and strap ends on them and the cells' own layers and
labels therefore reached below the die: M1 to M5 and M9 by 0.009 to
0.023 um, the P_SUB labels by 0.037 um, and the LEF abstract drew its M9
supply pins from y = -0.009 um and its obstructions from -0.023 um, outside
its own ``SIZE``. An integrator's boundary check rejects that. Release 1.1
keeps the outline and moves the core inside it.

Cause and fix
=============

We measured what reaches past a row in the kit's cell GDS and in the 1.0
layout. The cells draw the gate cut and LIG layers 0.022 um past their lower
and upper edges, and their P_SUB labels up to 0.105 um below the cell and
0.048 um past one side. Flipped rows and mirrored cells turn these to any
edge. The rows can't start anywhere, because the kit's M2 tracks repeat
every 0.27 um from the die's origin, so the core now starts one row up, at
y = 0.27 um, and keeps its top at 75.06 um (0.165 um below the north edge).
That costs one of the 278 rows. In x every row ends in an end cap (the tap
cell), which draws nothing past its sides, so the core keeps x = 0 to
376.11 um. The M6 and M8 strap offsets were lowered by one row so that every
strap, the SRAMs, the bumps and all pins keep their places. The derivation is
in ``flow/floorplan.mk`` and in the specification's floorplan section.

Two new own checks hold the result:

* ``make check-floorplan`` (CI) holds every row, with the cells' label
  overhang, every supply wire and via and every pin inside the die, and
  rows that end near the west or east edge to an end cap. It fails on
  ``tests/cases/floorplan_bad.def`` (``die_edge FAIL``, rows at the edge
  without end caps).
* ``make check-views`` runs ``scripts/die_bounds.py`` on the committed
  abstract and on the final GDS: every ``RECT`` and ``POLYGON`` inside the
  abstract's ``SIZE``, and every layer of the GDS top cell, labels included,
  inside the same die. CI runs the abstract part. Its bad cases fail as
  they should: ``tests/cases/views_shape_past_edge.sed`` moves the first
  obstruction 0.01 um below the die (``lef_shapes FAIL``), and
  ``tests/cases/gds_shape_past_edge.txt`` adds an M9 rectangle 0.5 um below
  it to a copy of the GDS (``gds_shapes FAIL``). Release 1.0's committed
  views and GDS fail it too, on 41 shapes of the abstract and 18 layers of
  the GDS.

The first layout with the new core also moved the west pins, which were
spread from the core's south edge. They now span from the die's edge as
before, and the pin tables are unchanged (``make check-pin-tables``).

The bumps, the power sources of the sign-off configuration and the M9
straps under them did not move, so they needed no change.

The close picture of the south-west corner (``doc/corner_sw.png``, ``make
layout-picture``) shows the first rail at 0.27 um, the M5 straps ending on
it and nothing below. The closest shapes to each edge in the final GDS:

===== ============ =================================================
edge  least margin shapes
===== ============ =================================================
south 0 um         the M5 signal pins, on the edge by design; M3 at 0.031 um
north 0 um         the M5 signal pins; M3 at 0.025 um
west  0 um         the M4 signal pins and the ends of the rails and
                   M6 straps, which stop on the edge
east  0.017 um     the ends of the rails
===== ============ =================================================

What moved, and why
===================

The new rows give global placement a different start, and the layout came
out different everywhere. Release 1.0 was rebuilt from ``dc0b9a7`` in a
worktree with an empty build folder. Its views came out byte for byte the
committed ones, and ``signoff run --only slack`` gave the recorded +87.84 ps
and +9.23 ps again, so the 1.0 figures below are measured, not copied.

* Clock taps. The first 1.1 layout ended its 16 clock taps 17 ps apart at
  the tree, against 10 ps on 1.0, and its port registers 20.7 ps from their
  mean. The tap report showed two taps each with a whole delay buffer too
  many. ``insert_buffer`` names a delay buffer after the module that holds
  all of its loads (``u_fit_engine/clock_delay_N``), and the trim toward
  the median tap only looked for top-level names. With those found, the
  taps of that layout ended within 7 ps, and those of route-13 within
  2.6 ps, whose port registers lie 9.6 ps from their mean in sign-off. The
  same miss was latent in 1.0.
* A second trim of the taps on the global route's parasitics was tried. It
  brought the routed spread only from 19.1 to 17.9 ps, because one tap with
  no delay chain stays the latest, and its setup and hold repair added 897
  hold buffers. It was dropped.
* Setup. The worst path is new: from ``u_stub_fetch/coord_valid``, which
  fans out to all 12 lanes, to the multiplier of lane 10 at the east end,
  launched on the latest tap (tap 7). It has 61.3 ps. On 1.0 the worst was
  inside lane 9 (accumulator to residual) with 87.8 ps. Both are fit-lane
  paths of about 1 ns of logic, and the 26.5 ps between them is the spread
  of placements of the same scripts. The RTL is locked, and a setup margin
  in the repair would only spend power on it, so the path stays, with 5%
  of the period in hand.
* Hold. The worst hold path is the same kind on both: bus write data into
  the crossing registers (``ahb_hwdata`` to ``u_crossing/held_write_data``),
  +8.3 ps at FF against +9.2 ps.
* Drop. It moved by hundredths of a percent: the supply straps and bumps
  are where they were.

Before and after
================

The 1.1 column is the release run below. The 1.0 column is signoff-8 and
the rebuild of ``dc0b9a7``.

================================ =============== ===============
figure                           release 1.0     release 1.1
================================ =============== ===============
setup, func (SS)                 +87.8 ps        +61.3 ps
setup, shift (SS)                +4.417 ns       +4.455 ns
hold, func (FF)                  +9.2 ps         +8.3 ps
hold, shift (FF)                 +9.2 ps         +8.3 ps
port registers from their mean   12.3 ps         9.6 ps
core clock skew (SS)             28.3 ps         29.3 ps
clock slew (TT)                  51.9 ps         44.8 ps
drop VDD / VSS                   2.24% / 2.74%   2.25% / 2.68%
power at TT, bench workload      58.5 mW         57.9 mW
RVT share                        89.7%           90.8%
global-route overflow (tracks)   5               4
cells after synthesis            63,916          63,916
cells placed and routed          76,268          75,891
standard-cell area               12,618 um2      12,542 um2
core area                        28,231 um2      28,129 um2
rows                             278             277
starting utilization             52.8%           53.0%
die area                         28,294 um2      28,294 um2
shapes outside the die           LEF 41, GDS 18  0
                                 layers
================================ =============== ===============

The ports' read-back (``make check-views``) agreed as closely as on 1.0.
Under the views' SDC, which has no input driver, the least port slack is
-4.2 ps of hold at ``ahb_hwdata[11]`` at SS, where 1.0 had +5.9 ps at
``ahb_hwdata[30]``. The integration notes say what the top must count at
these pins.

Release run
===========

Release 1.1 is commit ``1268c24``. It was built from a fresh clone of that
commit with an empty build folder, by three commands in a row:

::

    make signoff SIGNOFF_ARGS=--record     (14:05 to 14:23 UTC)
    make handoff                           (14:23)
    signoff run signoff/trf_slice.toml --release -j 8 --out build/signoff/release
                                           (14:23 to 14:39)

``make signoff`` (signoff-10) exited 0. The sign-off command ended

::

    SIGNOFF PASS trf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check after it passed: the clock report (port registers
10.3 ps from their mean at SS and 5.9 ps at FF), the Vt mix (75,891
standard cells, 90.8% RVT, no SLVT), the four-state run from reset and from
four random start states, the scan shift through 16 chains, the equivalence
of the placed scan netlist with the RTL, the read-back of the views
(``check_views: all checks pass``) and the die bounds::

    lef_shapes     pass  422 shapes of views/trf_slice.lef, 0 outside the die of 376.127 x 75.225 um
    gds_shapes     pass  47 layers of trf_slice in build/final/trf_slice.gds, 0 leave the die, top cell box (0,0;376.127,75.225)

``--record`` wrote the figures to ``runs/signoff.csv``. ``make handoff``
exited 0, and its LEF and Liberty files are byte for byte the committed
ones in ``views/``. The release run ended

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of signoff-9, the same layout built in the working
folder. Nothing is pending, and ``signoff/pending`` and ``tb/pending`` don't
exist. The DRC deck ran on a sample of the die's windows, as on every
sign-off here, and the SRAMs' typical-only views leave power, drop and the
SRAM paths as estimates. The shapes of the GDS were checked on the top cell
with the SRAMs as black boxes, since the kit's SRAMs have no layout.
