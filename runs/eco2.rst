======================================================
eco2: read-and-clear counter aliases on the spares (1.4)
======================================================

Release 1.4 adds a read-and-clear alias of each event counter at its offset
plus 0x100 (0x1C0 to 0x1E4) and sets the ID revision to 3. We make the change
in metal alone on the routed 1.3 layout, with the spare cells that release
1.3 placed for this purpose. The RTL change is ``eco/eco2/rtl.patch`` on the
1.2 sources, the layout stage ``flow/eco2.tcl`` (``make eco2-final``), the
list of taken spares ``eco/eco2/spares_taken.csv`` and the level
``signoff/trf_slice_eco2.toml``.

Logic
=====

The register file decodes an access in the cycle after its request
(``stage``). A write at a mapped offset raises the write strobe
``stage & access_write & access_mapped``, and each register's clock gate
opens on the strobe and its index. The read multiplexer answers when
``access_mapped`` is set. The patch adds

.. code-block:: systemverilog

   assign access_alias = request_address[15:6] == 10'b00_0000_0111;
   assign write_strobe = stage & ((access_write & access_mapped) | access_alias);
   // read multiplexer: if (access_mapped | access_alias) case (access_index) ...

An alias offset has ``haddr[15:8] = 0x01`` and index bits 5 and 4 set, so it
hits the counters (0x30 to 0x39) or nothing (0x3A to 0x3F). A read there
opens the counter's gate in the cycle in which the multiplexer samples it,
and the counter loads 0 or, with an event in that cycle, 1 (the ECO 1
behaviour of a clearing write). The alias needs no register, because the
crossing holds ``request_address`` in fabric registers
(``u_crossing/held_address``) from before the request until after the
response. A check bound into ``cfg_regs`` asserts that property in every
testbench run of the project's own simulation, since the sign-off bench may
not reach inside the design. The path from those
registers into the core is one of the existing fabric-to-core paths, which
the constraints bound at one core period.

ID bit 0 loads 1 again, as it did in release 1.1. ECO 1 had put an OA21 in
front of the bit 0 flop to clear that bit. The stage connects the flop back
to the 1.1 gate and leaves the OA21's output open, with its inputs on their
nets.

Mapping
=======

The netlist names below are those of the 1.3 layout. The stage finds every
one of them by query (the held address registers and ``stage`` by name, the
strobe as the NOR3 on the inverted ``stage``, the read multiplexer's
``access_mapped`` copy as the inverter beside it, and the response gate as
the one with inputs on both copies), and takes the spares by name.

==================== ===================================== =============
spare                function                              furthest pin
==================== ===================================== =============
spare_0_1_nand2_0    haddr[9] or haddr[11]                 17.6 um
spare_0_1_nand2_1    haddr[13] or haddr[15]                14.2 um
spare_0_1_nor2_0     none of haddr[15,13,11,9]             4.2 um
spare_0_1_aoi22      high half of the decode, inverted     10.2 um
                     (B1, B2 stay tied, a NAND2)
spare_0_2_nand2_0    haddr[10] or haddr[12]                21.7 um
spare_0_2_nor2_0     haddr[8] and not haddr[10], haddr[12] 20.8 um
spare_0_2_nor2_1     haddr[7] and haddr[6]                 31.5 um
spare_0_2_nand2_1    low half of the decode, inverted      13.2 um
spare_0_1_nor2_1     alias                                 34.7 um
spare_2_1_buf        alias repeater                        37.0 um
spare_4_1_buf        alias repeater                        37.0 um
spare_6_1_buf        alias repeater                        34.6 um
spare_8_1_buf        alias repeater                        34.6 um
spare_9_1_inv_0      stage                                 20.8 um
spare_10_1_nand2_0   not (stage and alias)                 29.5 um
spare_10_1_inv_0     write strobe, inverted                13.4 um
spare_10_1_nand2_1   write strobe or stage and alias       12.0 um
spare_10_1_inv_1     access_mapped                         100.1 um
spare_10_1_nor2_0    access_mapped or alias, inverted      30.9 um
==================== ===================================== =============

