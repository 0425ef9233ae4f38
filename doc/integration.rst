======================================================
Neodesha-TRF sector slice: integration notes
======================================================

``trf_slice`` is handed to chip integration as one flat hard block of
376.127 x 75.225 um, the outline frozen at RTL freeze. It sits between the
track finder on its north edge and the correlator's regionizer on its south
edge, and takes its bus, clocks, resets and scan on the west edge. Inside,
signals route on M2 to M7, and M8 and M9 carry only the supply mesh, whose M9
straps are the block's supply pins. What the ports do is in
``doc/interface.rst``. These notes give what the top needs to place, feed,
clock and time the block.

The figures below come from the routed layout of route-13, the layout of
release 1.1 (``runs/runs.csv`` and ``runs/release-1.1.rst``), unless another
run is named. Release 1.2 is that layout with ECO 1, which added 16 cells
beside eleven flops and moved no cell, pin or clock buffer. Its ports,
pins, clock insertion, supply and drop are those of 1.1 to within 0.1 ps
and 0.01% (``runs/eco1.rst``), and what changes for software is in
``doc/interface.rst`` (counter clears and the ``ID`` revision). Release 1.3
is the 1.2 layout with 78 groups of spare cells (Spare cells, below). Its
ports, pins, clocks, supply and timing are again those of 1.1 to within the
same bounds (``runs/spares.rst``), and its function is that of 1.2. Release
1.4 is the 1.3 layout with ECO 2, made in metal alone on 19 of its spare
cells (ECO 2, below): the read-and-clear aliases of the counters and ``ID``
revision 3. No cell, pin or clock buffer moves, and the scan chains are those
of 1.3 (``runs/eco2.rst``).

Speed grades
============

The block comes in two speed grades that fit the same slot. Both have the
function and ``ID`` of release 1.4, so software can't tell them apart, and
the same outline, pins, supply straps and bumps. The abstracts of 1.4 and
1.5 are the same file byte for byte (``make fast-dropin-check``).

============ ================ ========================= ====================
grade        core clock       level, release            views
============ ================ ========================= ====================
base         841.7 MHz,       ``trf_slice_eco2``, 1.4   ``views/eco2/``
             1.188 ns
faster       921.9 MHz,       ``trf_slice_fast``, 1.5   ``views/fast/``
             1.0847 ns
============ ================ ========================= ====================

The faster grade runs the core clock at the bunch clock times 23, so an
event of 18 bunch crossings is 414 core cycles instead of 378, room for 46
tracks at 9 cycles each. The fabric clock, the port budgets (450 ps in and
500 ps out on the core ports, in picoseconds, not a share of the period)
and the reset and scan requirements are those of the base grade. Its
layout is that of 1.4 with LVT swaps on the same footprints and one pin
moved in metal, so the clock tree, the spares and the scan chains are
those of 1.4, and the steps of a metal-only change below hold for it too.
Its Liberty views must be used with its own clock: each view holds the
reset bound and the crossing bounds of its grade.

The faster grade's insertion delays (``make fast-clock-insertion``, same
method as the table under Clocks below):

====== ======== ========= ====== ====== ======= ====== ======== =======
corner clock    sinks     count  min ps mean ps max ps early ps late ps
====== ======== ========= ====== ====== ======= ====== ======== =======
SS     clk_core registers 18,517 441.8  457.8   471.3  408.7    507.3
SS     clk_core SRAMs     11     482.2  498.1   515.6  447.8    550.5
SS     clk_fab  registers 113    182.5  186.1   188.7  169.2    201.7
TT     clk_core registers 18,517 317.4  329.6   339.8  294.4    364.2
TT     clk_core SRAMs     11     345.2  356.5   367.6  321.2    392.1
TT     clk_fab  registers 113    128.7  131.6   133.1  119.6    142.6
FF     clk_core registers 18,517 246.4  256.4   264.5  228.8    283.1
FF     clk_core SRAMs     11     267.5  276.1   283.2  249.1    302.3
FF     clk_fab  registers 113    98.4   100.6   102.8  91.5     110.1
====== ======== ========= ====== ====== ======= ====== ======== =======

