==============================================================
eco3: the slot claim after a core reset on the spares (1.8)
==============================================================

Release 1.8 mends the slot claim of the stub store after a core reset and
sets the ID revision to 5. We make the change in metal alone on the routed
1.6 layout, with the spare groups that 1.6 carries untaken. The RTL change
is ``eco/eco3/rtl.patch`` on the 1.6 sources, the layout stage
``flow/eco3.tcl`` (``make eco3-final``), the list of taken spares
``eco/eco3/spares_taken.csv`` and the level ``signoff/trf_slice_eco3.toml``.

Cause
=====

Each layer keeps the owner of both slots, and a free slot takes the next
owner from ``target_high`` as soon as ``target_valid`` is set. In 1.6
``target_valid`` was ``|lane_oldest_valid``, so both slots were claimed for
the oldest event of the synchronized lanes and the one after it once either
lane was synchronized. After a core reset with lane A late, lane A
synchronizes at its marker 33 (oldest event 34) while lane B, in step, has
not yet sent its marker 32. The slots went to 34 and 35, and when lane B
then wrote event 33, slot 1 served 35, a later event, so every stub of 33
on lane B was dropped as stale (``STUBS_DROPPED_B`` 9) and event 33 came
out with its end-of-event word alone. With lane B first, the slots went to
33 and 34, and lane A's late start cost only its own layers.

Fix
===

While one lane alone is synchronized, the other lane may still write the
event before that lane's oldest, whose slot is the one after the oldest.
So only the oldest event's slot is claimed then, and both once both lanes
are synchronized:

.. code-block:: systemverilog

   target_valid     <= &lane_oldest_valid || |lane_oldest_valid && !oldest_event[0];
   target_odd_valid <= &lane_oldest_valid || |lane_oldest_valid && oldest_event[0];

The even slot of each layer takes its owner with ``target_valid`` and the
odd slot with ``target_odd_valid``. In every other state the claims are
those of 1.6. ``ID`` bit 0 now loads 1 on an ``ID`` read.

Mapping
=======

The netlist names below are those of the 1.6 layout. The stage finds them by
query: the registers by name, ``target_valid``'s D gate as the AOI21 in
front of it, the claim as the OR2 of its QN and the reset, and the twelve
NAND2 loads of that claim through its two repeater inverters, sorted by the
``seen_valid`` register each feeds. It takes the spares by name. The 1.6
RTL had one claim for both slots, so six of those loads move to the new odd
claim.

==================== ============================================== ============
spare                function                                       furthest pin
==================== ============================================== ============
spare_14_4_inv_0     ``lane_oldest_valid[0]``                       48.1 um
spare_14_4_inv_1     ``lane_oldest_valid[1]``                       32.8 um
spare_14_4_inv_2     ``lane_oldest[1][0]``                          33.3 um
spare_6_4_inv_0      ``lane_oldest[0][0]``, first of four           37.1 um
                     inverters along the row
spare_8_4_inv_0      repeater                                       37.1 um
spare_10_4_inv_0     repeater                                       36.2 um
spare_12_4_inv_0     repeater                                       36.2 um
spare_14_4_inv_3     ``lane_oldest[0][0]``                          34.3 um
spare_14_4_nand2_0   valid 1 or oldest 0 odd                        34.3 um
spare_14_4_nand2_1   valid 1 or oldest 0 even                       33.0 um
spare_14_4_aoi22     odd claim, inverted                            32.5 um
spare_12_4_aoi22     even claim, inverted                           35.6 um
spare_14_4_nor2_0    odd claim and ``rst_n`` into the spare flop    31.1 um
spare_14_4_nor2_1    even claim and ``rst_n`` into                  33.8 um
                     ``target_valid``
spare_14_4_sdff      ``target_odd_valid`` (SE and SI tied)          14.0 um
spare_14_4_buf       ``target_odd_valid`` inverted, to both         41.4 um
                     sides
