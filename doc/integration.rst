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

Release 1.10, the base grade now handed off, is the routed layout of
release 1.8 with ECO 4 made in metal on seven more of its spare cells: the
stub store claims one slot while one stub lane alone is synchronized, and
``ID`` has revision 6 (``runs/eco4.rst``). Release 1.8 is the routed layout
of release 1.6 with ECO 3 made in metal on 27 of its spare cells: the
stub store's slot claim after a core reset, and ``ID`` revision 5
(``runs/eco3.rst``). Neither moved a cell, pin or clock buffer. Their
timing, drop, power, port figures and clock insertion are those of 1.6 to
within 0.1 ps (signoff-22, signoff-27, ``make eco3-clock-insertion`` and
``make eco4-clock-insertion``), but for the setup slack in ``shift``, so a
figure given below for 1.6 holds for 1.8 and 1.10 as well, unless a release
is named. From 1.8 on the clock tree has one sink more, the spare flop that
ECO 3 takes, on the leaf of the register beside it.

Release 1.6 is the function of 1.4 with four repairs to event framing and
dispatch (``doc/specification.rst`` and ``runs/r16.rst``) and ``ID``
revision 4. It is a new layout run of the repaired RTL, not an ECO. The whole
flow ran in the outline, pins, bumps and power grid of 1.4, and the 78 spare
groups of 1.3 were then placed again on the same grid (``make r16-final``).
Its clock tree, scan chains and placement are new, and its abstract is that
of 1.4. Sign-off figures of 1.6 come from signoff-17, a run of the sign-off
command at level ``trf_slice_r16`` on the development build without the
testbench items and the record (``build/signoff/r16_phys/report.json``).
The recorded sign-off of 1.6 that followed (signoff-19,
``build/signoff/trf_slice_r16/report.json``) passed at the same level with
every one of those figures unchanged, and so did signoff-20, the
clean-clone ``make signoff`` of ``9d2e0c3``. Other figures name the make target or
report they come from.

Releases 1.1 to 1.4 share the routed layout of route-13 (``runs/runs.csv``
and ``runs/release-1.1.rst``). Release 1.2 adds the 16 cells of ECO 1 beside
eleven flops, 1.3 adds the spare groups, and 1.4 makes ECO 2 in metal alone
on 19 of those spares, for the counters' read-and-clear aliases and ``ID``
revision 3. None of them moves a cell, pin or clock buffer. Up to 1.3 the
ports, pins, clock insertion, supply and drop are those of 1.1 to within
0.1 ps and 0.01% (``runs/eco1.rst`` and ``runs/spares.rst``), and in 1.4 the
core clock arrives 0.9 ps later (``runs/eco2.rst``). A figure given here for
those releases is route-13's.

Speed grades
============

The block comes in two speed grades that fit the same slot. In the current
hand-off both have the function and ``ID`` of release 1.10, so software
can't tell them apart, and both keep the outline, pins, supply straps and
bumps of 1.4. The abstracts of 1.4 to 1.11 are the same file byte for byte,
and ``make r16-dropin-check``, ``make eco3-dropin-check``, ``make
eco4-dropin-check`` and ``make fast-dropin-check`` check them against the
slot of the release before.

============ ================ ========================= ====================
grade        core clock       level, release            views
============ ================ ========================= ====================
base         841.7 MHz,       ``trf_slice_eco4``, 1.10  ``views/eco4/``
             1.188 ns
faster       921.9 MHz,       ``trf_slice_fast``, 1.11  ``views/fast/``
             1.0847 ns
============ ================ ========================= ====================

A top that still takes release 1.8 (level ``trf_slice_eco3``), 1.6
(``trf_slice_r16``) or 1.4 (``trf_slice_eco2``) finds its views in
``views/eco3/``, ``views/r16/`` or ``views/eco2/``. Releases 1.5, 1.7 and
1.9, the faster grades of 1.4, 1.6 and 1.8, are superseded by 1.11, and
their views are no longer in the repository. Commits ``80e66da`` and
``15d0b9a`` still build 1.7 and 1.9 at level ``trf_slice_fast``.

