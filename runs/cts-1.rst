cts-1 to cts-3: trunk, slices and delay-matched taps
====================================================

The clock tree follows the plan: a trunk of three buffers from the west pin
to the centre of the strip, then four levels of equal branches east and
west down to 16 taps, one for each slice of 23.5 um. The trunk and branch
nets carry a rule of double width and spacing and route on M6 and M7. The
tree builder works below the taps, and the 11 SRAM clock pins come off the
clock before it runs and are hung on the nearest ungated leaf afterwards.

cts-1 moved every register and clock gate to the tap of its slice and gave
the tree builder the 16 taps, the fabric clock and the 288 gated nets. It
builds each of these nets alone and balances none against another. The
gated nets of the fit engine and the stub store have registers all along
the strip, so their trees took up to 310 ps behind their gates, against
45 ps for the small ones:

::

   [WARNING CTS-0928] By the timer the registers of clk_core lie 440.6 ps
   apart, over all ways and edges, derates included.
   [INFO RSZ-0032] Inserted 14918 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped ...

We stopped that run during hold repair. A second try (cts-2) kept one
branch buffer for the ungated registers of each slice and a copy of each
clock gate for each slice that it serves, and padded the early roots with
delay buffers. The latest root still ended at 810 ps, and the padding took
13,824 buffers in its first round, so that was dropped too.

cts-3 copies each clock gate once for every group of at most 16 of its
registers in one slice (285 gates became 1,111) and lets the copy drive its
registers without a tree. The tree builder then sees only the taps, counts
the gates' own delay when it balances a tap's tree, and every gated branch
stays within its slice. What is left is the difference between the taps'
own trees (140 to 205 ps). ``flow/clock_balance.tcl`` measures each tap at
the slow corner, adds delay buffers after the early taps (26 of them), and
trims with the sizes of the tap and delay buffers toward the median tap.
The taps then end within 9 to 16 ps of each other. The DC clock gates are
barred in the tree step, because their enable setup is about 200 ps at the
slow corner.

Results after the tree, with the constraints read again and setup and hold
repaired at both corners (placement estimates):

============================ ========== ========== ==========
                             cts-1      cts-3      cts-4
============================ ========== ========== ==========
clk_core skew slow / fast    440 ps     49 / 26    62 / 26
port registers from mean     not run    14 / 9     18 / 7
worst setup (slow)           not run    +5.3 ps    +0.5 ps
worst hold (fast)            not run    +10.0 ps   +9.9 ps
hold buffers                 > 14,900   3,495      2,969
============================ ========== ========== ==========

cts-4 is the same tree on the floorplan of route-1 (SRAMs on the M4 track
grid). Skew is that of all 15,528 core registers, port registers are the
327 that capture the stub and track inputs or launch the track outputs,
against the 30 ps budget. The mean insertion delay is about 490 ps at the
slow corner and 260 ps at the fast one, of which 300 ps (slow) are the
trunk and branches.
