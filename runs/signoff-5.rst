signoff-5: reset crossing closed, one slew miss left
====================================================

The fifth whole run (``make signoff``, 43 minutes) took the layout of
route-6, built from ``4cd01ff``, where the scan-mode select sits in front of
the third reset flop. The reset crossing item passed, the reset port kept
its input buffer, and the clock slew at the typical corner came out at
56.2 ps. One check failed:

::

   PASS  crossings    6 of 6 items passed, 258 s
   FAIL  electrical   11 of 13 items passed, 1288 s
           fail slew/func/SS: 1 pins over; worst u_const_store/hold13743/Y
           0.348 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 2557 s
   SIGNOFF FAIL trf_slice (not signed off): 27 passed; failed: electrical

A run started 8 minutes earlier on the same layout was stopped once the
crossings check showed the reset item passing, so that the pending row could
be removed first.

**Slew.** ``hold13743`` is a BUFx2 that hold repair put on a bit of the
constant SRAMs' shared write bus, and it drives pins of two SRAMs that stand
far apart in the row. The flow's own timing on its final parasitics gives
354 ps there, so the miss is not an extraction difference with sign-off. The
repair at global route judges slew on the global route's estimate, which the
routed wire exceeds. That repair now keeps 20% of slew and capacitance in
hand (``flow/route.mk``). On the rebuilt layout the worst pin reads 304 ps
in the same own run, a hold buffer of the same bus, and setup at the slow
corner gives up 5 ps (30.7 to 25.8 ps in the flow's report).

========================== ============= =============
figure                     signoff-4     signoff-5
========================== ============= =============
setup slack, slow corner   +46.4 ps      +56.6 ps
hold slack, fast corner    +5.0 ps       +7.8 ps
port register spread       12.0 ps       14.2 ps
clock skew                 52.9 ps       37.9 ps
clock slew at registers    63.3 ps       56.2 ps
static drop, worst rail    2.82%         2.71%
power (estimate)           60.1 mW       59.8 mW
mutants caught             27/30, 19/20  28/30, 19/20
========================== ============= =============