The faster grade runs the core clock at the bunch clock times 23, so an
event of 18 bunch crossings is 414 core cycles instead of 378, room for 46
tracks at 9 cycles each. The fabric clock, the port budgets (450 ps in and
500 ps out on the core ports, in picoseconds, not a share of the period)
and the reset and scan requirements are those of the base grade. Its
layout is that of 1.10 with Vt swaps on the same footprints and no change
in metal. The Vt stage of ``make fast-final`` moved 1,103 cells to LVT and
162 LVT cells back to RVT, which leaves five LVT flops and an RVT share of
92.5% (``build/reports/fast/stage/fast_vt.rpt`` and ``make
fast-check-vt``). The metal change of 1.5, which fed the duplicate
window's gate enables from ``trk_out_ready`` ahead of the port's hold
buffers, has nothing to move on 1.10, where that port drives a single buffer
(``build/reports/fast/stage/fast_eco.rpt``). The clock tree, the spares and
the scan chains of 1.11 are therefore those of 1.10, and the steps of a
metal-only change below hold for it too. Its Liberty views must be used
with its own clock, because each view holds the reset bound and the
crossing bounds of its grade.

Release 1.11 is not signed off. The testbench calibrates its counter
clears for 3.5 core cycles per fabric cycle and finds no calibration point
at the grade's 3.83, so those runs stand in ``tb/pending``. The figures of
1.11 in these notes come from signoff-27 at level ``trf_slice_fast``
(``build/signoff/trf_slice_fast/report.json``).

The faster grade's insertion delays (``make fast-clock-insertion``) are
those of 1.10 in the table under Clocks, at every corner and to the report's
0.1 ps. The top balances its tree on the same means as for the base grade,
and puts back the views' missing on-chip variation with the same 5% cell
delay derate each way on the block's instance (What the views leave out,
below). Its power is given with that of 1.10 below, and its supply margin
is the smallest of any release (Supply).

Hand-off views
==============

``make handoff`` builds the views of every release below from its routed
layout, into the folders of the table. ``make eco4-handoff``, ``make
eco3-handoff``, ``make r16-handoff``, ``make fast-handoff``, ``make eco2-handoff``, ``make spares-handoff``, ``make
eco1-handoff`` and ``make release-handoff`` build one set each. The LEF
abstract and the Liberty views are also committed, and ``make eco4-views``,
``make eco3-views``, ``make r16-views``, ``make fast-views``, ``make eco2-views``, ``make spares-views``, ``make
eco1-views`` and ``make views`` renew them. ``make signoff`` builds the
views before the sign-off command, which holds the committed files equal to
the new ones (the ``[[rebuilt]]`` entries of each level's configuration in
``signoff/``). A whole sign-off that passes therefore vouches for the
committed views too. Every committed abstract is the same file byte for
byte, since no release from 1.1 on moves a pin.

================ ========================================== ===========================
view             file                                       corner
================ ========================================== ===========================
LEF abstract     ``views/eco4/trf_slice.lef``               \-
Liberty          ``views/eco4/trf_slice_SS.lib``            SS, 0.63 V, 100 C
Liberty          ``views/eco4/trf_slice_TT.lib``            TT, 0.70 V, 25 C
Liberty          ``views/eco4/trf_slice_FF.lib``            FF, 0.77 V, 0 C
GDS              ``build/eco4/handoff/trf_slice.gds``       \-
netlist          ``build/eco4/handoff/trf_slice.v``         \-
SPEF             ``build/eco4/handoff/trf_slice.spef``      the kit's one RC set
SDC              ``build/eco4/handoff/trf_slice.func.sdc``, modes ``func`` and
                 ``build/eco4/handoff/trf_slice.shift.sdc`` ``shift``
1.11 views       ``views/fast/`` and                        as above, with the
                 ``build/fast/handoff/``                    faster grade's SDC