The top balances its tree on these means as for the base grade, and puts
back the views' missing on-chip variation with the same 5% cell delay
derate each way on the block's instance (What the views leave out, below).
At the bench workload the faster grade draws 63.2 mW at TT, 47.1 mW of it in
the SRAMs, and its static drop is 2.46% on VDD and 2.93% on VSS (signoff-14,
with 1.65 mW for each SRAM). The package and the chip grid above the bumps
may therefore take at most 0.54% of the supply on VDD and 0.07% on VSS
(3.8 mV and 0.5 mV at 0.70 V) under this grade, against 0.75% and 0.32%
under the base grade. Whether the chip can hold VSS to that is not known
here.

Hand-off views
==============

``make handoff`` builds every view from the routed layouts, release 1.1's
into ``build/handoff/``, release 1.2's into ``build/eco1/handoff/``, release
1.3's into ``build/spares/handoff/`` and release 1.4's into
``build/eco2/handoff/`` (``make release-handoff``, ``make eco1-handoff``,
``make spares-handoff`` and ``make eco2-handoff`` build one set each). The
LEF abstract and the Liberty views are also
committed, in ``views/``, ``views/eco1/``, ``views/spares/`` and
``views/eco2/``. ``make views`` renews them, and ``make signoff`` builds the
views before the sign-off command, which holds the committed files equal to
the new ones (the ``[[rebuilt]]`` entries of each level's configuration
in ``signoff/``). A whole sign-off that passes therefore vouches for the views
in ``views/`` too. ``views/`` holds the views of release 1.1, from the layout
of route-13, and ``views/eco1/`` those of release 1.2, from the ECO 1 layout
(``make eco1-views``, held to a fresh build by the sign-off of level
``trf_slice_eco1``), and ``views/spares/`` those of release 1.3 (``make
spares-views``, held by level ``trf_slice_spares``), and ``views/eco2/``
those of release 1.4 (``make eco2-views``, held by level
``trf_slice_eco2``). The four abstracts are the same, since no change moves
a pin or a cell of the release. The
Liberty views of 1.2 differ from those of 1.1 only in the last digits of a
few port figures. Those of 1.3 carry the spares' 121.7 um2 in the cell area,
and their port figures differ from 1.2's by at most 0.93 ps at SS and
0.53 ps at FF, where the router moved wires aside for the tie nets.

=============== ======================================= ===========================
view            file                                    corner
=============== ======================================= ===========================
LEF abstract    ``views/trf_slice.lef``                 \-
Liberty         ``views/trf_slice_SS.lib``              SS, 0.63 V, 100 C
Liberty         ``views/trf_slice_TT.lib``              TT, 0.70 V, 25 C
Liberty         ``views/trf_slice_FF.lib``              FF, 0.77 V, 0 C
GDS             ``build/handoff/trf_slice.gds``         \-
netlist         ``build/handoff/trf_slice.v``           \-
SPEF            ``build/handoff/trf_slice.spef``        the kit's one RC set
SDC             ``build/handoff/trf_slice.func.sdc``,   modes ``func`` and
                ``build/handoff/trf_slice.shift.sdc``   ``shift``
1.2 views       ``views/eco1/`` and                     as above
                ``build/eco1/handoff/``
1.3 views       ``views/spares/`` and                   as above
                ``build/spares/handoff/``
1.4 views       ``views/eco2/`` and                     as above
                ``build/eco2/handoff/``
1.5 views       ``views/fast/`` and                     as above, with the
                ``build/fast/handoff/``                 faster grade's SDC
=============== ======================================= ===========================

Each Liberty view is written in its own session from the functional SDC
without its ``set_driving_cell`` line, so the top's own drivers and wires
are not counted twice. ``make check-views`` reads the committed views back
against the routed layout: the abstract's size, pins, edges, layers,
obstructions and supply pins, the arcs of every port in all three Liberty
views, and the slow view's port figures against the layout's own timing
under the same port budgets. On route-13 the input hold figures agreed
within 0.01 ps, and the slow view's input setup figures were at most 1.10 ps
pessimistic (``ahb_haddr[9]``), inside the check's 1.5 ps on that side.
``make eco1-check-views``, ``make spares-check-views`` and ``make
eco2-check-views`` read the views of 1.2, 1.3 and 1.4 back against their own
layouts in the same way.

What the views leave out or estimate
------------------------------------

* The SRAMs have typical views only, derated by 10% each way at every
  corner. Every path that starts or ends at an SRAM, the latest clock sink
  (an SRAM clock pin) and the block's power are therefore estimates.
* The Liberty views model the functional mode alone, with ``scan_en`` and
  ``scan_mode`` at 0. They carry no arcs for those two pins and nothing of
  the shift mode, which the top times from the netlist, the SPEF and the
  shift SDC.