The distance is Manhattan, from the spare to the furthest pin of any net on
it, as the stage prints it. The 100.1 um of ``spare_10_1_inv_1`` is the span
of its input net, the existing ``access_mapped`` copy that runs from x = 80.7
to 166.5 um. The decode sits in the two groups nearest the address registers
(x = 0 to 21 um), the merge in the groups beside the strobe (x = 157 to 170
um), and the four buffers of the groups in between carry the alias across
the 155 um. The new strobe drives the inverter that feeds the register
enables (``rebuffer7993``), and the new ``access_mapped`` the inverter that
feeds the read multiplexer (``rebuffer1798``). The response logic (the
start of a constant access, which decides when the crossing takes the read
data) keeps the old strobe and ``access_mapped``, from the two spare
inverters. An alias index lies above the constant registers, so its
response is the same either way.

19 spares are taken: 8 NAND2 or NOR2 of the two decode groups and their
AOI22, 4 buffers, and 6 cells of the merge groups. No spare flop is taken.

Mappings tried
==============

Each mapping was run as the stage up to incremental global routing in a
scratch folder, and judged by the setup slack of the paths through the taken
spares at SS (``estimate_parasitics -global_routing``).

===== ============================================================ ==========
trial mapping                                                       worst
===== ============================================================ ==========
1     decode beside the address registers from the existing NOR4;  -164.2 ps
      alias and index bits merged into ``access_write`` and
      ``access_mapped`` at their buffers (x = 80 to 101 um)
2     alias decoded from haddr[15:6] alone (index bits 5 and 4 are -101.5 ps
      haddr[7:6]); four buffers; merged into the strobe and the
      mapped copy beside the strobe (x = 170 um)
3     as 2, with the response logic kept on the old strobe and     -42.2 ps
      ``access_mapped``
4     as 3, with the high half decoded from the registers' QN      +65.8 ps
      outputs in NAND2 and NOR2 gates instead of the existing NOR4
===== ============================================================ ==========

Trial 1 failed on the fabric-to-core path into the crossing's read gate,
which runs through the strobe and the constant store's start and already
had the least slack of the access (+203 ps). The alias arrived through an
AOI22 driving 15 fF, and the index bits came from registers 130 um west of
the strobe. Trial 2 removed the index registers from the path. Trial 3
took the alias off the read gate's path altogether, which left the counter
gates as the ends. In trial 4 the existing NOR4 (``NOR4xp25``, 126 ps with
its new load) left the path, which gave the mapping of the table above.

Goals
=====

Set in ``signoff/trf_slice_eco2.toml`` before the stage first ran on the
real database:

==================== ======= ================================================
figure               bound   reason
==================== ======= ================================================
cells_added          0       metal only
cells_removed        0       metal only
cells_moved          0       metal only
cells_resized        0       metal only
nets_rerouted        120     46 nets get new pins (the spares' nets, their tie
                             nets and the moved loads), and the router may
                             move neighbours aside
==================== ======= ================================================

``[frozen]`` keeps ports, placement, base layers, pins, pin order, outline and
the clock tree, with no ``except``.

The run
=======

The stage (``make eco2-layout``) reads the routed 1.3 database and the list
of taken spares, finds the signals by query, takes the spares, moves ``ID``
bit 0, destroys the wires of every touched net and routes them
incrementally, all with the router at eight threads. The stock final report
and GDS merge of flow variant ``eco2`` follow (``make eco2-final``). The
first run on the real database passed, with these lines among its report::

    eco2: response: u_cfg_regs/_2821_/A2 and u_cfg_regs/_2260_/B
    eco2: strobe: u_cfg_regs/_0827_ into u_cfg_regs/rebuffer7993/A, mapped: rebuffer1798/A on net1781
    eco2: ID: bit 0 on u_ahb_slave/_098_, eco1_id_bit0 output open
    eco2: nets touched: 46
    eco2: antenna violations: 0
    eco2: routed: spare_0_1_nor2_1 setup 125.240845 hold INF