1.8 views        ``views/eco3/`` and                        as above
                 ``build/eco3/handoff/``
1.6 views        ``views/r16/`` and                         as above
                 ``build/r16/handoff/``
1.4 views        ``views/eco2/`` and                        as above
                 ``build/eco2/handoff/``
1.3 views        ``views/spares/`` and                      as above
                 ``build/spares/handoff/``
1.2 views        ``views/eco1/`` and                        as above
                 ``build/eco1/handoff/``
1.1 views        ``views/`` and ``build/handoff/``          as above
================ ========================================== ===========================

Each Liberty view is written in its own session from the functional SDC
without its ``set_driving_cell`` line, so the top's own drivers and wires
are not counted twice. ``make r16-check-views`` reads the committed views of
1.6 back against the routed layout. It compares the abstract's size, pins,
edges, layers, obstructions and supply pins, the arcs of every port in all
three Liberty views, and the slow view's port figures against the layout's
own timing under the same port budgets. On 1.6 the input hold figures agree
within 0.01 ps, and the slow view's input setup and late clock-to-output
figures are at most 1.03 ps (``ahb_haddr[9]``) and 1.28 ps
(``trk_in_ready``) pessimistic, inside the check's 1.5 ps on that side
(``build/reports/r16/views/views.log``). On 1.8 and 1.10 they are the same
but for the least input slack, 11.8 ps instead of 12.1 ps, since
``haddr[2]`` also feeds the ``ID`` gate of ECO 3 (``make eco3-check-views``
and ``make eco4-check-views``). ``make
fast-check-views``, ``make eco2-check-views``, ``make spares-check-views``, ``make eco1-check-views``
and ``make check-views`` read the views of the other releases back against
their own layouts in the same way.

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
  block's 5%. The read-back of 1.6 found the layout's late and early output
  arrivals apart from the views' figures by that 5%, up to 46.9 ps at SS.
  The top must put it back, for example with a cell delay derate (not a
  check derate) of 5% each way on the block's instance.
* The views hold no driver, so their input checks assume an ideal edge at
  the pin. With that edge and no input delay, every input of 1.6 keeps at
  least 12.1 ps of slack at SS in the layout's own timing under the views'
  SDC (hold of ``stub_b_data[0]``, ``make r16-check-views``). On route-13
  the fabric's write data (``ahb_hwdata``) missed hold at its crossing
  registers in the same timing, by up to 4.2 ps at SS and 2.5 ps at FF
  (2.8 ps at FF on the 1.2 layout), and the specification's ``BUFx4``
  driver turned that into +8.4 ps at FF and +25 ps at SS. Any real driver
  and wire from the bus master adds delay in the same way, so the top's own
  hold check at these pins must include them.
* The reset pins carry a setup arc against their clock, from the block's own
  one-cycle bound on the wire to its synchronizers (see Resets below).
* The views have no leakage or switching power. At the bench workload
  releases 1.6, 1.8 and 1.10 draw 59.68 mW at TT, 43.08 mW of it in the
  SRAMs and 1.43 mW of it leakage (signoff-17, signoff-22 and signoff-27),
  and 1.11 draws 65.16 mW, 47.13 mW of it in the SRAMs (signoff-27). Releases 1.1 to 1.4 draw 57.9 mW (the
  sign-off of route-13). All are estimates for the same reason as above.
* The ``area`` of the Liberty cell is that of its cells and SRAMs, not of
  the outline (28,294 um2). It is 18,424 um2 in the views of 1.6 to 1.11,
  17,956 um2 in those of 1.3 and 1.4, 17,834 um2 in those of 1.2 and
  17,831 um2 in those of 1.1.
