route-8: global-route overflow at the layer 3 SRAM
==================================================

Global routing of route-6 and route-7 ended 4,199 tracks over its adjusted
capacity, twice the 2,079 of route-3, and no run said why. Detailed routing
cleared it each time, but it started from an overflowing route. We rebuilt
the design as it stands at ``0cd2d73`` (route-8a, the same figures at 4 and
8 threads), found where the overflow sits, and took it down in two steps:
the capacity that global routing assumes on each layer (route-8b), and a
routing channel under the layer 3 stub SRAM (route-8). Main has since taken
the area recovery (``63bb3d9``), on which the capacity by layer alone clears
the first global route, so the channel was taken out again (route-9).

Where the overflow sits
-----------------------

In route-8a the first global route ends 4,152 tracks over on 3,522 gcell
edges, and 4,351 once the repair at global route has added its buffers.
Nearly all of it is on the horizontal layers:

====== ============== ========== ================= ==========
layer  direction      usage      capacity withheld overflow
====== ============== ========== ================= ==========
M2     horizontal     31%        28.9%             579
M3     vertical       37%        25.5%             61
M4     horizontal     50%        26.3%             1,004
M5     vertical       25%        26.3%             49
M6     horizontal     60%        32.5%             2,416
M7     vertical       27%        32.6%             43
====== ============== ========== ================= ==========

By position, 3,145 of the 4,152 tracks lie between x = 150 and 160 um, the
width of the layer 3 SRAM (``u_stub_ram_2``, 151.6 to 160.6 um), over the
whole height of the core, under the SRAM as well as over it. No other SRAM
column has more than 20. This is the dense band west of the queue SRAM in
the routed picture. ``doc/congestion_route-8a.png`` marks each overflowing
gcell edge of route-8a with a cross over the placement density, and
``doc/congestion.png`` does the same for route-9 before detailed routing.

.. image:: ../doc/congestion_route-8a.png

The band is a cut line. About 1,800 nets cross x = 155 um, against 920 at
layer 4, the matching column east of the queue SRAM. Most are short, with
one end in the channel west of layer 3 and the other in the channel between
layer 3 and the queue SRAM or under it. They take the coordinates from the
stub fetch and ``x_current``/``x_held`` near the centre to the operand
selects of the west lanes, the lanes' products back to the trees, and the
read data of constant SRAMs 2 and 3 to the constant store's registers west
of the cut. An SRAM blocks M1 to M4, so over its 42 um M6 is the only
horizontal layer, and whatever does not fit there has to pass in the 33 um
under it.

The placer had seen the column, and its cell density under layer 3 was 22
to 45%, against about 72% elsewhere. The cells left there were the ones that
join both sides, and half the usage of the overflowing edges under the SRAM
came from nets with a pin in that column.

The other suspects were checked and ruled out:

* Pin access. Every pin has an access point, and the pin edge of layer 3
  carries under a tenth of the overflow.
* Channel widths. The channels between the SRAMs hold little overflow. The
  shortage is in the SRAM's own column.
* Clock rules. Of the 1,992 routed wires across x = 155 um, 6 are clock
  wires, so the doubled trunk rule and the clock layers do not matter here.
* The repair margins of route-7. The first-route figure is taken before any
  repair, and route-6 (no margin) and route-7 (20%) read the same 4,199.
  The rise from 4,152 to 4,351 comes from timing repair (762 buffers and
  1,632 hold buffers), not from the 59 buffers of the slew repair.

The figure counts each overflowing gcell edge on its own, and a wire that
crosses the SRAM passes some 16 of them, so a shortage of about 250 tracks
at the cut reads as 4,000. A small change in the placement then moves it by
thousands, which fits route-6 doubling route-5 with only the reset
synchronizer changed. We did not rebuild route-5 to confirm it.

Capacity by layer
-----------------

The platform withholds 25% of every layer from global routing. A gcell is
0.57 um square and holds about 15 M2 tracks, 12 on M4 and M5 and 9 on M6
and M7, and the share is rounded down to whole tracks, so M6 kept 6 of 9.
Detailed routing did better than that at the worst cut, with no marker.
Across x = 155 um in route-8a it used these shares of the tracks:

====== ======================== ============== ============ =============
layer  route-8a wires across    share filled   new share    tracks left
       x = 155 um                              withheld     per gcell
====== ======================== ============== ============ =============
M2     538 (under the SRAM)     68%            25% (kept)   10 to 11 of 15
M4     539 (under the SRAM)     84%            15%          10 of 12
M6     455 over, 351 under      87% between    10%          8 of 9
                                the straps
====== ======================== ============== ============ =============

M2 and M3 keep their quarter for cell pins. M4 and M6 get what detailed
routing was seen to fill. M5 and M7 take the values of M4 and M6, whose
pitch they share. They are under 30% used, so the choice does not move the
result. The values are set in the hook ahead of global routing
(``flow/grt_layers.tcl``), so placement, which reads the platform's values,
is unchanged. This alone took the first route to 219 tracks (M2 62, M4 105,
M6 51) and 203 before detailed routing (route-8b).

Routing channel under layer 3
-----------------------------

The rest stood in the same column, at the edges where the supply straps of
M5 drop their vias to the rails. The floorplan now puts a soft placement
blockage under layer 3, over the SRAM's width from the core's bottom edge to
the row cut 2 um under the SRAM. The placer moves the column's cells to its
sides (41 to 69% dense now), the nets across x = 155 um fall from 1,808 to
1,532, and the column is left to their wires. Repair and hold buffers may
still be placed there. The first route then ends 18 tracks over on 16 edges
(M2 5, M4 9, M6 4), and 11 tracks on 11 edges before detailed routing. The
detailed router finished with no marker in 26 seconds, against 43 in
route-8a.

