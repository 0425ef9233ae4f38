signoff-2: route-4 through the whole sign-off
=============================================

With the names apart, the keep-outs filled and the scan enable repaired,
the netlist checks ran for the first time. 25 checks passed, among them
equivalence, gate simulation, LVS, DRC, timing and power, and three failed:

::

   FAIL  structure    6 of 7 items passed, 95 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
           ahb_htrans[0], trk_in_data[62], trk_in_data[63]
   FAIL  crossings    5 of 6 items passed, 236 s
           fail reset/rst_core_n: rst_core_n reaches u_cfg_regs.g_counter[0].u_counter_gate.u_icg.ENA,
           which is no flip-flop, ... and 1506 more
   FAIL  ir           0 of 2 items passed, 2163 s
           fail drop/VDD: 4.2864 % (at most 3), 30 mV at u_track_queue/u_queue_ram.u_sram (188.018, 64.224)
           fail drop/VSS: 5.182 % (at most 3), 36.3 mV at u_stub_store/u_stub_ram_5.u_sram (371.611, 53.808)
   SIGNOFF FAIL trf_slice (not signed off): 25 passed; failed: structure, crossings, ir

The three unread inputs carry no information for the design: the slave
treats NONSEQ and SEQ alike and IDLE and BUSY alike, so only
``ahb_htrans[1]`` matters, and bits 63:62 of a track word are unused. They
are now listed under ``[[allow]]`` with that reason.

The crossings failure is in the RTL, not the layout. The enables of the
clock gates hold a ``~rst_n`` term taken after the reset synchronizer, and
the asynchronous assertion of ``rst_core_n`` reaches them through the
synchronizer's clear. It stays open in ``signoff/pending`` for the RTL.

The drop came from one row of seven bumps on the centre line, so each rail
had a bump only every 108 um, and the worst points lay between two bumps
(the queue SRAM for VDD) or beyond the last one (the east end for VSS). The
bumps are now two rows of seven, with the nets the other way round in the
upper row. Two runs of the power and drop checks alone on the same layout
placed the rows:

=================== =========== =========== ====================================
rows at y           VDD drop    VSS drop    worst point
=================== =========== =========== ====================================
37.5 (one row)      4.29%       5.18%       queue SRAM (VDD), stub SRAM 5 (VSS)
18.75 and 56.25     under 3%    3.25%       queue SRAM, 45 um from a VSS bump
30 and 62           2.19%       2.74%       queue SRAM, on both rails
=================== =========== =========== ====================================

About 9 mV of the drop at the queue SRAM lies between its pins and the grid
around it, because no M7 strap of the 21.6 um pitch crosses that macro. The
rows at 30 and 62 um bring a bump of each net within 35 um of it.

======================= ============ ==================================
figure                  signoff-2    note
======================= ============ ==================================
setup slack             +41.4 ps     slow corner
hold slack              +3.8 ps      fast corner
clock latency           519 ps       slow corner, mean of the registers
clock skew              38.2 ps
port register skew      17.3 ps      30 ps allowed
clock slew at registers 43.2 ps      60 ps allowed
power                   59.1 mW      typical corner, bench workload
drop, VDD / VSS         4.29 / 5.18% one row of bumps, 3% allowed
drop, final bumps       2.19 / 2.74% power and drop checks alone
cell area               12,387 um2   63.6% of the core with the SRAMs
router and DRC markers  0 / 0
======================= ============ ==================================

This run recorded ``runs/signoff.csv``. Power and drop rest on the SRAM
figure of the specification (1.5 mW each) and the typical-only SRAM views,
so they are estimates.