* The abstract blocks M1 to M9 over the whole die, so the top routes nothing
  across the block. Every shape of the abstract and of the GDS, labels
  included, lies inside the die (``make r16-check-views``). The core starts
  one row above the south edge for this, and the bottom row's rails stand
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
it. Every release has these pins, and the frozen check of signoff-17 found
no pin of 1.6 moved from 1.4. Positions are the centre of the pin along its
edge, from the die's south-west corner.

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
an ideal edge at the clock pin, from ``make eco4-clock-insertion`` on the 1.10
layout with each corner's libraries and the flow's SPEF (``make
eco3-clock-insertion`` gives 1.8 the same figures). ``make
r16-clock-insertion`` gives 1.6 the same figures to 0.1 ps, with one core
register fewer. Min, mean and max
are taken midway between the early and late arrival of each sink, which
leaves out the SDC's 5% on-chip variation. The last two columns keep it.

====== ======== ========= ====== ====== ======= ====== ======== =======
corner clock    sinks     count  min ps mean ps max ps early ps late ps
====== ======== ========= ====== ====== ======= ====== ======== =======
SS     clk_core registers 18,852 450.7  463.3   477.0  416.4    512.1
SS     clk_core SRAMs     11     488.5  496.5   513.0  452.5    549.4
SS     clk_fab  registers 113    106.7  111.0   113.8  98.3     123.8
TT     clk_core registers 18,852 324.0  333.9   344.9  300.2    370.0
TT     clk_core SRAMs     11     351.5  356.4   366.9  327.0    392.8
TT     clk_fab  registers 113    74.8   79.1    81.5   69.1     88.5
FF     clk_core registers 18,852 251.5  260.2   269.7  233.6    288.8
FF     clk_core SRAMs     11     272.2  276.7   283.9  253.8    303.6
FF     clk_fab  registers 113    56.9   61.3    63.6   52.7     68.9
====== ======== ========= ====== ====== ======= ====== ======== =======

A real driver adds its own delay. With the flow's ``BUFx4`` on the pin the
mean core latency at SS is 474.0 ps, and the fabric one 131.7 ps (the final
clock report of 1.6, ``build/reports/r16/final/clock.rpt``).

Every port budget of the block counts from the mean clock arrival at its
registers, not from the clock pin. The chip's tree must therefore reach the
block's ``clk_core`` pin (west edge, M4, 46.428 um) one mean insertion delay
ahead of the neighbours' port registers, so that the mean arrival inside the
block meets their clock. For 1.6 to 1.11 that is 463.3 ps at SS, 333.9 ps at
TT and 260.2 ps at FF. Releases 1.1 to 1.4 have the tree of route-13, whose
means are 456.8, 328.9 and 255.8 ps for ``clk_core`` and 186.1, 131.6 and
100.6 ps for ``clk_fab`` (``make clock-insertion``). The block's port
registers lie within 30 ps of the mean. The final clock report of 1.6 finds
its 327 port registers within 11.3 ps at SS and 6.0 ps at FF, and the
sign-off's own check, which counts 356, within 13.0 ps at SS (signoff-17).
The Liberty views give the earliest and the latest sink, without on-chip
variation, as the clock tree delays of the clock pins (438 and 523 ps at SS
in the views of 1.6, the latest being an SRAM), so a tree at the top must be
balanced on the mean above and not on either end. ``clk_fab`` (west edge,
M4, 44.220 um) needs the same only loosely, because the bus budgets are
2.0 ns each way. Note that on 1.6 the mean insertion at SS is 6.5 ps longer
for ``clk_core`` and 75 ps shorter for ``clk_fab`` than on route-13, so a top
balanced for 1.4 must be checked again.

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
registers, so no chain mixes clocks. The chains are stitched by location
after a first global placement, so the new layout run of 1.6 has chains of
its own, which 1.8 to 1.11 keep. The spare flop that ECO 3 takes for
``target_odd_valid`` is on no chain, so its state and the logic in front
of it can't be loaded or observed by scan. The kit's scan flop has an inverting output.
``make r16-scan-shift`` traces the length and the inversions of each chain
in the routed netlist of 1.6, and then shifts a pattern through every chain
in simulation. The table gives them beside those of releases 1.1 to 1.4,
traced on route-13.