Before and after
----------------

Timing is the flow's own, at the slow corner for setup and the fast corner
for hold, with the router's extraction after routing.

============================== ============ ============ ============
figure                         route-8a     route-8b     route-8
============================== ============ ============ ============
commit                         ``0cd2d73``  ``e0db796``  ``a97af91``
overflow, first global route   4,152        219          18
overflow, before detailed      4,351        203          11
routing
router markers                 0 (43 s)     0 (51 s)     0 (26 s)
placed utilization             67.9%        67.9%        67.7%
placed setup, worst / WNS      +62.8 / 0 ps same         +69.7 / 0 ps
placed hold, worst             +17.1 ps     same         +15.4 ps
setup after the clock tree     +32.6 ps     same         +25.9 ps
setup at global route          -25.7 ps     +10.3 ps     +12.2 ps
slew misses at global route    7            1            0
setup after routing            +23.1 ps     +19.5 ps     +18.2 ps
hold after routing             +6.4 ps      +5.1 ps      +8.9 ps
clock skew, slow / fast        52.7 / 34.3  45.7 / 29.9  45.3 / 27.6
port registers from the mean   20.3 / 14.0  18.3 / 12.0  18.1 / 10.8
RVT share                      82.3%        83.5%        79.7%
standard-cell area             14,629 um2   14,561 um2   14,521 um2
sign-off setup / hold, ps      +31.8 / +3.5 not run      +28.4 / +9.1
routed wire length (sign-off)  730,100 um   not run      698,080 um
============================== ============ ============ ============

Setup after routing is 4.9 ps below route-8a's, and 3.6 ps of that comes
with the capacity change alone (route-8b). This is within the spread by
which the design has moved between rebuilds (+27, +31, +26 and +23 ps for
route-5 to route-8a). Hold, skew and the port registers are better.
Sign-off's placement, routing, slack and electrical checks pass on route-8a
and route-8 alike, and by its timing setup gives up 3.4 ps and hold gains
5.6 ps, on 4% less wire.

After the area recovery
-----------------------

Main's area recovery takes synthesis from 69,987 to 60,730 cells, and the
lanes now read the current coordinates from the coordinate port, so
``x_current`` and its copy across layer 3 are gone. We merged it and ran the
stock settings (route-9a), both fixes of route-8 (route-9b) and the capacity
by layer alone (route-9, the branch as it stands). The placement of route-9a
and route-9 is the same.

============================== ============ ============ ============
figure                         route-9a     route-9b     route-9
============================== ============ ============ ============
overflow, first global route   57           3            0
overflow, before detailed      56           6            2
routing
router markers                 0            0 (9 s)      0 (11 s)
placed utilization             62.1%        not measured 62.1%
placed setup, worst / WNS      +52.4 / 0 ps +72.0 / 0 ps +52.4 / 0 ps
placed hold, worst             +14.7 ps     +15.3 ps     +14.7 ps
setup after the clock tree     +42.8 ps     +28.8 ps     +42.8 ps
setup after routing            +44.6 ps     +36.4 ps     +51.4 ps
hold after routing             +2.5 ps      0.0 ps       +6.3 ps
clock skew, slow / fast        32.6 / 22.6  34.8 / 21.6  30.1 / 21.6
port registers from the mean   19.7 / 13.3  12.3 / 10.0  17.9 / 12.4
RVT share                      89.8%        91.8%        90.1%
standard-cell area             12,993 um2   12,912 um2   12,987 um2
sign-off setup / hold, ps      not run      not run      +59.8 / +6.9
============================== ============ ============ ============

Of route-9a's 57 tracks, 26 are still in the column of layer 3 and 20 in
that of layer 4, 41 of them on M6. With the capacity by layer the first
global route ends with none, and setup and hold after routing both gain.
The channel under layer 3 now only moves cells. It left 3 and 6 tracks and
cost 8 ps of setup and 2.5 ps of hold against route-9a, so the floorplan is
main's again. Sign-off's placement, routing, slack and electrical checks
pass on route-9.

What is left and what failed
----------------------------

Zero overflow before detailed routing was not quite reached. The first
global route of route-9 ends with none, but the buffers of the timing repair
at global route leave 2 single tracks in the top gcell row at the north
edge, beside the tops of layer 3 and the queue SRAM, where the north pins
and the SRAM clock nets come in. Detailed routing clears them in 11 s. On
the design of ``0cd2d73`` (route-8), 11 tracks were left, six of them on the
side edges of layer 3 over the SRAM, where M6 already gives global routing
what detailed routing was seen to fill. Clearing the rest needs fewer nets
past the SRAM tops or a wider gap in the SRAM row, which changes the
floorplan of the specification.

The router's own estimate of what detailed routing can fill puts 3.2% of
the die above it in route-9 (none in route-9a) and 9.9% in route-8 (5.0% in
route-8a). Detailed routing finished clean in every run, so that estimate
is cautious here, but it is the figure to watch if the design grows.

A blockage widened by the 2 um row cut on both sides of the SRAM gave 21
tracks (10 before detailed routing) and placed setup of +58.6 ps, no better,
so the SRAM's own width was kept.

Drawing the congestion as OpenROAD's heat map needs OpenROAD's own global
route, which had not finished after 15 minutes on this design and was
stopped, and reading the router's guides does not fill that map. The
pictures are therefore drawn by ``flow/congestion_picture.tcl`` from the DEF
after the clock tree, with the router's congestion report as markers over
the placement density.

No full sign-off was run, only those four checks on route-8a, route-8 and
route-9. route-9b was built outside the branch and not kept. The router's
lines behind these figures are kept in ``tools/route-8-global-route.txt``.
