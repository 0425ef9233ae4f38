handoff-1: hand-off views committed and read back
==================================================

The first hand-off whose views are committed. It took the routed layout of
``0cd2d73`` as built on the main line, copied into a fresh checkout. There
synthesis ran again, because its input stamp holds the RTL files' paths, and
gave the same netlist, so no later stage ran again. ``make handoff`` then
wrote the views, and ``make views`` copied the LEF abstract and the three
Liberty views into ``views/``.

Two changes to the views came with it. Each view's first line now names
``make handoff`` and ``flow/handoff_views.tcl`` in place of the writer's own
line, which named the tool and its build. The abstract's supply pins had
shapes on five layers, because the writer takes every supply shape that
touches the die's edge as a pin. Only the M9 straps are kept, since the
block is fed from above.

============================== ====================== ======================
figure                         before                 handoff-1
============================== ====================== ======================
supply pin layers in the LEF   M1, M2, M6, M8, M9     M9
supply pin shapes, VDD and VSS 312 and 314            14 and 14
first line of each view        the writer's tool line ``make handoff``
============================== ====================== ======================

A second ``make handoff`` wrote the same four files byte for byte, and none
holds a date or a path. ``signoff run --only rebuilt`` passed its four items.
With one table value of the committed slow view raised by 100 ps it failed
that item (``1 entries differ ... (356.7 against 256.7)``), and a committed
LEF with one coordinate changed failed too.

``make check-views`` passed on the committed views:

::

   size         pass  abstract 376.127 x 75.225 um, layout die 376.127 x 75.225 um, frozen 376.127 x 75.225 um
   ports        pass  381 signal pins for 381 netlist ports, missing 0, extra 0, turned 0
   pin_edges    pass  381 pins by edge, layer and place, wrong 0
   obstruction  pass  M1 to M7 covered over the whole die
   supply       pass  M9 straps VDD 14, VSS 14
   arcs_SS      pass  381 pins, wrong 0
     clock_to_output_max    worst +1.04 ps at trk_out_data[20] rise (view 679.81, layout 678.77 ps)
     hold                   worst -0.00 ps at stub_a_data[26] fall (view 338.74, layout 338.74 ps)
     setup                  worst +0.13 ps at ahb_haddr[15] rise (view 282.87, layout 282.74 ps)
     output variation       up to 41.0 ps, left out of the view's clock-to-output arcs
     least port slack       5.8 ps at stub_a_data[18] slack_min_fall, under the SDC's loads
   timing_SS    pass  1452 port figures within 0.5 ps (inputs) and 1.5 ps (outputs) of the layout's, outside 0

The first comparison of the outputs was 35 to 41 ps off, the view early on
late paths and late on early ones. The view's clock-to-output arcs carry no
on-chip variation, while its input checks carry the SDC's 5%. Divided by
the derate, the layout's output arrivals agree with the view within 1.04
ps, and the integration notes ask the top to put the 5% back.
``make check-views-case`` showed the check refusing a LEF with
``trk_out_valid`` on the north edge (``pin_edges FAIL``) and a slow view
without the hold arc of ``trk_out_ready`` (``arcs_SS FAIL``).

The clock insertion delays and the scan chain lengths of the integration
notes come from this layout. The floorplan check, run on the final DEF,
traced ``16 chains of 111 1311 1312 1311 1312 1311 1312 1311 1312 1311 1312
1311 1312 1311 1312 1312 flops``. The Vt check gave 68,196 RVT of 82,903
standard cells (82.3%) and no SLVT.

Nothing of the layout was signed off in this run: the whole sign-off needs
36 GB and was not run. The flow's final report gives +23.1 ps setup at the
slow corner and +6.4 ps hold at the fast one. The layout will be rebuilt
from changed RTL, and the views in ``views/`` must then be renewed with
``make views``. The read-back compares only the slow view with the layout's
timing; the typical and fast views are checked for their arcs alone.