===== ========= ====== ============== ====== ==============
\     \         1.6 to 1.11           1.1 to 1.4
----- --------- --------------------- ---------------------
chain clock     flops  inversions     flops  inversions
===== ========= ====== ============== ====== ==============
0     clk_fab   111    115            111    115
1     clk_core  1,256  1,278          1,234  1,234
2     clk_core  1,257  1,287          1,234  1,236
3     clk_core  1,256  1,266          1,235  1,273
4     clk_core  1,257  1,275          1,234  1,288
5     clk_core  1,257  1,285          1,234  1,246
6     clk_core  1,256  1,280          1,235  1,239
7     clk_core  1,257  1,285          1,234  1,266
8     clk_core  1,256  1,300          1,234  1,294
9     clk_core  1,257  1,319          1,235  1,297
10    clk_core  1,257  1,319          1,234  1,240
11    clk_core  1,256  1,280          1,234  1,250
12    clk_core  1,257  1,261          1,235  1,269
13    clk_core  1,256  1,298          1,234  1,244
14    clk_core  1,257  1,275          1,234  1,236
15    clk_core  1,257  1,315          1,235  1,281
===== ========= ====== ============== ====== ==============

The 16 chains of 1.6 hold 18,960 flops, so a full load takes 1,257 shift
cycles (18,626 flops and 1,235 cycles in 1.1 to 1.4). An odd number of
inversions means that ``scan_out[k]`` gives the complement of the bit that
entered ``scan_in[k]``.

============ ============= ============ ========================================
mode         ``scan_mode`` ``scan_en``  clocks
============ ============= ============ ========================================
functional   0             0            841.7 MHz core (921.9 MHz in the faster
                                        grade), 240.5 MHz fabric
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

From release 1.3 the block carries 78 groups of spare cells for metal-only
changes. They stand on the grid of the specification's floorplan (group
rows every 15.12 um, a column at the centre of every SRAM-row channel and
of every SRAM), outside the SRAM halos and pin keep-outs. Release 1.6 places
the same groups again on the same committed grid after its new layout run,
with all 1,248 spares untaken. ECO 3 takes 27 of them in 1.8, ECO 4 seven
more in 1.10, and 1.11 keeps those of 1.10. On 1.6 every
logic cell lies within 18.90 um of a group's centre. Kind by kind, the
nearest spare buffer lies up to 20.52 um from one logic cell and the nearest
spare flop up to 21.11 um from 11 of them, and every other kind lies within
20 um (``make r16-spares-check``). ``doc/spares.png`` shows the groups on
the 1.3 layout.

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
121.7 um2, 0.94% of the 13,013.2 um2 of logic cells of 1.6 (0.97% of the
standard-cell area of 1.2). The instance counts and the Vt share elsewhere
in these notes leave them out, and the scan chains above do not hold them.

A metal-only change on 1.3 or a later release finds a spare by name and place: the
groups nearest the loads, by the position of their cells. It takes the gates
it needs and then, on the routed database:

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
(``eco/eco2/spares_taken.csv`` for ECO 2, ``eco/eco3/spares_taken.csv``
for ECO 3, ``eco/eco4/spares_taken.csv`` for ECO 3 and ECO 4 together),
with the inputs that stay on
their tie. A taken spare must then be connected and untied, and every other
spare must be as placed. ``runs/spares.rst`` gives ECO 1 mapped onto the
groups in this way: its farthest gate lies 28 um from its flop and its
farthest input 35 um from its group.

ECO 2 in release 1.4
--------------------

Release 1.4 takes 19 spares, all gates, in eight groups, and no flop. These
spares are taken in 1.4 alone, since 1.6 carries every spare untaken. The layout stage ``flow/eco2.tcl`` ran the steps above on the
routed 1.3 database, with the router at a fixed eight threads:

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

The groups of 1.4 that gave cells, and what they still hold:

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

