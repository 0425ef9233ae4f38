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
