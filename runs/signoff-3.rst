signoff-3: the whole sign-off after the bump rows
=================================================

The third whole run (``make signoff``, 40 minutes) took the layout of
route-4 again, rebuilt from the same scripts, with the three unread inputs
listed and the supply bumps in two rows at y = 30 and 62 um. Every check
but one passed, and the one left is listed in ``signoff/pending``:

::

   PASS  structure    7 of 7 items passed, 83 s
   OPEN  crossings    5 of 6 items passed, 273 s
   PASS  slack        42 of 42 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 2083 s
   PASS  ir           2 of 2 items passed, 2342 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN trf_slice (not signed off): 28 passed; open: crossings;
   not applicable: frozen, antenna, rebuilt, levels, faults

The open item is the reset assertion reaching the clock gate enables (see
``signoff-2.rst``). The project's own checks that ``make signoff`` runs after
the command all passed: the clock report (port registers 17.7 ps from the
mean at the slow corner, 8.5 ps at the fast one), the Vt mix of the final
layout (76.3% RVT, no SLVT), the four-state run from reset and from four
random starts, the scan shift through all 16 chains, and the equivalence of
the scan netlist with the RTL.

========================== ============= ==================================
figure                     signoff-3     limit
========================== ============= ==================================
setup slack                +41.4 ps      0, slow corner
hold slack                 +3.8 ps       0, fast corner
port register skew         17.3 ps       30 ps
clock skew                 38.2 ps
clock slew at registers    43.2 ps       60 ps
static drop, VDD / VSS     2.19 / 2.74%  3%
power                      59.1 mW       estimate, typical corner
cell area                  12,387 um2
router and DRC markers     0 / 0         0
========================== ============= ==================================

Hold at the fast corner is the thinnest margin. The SRAM views are typical
only, so the paths through the SRAMs, their power and the drop are
estimates.