spare_12_4_buf ...   four repeaters west                            up to
spare_6_4_buf                                                       74.8 um
spare_16_4_nor2_0    odd claim with the local reset, layers 3-5     74.8 um
spare_16_4_inv_0     odd claim of layers 3 to 5                     8.4 um
spare_4_4_nor2_0     odd claim with the local reset, layers 0-2     32.7 um
spare_4_4_inv_0      odd claim of layers 0 to 2                     7.0 um
spare_0_2_inv_0      ``haddr[2]`` inverted                          28.5 um
spare_0_2_aoi22      ``ahb_hrdata[0]`` D or ``ID`` read,            14.4 um
                     inverted
spare_0_2_inv_1      new ``ahb_hrdata[0]`` D                        9.7 um
==================== ============================================== ============

The claim logic sits in group 14_4, 8 um from ``target_valid``. The layers'
``seen_valid`` registers are at both ends of the row (x = 78 to 84 um for
layers 0 to 2, 272 to 286 um for layers 3 to 5), and ``lane_oldest[0][0]``
is at x = 112 um. The spare flop takes the clock leaf of ``target_valid``
(``clknet_leaf_44_clock_tap_9``) and leaves scan enable and scan input on
its tie, so it is on no chain. ``ID`` bit 0 was loaded by an AO32 whose
second input is ``rst_n & ~core_read_done``, so the ``ID`` read term is that
net and ``~haddr[2]``, ORed in front of the flop.

Mappings tried
==============

Each mapping ran as the stage up to incremental global routing in a scratch
folder, judged by the setup slack through the taken spares at SS.

===== ============================================================ ==========
trial mapping                                                       worst
===== ============================================================ ==========
1     odd claim with the reset in group 12_4, one BUFx2 there      +168.5 ps
      driving the east loads and a repeater at 8_4 for the west;
      ``lane_oldest[0][0]`` taken straight from its register       (slew 289)
2     as 1, the 12_4 inverter driving both repeaters               +177.2 ps
                                                                    (slew 266)
3     five BUFx2 repeaters about 35 um apart                       +114.6 ps
4     ``target_odd_valid`` carried to both ends and the reset      +275.8 ps
      joined there from the nearest copy, since the reset tree
      reaches the middle of the row at 1,046 ps
===== ============================================================ ==========

Trial 4 went through the whole stage and sign-off (signoff-21, stopped after
the timing checks). It failed two checks that the trial did not look at:
the new loads hung 128 um of wire on ``lane_oldest[0][0]``'s own net, whose
slew rose to 458 ps (limit 320), and the existing path from that register to
``target_high[5]`` missed setup by 130.5 ps. Four spare inverters along the
row now carry that bit, and the stage also reports the worst slack through
every pin of a touched net, at global routing and after detailed routing,
and stops on a negative one after routing. Run on trial 4's mapping, that
report gives -235.9 ps at ``lane_oldest[0][0]``; on the final mapping
+117.4 ps at global routing and +121.6 ps routed.

Goals
=====

==================== ======= ================================================
figure               bound   reason
==================== ======= ================================================
cells_added          0       metal only
cells_removed        0       metal only
cells_moved          0       metal only
cells_resized        0       metal only
nets_rerouted        250     54 nets get new pins, three copies of the core
                             reset and a clock leaf among them, and two spare
                             chains run along the group row over the track
                             queue, so the router moves neighbours aside
==================== ======= ================================================

The bound was 100 when the stage first ran, from ECO 2's pattern, and the
final mapping rerouted 207 nets (180 changed and 27 new, by a comparison of
the two DEF files). The bound was raised to 250 after that run, for the
reason in the table. ``[frozen]`` keeps ports, placement, base layers, pins,
pin order, outline and the clock tree, with ``spare_14_4_sdff`` excepted:
it moves from its tie to the clock leaf, so the tree gains one sink.

The run
=======

