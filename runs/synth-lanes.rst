==========================================
synth-lanes: trial synthesis by lane count
==========================================

The plan sizes the block at about 50,000 instances and lets the lane count
move between 8 and 16 after trial synthesis. We synthesized the design at
commit ``a3284a1`` with ``N_LANES`` set to 8, 10, 12, 13 and 16, each with the
project's synthesis script on the SLVT-free platform at the slow corner. The
other lane counts were built from a copy of the RTL under ``build/lanes/``
with only the default of ``N_LANES`` changed.

=========== ============ ========= ============================================
N_LANES     interval     cells     note
=========== ============ ========= ============================================
8           17           56,234    misses the 9-cycle interval
10          14           59,842    misses the 9-cycle interval
12          9            62,053    the design point
13          9            62,053    same netlist: the schedule leaves lane 12 idle
16          9            62,053    same netlist: lanes 12 to 15 idle
=========== ============ ========= ============================================

No lane count comes near 50,000 instances. Most of the cells are not in the
lanes: the stub store's six 16-entry buffers alone hold about 4,200 flops,
and the fit engine's coordinate, parameter and residual registers don't shrink
with the lane count. The specification's throughput target (one track every
9 cycles, the limit ``bench_track_interval``) needs at least 12 lanes, so 12
is the lane count nearest 50,000 that meets it, and the design keeps 12.

Per unit at 12 lanes (synthesis at ``a3284a1``):

=============== =======
unit            cells
=============== =======
fit_engine      37,126
stub_store      11,505
dup_window      6,097
cfg_regs        2,025
stub_fetch      1,715
track_queue     1,151
const_store     1,021
track_quality   682
track_output    302
cdc_handshake   204
ahb_slave       181
top level       44
=============== =======