* The clock-crossing exceptions between ``clk_core`` and ``clk_fab`` are
  left out of the timing models. They cover only paths inside the block, and
  no port path crosses clocks, so the port arcs do not change.
* The clock-to-output arcs and the clock tree delays of the views carry no
  on-chip variation, while the setup and hold checks of the inputs carry the
  block's 5%. The read-back found the layout's late and early output
  arrivals apart from the views' figures by that 5%, up to 42 ps at SS. The
  top must put it back, for example with a cell delay derate (not a check
  derate) of 5% each way on the block's instance.
* The views hold no driver, so their input checks assume an ideal edge at
  the pin. With that edge and no input delay, the fabric's write data
  (``ahb_hwdata``) would miss hold at its crossing registers by up to 4.2 ps
  at SS and 2.5 ps at FF on route-13 (2.8 ps at FF on the 1.2 layout), in
  the layout's own timing under the views' SDC. The specification's ``BUFx4``
  driver turns that into +8.4 ps at FF and +25 ps at SS, and any real driver and
  wire from the bus master does the same, so the top's own hold check at
  these pins must include them.
* The reset pins carry a setup arc against their clock, from the block's own
  one-cycle bound on the wire to its synchronizers (see Resets below).
* The views have no leakage or switching power. The block's power at the
  bench workload is 57.9 mW at TT, 43.1 mW of it in the SRAMs (the sign-off
  of route-13, an estimate for the same reason as above).
* The ``area`` of the Liberty cell is that of its cells and SRAMs
  (17,831 um2), not of the outline (28,294 um2).
* The abstract blocks M1 to M9 over the whole die, so the top routes nothing
  across the block. Every shape of the abstract and of the GDS, labels
  included, lies inside the die (``make check-views``). The core starts one
  row above the south edge for this, and the bottom row's rails stand
  0.261 um clear of it.
* The abstract has no antenna figures on its pins. Antennas on the nets into
  the block are checked at the top on the merged GDS.
* The writer also lists the ends of the M1 and M2 rails and of the M6 and
  M8 straps at the west edge as supply pin shapes. ``make handoff`` takes
  them out, so the supply pins of the abstract are the M9 straps alone.
* The netlist leaves out taps and fillers, which have no logic.

Pins
====

Every signal pin is 0.024 um wide along its edge and 0.084 um deep, on M5
on the long edges and on M4 on the west edge, and none is on the east edge.
The tables are generated by ``make pin-tables`` from the placed layout (pins
are fixed at the floorplan), and ``make check-pin-tables`` holds them to
it. Positions are the centre of the
pin along its edge, from the die's south-west corner.

The north and south orders are the block's proposal to the owners of the
track finder and of the regionizer. No agreement on them is on record yet.
On the north edge, lane A lies above the stub SRAMs of layers 1 to 3, the
track input above the queue SRAM at the centre and lane B above layers 4 to
6, each bus in bit order from west to east. The track output lies at the
centre of the south edge, valid and ready first.

.. include:: pin_tables.rst

Clocks
======

The insertion delays below are the clock arrival at the block's sinks with
an ideal edge at the clock pin, from ``make clock-insertion`` with each
corner's libraries and the flow's SPEF. Min, mean and max are taken midway
between the early and late arrival of each sink, which leaves out the SDC's
5% on-chip variation. The last two columns keep it.

====== ======== ========= ====== ====== ======= ====== ======== =======
corner clock    sinks     count  min ps mean ps max ps early ps late ps
====== ======== ========= ====== ====== ======= ====== ======== =======
SS     clk_core registers 18,517 440.8  456.8   470.4  407.7    506.6
SS     clk_core SRAMs     11     481.5  497.0   513.8  447.1    548.7
SS     clk_fab  registers 113    182.5  186.1   188.6  169.2    201.6
TT     clk_core registers 18,517 316.6  328.9   339.0  293.6    363.4
TT     clk_core SRAMs     11     344.7  355.7   366.3  320.6    390.8
TT     clk_fab  registers 113    128.7  131.6   133.0  119.6    142.6
FF     clk_core registers 18,517 245.7  255.8   263.9  228.2    282.4
FF     clk_core SRAMs     11     267.0  275.4   282.6  248.7    301.6
FF     clk_fab  registers 113    98.4   100.6   102.8  91.5     110.1
====== ======== ========= ====== ====== ======= ====== ======== =======