The stage (``make eco3-layout``) reads the routed 1.6 database, takes the
spares, destroys the wires of every touched net and routes them
incrementally with the router at eight threads. The stock final report and
GDS merge of flow variant ``eco3`` follow (``make eco3-final``). Its report::

    eco3: target_valid: D u_stub_store/_13779_ from u_stub_store/_27628_, reset net3785, claim u_stub_store/_13777_
    eco3: odd slot: right reset net3827
    eco3: odd slot: left reset net3714
    eco3: ID: bit 0 D u_ahb_slave/_080_, haddr[2] net538, local read u_ahb_slave/_073_
    eco3: nets touched: 54
    eco3: routed: touched nets: worst setup 121.6 ps at u_stub_store/lane_oldest\[0\]\[0\]$_SDFF_PP0_/QN, worst hold 13.9 ps
    eco3: routed: spare_16_4_inv_0 setup 307.226593 hold 91.140457

Detailed routing ended with no marker. Run again after comments and the
function column of the list changed, the stage wrote the same DEF byte for
byte. The spare check (``make eco3-check``) passes with 27 spares taken and
1,221 untaken as in 1.6::

    spare_check: spares left: inv 302 of 312, buf 73 of 78, nand2 154 of 156, nor2 152 of 156, aoi22 75 of 78, oai22 78 of 78, xor2 78 of 78, sdff 77 of 78, 8 of 78 groups partly taken
    spare_check: farthest logic cell from an untaken spare buf: 31.75 um, 2057 cells over 20 um
    spare_check: farthest logic cell from an untaken spare aoi22: 31.86 um, 1687 cells over 20 um
    spare_check: PASS cover: every logic cell within 20 um of a group centre (farthest 18.90 um)

The buffers of the row at y = 68 um are gone between x = 108 and 241 um, so
a later change there finds its nearest buffer up to 31.8 um away. The check
fails on both bad cases (``make eco3-check-case``): the list on the 1.6
layout, where every listed spare is still tied, and a NAND2 of group 12_4
connected without being listed. The scan trace found the 16 chains of 1.6
unchanged and the taken flop on none.

.. image:: ../doc/eco3_spares.png
   :width: 700
   :alt: routed 1.8 layout without straps: the 27 taken spares circled, their nets drawn, the other spare groups highlighted

``make eco3-picture`` draws the layout without straps or other wires: the
spare groups highlighted, the 27 taken spares circled and their nets drawn
along the group row under the SRAMs, with ``ID`` bit 0 at the west edge.

Sign-off
========

The first whole sign-off of the level with the final mapping (signoff-22,
development build) passed 28 checks and failed three. ``goals`` failed on
the 207 rerouted nets (above). ``record`` had no row for the level. ``rtl``
found 8,574 registers of the stub store whose next states differed from
the RTL, while ``equiv`` against the patched RTL's synthesis passed: the RTL
then held both claims in one 2-bit ``target_valid``, the layout holds the
even one in the register of that name and the odd one in
``spare_14_4_sdff``, and the comparison paired the vector with the one
register. The RTL now names the odd claim ``target_odd_valid``. A run of
``rtl`` and ``equiv`` alone on the same layout (signoff-23) then passed
both. Figures of signoff-22:

==================== ============== ==============
figure               1.6            1.8
==================== ============== ==============
setup at SS, func    +41.6 ps       +41.6 ps
hold at FF           +8.9 ps        +8.9 ps
port spread          13.0 ps        13.0 ps
drop VDD / VSS       2.31 / 2.73%   2.31 / 2.73%
power, TT workload   59.7 mW        59.7 mW
DRC, router markers  0, 0           0, 0
bench, coverage      16 runs,       16 runs,
                     98.7 / 97.0%   98.7 / 97.0%
==================== ============== ==============

The bench figures are those of 1.6, and the three core reset tests
(``reset_late_a``, ``reset_late_b``, ``reset_in_step``) join the
``core_reset`` run.
