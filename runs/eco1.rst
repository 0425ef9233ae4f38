===================================
eco1: counter clears and ID, on 1.1
===================================

ECO 1 carries the first functional change of the block onto the routed
layout of release 1.1 (``1268c24``). A clearing write in the cycle of a
counter's event now leaves the counter at 1 instead of 0, and ``ID`` reads
0x54524602. The RTL change is ``eco/eco1/rtl.patch``, the layout stage
``flow/eco1.tcl`` and the sign-off level ``signoff/trf_slice_eco1.toml``.

Plan
====

The plan comes from the fan-in cones of the changed flops in the routed 1.1
database, read before the stage was written. The stage finds every cell and
net below by query, from the register names, and stops when a cone does not
have the expected form. The sign-off level's goals are the bounds in the last
table, and they were not changed after the stage ran.

Counters. Bit 0 of counter k (``u_cfg_regs/g_counter[k].value[0]``) loads
~q0 & ~(clear | ~rst_n) in 1.1, as AND2(QN, keep) or NOR2(q0, clear |
~rst_n). The clock gate's enable already holds the clear, and bits 1 to 15
load 0 on a clear in both releases, so only bit 0 changes:

====================== ==========================================================
change                 cells and nets
====================== ==========================================================
new term on bit 0      one AO31: d0 | (clear_or_reset & rst_n & event), in front of
                       the flop's D
clear_or_reset         the net of the 1.1 cone, or its inverse by one new inverter
                       where the cone holds only ``keep``
rst_n                  the nearest copy in the core reset's buffer tree with one
                       inversion from the synchronizer's QN
event                  the one net that reaches the counter's clock gate enable
                       from another unit, or an inverted copy (or one new
                       inverter) where that net is a register's QN
====================== ==========================================================

ID. The read data register (``u_ahb_slave/ahb_hrdata``) loads ``ID`` under
rst_n & ~core_read_done & ~haddr[2]. Bit 0 goes from 1 to 0 and bit 1 from 0
to 1:

====================== ==========================================================
bit                    cells and nets
====================== ==========================================================
ahb_hrdata[0]          one OA21: d0 & (core_read_done | haddr[2])
ahb_hrdata[1]          one NOR2 of core_read_done and haddr[2], and one AO21:
                       d1 | (rst_n & that NOR2)
