place-1 to place-3: repair after legal placement
================================================

The first placement of the full design (place-1) ended 93 ps short at the
slow corner, with 11 failing endpoints, all in the parameter tree of the fit
engine. The stock placement step only repairs slew and capacitance after
global placement, so the late paths had seen no sizing since synthesis.

::

   u_fit_engine/u_param_tree.g_group[0].value_q[9]  (clk_core)
   u_fit_engine/u_param_tree.root_sum_q[35]/D
      rebuffer6107/Y (INVx1_ASAP7_75t_L)    15.6 fF  200 ps slew
      _45589_/SN (FAx1_ASAP7_75t_R)                  175 ps
      ...
      data arrival 1202.9   required 1110.2   slack -92.7

The group sums come from lanes spread along the strip, and the root adds
them below the queue SRAM, so the first cells drive a long wire with an
INVx1. We added the flow's post-placement repair step after legal placement
and took its result as the placed design (place-2). That met timing, but the
step does not apply the flow's cell bar: it brought in 1,171 LVT scan flops,
about 5,000 INVxp33 and other thin cells that the platform bars. The Vt check
now fails on LVT registers, and the floorplan check on the chains found a
clock inverter cell on a scan path, which it now follows.

place-3 sets the cell bar in a hook ahead of that step (and ahead of the
floorplan's own sizing, which has the same gap). The placed design then
meets the clock with 22 ps to spare, with scan flops, clock gates, OCV
derates and uncertainty in, and ideal clocks.

Before and after
----------------

================= ========== ========== ==========
                  place-1    place-2    place-3
================= ========== ========== ==========
worst setup ps    -92.7      +38.0      +22.4
TNS ps            -389.3     0          0
worst hold ps     +18.5      +20.7      +18.3
cell area um2     11,415     11,272     11,521
barred cells      0          ~9,000     0
RVT share         75.0%      71.5%      75.7%
================= ========== ========== ==========

Tightest units in place-3: fit engine lane multipliers +22 ps, track queue
+60 ps, track quality +86 ps, stub fetch +96 ps. Hold was judged with ideal
clocks only; the clock tree, SRAM clock pins and the fast corner come with
the next stage.
