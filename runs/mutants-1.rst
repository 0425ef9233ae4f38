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
15          bit 8 of the parameter root sum      survives: equivalent at 12 lanes, because the
            stuck at 0                           rounding keeps bits 35:12 and bit 8 is 0
                                                 wherever it could carry
98          reset value of the skipped range     survives: equivalent, because the value is
                                                 read only after the write that validates it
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