nets                   core_read_done (the AND3 of ``core_waiting``,
                       inverted ``access_write`` and the crossing's answer), the buffered
                       ``ahb_haddr[2]``, and a copy of the fabric reset
====================== ==========================================================

Bounds, as goals of the level:

==================== ======= ===================================================
figure               bound   reason
==================== ======= ===================================================
cells_added          35      10 AO31, up to 20 inverters, 3 ID gates, 2 in hand
cells_removed        0       no logic cell loses its last load
cells_moved          0       new cells go into free sites, no start cell moves
nets_rerouted        200     at most 70 nets get new pins, and the router may
                             move the wires of neighbours aside
==================== ======= ===================================================

Fill cells under a new cell are removed and the gaps beside it refilled.
Sign-off's frozen comparison leaves fill cells out, so they need no
``except`` entry, and the stage lists each one it removes in
``build/reports/eco1/eco1.rpt``.

The run
=======

The stage (``make eco1-layout``) took 22 s on the routed 1.1 database and
found every cone in the expected form. Counters 4, 6 and 7
(``STUBS_DROPPED_B``, ``MARKER_ERRORS_A`` and ``MARKER_ERRORS_B``) take
their event straight from a register's QN in the stub store, with no
inverted copy near, so each got an inverter. Counter 8's cone holds only
``keep``, but an inverter of it was already there and gave the clear. No
counter needed a second inverter, so the ECO added 16 cells:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - cells
     - kind
     - where
   * - ``eco1_counter_K_clear_event``, K = 0 to 9
     - AO31x2
     - beside each counter's bit-0 flop, x = 176.6 to 191.9 um,
       y = 27.3 to 38.9 um
   * - ``eco1_counter_K_event_inverter``, K = 4, 6, 7
     - INVx1
     - beside the AO31 of its counter
   * - ``eco1_id_bit0``
     - OA21x2
     - (1.67, 34.29) um, beside ``ahb_hrdata[0]``
   * - ``eco1_id_select_gate``, ``eco1_id_bit1``
     - NOR2x1, AO21x1
     - (2.32, 33.21) and (2.48, 33.48) um, beside ``ahb_hrdata[1]``

They took the place of 28 fill cells (11 DECAPx10, 3 DECAPx6, 1 DECAPx4,
4 DECAPx2, 1 DECAPx1, 6 FILLER and 2 FILLERxp5), and 32 new fill cells
closed the gaps beside them. 54 nets got new pins. Incremental global
routing and detailed routing took 7 s and left no violation and no antenna.
The new cells' paths kept at least 314 ps of setup and 9.7 ps of hold in
the stage's own timing (``eco1_id_bit0``, from ``ahb_haddr[2]``).

.. image:: ../doc/eco1_cells.png
   :width: 700
   :alt: routed ECO 1 layout with the 16 new cells circled: ten beside the counters near the centre, three at the bus slave on the west edge

The picture (``make eco1-picture``) circles the new cells: the register
file's counters sit near the centre of the strip, the bus slave's read data
register at the west edge.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of ``38a5c10``
with an empty build folder (signoff-11, 39 minutes). It rebuilt the 1.1
layout, signed it off at ``trf_slice`` (SIGNOFF PASS, 29 checks), then
built the ECO layout and its views and signed it off at ``trf_slice_eco1``::

    PASS  frozen       6 of 6 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  rtl          6 of 6 items passed, 542 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS trf_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found no change to the ports, the clock tree, the placement of
any start cell, the pins, their order or the outline. ``equiv`` proved all
18,630 registers and 132 outputs of the ECO netlist equal to the patched
RTL's synthesis, and ``rtl`` compared the ECO netlist with the patched RTL.
The goals read 16 cells added (bound 35), 0 removed, 0 moved and 61 nets
rerouted (bound 200), 54 of them with new pins and the rest moved aside by
the router. The patched bench passed its 12 runs with 98.7% of lines and
96.9% of branches covered and 29 of 30 and 19 of 20 mutants caught, the
floors and survivors of 1.1. The project's own checks passed on the ECO
layout: clock report (port registers 10.3 ps at SS and 5.9 ps at FF),
90.8% RVT and no SLVT, four-state runs of the patched RTL from reset and
four random starts, scan shift through all 16 chains of the ECO netlist,
read-back of ``views/eco1`` and every shape inside the die.

Before and after
================

Both columns come from signoff-11, the 1.1 layout at level ``trf_slice``
and the ECO layout at ``trf_slice_eco1``.

===================================== ================ ================
figure                                1.1              1.2
===================================== ================ ================
setup, func, SS                       +61.3 ps         +61.2 ps
setup, shift, SS                      +4,454.9 ps      +4,455.0 ps
hold, func, FF                        +8.3 ps          +8.3 ps
hold, shift, FF                       +8.3 ps          +8.3 ps
port registers from their mean        9.6 ps           9.6 ps
core clock skew, clock slew           29.3 ps, 44.8 ps 29.3 ps, 44.8 ps
drop, VDD and VSS                     2.25%, 2.68%     2.25%, 2.68%
power at the bench workload, TT       57.86 mW         57.86 mW
placed standard cells                 75,891           75,907
cell area                             12,542.4 um2     12,545.1 um2
wire length                           534,647 um       534,883 um
===================================== ================ ================

Setup and hold moved by less than 0.1 ps, and the ECO's own paths keep at
least 314 ps of setup, so the block's worst paths are not among them. Under
the views' SDC,
which has no input driver, the bus write data's least hold at the crossing
registers stays -4.2 ps at SS (``ahb_hwdata[11]``, as ``make check-views``
prints it for both layouts) and goes from -2.5 to -2.8 ps at FF, from a
timing run of each routed layout at the fast corner with its own SPEF. With
the specification's driver both layouts give +8.4 ps there.

What was not done
=================

* ECO 1 changes base layers. The 16 cells stand where fill cells stood,
  so every mask from the diffusion up is new, not only metal. The layout
  has no spare cells for a metal-only change.
* The equivalence check that CI runs on the placed netlist was tried on
  the ECO netlist against the patched RTL with three job settings (free
  registers, registers paired with cloned clock gates allowed, and both
  designs from reset). Each ended undecided after its 600 s budget, and so
  did the same check of 1.1's routed netlist against its own RTL, on the
  tree's cloned clock gates and copies. The ECO netlist's equivalence
  rests on sign-off's ``equiv`` and ``rtl`` checks above.
* The read-to-clear loss that the review found (R24) is a property of the
  register map, not of the ECO, and only the documents changed for it.