A real driver adds its own delay. With the flow's ``BUFx4`` on the pin the
mean core latency at SS is 467.5 ps, and the fabric one 211.0 ps (the final
clock report of the same layout).

Every port budget of the block counts from the mean clock arrival at its
registers, not from the clock pin. The chip's tree must therefore reach the
block's ``clk_core`` pin (west edge, M4, 46.428 um) one mean insertion delay
ahead of the neighbours' port registers, so that the mean arrival inside the
block meets their clock: 456.8 ps at SS, 328.9 ps at TT and 255.8 ps at FF.
The block's port registers lie within 30 ps of that mean (10.3 ps at SS and
5.9 ps at FF in the final clock report). The Liberty views give the
earliest and the latest sink, without on-chip variation, as the clock tree
delays of the clock pins (429 and 523 ps at SS, the latest being an SRAM),
so a tree at the top must be balanced on the mean above and not on either
end. ``clk_fab`` (west edge, M4, 44.220 um) needs the same only loosely, because
the bus budgets are 2.0 ns each way.

Resets
======

Each clock has its own active-low reset, ``rst_core_n`` (west edge, at
47.004 um) and ``rst_fab_n`` (at 44.748 um). A reset is asserted asynchronously into a
two-stage synchronizer of its own clock, and the domain's logic takes it from
a third flop one edge later, so the registers take their reset values on
clock edges and the release follows three edges after the pin rises. The
top needs no synchronizer of its own and may release a reset at any time.

* Both clocks must run while a reset is low, because every register but the
  synchronizers resets on a clock edge.
* ``rst_core_n`` must be held low for at least two fabric clock periods
  (8.3 ns), so that the bus slave sees the core reset. A shorter pulse is
  safe for the crossing, but a bus access waiting at that moment then
  completes on the freshly reset registers with an OKAY response.
* ``rst_fab_n`` must be held low for at least four fabric clock periods
  (16.6 ns). The testbench's shortest fabric reset lasts three and a half,
  and shorter pulses are not simulated.
* The wire from each reset pin to its synchronizer is bounded by one core
  period inside the block, with no hold check. The views show that bound as
  a setup arc. The top may time its reset tree against it or treat the pins
  as asynchronous.
* In shift the tester must hold both reset pins high (see Scan). In
  ``scan_mode`` the third flop loads the pin directly, so a tester controls
  every synchronous reset from the pin, one clock edge later.

What a reset does at the ports, and how the streams restart after a core
reset, is in ``doc/interface.rst``.

Scan
====

Every flop but the four reset synchronizer flops is a scan flop, on 16
chains that run from ``scan_in[k]`` to ``scan_out[k]``, both on the west
edge. Chain 0 holds the fabric registers and chains 1 to 15 the core
registers, so no chain mixes clocks. The chains were stitched by location
after a first global placement. Their lengths below were traced in the
routed layout. The kit's scan flop has an inverting output, and the
inversions come from the trace of the placed netlist that the scan shift
simulation uses, whose chains are the same.

===== ========= ====== ==========
chain clock     flops  inversions
===== ========= ====== ==========
0     clk_fab   111    115
1     clk_core  1,234  1,234
2     clk_core  1,234  1,236
3     clk_core  1,235  1,273
4     clk_core  1,234  1,288
5     clk_core  1,234  1,246
6     clk_core  1,235  1,239
7     clk_core  1,234  1,266
8     clk_core  1,234  1,294
9     clk_core  1,235  1,297
10    clk_core  1,234  1,240
11    clk_core  1,234  1,250
12    clk_core  1,235  1,269
13    clk_core  1,234  1,244
14    clk_core  1,234  1,236
15    clk_core  1,235  1,281
===== ========= ====== ==========

The 16 chains hold 18,626 flops, so a full load takes 1,235 shift cycles.
An odd number of inversions means that ``scan_out[k]`` gives the complement
of the bit that entered ``scan_in[k]``.

============ ============= ============ ========================================
mode         ``scan_mode`` ``scan_en``  clocks
============ ============= ============ ========================================
functional   0             0            841.7 MHz core, 240.5 MHz fabric
shift        1             1            both 100 MHz (10.0 ns) from the tester
============ ============= ============ ========================================

In shift every clock gate is open (its test enable is ``scan_en``), and the
scan ports keep budgets of 2.5 ns each way against the mean clock arrival of
their chain's clock (``constraints/trf_slice.shift.sdc``). To capture, the
tester drops ``scan_en`` with ``scan_mode`` still at 1. The project has no
SDC for capture, so its clocks are not timed here. In functional operation
``scan_en`` and ``scan_mode`` must be tied to 0, and ``scan_out`` still
follows the last flop of each chain, so it toggles and must be left
unread.

