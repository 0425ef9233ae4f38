=============
Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it (ordinary operation, limits, errors and
mode changes, and budgets). Every fault below was fixed in the plan, and no
requirement was eased. The last column names the testbench run
(``+test=NAME``) or the script that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With one write buffer per stub lane, every fetch cycle costs a write
       cycle. At 120 stubs on each of layers 1 to 3, lane A needs
       361 + 42 = 403 cycles per 378-cycle event, the buffer sits at its
       threshold, a fetch waits after dispatch while the fit can't stall,
       and the lanes multiply stale coordinates.
     - Six layer buffers of 16 entries (32 since R14). The fetch read
       always wins, dispatch holds while a draining buffer is one entry
       short of full, and a buffer blocked by an unreleased slot never holds
       dispatch.
     - ``workload`` and ``contract`` (full events, a 120-stub burst on one
       layer, 42 tracks per event, exact output compare)
   * - R2
     - serious
     - With the core in reset alone, the bus slave waits for an acknowledge
       that never comes and hangs the bus. After the reset the write counters
       restart mid-event, so tracks address wrong rows, and a track offered on
       the reset edge is lost.
     - The core reset is synchronized into the fabric domain, and accesses to
       the core end with ERROR while it is in reset or the crossing is busy.
       Either reset clears its half of the handshake. Store and queue discard
       each stream through its first end-of-event marker after a core reset,
       and ``trk_in_ready`` is gated by the synchronized reset.
     - ``core_reset`` and ``fab_reset`` (reset alone in mid-traffic and
       mid-access, an access in the first cycle after each release), and on
       the 1.8 RTL ``reset_late_a``, ``reset_late_b`` and ``reset_in_step``
       (one stub lane an event late after a core reset, with either lane
       synchronizing first), and on the 1.10 RTL ``reset_ahead_a`` and
       ``reset_ahead_b`` (the late lane also ends the event after its first
       before the other lane synchronizes)
   * - R3
     - serious
     - A lost or doubled end-of-event marker on one stream either stalls
       dispatch for good (matching by tag) or mixes layers of two events from
       then on (counting), and tracks of two events meet in the duplicate
       window.
     - Each stream checks every marker's tag against its expected event.
       Skipped events are closed, counted and flagged, stale markers are
       dropped, and dispatch waits only for markers that can still arrive.
     - ``markers`` (a lost marker on each stream and a doubled one), and on
       the 1.6 RTL ``skip_127``, ``skips_lane``, ``skips_track``,
       ``skips_wrap``, ``skips_reach`` and ``stale_track`` (a skip of 127,
       several skips per stream, the same tags 256 events on, and track words
       at d = 128 to 255)
   * - R4
     - serious
     - A pointer to row 120 (the dropped 121st stub) or above a short layer's
       count reads unwritten or stale rows, which is unknown in four-state
       simulation and reaches ``trk_out_valid``. A slot released at dispatch
       can be overwritten before the last track's reads.
     - Each read compares the pointer with the layer's write count, removes
       the layer from the mask, sets ``LAYER_MISSING`` and counts. A slot is
       released after the last track's reads.
     - ``pointers``, and the four-state simulation with no unknown control
       output after reset
   * - R5
     - serious
     - Reloading a class takes 64 bus writes, longer than three events, and
       the SRAM has no write mask, so tracks of that class mix old and new
       constants, or two halves of one word.
     - A 64-bit staging register written whole, and a per-class enable bit
       that software clears during a reload. Tracks of a disabled class are
       flagged ``CLASS_OFF``.
     - ``reload``
   * - R6
     - serious
     - After output backpressure two duplicate tracks enter the two-stage
       compare in consecutive cycles, the second compares against a window
       without the first, and both are sent.
     - The buffer passes a track to the compare at most once every two
       cycles.
     - ``duplicates`` (output held back, then a duplicate pair released back
       to back)
   * - R7
     - serious
     - With two stub slots and full events back to back, event E's last
       dispatch comes about 8 cycles before event E+2's first stub needs E's
       slot, so a track stream 20 cycles late flags good tracks in every
       event.
     - Writes of a new event wait in the layer buffers until the slot is
       released. The specification derives, and the integration notes state,
       the latest arrival of E's end-of-event word relative to E+2's first
       stub. With 16-entry buffers that was 16 cycles ahead of it, and with
       32 entries (R14) it is 3 cycles after it.
     - ``contract`` (at the limit, exact compare) and ``contract_late``
       (20 cycles past it, stubs dropped and flagged, no hang)
   * - R8
     - serious
     - A clock trunk fed from the west end makes lane A's port registers 30
       to 95 ps early and lane B's as late against the mean arrival, beyond
       the ASAP7 port-register window.
     - The clock runs untapped from the west pin to the centre, then in equal
       east and west branches with delay-matched taps. The spread of the port
       registers is budgeted at 30 ps.
     - the clock skew script on the routed tree, and sign-off's clocks check
       (open until the first routed run)
   * - R9
     - minor
     - The constant SRAMs can't give II = ceil(108/N) at 9 lanes (one SRAM
       would feed 36 multiplies from 32 constants) or at 16 lanes (31 words
       need 8 reads).
     - The plan lists the reachable II for each lane count: 14, 13, 11, 10,
       9, 9, 8, 8, 8 for 8 to 16 lanes.
     - ``model/schedule.py --check`` for every lane count, which fails on a
       bad schedule
   * - R10
     - minor
     - The floorplan text made the queue SRAM 42 um tall. It is 16.7 x
       21.6 um, so centre logic area would have been lost.
     - Corrected. The area below the queue SRAM is centre logic area.
     - the floorplan check script (macro sizes and keep-outs)
   * - R11
     - minor
     - The duplicate outcome depended on arrival order. With held H1
       (chi-square 5) and H2 (1), a new N (3) that matches both was dropped
       and H1 kept, while the order N, H1, H2 leaves only H2.
     - Every matching held track worse than the new track is removed, even
       when the new track is dropped. Working the six orders through the
       reference model showed that this alone leaves H1 and H2 both in the
       orders H2, N, H1 and N, H2, H1, so dropped and removed tracks now stay
       in the window as dead entries that later tracks are compared with.
     - ``duplicates`` (the three-track case in all six orders)

The review also recomputed, and found consistent, the latency table (28
of 32 cycles), the 12-lane reservation, the constant capacity (124 of 128
per class), the credits, the event-end flush at II = 9, the SRAM areas, the
outline estimate (about 339 x 68 um), the pin counts per edge, the port and
bus budgets and the Vt plan (RVT flops give about 21% of cells before any
swap).

Second review
=============

