signoff-1: first whole sign-off of the routed block
===================================================

The first whole run took 24 minutes on the layout of route-3. Timing,
clocks, placement, routing, the grid and DRC passed; every check that reads
the final netlist stopped before it started.

::

   ERROR rtl          0 of 1 items passed, 30 s
           error run: yosys exited with 1: .../layout/final.v:81277: ERROR: Cannot add cell
           `\clock_branch_1_0' because a signal with the same name was already created
   FAIL  lvs          6 of 7 items passed, 337 s
           fail wells: 44 n-wells reach no tap (fill every row): 170.1,65.61 um, ...
   FAIL  electrical   11 of 13 items passed, 538 s
           fail slew/func/SS: 31 pins over; worst u_track_queue/load_slew12420/A 0.4481 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 540 s
           fail SS: 886 of 78752 loaded nets have no or partial parasitics (unrouted or open?)
   PASS  slack        42 of 42 items passed, 544 s
   PASS  clocks       ...
   PASS  drc          3 of 3 items passed, 1465 s
   SIGNOFF FAIL trf_slice (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, lvs, parasitics, electrical, record

Four causes lie behind the eleven failures:

* The clock scripts gave each new buffer and clock gate copy the name of the
  net that it drives. DEF and the database allow that, Verilog does not, so
  the written netlist could not be read (rtl, structure, crossings, equiv,
  gatesim, power, ir), and the 886 nets of those names got no parasitics.
  Instances now end in ``_buffer`` and gated nets in ``_clock``.
* The channel between stub SRAM 2 and the queue SRAM has an SRAM pin edge at
  both ends, and the 2 um keep-outs beside the pins stayed empty after
  filling. Its 44 n-wells reached neither end tap. Filler cells now go into
  the keep-outs after routing.
* The scan enable is held at 0 by case analysis in the functional
  constraints, so the repair after global routing saw no slew on its tree.
  A buffer of that tree drove two far branches at 448 ps. Global routing
  now repairs with the enable free and holds it again afterwards.
* ``runs/signoff.csv`` had no row yet. The next run records one.

The figures that did not rest on the broken names:

========================== =========== ====================================
figure                     signoff-1   note
========================== =========== ====================================
setup slack                +23.2 ps    slow corner
hold slack                 +0.9 ps     fast corner
clock skew                 39.1 ps
port register skew         15.8 ps     30 ps allowed
clock slew at registers    34.9 ps     60 ps allowed
cell area                  12,378 um2  63.5% of the core with the SRAMs
router and DRC markers     0 / 0
========================== =========== ====================================

The clock latency (351 ps at the slow corner) and the hold slack were read
with 886 clock and gated nets unextracted, so they are not final. The SRAM
timing views are typical only and their paths are estimates.