Spare cells
===========

Release 1.3 carries 78 groups of spare cells for metal-only changes. They
stand on the grid of the specification's floorplan (group rows every
15.12 um, a column at the centre of every SRAM-row channel and of every
SRAM), outside the SRAM halos and pin keep-outs, and every logic cell lies
within 20 um of a group's centre. ``doc/spares.png`` shows them.

============== ===================== ===== =====================================
kind           cell                  count inputs
============== ===================== ===== =====================================
``inv``        INVx1_ASAP7_75t_R     4     tie 0
``buf``        BUFx2_ASAP7_75t_R     1     tie 0
``nand2``      NAND2x1_ASAP7_75t_R   2     tie 0
``xor2``       XOR2x1_ASAP7_75t_R    1     tie 0
``nor2``       NOR2x1_ASAP7_75t_R    2     tie 1
``aoi22``      AOI22x1_ASAP7_75t_R   1     tie 1
``oai22``      OAI22x1_ASAP7_75t_R   1     tie 1
``sdff``       SDFHx1_ASAP7_75t_R    1     tie 2, on D, SI, SE and CLK
``tie``        TIELOx1_ASAP7_75t_R   3
============== ===================== ===== =====================================

A cell is named ``spare_<column>_<row>_<kind>``, with ``_<n>`` where the
group holds several of its kind (``spare_11_1_nand2_0``), and tie ``n`` of a
group drives the net ``spare_<column>_<row>_low_<n>``. Columns count from 0
at the west edge and rows from 0 at the south edge. Every input is low,
outputs are open, and the flop is on no scan chain and no clock, so its
state is never known and never read. The spares are RVT and hold
121.7 um2, 0.97% of the standard-cell area. The instance counts and the
Vt share elsewhere in these notes leave them out, and the scan chains above
do not hold them.

A metal-only change on 1.3 finds a spare by name and place: the groups
nearest the loads, by the position of their cells. It takes the gates it
needs and then, on the routed database:

1. clears the cells' dont_touch flag, which the stage sets in the
   database so that no repair or cleanup touches them (a DEF does not carry
   it, but the spares are FIXED there),
2. takes each used input off its tie net and puts it on the signal net,
   and puts the output on its load,
3. destroys the wires of every net whose pins changed, the tie nets
   included, since their wires still reach the pins that were taken, routes
   them incrementally, and fills nothing, since no cell moves.

A tie whose loads are all taken is left in place. The flop has no reset, so
a register that needs one gets a reset term from spare gates in front of D.
It joins a chain through SI and QN (QN inverts) and gets ``scan_en`` on SE,
or stays off the chains with a written reason. Its clock must come from an
ungated leaf of the clock tree near the group, which adds a sink to that
leaf, so the port-register spread and hold must be checked again, and an
ECO level's frozen clock tree must list it. ``make spares-check`` and the
scan check read the spares that an ECO takes from a committed list
(``eco/eco2/spares_taken.csv`` for ECO 2), with the inputs that stay on
their tie. A taken spare must then be connected and untied, and every other
spare must be as in 1.3. ``runs/spares.rst`` gives ECO 1 mapped onto the
groups in this way: its farthest gate lies 28 um from its flop and its
farthest input 35 um from its group.

ECO 2
-----

Release 1.4 takes 19 spares, all gates, in eight groups, and no flop. The
layout stage ``flow/eco2.tcl`` ran the steps above on the routed 1.3
database, with the router at a fixed eight threads:

1. it read the list of taken spares, found the held address registers, the
   write strobe, the read multiplexer's ``access_mapped`` copy and the
   response gate by query, and stopped on anything it did not find exactly
   once,
2. cleared dont_touch on each listed spare, moved its inputs from the tie to
   their nets (the AOI22 of group 0_1 keeps B1 and B2 on its own tie, as a
   NAND2) and put its output on its load,
3. moved ``ID`` bit 0 back to its 1.1 gate and left the output of ECO 1's
   OA21 open,
4. destroyed the wires of the 46 nets whose pins changed and routed them
   incrementally, with no fill or decap change.

The groups that gave cells, and what they still hold:

====== ====== ====== ====== ====== ====== ====== ====== ======
group  inv    buf    nand2  nor2   aoi22  oai22  xor2   sdff
====== ====== ====== ====== ====== ====== ====== ====== ======
0_1    4      1      0      0      0      1      1      1
0_2    4      1      0      0      1      1      1      1
2_1    4      0      2      2      1      1      1      1
4_1    4      0      2      2      1      1      1      1
6_1    4      0      2      2      1      1      1      1
8_1    4      0      2      2      1      1      1      1
9_1    3      1      2      2      1      1      1      1
10_1   2      1      0      1      1      1      1      1
====== ====== ====== ====== ====== ====== ====== ====== ======

The other 70 groups are whole. In all, 309 inverters, 74 buffers, 150 NAND2,
151 NOR2, 77 AOI22, 78 OAI22, 78 XOR2 and 78 flops are left. With the NAND2
and NOR2 of the two decode groups and of group 10_1 taken, the nearest free
NAND2 lies up to 32.6 um from a logic cell and the nearest NOR2 up to
32.2 um, near the west edge and the register file. The other kinds keep the
20 um cover, but for the OAI22 at 20.12 um as in 1.3 and the AOI22 at
24.5 um (``make eco2-check`` prints this and writes
``build/eco2/spares_left.csv``). ``doc/eco2_spares.png`` shows the taken
spares and their nets. The 16 scan chains and their lengths are those of
the table above.

Supply
======

The block's supply pins are its M9 straps, 14 for VDD and 14 for VSS, 1.6 um
wide at a 27 um pitch, which run over the height of the core. The block is
fed from two rows of supply bumps, 30 um and 62 um above the south edge of
the die. Along each row the bumps alternate VDD and VSS about 54 um apart
(twice the pitch of the M9 straps), and the upper row has the nets the other
way round, so that every bump has bumps of the other net beside it and
across. Each bump's 16 um pad must land on an M9 strap of its own net, at
the x below.

===== ====== ====================
net   y (um) x (um)
===== ====== ====================
VDD   30     34.2, 142.2, 250.2, 358.2
VSS   30     85.0, 193.0, 301.0
VDD   62     88.2, 196.2, 304.2
VSS   62     31.0, 139.0, 247.0, 355.0
===== ====== ====================

The block's static drop is analysed from these bumps down, with 1.5 mW for
each SRAM. In the sign-off of route-13, VDD drops 2.25% and VSS 2.68%, both
at the queue SRAM, which is 75% and 89% of the specification's 3% for each
rail. Because the drops of the levels add, the package and the chip grid
above the bumps may take at most the remaining 0.75% of the supply on VDD
and 0.32% on VSS, about 5.2 mV and 2.2 mV at 0.70 V.

SLVT-free kit
=============

The program has dropped the SLVT implant, so the block is built on a copy of
the installed ASAP7 platform that holds no SLVT view. The removal is
scripted and is a deliverable of its own. ``make platform`` runs it into
``build/platform/asap7``, or by hand::

    tclsh scripts/platform_copy.tcl $FLOW_HOME/platforms/asap7 DESTINATION

``scripts/platform_copy.tcl`` copies the platform with links resolved and
leaves out every file and folder whose name marks SLVT: ``SLVT`` in the
Liberty names and ``_SL`` in the LEF, GDS and synthesis map names. From LEF
files that hold several flavours it drops each ``*_ASAP7_75t_SL`` macro. It
then reads every Liberty, LEF and GDS view of the copy, compressed ones too,
and stops without a platform if any still names an SLVT cell. The copy is
made under a temporary name and renamed only when it is clean. On the
installed platform it leaves out 42 SLVT files and macros and checks 111
views. RVT and LVT stay as shipped.

``scripts/vt_mix.tcl`` then proves the result on the design itself. It
counts the flavour of every instance of a netlist or a DEF, leaves out
filler, tap and decap cells, and fails on any SLVT instance, on any cell of
neither RVT nor LVT, on an LVT flop, latch or clock gate, and, with
``-min_rvt 30``, on an RVT share under 30%. The flow runs it after synthesis,
after placement (``make check-vt``), after the Vt recovery that swaps LVT
cells with slack back to RVT (``make vt``) and on the final layout (``make
check-vt-final``). On the route-13 layout it counted 75,891 standard cells:
68,902 RVT (90.8%), 6,989 LVT and no SLVT. ``make check-cases`` shows it
refusing ``tests/cases/vt_slvt_netlist.v``, a netlist with one SLVT cell.