The other 70 groups of 1.4 are whole. In all, 309 inverters, 74 buffers,
150 NAND2, 151 NOR2, 77 AOI22, 78 OAI22, 78 XOR2 and 78 flops are left.
With the NAND2 and NOR2 of the two decode groups and of group 10_1 taken,
the nearest free NAND2 lies up to 32.6 um from a logic cell and the nearest
NOR2 up to 32.2 um, near the west edge and the register file. The other
kinds keep the 20 um cover, but for the OAI22 at 20.12 um as in 1.3 and the
AOI22 at 24.5 um (``make eco2-check`` prints this and writes
``build/eco2/spares_left.csv``). ``doc/eco2_spares.png`` shows the taken
spares and their nets. The scan chains of 1.4 are those of route-13 in the
table above.

ECO 3 in release 1.8
--------------------

Release 1.8 takes 27 spares of eight groups on the 1.6 layout, the flop of
group 14_4 among them. The layout stage ``flow/eco3.tcl`` ran the steps
above on the routed 1.6 database, with the router at a fixed eight threads:

1. it read the list of taken spares, found ``target_valid``, its D gate, the
   claim net and the twelve ``seen_valid`` loads of that net, and ``ID`` bit
   0's AO32, by query, and stopped on anything it did not find as expected,
2. built the even and odd claims in groups 14_4 and 12_4, carried
   ``lane_oldest[0][0]`` east through four spare inverters, moved
   ``target_valid``'s D to the even claim and left its old AOI21 with its
   output open,
3. put the spare flop on ``target_valid``'s clock leaf with D on the odd
   claim, scan enable and scan input left on their tie, and carried its
   output through spare buffers to both ends of the row, where the local
   reset joins it in groups 4_4 and 16_4 in front of the six odd-slot loads,
4. ORed the ``ID`` read into ``ahb_hrdata[0]`` in group 0_2,
5. destroyed the wires of the 54 nets whose pins changed and routed them
   incrementally, and stopped on a negative slack through any pin of a
   touched net.

====== ====== ====== ====== ====== ====== ====== ====== ======
group  inv    buf    nand2  nor2   aoi22  oai22  xor2   sdff
====== ====== ====== ====== ====== ====== ====== ====== ======
0_2    2      1      2      2      0      1      1      1
4_4    3      1      2      1      1      1      1      1
6_4    3      0      2      2      1      1      1      1
8_4    3      0      2      2      1      1      1      1
10_4   3      0      2      2      1      1      1      1
12_4   3      0      2      2      0      1      1      1
14_4   0      0      0      0      0      1      1      0
16_4   3      1      2      1      1      1      1      1
====== ====== ====== ====== ====== ====== ====== ====== ======

The table gives what the groups that gave cells still hold, and the other
70 groups of 1.8 are whole. In all, 300 inverters, 73 buffers, 154 NAND2,
152 NOR2, 75 AOI22, 78 OAI22, 78 XOR2 and 77 flops are left. With the
buffers of the group row at y = 68 um taken from x = 108 to 241 um, the
nearest free buffer lies up to 31.8 um from a logic cell there, and the
nearest free AOI22 and flop up to 31.9 and 31.4 um (``make eco3-check``,
``build/eco3/spares_left.csv``). ``doc/eco3_spares.png`` shows the taken
spares and their nets.

ECO 4 in release 1.10
---------------------

Release 1.10 takes seven more spare gates on the 1.8 layout, six of group
14_3 and the OAI22 of group 14_4, beside the two claim registers. The
layout stage ``flow/eco4.tcl`` ran the same steps on the routed 1.8
database, with the router at a fixed eight threads:

1. it read the list of taken spares, which holds those of ECO 3 as well,
   and checked that the two claim registers are fed by the D gates of ECO 3
   and that their claim inputs are ECO 3's claim nets,
2. built each slot's new claim (the register's own output, or its old claim
   while the other slot holds none or both lanes are valid) from a NOR2 of
   both lanes' valid bits, a NOR2 and an AOI22 for each register held with
   one lane alone, two OAI22 and two inverters, and moved the D gates'
   claim inputs to the inverters,
