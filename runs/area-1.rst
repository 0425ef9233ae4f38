====================================================
area-1: where the area of the synthesized netlist is
====================================================

The frozen core (376.11 x 75.06 um, 28,231 um2) was sized at RTL freeze for
54% starting utilization. Since the 32-entry layer buffers of review finding
R14 it starts at 59.55%. To see what can be recovered we broke the area of
today's netlist down by unit, by lane and layer, and by cell class.

The netlist is the first synthesis of commit ``a9392ee`` (the RTL of
``8bdf4a9``), 69,987 cells. Cell counts in this record and in area-2
include the 11 SRAMs. ``make area`` runs ``scripts/area_breakdown.py``
on it with the slow-corner Liberty areas. A register keeps its RTL name, and
each logic cell is counted with the first register (or SRAM) whose input cone
holds it, so the logic of a lane or a layer is counted with it. Cells that
only feed a unit's outputs are listed apart.

Totals
======

================== ========== =======
class              area (um2) share
================== ========== =======
SRAMs (11)         5,288.8    31.5%
flops              5,771.0    34.3%
logic              5,149.8    30.6%
buffers, inverters 500.2      3.0%
clock gates        100.8      0.6%
ties               0.8        0.0%
all                16,811.3   100%
================== ========== =======

At 54% the core holds 15,245 um2. With the SRAMs fixed, the standard cells
would have to drop from 11,522 to 9,956 um2, which is 1,566 um2 or 13.6% of
them.

By unit
=======

================ ======= ======= ===== ======= ================ =======
unit             cells   flops   logic buffers SRAMs            total
================ ======= ======= ===== ======= ================ =======
u_fit_engine     37,473  1,878   3,470 257     0                5,636
u_stub_store     19,048  2,656   1,068 73      2,193 (6)        6,043
u_const_store    1,024   123     22    18      2,752 (4)        2,917
u_dup_window     6,123   601     306   60      0                971
u_track_queue    1,217   92      65    14      344 (1)          516
u_cfg_regs       1,980   164     101   22      0                294
u_stub_fetch     1,708   135     70    34      0                239
u_track_quality  678     47      32    10      0                90
u_track_output   302     29      9     5       0                43
u_crossing       206     27      2     4       0                34
u_ahb_slave      182     16      6     3       0                25
================ ======= ======= ===== ======= ================ =======

Areas are in um2, clock gates left out of the columns but in the total. Each
of the 12 fit lanes holds 118 um2 of flops, about 270 um2 of logic and 16 um2
of buffers (406 um2 a lane, 4,870 um2 in all), and the fit engine outside
the lanes 750 um2. Each of the six layer buffers holds 434 um2 of flops and
about 90 um2 of logic (530 um2 a layer), and its SRAM's write-data
multiplexer another 90 um2.

Largest register groups
=======================

Summed over lanes or layers where the name has an index. The logic column
includes buffers and inverters.

=============================================== ====== ===== =======
group                                           flops  logic total
=============================================== ====== ===== =======
layer buffer entries, stub data (6 x 32 x 34)   1,904  0     1,904
lane multipliers                                238    1,500 1,738
lane squarers                                   224    780   1,004
lane residual registers                         60     494   556
duplicate window entries                        371    143   514
layer buffer entries, event tag (6 x 32 x 8)    448    0     448
stub SRAM write-data multiplexers (6)           0      543   543
lane accumulators                               126    275   404
lane products and squares                       231    278   509
buffer ahead of the duplicate window            188    78    266
layer buffer lost flags                         56     175   231
lane constant hold registers                    168    23    201
layer buffer head tags                          14     145   159
lane schedule registers (start_q, continue_q)   182    7     189
=============================================== ====== ===== =======

What it shows
=============

The SRAMs and the stub data held in the layer buffers are 42% of the area and
can't shrink: the buffer depth is what R14 needs and every bit of a stub is
stored. The lanes are 29%, and 12 lanes is the fewest that meet the
9-cycle track interval (runs/synth-lanes.rst). The rest is spread thin.
About 19,800 flops make up a third of the area, and synthesis keeps every
register as written (the rtl check and the equivalence proof pair them by
name), so registers that are constant for a lane or equal in several lanes
cost area that synthesis won't recover.

Three attempts follow from this:

1. synthesis mapped for area in the units far from the critical paths, while
   the fit lanes keep their timing mapping,
2. fit-engine registers that are constant for a lane or don't need to scale
   with the lane count (the schedule registers, hold registers and the
   coordinate copies), and
3. fewer bits of event tag in the layer-buffer entries, since only the events
   that can be in flight in one buffer need telling apart (448 um2 of flops
   and 145 um2 of head-tag multiplexer today).

Together they can't reach the 1,566 um2 that 54% needs unless the first one
recovers far more than the few percent that an area mapping usually gives.
