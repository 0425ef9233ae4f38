signoff-6: SIGNOFF PASS
=======================

The sixth whole run (``make signoff SIGNOFF_ARGS=--record`` at ``22e45d8``,
44 minutes) took the layout of route-7. route-7 is route-6 rebuilt from
global routing on, with the repair there keeping 20% of slew and capacitance
in hand. The commit after route-7 changed only assertions, and synthesis
gave the same netlist, so no later stage ran again. Every check passed, and
the figures were recorded in ``runs/signoff.csv``:

::

   PASS  crossings    6 of 6 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 686 s
   PASS  electrical   13 of 13 items passed, 705 s
   PASS  slack        42 of 42 items passed, 716 s
   PASS  bench        16 of 16 items passed, 1059 s
   PASS  clocks       16 of 16 items passed, 2310 s
   PASS  ir           2 of 2 items passed, 2339 s
   PASS  gatesim      24 of 24 items passed, 2392 s
   PASS  drc          3 of 3 items passed, 2433 s
   PASS  mutants      2 of 2 items passed, 2632 s
   SIGNOFF PASS trf_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The project's own checks in ``make signoff`` passed on the same layout. The
clock report gave port registers within 15.7 ps of their mean at the slow
corner and 8.5 ps at the fast one. The Vt mix is 80.3% RVT with no SLVT
(66,426 of 82,742 cells). The four-state run passed from reset and from four
random starts. The scan shift passed through all 16 chains over 1,400 cycles,
and the placed scan netlist is equivalent to the RTL.

Before this run, the four-state run failed on the RTL's assertions in the
first clock cycle (``22e45d8``). The last reset flop has no clear, so the
logic's reset is unknown, or random, until the first edge loads it. The
assertions are now disabled unless the reset is known to be high, and the
four-state bench turns them on once the first edges have passed.

========================== ============= =============
figure                     signoff-5     signoff-6
========================== ============= =============
setup slack, slow corner   +56.6 ps      +39.0 ps
hold slack, fast corner    +7.8 ps       +8.2 ps
port register spread       14.2 ps       14.5 ps
clock skew                 37.9 ps       37.9 ps
clock slew at registers    56.2 ps       54.6 ps
worst signal slew, SS      348 ps        below 320 ps
static drop, worst rail    2.71%         2.71%
power (estimate)           59.8 mW       59.8 mW
mutants caught             28/30, 19/20  28/30, 19/20
coverage, lines/branches   99.0/97.2%    99.0/97.2%
========================== ============= =============

Power, drop and the paths through the SRAMs rest on the SRAMs'
typical-only views and are estimates. Global routing still ends above its
adjusted capacity on about 4,200 tracks, although detailed routing leaves
no marker.