A second review worked six more cases through the plan and the
requirements. Each held for the plan as written. Three of them (R12, R13 and
R17) had already been settled in the specification before the RTL was
written, and a directed run now shows each. The other three changed the RTL
after freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R12
     - serious
     - A (chi-square 1), B (2) and C (3), where A matches B and B matches C
       but A and C don't match. In the order A, B, C the plan drops B on
       arrival, so C meets only A and both A and C are sent. In the order A,
       C, B only A is sent.
     - Dropped and removed tracks stay in the window as dead entries that
       later tracks are compared with (the fix of R11), so C is dropped
       against B in every order.
     - ``dup_chain`` (all six orders)
   * - R13
     - serious
     - The plan's output word has no event tag and no end-of-event word, so
       with event 5 of two tracks, event 6 of none and event 7 of one, the
       regionizer can't tell which event the third track belongs to.
     - Every output word carries its event's tag, and every event, with or
       without tracks, ends with one end-of-event word.
     - ``framing``, and the bench's framing monitor in every run
   * - R14
     - serious
     - With full events back to back and E+2 starting with 120 layer-1
       stubs, a slot released 8 cycles after E+2's first stub leaves 8
       entries waiting, the reads of E+1 add one every 9 cycles, and the
       16-entry buffer fills at about cycle 70. Dispatch holds and the
       lateness grows each event until stubs are dropped.
     - Layer buffers of 32 entries with the dispatch hold at 31, and a
       contract that releases E's slot at most 16 cycles after E+2's first
       stub (E's end-of-event word accepted at most 3 cycles after it).
     - ``contract`` (at the limit, exact compare) and ``contract_late``
   * - R15
     - serious
     - Class 5 is disabled for a reload and its weights read as zero. A
       class-5 track Y with chi-square 0 matches a valid class-6 track X
       (chi-square 20), and the chi-square compare removes X.
     - The duplicate compare ranks a track with ``CLASS_OFF`` below every
       track of an enabled class, and then by chi-square.
     - ``class_off`` (both orders, and two disabled tracks)
   * - R16
     - serious
     - The reset synchronizer's asynchronous assertion gates ``trk_in_ready``
       directly, so a reset just before a clock edge changes it inside the
       track finder's setup window, and some of its flops may see the
       transfer while others don't.
     - A third flop without a clear registers the synchronizer's output and
       gives both the synchronous resets and the gate of ``trk_in_ready``,
       so both change on one clock edge. With the test-mode select in
       front of that flop, it also takes the pin off every clock-gate
       enable.
     - ``core_reset`` with the reset asserted between clock edges, the
       bench's check that every output changes only at a rising edge of
       its clock, and sign-off's crossings check
   * - R17
     - serious
     - The track stream loses E's end marker. If only the marker were
       checked, E+1's tracks would be fetched from E's slot at once and up
       to 34 of them sent with wrong stubs and no flag before E+1's marker
       showed the mismatch.
     - Every track word carries its tag and is checked before it is queued.
       E+1's first word closes E as incomplete, and E+1's tracks wait for
       E+1's stubs.
     - ``lost_last`` (E+1's tracks offered before E+1's stubs)

Review of a smaller event tag in the layer buffers
==================================================

To recover area, each layer-buffer entry was to keep only its event's slot
bit instead of the 8-bit tag, with full head and tail tags in registers and
a fourth drop case for a stub two or more events after the newest buffered
one. A fresh review of the changed specification, against the requirements
alone, showed that the fourth case acts within the track-stream contract.
The change was withdrawn and the entries keep their 8-bit tags
(``runs/area-2.rst``). Three new runs cover the cases on the design as it
stands, and two further findings were in the specification as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R18
     - serious
     - The contract sets no spacing of a lane's markers. Event X ends with
       a 120-stub burst on layer 1, about 12 entries are still buffered when
       the markers of X and of X+1 (no stub on layer 1) pass, and X+2's
       first layer-1 stubs meet a tail of X. With one tag bit they are
       dropped and X+2's layer-1 tracks lose the layer, although the
       contract is kept.
     - Change withdrawn. With 8-bit tags a buffer holds stubs of any
       events in order, and a stub is dropped only for the three reasons
       the specification gives.
     - ``two_events_buffered`` (11 stubs of E+1 behind E's, no drop,
       exact output)
   * - R19
     - serious
     - ``trk_out_ready`` held low stops releases while the contract is
       kept. A layer with a stub in E+2, none in E+3 and one in E+4 would
       drop E+4's stub under the one-bit tag, where the 8-bit design
       buffers it.
     - Change withdrawn.
     - ``sparse_backpressure`` (output held for six small events: drops
       only from full buffers, exact output and counters)
   * - R20
     - documentation
     - The proposed text left the empty buffer (head and tail loaded by
       the first stub), the range of the tail compare and the lost flag of
       a drop outside the tail's event unstated; read literally, a stub
       after an empty event is dropped or written into the wrong slot, and
       a track can read a stub without ``STUB_LOST``.
     - Change withdrawn. In the design as built, an event's lost flag
       travels with its next accepted stub, or is set on the slot at once
       when the slot already serves the event.
     - ``contract_late`` and ``sparse_backpressure`` (flags and counters
       after drops)
   * - R21
     - moderate
     - The contract counted the release at most 13 cycles after the end
       word's acceptance, but a constant access can delay that dispatch.
       The release then comes up to about 20 cycles after E+2's first stub
       instead of 16.
     - None needed in the RTL: the buffers absorb it (release 19 cycles
       after E+2's first stub, buffer peak 30 of 32, no drop). The
       specification now counts the access delays.
     - ``contract_bus`` (constant and register writes timed into the end
       word's dispatch, exact output, no drop)
   * - R22
     - documentation
     - The specification said a constant access delays the next dispatch by
       one cycle. Dispatch holds while the access waits for the free cycle,
       which moved the end token by two cycles in ``contract_bus``.
     - The specification and the interface say up to two cycles, and the
       testbench holds the delay to that.
     - ``contract_bus``
   * - R23
     - moderate
     - At full load (42 tracks per event) dispatch has no spare cycle, so
       each constant access moves every later dispatch. In a development run
       of ``contract_bus`` (not kept), five accesses in a row brought a
       release 28 cycles late and held dispatch at the
       buffer limit, and a 64-write class reload would go much further.
     - Documented: a class reload under full load counts as a late
       end-of-event word, and constants are reloaded between runs or at
       light load (specification, integration notes).
     - ``contract_bus`` (three accesses, 19 cycles, no loss)

Review of ECO 1
===============

A fresh review read the changed specification and interface against the
ECO plan (``runs/eco1.rst``) and the patched RTL, and worked cases through
them in a simulation of the bus slave, the crossing and the register file
(not kept). These cases held: a clear in the cycle of an event at 0xFFFE and
at 0xFFFF leaves 1, a clear without an event leaves 0, a core reset against
a clearing write in flight at 60 offsets never lets the write act after the
release, a read returns the count from before its own cycle, and the plan's
Boolean forms for counter bit 0 and ``ID`` bits 0 and 1 equal the patched
RTL under the clock gate enables, in the routed ECO netlist too. The
findings:

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R24
     - serious
     - The specification offered 1.2 as the cure for software that reads a
       counter and then clears it. With an event in every core cycle, a
       read that acts at cycle 306 returns 0x12, the clear acts at 330 and
       leaves 1, and the 24 events between them are lost. At one event in
       nine cycles two are lost. 1.2 only keeps the event of the clear's own
       cycle.
     - The interface and the specification say that events between a read
       and a later clear are counted by neither, give the 24-cycle gap of
       back-to-back transfers, and tell software that needs exact totals to
       read without clearing and take differences. Release 1.4 adds a
       read-and-clear alias of each counter at its offset plus 0x100,
       which clears in the cycle in which the read samples, so a series of
       them loses no event. A read at the base offset followed by a clear
       still loses the events between them, and the interface says so.
     - ``counter_clear`` (at every shift the event is counted by exactly
       one of the read and the clear). The same run measures the gap as
       24 or 21 core cycles, by the place of the fabric edge, and prints
       both as FIGURE lines. ``counter_read_clear`` (1.4) adds up a series
       of read-and-clears under traffic to the model's totals
   * - R25
     - moderate
     - ``ID`` had no fields, so a driver that checks for 0x54524601, the
       only value that 1.0 and 1.1 gave, rejects a 1.2 block.
     - ``ID`` is block code 0x545246 in bits 31:8 and revision in bits 7:0
       (1 in 1.0 and 1.1, 2 in 1.2). Software recognises the block by the
       code alone.
     - ``registers`` and ``counter_clear`` (``ID`` reads 0x54524602), and
       ``make eco1-bench-old-rtl`` (the 1.1 RTL reads 0x54524601)
   * - R26
     - moderate
     - The ECO came without bench or model patches. The bench still
       expected 0x54524601 and failed on the 1.2 RTL, and no test cleared a
       counter in an event's cycle.
     - ``eco/eco1/tb.patch`` and ``eco/eco1/model.patch``, with the new
       ``counter_clear`` test in the ``registers`` run.
     - ``counter_clear``, which fails on the 1.1 RTL for all ten counters
       and the saturated one (``make eco1-bench-old-rtl``)
   * - R27
     - moderate
     - Nothing tied the core cycle in which a bus access acts to the bus
       transfer, so a bench could not place an event in the clear's cycle.
       A clear then a read returned 21 or 24 events depending on the clock
       phase.
     - The interface gives the seventh core cycle after the fabric edge
       that samples the address phase at the nominal periods, and says that
       unrelated clocks can move it by one core cycle.
     - ``counter_clear`` (calibrates the cycle from its read trials, shift
       3 for all ten counters)
   * - R28
     - documentation
     - The counter rule did not say that a core reset beats a clear. A
       clear acting in the first cycle of the synchronous reset, with an
       event, leaves 0 in the RTL and the netlist, where the interface read
       literally gave 1.
     - The table of requests that meet says the reset wins.
     - ``counter_clear`` clears in the first cycle of a core reset, with
       the counter's event, and starts a bus access in the first cycle
       after release. The functional reset lasts at least two core cycles,
       and its second cycle zeroes the counter whichever won the first, so
       only the trial with a one-cycle reset in scan mode tells the order.
       ``make eco1-bench-clear-beats-reset`` shows that trial failing on an
       RTL where the clear wins (``tests/cases/eco1_clear_beats_reset.patch``)
   * - R29
     - documentation
     - The new counter rule stood four times in the interface and the
       specification, and the read rule twice.
     - Each rule stands once in the interface, and the specification
       points to it.
     - document change
   * - R30
     - documentation
     - The plan described core_read_done as the AND of ``core_waiting``,
       ``access_write`` and the crossing's answer. It takes the inverted
       ``access_write``.
     - Corrected in ``runs/eco1.rst``.
     - ``flow/eco1.tcl`` finds the gate by that polarity, and the
       equivalence checks hold the result

Review of the spare plan
========================

A fresh review read the specification, the spare plan (``runs/spares.rst``),
the layout stage ``flow/spares.tcl`` and the scripts ``spare_plan.py`` and
``spare_check.py`` of release 1.3, and worked cases through the routed 1.2
and 1.3 layouts and the kit's LEF and Liberty views in scripts that were not
kept. Distances are Manhattan between cell centres, and delays are taken at
the slow corner. Rows R31 on cover this review. A note holds as planned, and
the fix column of every other row says what was made.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R31
     - note
     - ECO 1 redone in spares. Worked through every input value,
       INV(AOI22(INV(NAND2(A1, A2)), A3, B, B)) and
       OAI22(NAND2(A1, A2), ~A3, ~B, ~B) both equal the AO31, and an AOI22
       or OAI22 with B on both inputs and an inverter gives the AO21 and
       the OA21. The ten counters and the three ID cells fit in eight
       groups (two AO31 each in 11_1, 11_2 and 12_2, the ID cells in 0_2),
       at most 28.15 um from the flop (27.97 um from the placed group). The
       deepest path is four x1 gates from the clear. The kit's tables give
       87 to 110 ps for it with 9 to 29 um of wire to the flop, against
       34 ps for the AO31x2 beside the flop in 1.2, well inside the 314 ps
       of setup that the ECO's paths kept. The extra delay only adds hold
       margin.
     - None needed.
     - ``make spares-plan`` and ``make spares-check``, which map ECO 1 onto
       the grid and onto the placed groups and fail beyond 40 um
   * - R32
     - minor
     - The mapping takes the 16 cells one by one and always spends both
       inverters of a form. Counters 4, 6 and 7 take their event from a
       register's QN, and the OAI22 form wants the event inverted, so for
       them the QN net serves as it is and no event inverter is needed.
       The plan gives the OAI22 form to counters 3, 4 and 8 by name order,
       keeps counter 4's event inverter and puts it in group 10_2 (23.61 um
       from the flop), 17.9 um from the AO31 in group 11_2, so one net of
       the change runs between two groups.
     - Made. The plan and the check map each counter's gates into one
       group and give the OAI22 form, which takes the inverted event as
       it is, to counters 4, 6 and 7 first. The register file's groups
       keep three more inverters.
     - ``make spares-plan`` (``runs/spares.rst``, ECO 1 on the spares)
       and ``make spares-check``
   * - R33
     - minor
     - The 40 um bound runs from the group to the flop, but every input
       must reach the group too. For counter 6 the 1.2 stage joined the
       event inverter to the QN net of ``marker_error_a``
       (``u_stub_store/_08890_``, driver at x = 83.1 um) and not to
       ``net6133``, the copy that ``rebuffer6149`` drives to
       ``u_cfg_regs/_2437_``, 0.3 um from the counter's flop. That net grew
       from 22.0 um in 1.1 to 123.0 um in 1.2, and in group 12_1 the same
       choice needs about 112 um of new wire. For counter 9 in group 11_0
       the nearest pins of the four input nets lie 24 to 35 um from the
       group, about 145 um of new wire with the flop's, where the AO31 of
       1.2 stands 1.1 um from its flop.
     - Made in part. The plan and the check measure from the nearest pin
       of each input net or of a buffered copy to the group, and hold it
       to 40 um as they hold the group to the flop. The sum is reported
       per cell (134 um for counter 9) and not bounded.
     - ``make spares-plan`` and ``make spares-check`` (inputs within
       35.36 um on the grid, 23.84 um on the placed groups)
   * - R34
     - note
     - Each group's ties drive 11 inputs (inverters, buffer, NAND2, XOR2),
       12 (NOR2, AOI22, OAI22) and 4 (the flop), of 0.45 to 1.52 fF each,
       so a tie carries at most about 13 fF of pins. The kit's TIELOx1 has no capacitance or fan-out limit and no timing
       arc, so no electrical check bounds it, and the spare check holds it
       to 12. The 234 tie nets are 0.95 to 17.28 um long (median 5.03 um),
       and a tie stands at most 10.7 um from its farthest load (median
       2.9 um), both worst in group 10_4. No spare input is on a supply net
       or on another group's tie, and every output is open.
     - None needed.
     - ``make spares-check`` and its bad case ``make spares-check-case``
   * - R35
     - minor
     - An ECO that takes a NAND2 moves its inputs off ``low_0``, but the
       routed wire of ``low_0`` still lands on those pins, so the tie net
       must be unrouted and routed again. The stage marks the spares
       dont_touch in the database alone. The DEF and the netlist of 1.3
       carry no mark and the spares are PLACED, so an ECO that starts from
       the DEF sees gates without loads that a repair step may resize or
       remove. After any ECO, ``spare_check.py`` fails on the taken cells
       (a kind missing, an output that drives a net, a tie without loads),
       and the scan check fails on a taken flop that keeps its
       ``spare_`` name.
     - Made. The integration notes give the steps of a metal-only ECO, tie
       nets included, and the stage writes the spares FIXED. From 1.4 the
       spare check and the scan check read the spares that an ECO takes
       from a committed list (``eco/eco2/spares_taken.csv``): a taken spare
       must be connected and untied but for the inputs the list leaves on
       its own tie, and every other spare must be as in 1.3. A taken spare
       left tied and an untaken spare connected each fail the check.
     - ``make eco2-check``, ``make eco2-check-case``, ``make
       eco2-scan-shift``
   * - R36
     - minor
     - The floorplan cuts the rows 2 um from an SRAM, places the end cap
       (0.108 um) and one 0.054 um site, and blocks 2 um more, so logic
       stays 4.162 um from a pin edge. The plan, the stage and the floorplan
       check use 4.0 um. In 1.2 the closest logic cell stood 4.178 um from
       a pin edge (``u_track_queue/rebuffer6634``). In 1.3
       ``spare_10_4_inv_2`` and ``spare_10_4_tie_1`` stand 4.030 um from
       stub SRAM 2's pin edge and ``spare_10_4_inv_3`` 4.050 um from the
       queue SRAM's, in the channel where the two pin edges face each
       other. Group 10_4 fills that channel's free width (11.02 x 5.40 um,
       from the stage's wider second window). The 2 um halo holds, and no
       spare stands closer than 5.62 um to an SRAM's back edge.
     - Made. The plan, the stage and the spare check take the pin-side
       keep-out as the floorplan cuts it, 4.162 um from the pin edge, and
       group 10_4 was placed again. The floorplan check of the release
       keeps its 4.0 um, which every cell of 1.2 meets.
     - ``make spares-check`` (no spare in a keep-out) and its bad case
   * - R37
     - note
     - The core's M5 straps run in pairs every 5.4 um (140 columns), with a
       stack of vias from the M2 rail to M5 at every crossing of their own
       rail, 14,270 stacks in all. 131 spare cells span a strap column, and
       144 of the 1,014 gate and flop outputs (in 47 groups) lie within
       0.15 um of one. Column 0 (x = 10.99 um) stands under the pair at
       11.10 and 11.29 um. A stack sits on the rail line only, so it takes
       a few M3 and M4 tracks at the cell's edge and leaves the M1 pins and
       the inner M2 tracks free. All 270 tied inputs in such places were
       routed without a violation, but the outputs were never routed, so
       their access is not shown.
     - The stage adds the stacked columns to its placement cost, as it does
       for M1 and M2 wire, or reports the access points of each open
       output.
     - the stage's route report (``route_drc.rpt``, empty) for the inputs.
       In 1.4 the outputs of the 19 taken spares were routed, those of
       group 0_1 under the strap pair of column 0 among them, with 2
       markers after the first pass and none after the second
       (``runs/eco2.rst``)
   * - R38
     - minor
     - The spare flop has CLK, D, SE and SI on ``low_2`` and QN open. In
       shift mode it is never clocked, and the 16 chains shift 111 and
       1,234 or 1,235 flops as in 1.2. The clock report counts 18,517 core
       sinks, as before. The cell has no reset. With CLK low its master
       follows D = 0 and its slave keeps its power-up state, so four-state
       simulation shows QN as X for ever, which no load sees, and
       equivalence finds 78 registers without fan-out or counterpart. An
       ECO that uses one needs a clock from the nearest ungated leaf (a new
       sink, so the frozen clock tree needs an exception), a reset term
       from spare gates, and a place in a chain (SI and SE off the tie, the
       next flop's SI moved, the chain one flop longer) or a written
       exception. "Clocks, resets and modes" and "Vt and scan" still name
       only the four synchronizer flops as off the chains.
     - Made. The specification names the 78 spare flops beside the four
       synchronizer flops, and the integration notes give the clock,
       reset and scan steps for a flop that an ECO takes.
     - ``make spares-scan-shift`` (78 spare flops on no chain) and ``make
       spares-check-clock``, with sign-off's ``equiv`` and ``frozen`` at
       ``trf_slice_spares``
   * - R39
     - minor
     - The 20 um rule is measured from the centre of a group's box. The
       check gives 18.52 um (``output764``) and the plan 18.16 um from the
       grid points. A group holds one AOI22, OAI22, XOR2, buffer and flop,
       and a box can be 11 um wide, so the nearest OAI22 to
       ``u_ahb_slave/_221_`` is 20.12 um away. ECO 1 on paper takes the
       AOI22 of eight groups and the OAI22 of four. After one change of
       that size in the register file, the nearest unused AOI22 to
       ``u_cfg_regs/_2362_`` is 40.4 um away, and 4,501 logic cells are
       over 20 um from one.
     - Measured, not changed. The spare check prints the cover kind by
       kind, and the specification and the plan say that the rule is held
       to a group's centre. The groups keep one AOI22 and one OAI22. On
       the placed groups one logic cell lies 20.12 um from the nearest
       OAI22, and every other kind is within 20 um. A second change of
       ECO 1's size near the register file is left to the next base
       release.
     - ``make spares-check`` (cover by kind)
   * - R40
     - note
     - The stage reports no antenna violation on the tie nets, but the
       kit's technology LEF has no antenna rule and its cells no gate area,
       so the count is zero for any wire. A metal-only ECO can't add
       diodes, and a net of 30 to 120 um (R33) into an x1 spare input would
       need layer jumps that nothing here checks.
     - The plan and the README say that the kit has no antenna rules, so
       the stage's zero and sign-off's not-applicable antenna check show
       nothing.
     - none (sign-off lists antenna as not applicable)
   * - R41
     - note
     - Routing the 234 tie nets moved the wires of 50 nets of the function,
       two of them clock nets under the tree's wire rule (a via of
       ``clock_tap_9`` moved, and ``clknet_3_7_0_clock_tap_11`` grew from
       3.708 to 3.909 um). The specification says that no net of the
       function changes. Their connections stay, the goal allows 600
       rerouted nets, and the clock report gives the port registers
       10.3 ps at SS and 5.9 ps at FF, as in 1.2.
     - Made. The specification says that the router may move wires of
       neighbouring nets, clock nets included, while their connections
       stay.
     - ``make spares-check-clock``, and sign-off's frozen check and goals
       at ``trf_slice_spares``
   * - R42
     - note
     - ``ID`` reads 0x54524602 in 1.2 and 1.3, so software can't tell the
       two apart. It does not need to, because the revision counts changes of
       function and the releases differ only in layout and views
       (``views/spares``). The next functional ECO raises the revision to 3
       and takes spare gates near ``ahb_hrdata``, 12.5 um from group 0_2.
     - None needed.
     - ``registers`` (``ID`` reads 0x54524602)
   * - R43
     - note
     - With every input low the spares leak at most 1.8 nW a group at TT,
       taking each cell's largest state, so 0.14 uW in all against
       57.86 mW. The stage took 1,833 fill and decap cells out and refilled
       the gaps, and the decap area fell from 7,134 to 6,999 um2 (1.9%).
       Static drop does not see it, and no goal bounds it.
     - None needed. The plan can state the decap lost.
     - the stage report (``build/reports/spares/stage/spares.rpt``) lists
       the cells removed
   * - R44
     - minor
     - Three figures differ from the layout. The specification puts every
       cell of the band within 7.6 um of a group row, but the band's top
       row (centre at 30.92 um) is 7.83 um from the row at 23.09 um. The
       plan places a group within 3 um and six rows of its point, but the
       stage widens that to 6 um and 12 rows where no run is wide enough,
       which groups 10_4 (11.02 x 5.40 um) and 20_3 (4.91 x 4.86 um)
       needed. The specification gives 18.2 um as the farthest cover,
       which the check measures as 18.52 um from the placed groups.
     - Made. The figures in the specification and the plan now follow the
       layout, with both placement windows.
     - document change
   * - R45
     - minor
     - The specification lists 1.3 as a release, but ``runs/spares.rst``
       records no run of the stage and no sign-off at
       ``trf_slice_spares``, and the README still calls spare cells an open
       question.
     - Made. ``runs/spares.rst`` and ``runs/release-1.3.rst`` record the
       stage, the sign-off at ``trf_slice_spares`` and the release run,
       and the README states release 1.3.
     - ``make signoff`` (``make spares-signoff`` for the level)

Review of ECO 2
===============

A fresh review read the ECO 2 sections of the specification and the
interface, the plan (``runs/eco2.rst``), the patch, the stage
``flow/eco2.tcl``, the list of taken spares, the register file, the crossing,
the bus slave and both constraint files. We compared the netlists of the
routed 1.3 and 1.4 layouts instance by instance, simulated the patched RTL
in a bench of our own (not kept) and timed the 1.4 DEF with its final SPEF
in OpenROAD at SS and FF, in both modes. These cases held:

- In the netlist exactly the 19 listed spares, ``rebuffer7993``,
  ``rebuffer1798``, ``u_cfg_regs/_2260_``, ``u_cfg_regs/_2821_``, the
  ``ID`` bit 0 flop and ``eco1_id_bit0`` changed. The decode is haddr[15:6] == 0x007 from the
  QN nets of ``held_address``. In 1.3 the strobe ``u_cfg_regs/_0827_``
  had one load, ``rebuffer7993``, so every register enable and every
  counter clear, the ECO 1 AO31s included, now sits behind
  ``eco2_strobe``. ``_2260_/B`` moved from ``net7343`` (the strobe
  inverted by ``rebuffer7993``, then buffered) to ``eco2_strobe_n``, which
  has the same sense. Every read multiplexer gate on ``access_mapped`` is
  fed from ``net1782`` (now ``mapped | alias``). The mapped flop's other
  loads are its own load-enable AO32 and its scan successor.
- A read at 0x1C0 returns the count and leaves 0. With an event in every
  core cycle, the read acted in a cycle with an event, returned 83 and
  left 1, and 83 plus the later base read of 317 gave the 400 events. A
  write of 0x1234 to 0x1C0 clears the counter. Reads at 0x100, 0x110,
  0x1BC, 0x1E8 and 0x1FC return 0, and writes at 0x110, 0x1BC and 0x1E8
  leave ``DUP_THRESHOLD`` and the counters as they were. A read-and-clear
  whose access cycle was the first cycle of a core reset (``stage`` high
  with ``rst_n`` low) left 0 and ended in ERROR.
- ``held_address`` loads only on a fabric request. That needs an idle
  crossing, and ``core_free`` returns only after the acknowledge once
  ``request_synced`` is low. The address therefore stays the same from two
  or more core cycles before ``core_request`` until after ``stage`` falls,
  so the alias needs no register, and ``stage`` is low whenever the address
  changes.
- The response logic on the old strobe and ``access_mapped`` decides only
  the constant start, which needs index 0x22 or 0x23. An alias index is
  0x30 to 0x3F, so the response equals that of the patched RTL.
- ``ID`` reads 0x54524603 in simulation. In the layout the bit 0 flop's D
  is back on ``u_ahb_slave/_098_``, which the same ``_236_`` (OAI221) and
  ``_237_`` (INV) drive as in the 1.1 layout.
- No spare flop is taken. All 78 SDFHx1 spares are identical in the 1.3
  and 1.4 netlists, with D, SI, SE and CLK on their TIELO cells and QN
  open.
- At SS in ``func`` the worst path through the spares is the fabric path
  from ``held_address[10]`` to ``g_counter[3].value[0]/D`` (the ECO 1
  AO31), +367.6 ps against the one-period bound. The worst core path is
  from ``access_write`` to the ``g_counter[6]`` gate enable, +494.7 ps.
  The read gate of the crossing through ``_2260_`` has +504.6 ps, and the
  read data through ``spare_10_1_nor2_0`` has +388.0 ps. In ``shift`` the
  core paths through the merge have +9306.7 ps.
- At FF the worst hold through the new nets is +64.6 ps, from ``stage``
  through ``_2258_``, ``spare_10_1_inv_0``, ``_2260_`` and ``_2821_`` to
  ``const_write/D``. The read data through ``spare_10_1_nor2_0`` has
  +141.9 ps. The decode paths start in the fabric, and like every crossing
  they have no hold check.

The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R46
     - serious
     - ECO 2 has no bench or model patch. The patched copy still
       expects ``ID`` 0x54524602 in ``trf_tb_pkg.sv`` and ``trf_model.py``,
       so ``make eco2-xcheck`` fails with "ID reads 54524603". The
       registers run of ``make eco2-bench`` checks "ID after reset"
       against the same constant. The first is one of the ECO 2 sign-off
       checks and the second a step of the level's run. No run
       reads or writes an alias or the unmapped offsets from 0x100 to 0x1FF.
     - Made. ``eco/eco2/tb.patch`` and ``eco/eco2/model.patch`` set ``ID``
       to 0x54524603, and the test ``counter_read_clear`` (run
       ``+test=fab_reset,counter_read_clear``) checks series of
       read-and-clears under traffic against the model's totals, a
       read-and-clear at six shifts of an event, two saturated counters, a
       write to each alias, every other offset from 0x100 to 0x1FC, the
       first cycle of a core reset and the first access after it, and a
       clearing write at the base offset between two read-and-clears. On
       the 1.3 RTL it fails, naming all ten counters.
     - ``counter_read_clear``, ``make eco2-bench-old-rtl``, ``make
       eco2-xcheck``
   * - R47
     - minor
     - The plan, the specification and the patch's comment say the
       testbench asserts that the crossing holds ``request_address``
       through the access. No such assertion exists in ``tb/`` or in any
       ECO patch. The property holds in the RTL and in our simulation, but
       the unregistered decode depends on it and nothing checks it.
     - Made. ``tb/address_held_check.sv`` (added by the bench patch) is
       bound into ``cfg_regs`` and asserts that ``request_address`` keeps
       its value from the request to the response. The sign-off bench may
       not reach inside the design, so every bench run is repeated with
       the check in the project's own simulation, and it fails on a
       crossing that flips address bit 8 after the request.
     - ``make eco2-bench-address-check``, ``make
       eco2-bench-address-held``
   * - R48
     - minor
     - In ``shift`` the timer finds no path, constrained or not, through
       the QN, SI or D pin of ``held_address[10]``, on 1.4 and on 1.3
       alike, nor on 1.4 through the QN of any of the ten decode inputs or
       on 1.3 through that of ``held_write_data[3]``. So the 13
       decode spares and that part of chain 0 are not timed in shift mode.
       The stage's own spare check runs in ``func`` only.
     - None needed in the design. The held registers are clocked through
       a clock gate whose test enable is ``scan_en``, held at 1 in
       ``shift``, and the layout tool's timer propagates no edge through
       such a gate. The sign-off command times them: its ``shift`` view at
       SS has +3.96 ns from ``held_address[12]`` and ``[10]`` through the
       decode into ``held_read_data`` and the counter 1 gate (run
       eco2-1). The stage's own slack report is an estimate in ``func``
       only, and the record says so.
     - sign-off ``slack`` (``shift`` at SS, FF); ``make eco2-scan-shift``
       for the chain's function
   * - R49
     - minor
     - The specification says the change uses "19 spare gates of seven
       groups". The layout takes them from eight groups (0_1, 0_2, 2_1,
       4_1, 6_1, 8_1, 9_1 and 10_1).
     - Made. The specification says eight groups.
     - document change
   * - R50
     - note
     - The figures of the plan and the stage are smaller than those of the
       final database. The stage prints +125.2 ps after routing for the
       decode, and the final SPEF at SS gives +367.6 ps for the same path.
       The plan gives +203 ps for the read gate path before the change,
       and the final 1.4 database has +504.6 ps there. The stage takes ``slack_max`` over both corners,
       and we did not find what makes the difference.
     - None needed. Every figure is positive. The sign-off command's
       timing of the 1.4 layout, with its derates and uncertainty, gives
       +151.1 ps at SS for the alias paths (``held_address[12]`` into
       ``held_read_data[21]`` and the counter 1 gate), between the stage's
       figure and ours, and the run record quotes it beside the stage's.
       The correlation of ``runs/fast-1.rst`` later found that the layout
       tool's own extraction reads logic paths 6 to 24 ps slower than
       sign-off's (the alias decode by 23.5 ps), and that
       ``extract_parasitics`` in a session with two corners, as in
       ``flow/eco2.tcl``, annotates neither corner. That accounts for the
       stage's figure beside sign-off's, but not for the +367.6 and
       +504.6 ps of the review's own session, whose set-up was not kept.
     - sign-off ``slack`` (run eco2-1)
   * - R51
     - note
     - ECO 1's OA21 ``eco1_id_bit0`` now has an open output, but its
       inputs stay on ``u_ahb_slave/_078_``, ``net503`` and ``_098_``, the
       ``ID`` bit 0 net. It is not named ``spare_*``, so the spare check
       and a later ECO can't find it, and it is not "like an untaken
       spare", whose inputs are tied.
     - None needed. The load on ``_098_`` is timed in the final database,
       and the bit reads 1 as in 1.1. A later ECO that wants the cell must
       first move its inputs to a tie. The specification and the plan no
       longer liken it to a spare.
     - sign-off ``slack`` and ``equiv``

Review of the faster grade
==========================

A fresh review read the plan for release 1.5 (level ``trf_slice_fast``,
921.9 MHz) against the specification, the interface and integration notes
and both limits files. We read the grade's sign-off configuration and
constraints, the step 1 record (``runs/fast-1.rst``), the step 2 plan
(``runs/fast-2.rst``), the stages ``flow/fast_vt.tcl``,
``flow/fast_shift_hold.tcl`` and ``flow/fast_correlate.tcl``, the grade's
make rules, ``scripts/vt_mix.tcl`` and the crossing RTL. Cell figures come
from the kit's NLDM Liberty files at 20 ps input slew, and SRAM figures from
the fakeram views. We ran no timing, layout or sign-off. Every slack below
is quoted from ``fast-1`` or computed in the row from the figures it names.
These cases held:

- The SRAM reads are set by the fakeram access of 218 ps, derated to
  239.8 ps, and by the SRAM clock pins, which sit 40.2 ps behind the mean
  register at SS (497.0 against 456.8 ps). A Vt swap reaches neither, only
  the read multiplexer behind them. The worst SRAM read keeps +513.9 ps at
  1084.7 ps, so none needs a swap.
- The lane paths from ``u_stub_fetch/coord_valid`` close without an LVT
  register. Their eight RVT logic cells hold about 312 ps (``fast-1``'s nine
  cells of about 45 ps, less the register's 92.7 ps). LVT is 20 to 24%
  faster at SS (INVx1 19.7%, NAND2xp5 21.7%, FAx1 23.7%, AO21x1 23.9%),
  which gives 62 to 75 ps. Sign-off needs 43.0 ps, and the stage needs
  60.3 ps in its own timer (-55.3 ps plus its 5 ps margin).
- The crossing bounds keep their argument at the new period. The held
  address loads on the fabric edge that raises ``request_level``, and the
  first core edge that can act on the request comes two core periods after
  the first one that sees it. A fabric-to-core word therefore has at least
  two core periods against a bound of one, and a core-to-fabric word at
  least one fabric period (4,158 ps). The grade's SDC moves both bounds and
  the reset bound with the core period. The alias decode, the worst
  crossing, has +47.8 ps at sign-off and +25.8 ps in the stage's timer. We
  did not estimate the synchronizers' MTBF, whose resolution time shrinks by
  103.3 ps, because the kit gives no time constant.
- The 5 ps setup margin covers the 3.4 ps by which the stage's extraction
  reads the SRAM read faster than sign-off (+517.3 against +513.9 ps).
  Logic paths read 6 to 24 ps slower there, which costs extra swaps and no
  failure.
- Shift needs nothing of its own. Its constraints are the base grade's at
  100 MHz, its setup slack is +3,963.1 ps, and with registers kept RVT
  (R52) no swap reaches a QN to SI link, so its hold at FF moves only where
  the functional hold does.
- The cycle goals are those of the RTL. The grade's event is 18 x 23 = 414
  core cycles with 46 dispatch slots at II = 9 for the 42 tracks of the
  throughput target, and the 32-cycle window latency is 34.7 ns at
  1084.7 ps.

The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R52
     - serious
     - The plan lets registers go LVT, which the specification forbids (flops,
       clock gates and clock buffers are RVT). ``swappable`` in
       ``flow/fast_vt.tcl`` admits every ``DFF*`` and ``SDF*`` cell with 15 ps
       of shift hold, and ``fast-1`` counts the launching ``coord_valid``
       register among the nine RVT cells of its lane estimate.
       ``scripts/vt_mix.tcl`` fails on any LVT flop, latch or clock gate, and
       ``make fast-check-vt`` is one of the grade's sign-off checks, so a
       layout with one LVT register can't sign off. An LVT SDFHx1 is 24 to 26
       ps faster from clock to QN at SS (72.9 and 72.3 against 96.6 and 98.7
       ps, rise and fall at 2.88 fF) and 8.7 to 9.5 ps faster at FF, which the
       15 ps floor would have absorbed.
     - Made otherwise. A stage run with every register refused left the 39
       paths from the origin registers (``u_cfg_regs/g_origin``) through the
       coordinate adders to ``u_stub_fetch/coord`` at -19.6 ps in its timer,
       because such a register's QN drives 16.4 fF at 142 ps of slew
       (159.5 ps from clock to output at SS). The specification now allows
       at most 20 LVT flops in the faster grade, each with 15 ps of shift
       hold at FF on the start, and ``vt_mix.tcl -lvt_flops N`` holds that
       bound while latches and clock gates stay refused. The stage took 11
       flops to LVT, and ends with the shift-hold survey on its result
       (+7.7 ps).
     - ``make fast-check-vt``, ``make fast-check-vt-case``; sign-off hold in
       ``shift`` at FF (+8.1 ps)
   * - R53
     - serious
     - The 56 paths from ``trk_out_ready`` to the duplicate-window gate enables
       don't close by Vt swaps. The enable must settle within 1084.7 - 450 -
       115 - 79.8 - 35 = 404.9 ps of the mean clock edge (period, port budget,
       the gate's clock ahead of the mean register, ICGx5 setup at SS,
       uncertainty), and the worst path holds 405.1 ps of cells and 29.8 ps of
       wire, 30.0 ps over before derates. The plan's own estimate, 25 ps from
       five RVT cells, leaves -13.6 ps at sign-off rather than a few
       picoseconds. ``fast-1`` also puts four hold buffers on these paths for
       the port's hold at FF, and an LVT buffer is 17 to 18% faster there
       (HB1xp67 20.8 to 17.1 ps, BUFx2 17.6 to 14.5 ps), so step 2 will return
       any that step 1 swapped unless that hold has 15 ps to spare. The gate
       stays RVT (an LVT ICGx5 would set up in 56.8 instead of 80.1 ps at 80 ps
       enable and 40 ps clock slew). The limits keep the budget at 450 ps. The
       base grade's share of the period, 450 x 1084.7 / 1188 = 410.9 ps, would
       leave +0.5 ps at sign-off and -2.4 ps in a layout session.
     - Proposed: the plan says that Vt swaps don't close this class, and first
       finds which endpoints the hold buffers serve. If they serve the
       registers behind the port (``trk_out_valid``, ``track_sent``), whose
       clock is near the mean, and not the gates, whose clock comes 115 ps
       early, the window-gate cone is fed from the port side of the buffers.
       That moves a few buffer connections, which the frozen logic allows,
       takes up to about 80 ps off (four buffers at the plan's 20 ps) and needs
       an incremental route and a fresh extraction. Otherwise the grade needs a
       ``trk_out_ready`` budget of at most 400 ps agreed with the regionizer's
       owners (450 ps less the session's 41.5 ps and the 5 ps margin), or an
       RTL change and a new implementation.

       Made. The input buffer's net of ``trk_out_ready`` feeds two gates of
       the track output (``_307_``, ``_304_``) and the window's NOR3
       ``remap8238``. ``flow/fast_eco.tcl`` moves the NOR3's input to the
       output of the port's first hold buffer, ahead of the other three and
       of the input buffer, and routes the two nets again. Before any swap
       the window paths then have +46.4 ps in the stage's timer, and the
       hold through the moved pin is +9.0 ps at FF. Sign-off gives +57.7 ps
       at the worst window gate (``icg_copy_869``).
     - sign-off ``setup/func/SS`` at ``trf_slice_fast`` (+9.9 ps, a lane
       path)
   * - R54
     - serious
     - The grade's level names ``build/eco2/design.json``, which
       ``scripts/eco_design.py`` copies from ``design.json`` with ``clk_core``
       at 1.188 ns (period and target). The sign-off command adds
       ``+period_ns=1.188`` to every bench run and takes power from the
       ``workload`` run, which must clock ``clk_core`` within 1% of the SDC's
       period. 1188 ps is 9.5% over 1084.7 ps, so the power item of
       ``trf_slice_fast`` fails, and the drop, which is judged at that power,
       with it. Step 1 ran ``--only timing`` and could not show this. No bench
       run has yet had the grade's 3.83 core cycles per fabric cycle (4158 /
       1084.7, against 3.5 at the base clock).
     - Made. ``scripts/grade_design.py`` writes ``build/fast/design.json``
       from that of ECO 2 with ``clk_core`` at 1.0847 ns, and the level
       names it. At that clock two runs of the locked bench fail their
       calibration of the counter clears (``tb/pending``).
     - sign-off ``bench``, ``power`` and ``ir`` at ``trf_slice_fast``
   * - R55
     - serious
     - At the grade's power the VSS drop comes within 0.07 points of 3%, and
       the package and chip grid keep under 0.5 mV on VSS. Static drop scales
       with current. Logic power rises by 1188 / 1084.7 = 1.095, the SRAM
       figure by 1.65 / 1.5 = 1.10, and leakage (1.4332 of 57.859 mW) not at
       all. The swaps add under 1 uW. Cell leakage is 1.4332 - 11 x 0.1289 =
       0.015 mW (the fakeram views give 128.9 uW per SRAM), and an LVT cell
       leaks 9.4 to 9.8 times its RVT twin at TT, so 900 swaps add about 900 x
       8.7 x 0.11 nW = 0.9 uW (0.11 nW is the mean RVT cell that this total
       gives over the 68,918 RVT and 6,989 LVT cells of 1.4). From the 2.25%
       VDD and 2.68% VSS of 1.4 at the queue SRAM, the grade comes to 2.46 to
       2.48% and 2.93 to 2.95%. Route-11's 2.74% VSS (signoff-7) would give
       2.99 to 3.01%. The package and chip grid keep 0.52 to 0.54% on VDD and
       0.05 to 0.07% on VSS (0.36 to 0.50 mV at 0.70 V), against the 0.32% (2.2
       mV) that the integration notes give now. The bumps and straps stay. The
       north row has a VDD bump 8 um from the die's centre, where the queue
       SRAM stands (x = 196.2 um), while the nearest VSS bumps are in the south
       row (x = 193.0 um) or 49 and 59 um away in the north row (139.0 and
       247.0 um).
     - Proposed: the drop of the 1.4 layout is run at the grade's level, after
       R54 and before the Vt stage, since the swaps don't move it. The
       integration notes give the grade's chip-side budget, and the chip's
       owners accept it before the grade goes on.
     - sign-off ``ir`` at ``trf_slice_fast``; open for the chip-side budget
   * - R56
     - minor
     - ``make fast-layout`` can't run the plan as written. ``flow/fast_vt.tcl``
       reads ``FAST_SHIFT_HOLD`` and ``FAST_REGISTER_HOLD``, which the make
       rule doesn't set, so it stops before the first swap, and no target runs
       ``flow/fast_shift_hold.tcl`` to write the file. The plan's hold cells
       (goal ``cells_added`` at most 40) have no code in the stage, and adding
       them would reroute nets while the stage times with the start's SPEF
       throughout. ``doc/fast_lvt.png`` needs ``scripts/vt_picture.py``, which
       is not in the project. No goal bounds the swaps themselves
       (``cells_resized``), which ``fast-1`` puts near 900.
     - Made. The make rule sets both variables and runs the shift-hold
       survey before and after the swaps. No hold cell was needed, and the
       stage adds none. ``scripts/vt_picture.py`` draws ``doc/fast_lvt.png``.
       The swaps stay without a goal, since the goals were set before the
       stage first ran. The run record counts them (870 cells to LVT, 425
       back, 5,030 fill cells).
     - ``make fast-layout``, and the goals of ``trf_slice_fast``
   * - R57
     - minor
     - The stage checks hold only in ``func``, only at the outputs of the cells
       that it swapped, and with 3 ps of margin, and its timer was compared
       with sign-off on one hold endpoint (+7.7 against +8.3 ps). Its
       extraction has a median 11% more capacitance per net, which slows data
       and clock paths alike, so its error on a short path has no known sign.
       Two kinds of path lose hold when cells go LVT: the hold buffers on
       ``trk_out_ready`` (R53) and, while registers may swap (R52), each QN to
       SI link in ``shift`` whose launching flop goes LVT. The stage never
       times ``shift`` after the swaps.
     - Made. The stage ends with ``flow/fast_shift_hold.tcl`` on its
       result with the shift SDC and stops on a worst hold under 3 ps
       (+7.7 ps). ``make fast-hold-list`` lists the hold endpoints under
       20 ps at FF in both modes and both timers, on sign-off's parasitics
       (``runs/fast-hold.rst``): 7,773 in sign-off in each mode, the layout
       session at most 0.5 ps more optimistic on any of them. Sign-off's
       hold at FF is +8.1 ps in both modes against +8.3 ps on 1.4.
     - sign-off ``hold`` at FF in ``func`` and ``shift`` at
       ``trf_slice_fast``, and ``make fast-hold-list`` (``runs/fast-hold.rst``)
   * - R58
     - note
     - Step 4 turns fill and decap cells beside an LVT cell into LVT, so that
       the implant has no gap. The kit's KLayout deck (``asap7.lydrc``) has no
       width or spacing rule on the LVT layer (98/0), and its only Vt rule,
       VT.AUX.2, forbids overlap of LVT, SLVT and SRAMVT. The step therefore
       mends no marker that sign-off checks, and it changes the masters of
       cells that have no Liberty view, which neither power nor drop sees.
     - Kept as practice for a real implant rule, which the deck does not
       check. The stage changed 5,030 fill and decap cells.
     - sign-off ``drc`` at ``trf_slice_fast``, and the stage's fill count
   * - R59
     - minor
     - The grade has no documents of its own. The specification's clock table,
       the interface's port table and the integration notes give 1,188 ps
       (841.7 MHz) alone. At 1084.7 ps several statements change. The event has
       414 core cycles and 46 dispatch slots, so 42 tracks leave 36 free
       cycles, and at full load the queue catches up within an event after a
       constant access (R23). The core cycle in which a bus access acts, and
       the 21 to 24 cycle gap of R24, are given for 3.5 core cycles per fabric
       cycle, and the grade has 3.83. The views will show the reset bound as a
       1084.7 ps arc. Power at the bench workload rises to about 63.2 mW
       ((57.859 - 1.433) x 1.095 + 1.433), and the chip-side drop budget falls
       (R55).
     - Made. The specification's clock table gives both grades, the
       interface's port table names both clocks, and the integration notes
       have a section on the grades with the faster grade's clock insertion
       and power.
     - document change
