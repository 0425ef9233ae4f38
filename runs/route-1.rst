route-1 to route-4: SRAM pin access, pins on strap columns, SRAM clocks
=======================================================================

route-1 stopped in global routing before any wire was laid:

::

   [ERROR DRT-0073] No access point for u_const_store/g_sram[0].u_const_ram.u_sram/rd_out[0]
   (fakeram_256x64). 1166 pins have none ... 1166 pins of blocks lie on no track of their layer

The SRAM signal pins lie 0.012 um above a multiple of 0.048 um inside each
macro, and the floorplan put every SRAM's top on the core's top edge at
75.06 um, so the origins sat at 33.06 um, 0.036 um off the M4 track grid.
The floorplan now puts each origin on the 0.048 um grid, 0.036 um below the
edge, and the floorplan check allows one M4 track of distance from the north
edge.

route-2 (after cts-4) routed in about 40 seconds of global and 20 of detailed
routing. Global routing with repair ended at +19.8 ps setup and +10.2 ps
hold, and the detailed router left four markers:

::

   violation type: Metal Spacing
     srcs: net:stub_a_data[6] net:VSS
     bbox = (48.9600, 75.0830) - (48.9600, 75.1410) on Layer M5

Four north pins stood in line with an M5 supply strap, whose end lies 0.06
um below the pin. The pin placement of the long edges now moves a pin that
falls on a strap pair (0.30 to 0.612 um of every 5.4 um) to the nearest
clear track.

The Vt stage found 79.7% RVT after routing and swapped nothing. The final
stage reached GDS at +28.6 ps setup (slow, extracted) and +8.3 ps hold
(fast), with the port registers 23.8 ps (slow) and 9.5 ps (fast) from the
mean.

Once the pins moved, a rebuild put a track queue port register 43.0 ps
from the mean. Its leaf also drove the queue SRAM's clock pin, 40 fF of
wire away at the top of the macro, and its slew had risen to 88 ps:

::

   14   58.9   88.4   46.2 1691.5 ^ clkbuf_leaf_24_clock_tap_7/Y (BUFx12f_ASAP7_75t_R)
                89.2    4.8 1696.3 ^ u_track_queue/input_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

Each SRAM clock pin now gets a buffer of its own, beside the nearest leaf
driver and fed from that driver's input, so that it is clocked with the
leaf's registers and its wire loads no register. route-3 routed with no
router marker and kept 75.2% RVT, again with no swap.

============================ ========== ========== ==========
                             route-1    route-2    route-3
============================ ========== ========== ==========
SRAM pins without access     1,166      0          0
router markers               not run    4          0
worst setup, slow            not run    +28.6 ps   +22.6 ps
worst hold, fast             not run    +8.3 ps    +5.5 ps
skew, slow / fast            not run    63 / 30    39 / 22
port registers from mean     not run    23.8 / 9.5 19.0 / 9.6
RVT share                    not run    79.7%      75.2%
============================ ========== ========== ==========

route-4 carries the fixes that the first sign-off asked for (see
``signoff-1.rst``): instance and net names kept apart, filler cells in the
SRAM pin keep-outs, and the scan enable free during the repairs of global
routing. It routed clean again at +20.2 ps setup and +5.7 ps hold, with the
port registers 17.7 ps (slow) and 8.5 ps (fast) from the mean and 76.3% RVT.

Timing here is the flow's own, from the router's extraction with both
corners loaded; the sign-off figures are in the sign-off record. Global
routing still ends above its adjusted capacity on 1,948 edges (2,079 tracks,
mostly M6 and M4, with free tracks on every edge), which the detailed router
cleared in 20 seconds. The layer adjustment was left as the platform sets it.