Detailed routing of the 46 nets left 2 markers after its first pass and
none after the second, in about a second, and the outputs of all 19 taken
spares were routed, those of group 0_1 under the M5 strap pair of column 0
among them (design review R37). After routing, the stage's own estimate of
the paths through the spares was +125.2 ps of setup at SS and +117.7 ps of
hold, both corners loaded in one session. Run a second time after a comment
changed, the stage wrote the same DEF byte for byte. Before it, the three
mappings that failed and the fourth were run as the stage up to global
routing in a scratch folder (Mappings tried, above). The kit has no antenna
rules, so the antenna count shows nothing.

.. image:: ../doc/eco2_spares.png
   :width: 700
   :alt: routed 1.4 layout without straps: the 19 taken spares circled, their nets drawn, the other spare groups highlighted

``make eco2-picture`` draws the layout without supply straps or other
wires. The spare groups are highlighted, the 19 taken spares circled, and
their nets drawn: the decode at the west edge, the alias along the lower
group row and the merge beside the strobe at x = 170 um.

The spare check with the list (``make eco2-check``) gives::

    spare_check: farthest logic cell from an untaken spare nand2: 32.59 um, 1048 cells over 20 um
    spare_check: farthest logic cell from an untaken spare nor2: 32.16 um, 948 cells over 20 um
    spare_check: farthest logic cell from an untaken spare aoi22: 24.54 um, 91 cells over 20 um
    spare_check: farthest logic cell from an untaken spare oai22: 20.12 um, 1 cells over 20 um
    spare_check: spares left: inv 309 of 312, buf 74 of 78, nand2 150 of 156, nor2 151 of 156, aoi22 77 of 78, oai22 78 of 78, xor2 78 of 78, sdff 78 of 78, 8 of 78 groups partly taken
    spare_check: PASS taken: 19 in place, inputs driven by logic or by their own ties as listed, outputs loaded
    spare_check: PASS untaken: 1229 untaken spares as in build/spares/final/trf_slice.def, outputs open
    spare_check: PASS, 78 groups, 19 spares taken, the rest as in the start layout

Every other kind keeps the 20 um cover (inverter 18.25 um, buffer 19.57,
XOR2 19.41, flop 19.39). The NAND2 and NOR2 cover is gone near the west
edge and beside the register file, where groups 0_1, 0_2 and 10_1 gave
theirs, so a later change there reaches 32 um for them. The group cover,
measured to the group centres, is unchanged at 18.52 um. The check fails on
both bad cases (``make eco2-check-case``): a listed spare left on its ties,
and a spare connected without being listed. The scan trace with the list
found the 16 chains of 1.3 unchanged and all 78 spare flops off them.

Sign-off
========

A first whole sign-off of the level on the development build (eco2-1,
00:39 to 01:05 UTC) ran before the bench patch existed. Everything but the
function passed: ``frozen`` (7 of 7: no change to the ports, the clock tree,
the placement of any cell, the base layers, the pins, their order or the
outline), ``equiv`` and ``rtl`` (the ECO netlist equal to the patched RTL's
synthesis and to the patched RTL), ``crossings`` (the alias paths are
qualified by the held address, as the other request fields are), timing,
LVS, DRC, routing, drop and power, and the goals (0 cells added, removed,
moved or resized, 49 nets rerouted against a bound of 120). The bench,
coverage, mutants and gate-level runs failed on ``ID after reset reads
0x54524603, expected 0x54524602``, because the 1.2 bench still expected
revision 2, and ``record`` had no row for the level. The 49 rerouted nets
are the 46 with new pins, the net that lost ECO 1's OA21 output, and two of
1.3 whose wires the router moved aside (``_0453_`` and
``u_const_store/_0431_``).

