signoff-4: the whole sign-off after the second review's RTL changes
===================================================================

The fourth whole run (``make signoff``, 45 minutes) took the layout of
route-5, built from ``2e27b2e``: 32-entry layer buffers, the duplicate rank
with ``CLASS_OFF`` first, and a third reset flop meant to take the
asynchronous reset off the clock-gate enables. It ended SIGNOFF FAIL:

::

   OPEN  crossings    5 of 6 items passed, 276 s
           fail reset/rst_core_n: rst_core_n reaches
           u_cfg_regs.g_counter[0].u_counter_gate.u_icg.ENA, which is no
           flip-flop ... and 1655 more
   FAIL  electrical   12 of 13 items passed, 1354 s
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: rst_core_n
   FAIL  clocks       14 of 16 items passed, 2913 s
           fail slew/func/TT: 63.32 ps (at most 60),
           u_fit_engine/g_lane[11].g_used.u_lane.u_multiplier.carry[6]$_DFF_P_/CLK;
           5 of 19788 pins over
   FAIL  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL trf_slice (not signed off): 25 passed; failed: clocks,
   electrical, record; open: crossings

**Crossings.** The third flop did not cure the reset item, because the item
was never about the synchronizer's clear. The netlist showed the test-mode
select behind the flop built as one OA222 with a redundant term:
``(~scan_mode | ~rst_n) & (scan_mode | ~stage3) & (~rst_n | ~stage3)``. With
``scan_mode`` held at 0 the function no longer depends on the pin, but the
third term still joins the pin to the reset net, and the search follows
structure. The select now sits in front of the flop (``4cd01ff``), so in
functional mode the pin reaches only the synchronizer and that flop.

**Electrical.** Place repair removed the input buffer of ``rst_core_n`` on
the long path through the select into the reset net. With the select in
front of the flop the path is short, and the rebuilt layout keeps the buffer
(``input703``).

**Clocks.** Five flops of lane 11's multiplier, at the east end, had a clock
slew of 63.3 ps at the typical corner. An own timing run at the typical
corner on the same layout read 62.6 ps for that pin. The rebuild from
``4cd01ff`` reads 56.9 ps at its worst pin in the same run, so its margin is
about 3 ps, and nothing in the flow was changed for it.

**Record.** The figures moved with the larger design (69,789 cells against
62,042) and are recorded again from the next whole run.

========================== ============= =============
figure                     signoff-3     signoff-4
========================== ============= =============
synthesized cells          62,042        69,789
cell area                  12,387 um2    14,461 um2
setup slack, slow corner   +41.4 ps      +46.4 ps
hold slack, fast corner    +3.8 ps       +5.0 ps
port register spread       17.3 ps       12.0 ps
clock skew                 38.2 ps       52.9 ps
clock slew at registers    43.2 ps       63.3 ps
static drop, worst rail    2.74%         2.82%
power (estimate)           59.1 mW       60.1 mW
mutants caught             28/30, 19/20  27/30, 19/20
========================== ============= =============

The mutant that survived here (``u_fab_reset.stage3_n`` stuck at 1) is
caught since the bench checks the bus outputs during a fabric reset.