3. moved ECO 3's AOI22 and inverter of group 0_2 from ``ahb_hrdata[0]`` to
   ``ahb_hrdata[1]``, whose AO32 shares the address bit and read term, and
   put bit 0 back on its AO32,
4. destroyed the wires of the 20 nets whose pins changed and routed them
   incrementally, and stopped on a negative slack through any pin of a
   touched net.

No flop is taken, so the clock tree and the scan chains are those of 1.8.
Of the groups that gave cells to ECO 4, group 14_4 keeps only its XOR2 and
group 14_3 keeps two inverters, a buffer, two NAND2, an XOR2 and its flop.
In all, 298 inverters, 73 buffers, 154 NAND2, 150 NOR2, 74 AOI22, 76 OAI22,
78 XOR2 and 77 flops are left, in 69 whole groups and 9 partly taken ones
(``make eco4-check``, ``build/eco4/spares_left.csv``). The nearest free
AOI22 and OAI22 now lie up to 44.6 and 42.5 um from a logic cell.
``doc/eco4_spares.png`` shows the taken spares of both ECOs and their nets.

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

The block's static drop is analysed from these bumps down, with a fixed
power for each SRAM. Because the drops of the levels add, the package and
the chip grid above the bumps may take at most what the block leaves of the
specification's 3% on each rail, given below in mV at 0.70 V.

=========== ======== ======== ======== ============= ============= =======================
release     per SRAM VDD drop VSS drop left on VDD   left on VSS   run
=========== ======== ======== ======== ============= ============= =======================
1.10        1.5 mW   2.31%    2.73%    0.69%, 4.8 mV 0.27%, 1.9 mV signoff-27
1.11        1.65 mW  2.53%    2.98%    0.47%, 3.3 mV 0.02%, 0.1 mV signoff-27
1.8         1.5 mW   2.31%    2.73%    0.69%, 4.8 mV 0.27%, 1.9 mV signoff-22
1.9         1.65 mW  2.53%    2.98%    0.47%, 3.3 mV 0.02%, 0.1 mV signoff-24
1.6         1.5 mW   2.31%    2.73%    0.69%, 4.8 mV 0.27%, 1.9 mV signoff-17
1.7         1.65 mW  2.53%    2.98%    0.47%, 3.3 mV 0.02%, 0.1 mV signoff-18
1.1 to 1.4  1.5 mW   2.25%    2.68%    0.75%, 5.2 mV 0.32%, 2.2 mV sign-off of route-13
=========== ======== ======== ======== ============= ============= =======================

On 1.6 to 1.11 VDD drops most at the stub SRAM
``u_stub_store/u_stub_ram_3`` and VSS at the queue SRAM, and on route-13
both drop most at the queue SRAM. Under the faster grade the package and the
chip grid are left almost nothing on VSS, and whether the chip can hold VSS
to that is not known here.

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
neither RVT nor LVT, on an LVT latch or clock gate, on an LVT flop beyond
those allowed (none in the base grade, 20 in the faster one), and, with
``-min_rvt 30``, on an RVT share under 30%. The flow runs it after
synthesis, after placement (``make check-vt``), after the Vt recovery that
swaps LVT cells with slack back to RVT (``make vt``) and on the final layout
(``make check-vt-final``, ``make r16-check-vt``, ``make eco3-check-vt``,
``make eco4-check-vt`` and ``make fast-check-vt``). On the 1.6, 1.8 and
1.10 layouts it counts 79,687
standard cells, 74,684 of them RVT (93.7%), 5,003 LVT and none SLVT, with
the 1,248 spares counted apart and all RVT. The Vt recovery of the 1.6 run
swapped no cell, since the share already met 30%. On 1.11 it counts 73,743
RVT (92.5%) and 5,944 LVT, five of them flops. ``make check-cases`` shows it refusing
``tests/cases/vt_slvt_netlist.v``, a netlist with one SLVT cell.
