=======================================
spares: spare-cell groups on 1.2 (1.3)
=======================================

Release 1.2 changed base layers because the layout had no spare cells. For
release 1.3 we place groups of spare gates, a scan flop and their tie cells
in the free sites of the routed 1.2 layout, so that the next functional
change can be made in metal alone. The plan generator is
``scripts/spare_plan.py`` (``make spares-plan``), the layout stage
``flow/spares.tcl`` and the sign-off level ``signoff/trf_slice_spares.toml``.

Plan
====

Grid
----

The groups stand on a grid that follows the rows and the SRAM row. Group rows
are 56 cell rows (15.12 um) apart, from the 28th row up, at y = 7.96, 23.09,
38.20, 53.33 and 68.44 um. The band below the SRAM row is 31 um high and gets
two of them, and the SRAM row's channels get the other three. The columns
stand at the centre of each channel of the SRAM row and at the centre of each
SRAM, 22 in all, from x = 10.99 to 371.61 um. So every channel holds a
column, whatever its width, and the column pitch is 12.9 to 21.4 um. A point
inside an SRAM's 2 um halo or its pin-side keep-out (4.162 um from the pin
edge, as the floorplan cuts the rows) gets no group, which
leaves 78 groups.

With these pitches the farthest of the 75,907 logic cells of 1.2 is 18.22 um
(Manhattan) from a group point, against the 20 um rule. The rule is measured
to the centre of a placed group's bounding box, and the layout's own check
(``make spares-check``) measures it again on the placed groups. The stage
places each cell of a group within 3 um and six rows of its point, or within
6 um and 12 rows where the first window holds no free run wide enough.

Content
-------

Every group holds RVT cells only:

