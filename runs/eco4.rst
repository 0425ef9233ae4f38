=================================================================
eco4: one slot claim while one lane alone is synchronized (1.10)
=================================================================

Release 1.10 mends the slot claim of the stub store once more and sets the
ID revision to 6. We make the change in metal alone on the routed 1.8
layout. The RTL change is ``eco/eco4/rtl.patch`` on the 1.8 sources, the
layout stage ``flow/eco4.tcl`` (``make eco4-final``), the list of taken
spares ``eco/eco4/spares_taken.csv``, which holds those of ECO 3 as well,
and the level ``signoff/trf_slice_eco4.toml``.

Cause
=====

In 1.8 the lane that is synchronized alone claims the slot of its oldest
event, and a layer's oldest event is its lane's expected tag once its
buffer is empty. With lane A late, lane A synchronizes at its marker 33
and claims slot 0 for 34. When it also sends its marker 34 before lane B's
first marker, its oldest event becomes 35 before any stub of 35 arrives,
and a few cycles later the free odd slot goes to 35. Lane B then
synchronizes at its marker 32, writes event 33, finds slot 1 serving a
later event and drops all nine stubs of 33 as stale (``STUBS_DROPPED_B``
9). Event 33 comes out as its end-of-event word alone. ECO 3 held back only
the slot of the event after the synchronized lane's oldest, which protects
the lane in step only while the late lane is still in its first event.

Fix
===

While one lane alone is synchronized, the other lane may still write any
event before that lane's first, so only the first event's slot is claimed,
and that claim is held:

.. code-block:: systemverilog

   target_valid     <= target_valid || &lane_oldest_valid
                       || |lane_oldest_valid && !oldest_event[0] && !target_odd_valid;
   target_odd_valid <= target_odd_valid || &lane_oldest_valid
                       || |lane_oldest_valid && oldest_event[0] && !target_valid;

The first cycle in which ``lane_oldest_valid`` is set, ``lane_oldest`` is
the event after the lane's first marker, since both come through two
registers from the edge that takes that marker. The later events of the
lane wait in the write buffers until both lanes are synchronized. Once
both are, both claims are set as in 1.8 and stay set until the next
reset, so the claims of every later state are those of 1.8. ``ID`` bit 0
goes back to 0 and bit 1 becomes 1.

Mapping
=======

ECO 3 left each claim register fed by a NOR2 of the reset and its claim,
with the claims made by AOI22 spares. Each claim now becomes
``valid_s | claim_s & (!valid_other | both)``, one OAI22 whose second pair
is the register's own inverted output, so seven gates suffice:

==================== ============================================== ============
spare                function                                       furthest pin
==================== ============================================== ============
spare_14_3_nor2_0    both lanes valid                               60.6 um
spare_14_3_nor2_1    ``target_odd_valid`` and not both              15.9 um
spare_14_3_aoi22     ``target_valid`` and not both (as a NOR2)      28.5 um
spare_14_4_oai22     even slot claim                                33.1 um
spare_14_3_oai22     odd slot claim                                 17.7 um
spare_14_3_inv_0     even claim inverted, into the D gate of        16.1 um
                     ``target_valid``
spare_14_3_inv_1     odd claim inverted, into the D gate of the     14.7 um
                     spare flop
==================== ============================================== ============

Group 14_3 sits 15 um below group 14_4 and the two registers, and group 14_4
has only its OAI22 and XOR2 left after ECO 3. The stage finds the D gates
of ECO 3 by name, checks that they feed the two registers and that their
claim inputs are the nets that ECO 3 made, and moves those inputs to the
new inverters.

``ID`` bit 1 is loaded by an AO32 with the same ``haddr[2]`` and local read
as bit 0, so the AOI22 and inverter of group 0_2 that ECO 3 put behind bit
0 move behind bit 1, and bit 0 goes back to its AO32. The stage checks
that the two AO32 gates share those inputs before it moves anything. The
two nets of bit 0's old path are removed with their wires.

Results
=======

The stage touched 20 nets, routed with no marker and no antenna
violation, and the worst slack through a touched net is +224.5 ps at SS
(``spare_12_4_aoi22/Y``, the even claim of ECO 3, two gates longer now)
and +27.1 ps of hold. The taken spares of both ECOs pass the spare check
(34 taken, 1,214 untaken as in 1.8), and its bad cases fail as they
should (``make eco4-check-case``). Scan shift passes on all 16 chains.

==================================== =================== ===================
figure                               1.8 (``trf_slice_   1.10 (``trf_slice_
                                     eco3``)             eco4``)
==================================== =================== ===================
setup through the even claim, SS     +320.5 ps           +224.5 ps
setup through the odd claim, SS      +471.4 ps           +389.4 ps
setup through ``ahb_hrdata`` ID bit  +902.6 ps (bit 0)   +922.6 ps (bit 1)
cells added, removed, moved, resized 0                   0
nets rerouted against the start      207                 22
==================================== =================== ===================

Bench
=====

Sign-off's bench at the new level first passed 13 of its 16 runs. The
three that failed, ``core_reset``, ``fab_reset,counter_read_clear`` and
``registers,counter_clear,sparse_backpressure``, build a stale drop by hand
with the late lane one event behind the lane that synchronized first:

.. code-block:: text

   STUBS_DROPPED_B (0x0d0) reads 0x00000003, expected 0x00000006
   STUBS_DROPPED_A reads 0 after the stream at shift 0, expected its one event

With the lane that synchronized first at tag 10 and closing 11, 1.8 had
already given slot 0 to 12, so the other lane's stubs of 10 were stale. In
1.10 slot 0 is still free, since no lane has written or closed 12, and the
stubs are kept, which is what the stub store rule asks. The 1.10 copy of
the bench (``eco/eco4/tb.patch``) lets that lane synchronize at tag 8
instead, three events behind, where its event 9 finds slot 1 serving 11,
so each run keeps its drops and counter events. After that the bench
passed 16 of 16, and the new tests ``reset_ahead_a`` and ``reset_ahead_b``
fail on the 1.8 RTL at output word 9 (the end word of 33 alone) at 12 and
8 lanes while the three core reset tests of 1.8 pass there (``make
eco4-bench-old-rtl``).

Sign-off
========

signoff-25, the sign-off command without the bench on the development
build, passed 19 checks and failed only the goals that need the bench's
figures. signoff-26, on a clean clone, was killed by the kernel for memory
when a CI dry run started beside it. signoff-27, ``make eco4-signoff
fast-signoff SIGNOFF_ARGS=--record`` on that clone at ``d0fdefa``, ended:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS trf_slice_eco4: 30 passed; not applicable: antenna, levels, faults, record
   drop/VDD 2.314 % (at most 3), 16.2 mV at u_stub_store/u_stub_ram_3.u_sram
   drop/VSS 2.7286 % (at most 3), 19.1 mV at u_track_queue/u_queue_ram.u_sram
   mutants 96.667 % (at least 85), 29 of 30 caught
   SIGNOFF OPEN trf_slice_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

Every own check passed: the spare check with 34 taken, its bad cases, the
four-state runs, scan shift on all 16 chains, the read-back of the views
and the drop-in check against the 1.8 abstract. The surviving mutant is
the root-sum bit of the parameter tree that ``make param-root-proof``
proves equivalent. Nothing else went unchecked beyond what the level
lists as not applicable. The faster grade's level stays open on the bench's
counter-clear calibration at 3.83 core cycles per fabric cycle, as for
1.9.