The sign-off command's own timing of the 1.4 layout gives +151.1 ps at SS
for the alias paths (from ``held_address[12]`` into ``held_read_data[21]``
and the counter 1 gate, against the one-period bound of the fabric-to-core
paths), beside the stage's estimate of +125.2 ps. In ``shift`` the same paths
bound setup at +3,963.1 ps against 5 ns, where 1.3 had +4,454.9 ps on other
paths. Hold at FF did not move.

From the clean clone of ``cff2bc5``, ``make signoff SIGNOFF_ARGS=--record``
(signoff-13) rebuilt the ECO 2 layout, byte for byte the development one,
and signed it off with the patched bench::

    PASS  frozen       7 of 7 items passed, 388 s
    PASS  bench        16 of 16 items passed, 1109 s
    PASS  drc          3 of 3 items passed, 2245 s
    PASS  mutants      2 of 2 items passed, 2409 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS trf_slice_eco2: 30 passed; not applicable: antenna, levels, faults, record

``equiv``, ``rtl``, ``crossings`` and timing gave what eco2-1 gave, and the
goals read 0 cells added, removed, moved or resized and 49 nets rerouted.
The patched bench covers 98.7% of lines and 96.9% of branches and caught 29
of 30 mutants and 18 of 20 in control logic. Two survivors are the
equivalent ones of earlier releases. The third, a control mutant that holds
``stale_waiting`` of layer 1's stub buffer at 1 in its stale drop
(``stub_buffer.sv:136``), lies outside the ECO's logic and was drawn at
this level only. It is equivalent as well, because the stub store sets a
layer's stale enable only while that layer waits, so the drop already
equals the enable. ``make stale-drop-proof`` proves that equality for all
six layers from any state of the stub store, and fails on a store whose
enable picks a layer that is not waiting (``make
stale-drop-proof-case``). ``--record`` added the level's
figures to ``runs/signoff.csv``, and the own checks passed on the layout
(the clock report, the Vt mix with the spares apart, the four-state runs of
the patched RTL from reset and four random starts, the scan shift through
the 16 chains with the list, the read-back of ``views/eco2`` with the die
bounds, and the spare check with the list and its two bad cases).

Before and after
================

The 1.3 column comes from signoff-13 at ``trf_slice_spares``, the 1.4 column
from signoff-13 at ``trf_slice_eco2``. Wire length and vias count the signal
nets of the final DEF, the port-register spread is the sign-off command's,
and the mean clock arrival is the layout's own clock report.

=============================== ============== ==============
figure                          1.3            1.4
=============================== ============== ==============
setup, func at SS               +61.2 ps       +60.3 ps
setup, shift at SS              +4,454.9 ps    +3,963.1 ps
hold, func and shift at FF      +8.3 ps        +8.3 ps
port registers from their mean  9.6 ps         10.3 ps
mean core clock arrival at SS   467.5 ps       468.4 ps
core clock skew                 29.3 ps        29.3 ps
drop VDD / VSS                  2.25 / 2.68%   2.25 / 2.68%
power at the bench workload     57.859 mW      57.859 mW
leakage                         1.4332 mW      1.4332 mW
RVT share of the function       90.8%          90.8%
placed cells (spares)           77,155 (1,248) 77,155 (1,248)
standard-cell area              12,666.8 um2   12,666.8 um2
signal wire length              536,041 um     536,512 um
vias                            727,244        727,587
=============================== ============== ==============

The func setup path (``u_stub_fetch/coord_valid`` into a lane multiplier)
lost 0.9 ps, and the clock arrived 0.9 ps later with the port-register
spread 0.7 ps wider. The alias wire runs along the lower group row at
y = 23.1 um, beside the clock trunk at y = 23.2 um, for most of its 155 um,
and its coupling loads the trunk. All stay well inside their limits (30 ps
for the port registers). The shift setup figure is now that of the alias
paths, which cross from the fabric registers to the core under the 5 ns
bound of ``shift``. The ECO added 471 um of signal wire (0.09%) and 343
vias.
