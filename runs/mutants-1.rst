====================================================
mutants-1 and mutants-2: surviving mutants and tests
====================================================

The first mutant run (``--only lock,design,bench,coverage,mutants`` at commit
``a3284a1`` plus the core-reset testbench fix) passed its bars with eight
survivors: 26 of 30 mutants caught over all modules (bar 26) and 16 of 20 in
control logic (bar 14). We answered each survivor with a test from the
specification and ran the same draw again.

=========== ==================================== ========================================
mutant      change                               answer
=========== ==================================== ========================================
2           track stream's own skip never set    ``markers``: an event without track words
                                                 closed by a skip on an empty queue must end
                                                 with INCOMPLETE
22          fabric reset bypass lost in scan     ``fab_reset``: with ``scan_mode`` = 1 the
            mode                                 slave must show the idle bus values at the
                                                 first fabric edge in reset
90          a full layer buffer never refuses    ``core_reset``: 17 stubs of one event wait on
                                                 every layer, the 17th is dropped and counted
104         queue bypass disabled                ``workload``: idle-block window latency at
                                                 most the budget table's 28 cycles
107         no drop when the slot serves a       ``core_reset``: lane B resynchronizes two
            later event                          events behind lane A and its stubs are dropped
7           constant store returns to idle       survives: the bus access still takes the
            while waiting                        same free cycle, and only the one-cycle
                                                 dispatch hold goes, which the specification
                                                 gives as a cost, not a result
15          bit 8 of the parameter root sum      survives: equivalent at 12 lanes, proved by
            stuck at 0                           ``make param-root-proof``: the offset word is
                                                 0 below its rounding bit 11, so bits 10:0 of
                                                 the group sums never carry into bits 35:12,
                                                 the only ones that the rounding keeps, and at
                                                 12 lanes the root sum is not added again
98          lane B's reset write of the skipped  survives, but is not equivalent: the range
            range (``skip_first``) enabled in    starts at 0 from the cycle after a skip, so
            every cycle, not only in reset       events below it are flagged INCOMPLETE
                                                 (``make skip-range-proof-case``); no test
                                                 catches it yet
=========== ==================================== ========================================

========================== ========== ==========
figure                     mutants-1  mutants-2
========================== ========== ==========
mutants caught, all        26 of 30   28 of 30
mutants caught, control    16 of 20   19 of 20
lines covered              98.6%      99.0%
branches covered           96.7%      97.4%
RTL simulation, all runs   3.6 s      3.7 s
========================== ========== ==========

Proofs of the two survivors
---------------------------

Mutants 15 and 98 were first set down as equivalent on the reasoning above
alone. The draw, repeated at ``a3284a1``, gives the two changes as Yosys
holds them. Mutant 15 sticks input A, bit 8, of the adder ``root_next +
start_value`` (``rtl/param_tree.sv:122``) at 0. Mutant 98 sticks at 1 the
write enable of lane B's ``skip_first[k] <= '0`` (``rtl/stub_store.sv:133``,
the inverted reset that enables the reset value's write port of the memory
``skip_first``), so the reset value is written in every cycle and only a
skip's own write in the same cycle wins. It is not a change of the reset
value. On the current RTL the same two are drawn as 15 and 97.

``make param-root-proof`` (``formal/proofs.mk``) proves mutant 15
equivalent at the design's 12 lanes. It is a miter of the parameter tree and
a copy with the change (``formal/param_root_mutant.sed``) on the same inputs
(``formal/param_root_check.sv``). From any two states whose registers are
equal except root-sum bits 11:0, the outputs are equal, the clock gates
take equal inputs, and after the clock the registers are related again, so
from equal states the outputs never differ. It takes 3 s. ``make
param-root-proof-case`` sticks bit 11 instead
(``tests/cases/param_root_stuck_bit11.sed``), whose carry reaches the
parameter's lowest bit, and the proof must fail. The target proves 12 lanes
only. By hand, the same miter also closes at 13 to 16 lanes, and at 8 to 11
lanes, where the root adds its partial sum again, it finds the mutant's
parameter one lower after two root steps from equal states, so there the
mutant is not equivalent.

Mutant 98 is not equivalent, so no proof can be made. ``make
skip-range-proof`` proves what the reasoning above says of a reset value: a
lane's skipped range is read only while its ``skip_valid`` is set, which
happens only with a write of the range, so with the ranges reset to all ones
(``formal/skip_range_mutant.sed``) no output of the stub store changes. The
miter (``formal/skip_range_check.sv``) lets a range differ in any way while
it is not valid, so this holds for any reset value, or none. The layer
buffers, SRAMs and clock gates inside both copies are cut
(``formal/stub_store_cuts.sv``): the proof shows their inputs equal, and
takes their outputs as equal. It takes 7 s. ``make skip-range-proof-case``
runs the same proof on mutant 98 (``tests/cases/skip_first_reset_always.sed``),
where it must fail, and then a run of six cycles from a reset in which
``query_incomplete`` differs: lane B synchronizes and skips a range of
events (63 to b2 in the run found), and one cycle later the mutant's range
starts at 0, so a query of an event below the range (31) is incomplete. In
the block, dispatch asks for such an event when tracks of the event before
a lane B skip are still queued as the skip arrives, and for every event
below the range once the tags wrap past 0, until lane B skips again. Those
tracks and end words would leave with INCOMPLETE. No scenario of the bench
does either, since the mutant survives them all. A test with such traffic
would catch mutant 98; ``tb/`` is locked, so it is not written yet.