============== ===================== ===== ==================================
kind           cell                  count tie
============== ===================== ===== ==================================
inverter       INVx1                 4     low 0
buffer         BUFx2                 1     low 0
NAND2          NAND2x1               2     low 0
XOR2           XOR2x1                1     low 0
NOR2           NOR2x1                2     low 1
AOI22          AOI22x1               1     low 1
OAI22          OAI22x1               1     low 1
scan flop      SDFHx1 (the chains')  1     low 2, on D, SI, SE and CLK
tie            TIELOx1               3
============== ===================== ===== ==================================

Each input goes low through a tie cell, which drives 11, 12 and 4 inputs.
The flop has a tie of its own, so it can be taken into a chain or given a
clock without touching the gates' tie. Outputs stay open. A group is 16
cells and 1.560 um2, so the 78 groups take 121.7 um2, 0.97% of the
12,545 um2 of standard cells of 1.2. The minimum content has two inverters;
the groups carry four, so that one group can take two AO31 (below).

Cells are named ``spare_<column>_<row>_<kind>``, with ``_<n>`` where a group
holds more than one of a kind (``spare_11_1_inv_2``), and the tie nets
``spare_<column>_<row>_low_<n>``.

ECO 1 on the spares
-------------------

Before the stage was written we mapped the 16 cells of ECO 1 onto the planned
groups in metal only, nearest group to the flop first. No group holds an
AO31, so it is built from a NAND2 and an inverter for the AND of A1 and A2,
then an AOI22 with B on both B inputs and an inverter, or the OAI22 form
OAI22(NAND2(A1, A2), ~A3, ~B, ~B). OA21 is an OAI22 and an inverter, and
AO21 an AOI22 and an inverter.

That first mapping took the cells one by one, and design review R32 and R33
found that it spent inverters on events that exist only inverted and left
out the distance from the inputs to the group. The plan now maps each
counter's gates into one group, gives the OAI22 form, which takes the
inverted event as it is, to counters 4, 6 and 7, and reports how far the
nearest pin of each input net (or of a buffered copy of it) lies from the
group. The goals below did not change.

=================================== ===== ====================== ====== ======
ECO 1 cells                         form  group (point, um)      to the inputs
                                                                 flop   within
=================================== ===== ====================== ====== ======
``eco1_counter_0_clear_event``      AOI22 11_1 (188.02, 23.09)   8.49   11.24
``eco1_counter_1_clear_event``      AOI22 10_2 (170.11, 38.20)   13.95  17.65
``eco1_counter_2_clear_event``      OAI22 10_2                   15.41  19.86
``eco1_counter_3_clear_event``      AOI22 10_1 (170.11, 23.09)   18.92  18.89
``eco1_counter_4_*`` (AO31 and INV) OAI22 11_1                   9.49   12.48
``eco1_counter_5_clear_event``      OAI22 11_2 (188.02, 38.20)   5.65   12.48
``eco1_counter_6_*`` (AO31 and INV) OAI22 12_1 (207.24, 23.09)   20.16  20.78
``eco1_counter_7_*`` (AO31 and INV) OAI22 10_1                   20.05  25.15
``eco1_counter_8_clear_event``      AOI22 11_2                   2.25   12.48
``eco1_counter_9_clear_event``      AOI22 11_0 (188.02, 7.96)    28.15  35.36
``eco1_id_bit0`` (OA21)             OAI22 0_2 (10.99, 38.20)     12.85  14.23
``eco1_id_bit1`` (AO21)             AOI22 0_2                    12.47  13.69
``eco1_id_select_gate`` (NOR2)      NOR2  0_2                    12.47  14.23
=================================== ===== ====================== ====== ======

Distances are in um, from the group point. The farthest group is 28.15 um
from its flop (counter 9), and the farthest input 35.36 um from its group,
both within the 40 um bound, which the plan now holds for the inputs too.
Counter 9 would take about 134 um of new wire, against the 1.1 um of the
1.2 gate beside its flop. With two inverters per group each group takes one
AO31, and the mapping cell by cell reached 35.36 um to a flop, close to the
bound, so the groups carry four. The ten counters use six groups around the
register file.

Goals
-----

The level's goals were written here and in the configuration before the
stage first ran:

==================== ======= ==================================================
figure               bound   reason
==================== ======= ==================================================
cells_added          1,248   78 groups of 16 cells
cells_removed        0       spares only take the place of fill and decap
cells_moved          0       no start cell moves
nets_rerouted        600     234 new tie nets, and wires of neighbours that the
                             router may move aside
==================== ======= ==================================================

The run
=======

The stage (``make spares-layout``) reads the routed 1.2 database and the
group points, indexes the fill and decap cells by row and the M1 and M2
signal wires above them, and places each group's cells largest first. A
cell takes the free run that costs least, where the cost is its distance
from the point plus twice the length of M1 and M2 signal wire over it. It
then ties the inputs, marks the cells dont_touch, routes the 234 tie nets
incrementally, refills and writes the database, and the stock final report
and GDS merge of flow variant ``spares`` follow (``make spares-final``).
The stage stops if a group can't be placed whole and names the group and
the cell.

The first four runs stopped: at the ties, because the cells were marked
dont_touch before they were tied; at a key of the script's own; because the
flops of groups 11_2, 20_3 and 10_4 found no free run of 1.35 um within
3 um and six rows, which the second window (6 um and 12 rows) now serves;
and at the refill, which needs LVT fill beside LVT cells. The fifth placed
every group. Review R36 then moved the pin-side keep-out from 4.0 to
4.162 um, and the spares are now written FIXED. The run that the sign-off
below judged took 21 s::

    spares: cells added 1248, fill cells removed 1821, worst group centre 3.68 um from its point
    spares: antenna violations: 0

The 78 groups are 2.2 to 6.2 um on a side, and group 10_4, in the channel
where stub SRAM 2 and the queue SRAM face each other, stands 3.68 um from
its point. The spares took the place of 1,821 fill and decap cells, and
the refill added 2,014, so decap fell from 7,134.1 to 6,999.9 um2 (1.9%).
Detailed routing of the tie nets started at 93 markers on M2 and ended at
none after seven passes (7 s). The kit's LEF has no antenna rules, so the
stage's antenna count of 0 shows nothing, and sign-off takes antenna as not
applicable.

.. image:: ../doc/spares.png
   :width: 700
   :alt: routed 1.3 layout without wires or straps: 78 circled spare groups in two rows below the SRAM row and three rows in its channels

``make spares-picture`` draws the layout without supply straps or signal
wires, with the spare cells highlighted and each group circled. The ECO 1
picture (``doc/eco1_cells.png``) is drawn the same way now.

On the placed groups ``make spares-check`` gives::

    spare_check: 78 groups, 1248 spare cells, largest group 5.83 x 6.21 um, centre up to 3.68 um from its point
    spare_check: 75907 logic cells, farthest 18.52 um from a group centre (output764)
    spare_check: farthest logic cell from a spare oai22: 20.12 um, 1 cells over 20 um
    spare_check: spare area 121.7 um2, 0.97% of 12545.1 um2 of logic cells
    spare_check: ECO 1 mapped onto the placed groups, farthest 24.68 um from its flop, inputs within 23.84 um
    spare_check: pass, 78 complete groups, ties within 12 inputs, outputs open

Every other kind is within 20 um of every logic cell (the buffer at
19.57 um is the farthest). The check fails on its bad case
(``tests/cases/spares_bad.sed``: a group without its XOR2, an LVT inverter
and a NAND2 input on VDD) with four problems.

How the checks count the spares
-------------------------------

============================ ==================================================
check                        spares
============================ ==================================================
instance count               the 75,907 cells of the function, as in 1.2, and
                             1,248 spares beside them (77,155 placed)
Vt mix (``-spares``)         counted apart: 90.8% RVT of the function's cells,
                             and all 1,248 spares RVT
scan shift (``--spares``)    78 spare flops on no chain, 16 chains of 111 and
                             1,234 or 1,235 flops as before, and a chained flop
                             named as a spare fails (``spares-scan-case``)
clock report                 18,517 core sinks as in 1.2, since the spare flops
                             have tied clocks
floorplan                    ``check_floorplan`` judges the release's placement,
                             which has no spares; the spare check holds the
                             spares out of the keep-outs with the floorplan's
                             own halo and pin-side keep-out
============================ ==================================================

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of ``e37d56a``
with an empty build folder (signoff-12, 55 minutes). It rebuilt and signed
off the 1.1 and 1.2 layouts, then built the spares layout and its views and
signed them off at ``trf_slice_spares``::

    PASS  frozen       8 of 8 items passed, 138 s
            note: clock_tree: frozen.except allows 78 changes
            note: logic: frozen.except allows 78 changes
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 642 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS trf_slice_spares: 30 passed; not applicable: antenna, levels, faults, record

The first whole sign-off of the level, on the development build, failed
``frozen``: its clock_tree and logic items listed the 78 spare flops as
added. The spare flops are the only entry under ``except``, with the reason
in the configuration, and no other keep item listed a spare. ``frozen``
found no change to the ports, the placement of any start cell, the pins,
their order, the outline or the logic of 1.2. ``equiv`` and ``rtl`` passed
with the spare flops in the netlist and no setting for them. The goals read
1,248 cells added (bound 1,248), none removed or moved, and 286 nets
rerouted (bound 600). That is the 234 tie nets and, by difference, 52 nets
of 1.2 whose wires the router moved aside. Design review R41 counted 50 such
nets on the development layout, two clock nets among them. Routing
and DRC found no marker.

The own checks passed on the spares layout: the clock report (port
registers 10.3 ps at SS and 5.9 ps at FF, 18,517 core sinks), the Vt mix
with the spares apart, the four-state runs of the 1.2 RTL, the scan shift
through all 16 chains with the 78 spare flops off them, the read-back of
``views/spares`` with every shape inside the die, and the spare check. The
bad cases of the spare check, of the Vt count with spares and of the scan
trace failed as they must. The views that the run built are byte for byte
the committed ones in ``views/spares/``.

Before and after
================

Both columns come from signoff-12, the 1.2 layout at ``trf_slice_eco1`` and
the 1.3 layout at ``trf_slice_spares``.

=============================== ============== ==============
figure                          1.2            1.3
=============================== ============== ==============
setup, func at SS               +61.2 ps       +61.2 ps
setup, shift at SS              +4,455.0 ps    +4,454.9 ps
hold, func and shift at FF      +8.3 ps        +8.3 ps
port registers from their mean  9.6 ps         9.6 ps
core clock skew                 29.3 ps        29.3 ps
drop VDD / VSS                  2.25 / 2.68%   2.25 / 2.68%
power at the bench workload     57.858 mW      57.859 mW
leakage                         1.4331 mW      1.4332 mW
RVT share (function's cells)    90.8%          90.8%, spares all RVT
placed standard cells           75,907         77,155 (1,248 spares)
cell area                       12,545.1 um2   12,666.8 um2
wire length                     534,883 um     536,041 um
vias                            722,745        727,244
=============================== ============== ==============

The spares add 121.7 um2 of cells, 1,158 um of wire and 4,499 vias, and
move timing, drop and power by less than the last digit shown. The
sign-off's port-register figure (9.6 ps) is taken at TT, and the project's
clock report gives 10.3 ps at SS and 5.9 ps at FF on both layouts.

What was not checked
====================

- The spares' open outputs were never routed, so their pin access for a
  later ECO is shown only for the tied inputs (design review R37).
- The kit has no antenna rules, so no check bounds an ECO net into a spare
  input (R40).
- The spare check and the scan check describe 1.3 as built and take no list
  of spares that an ECO has used (R35).
- The cover is held to each group's centre. Cell by cell, one logic cell is
  20.12 um from the nearest spare OAI22 (R39).
