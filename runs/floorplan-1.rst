floorplan-1: outline from the first full synthesis
==================================================

The first synthesis of the complete RTL (commit a3284a1) gave 62,053 cells,
15,640 of them registers, and 9,858 um2 of standard cells at the slow corner.
With the 11 SRAMs the layout sees 15,279 um2 of instances, so the core at 54%
is 28,231 um2. At 5 to 1 that is 376.1 x 75.1 um, against the plan's estimate
of about 340 x 68 um, which assumed 50,000 cells of 0.14 um2.

========================= ============== ============
unit                      cells          area um2
========================= ============== ============
fit_engine                37,126         5,624
stub_store                11,505         4,391 (SRAMs 2,193)
dup_window                6,097          969
cfg_regs                  2,025          298
stub_fetch                1,715          240
track_queue               1,151          511 (SRAM 344)
const_store               1,021          2,917 (SRAMs 2,752)
track_quality             682            91
track_output              302            43
cdc_handshake             204            34
ahb_slave                 181            25
top                       44             5
========================= ============== ============

The extra 12,000 cells are mostly registers: the fit engine's twelve lanes
and trees hold 37,000 cells, and the stub store's six 16-entry write buffers
about 9,000. Synthesis keeps every register as written, which the RTL checks
need.

The SRAM row fits with channels of 19.1 um (west group) and 23.9 um (east
group) beside the pin edges. The outline is not frozen; it follows synthesis
until RTL freeze.

Before and after
----------------

========================= ============== ==============
                          plan           floorplan-1
========================= ============== ==============
cells                     about 50,000   62,053
core                      340 x 68 um    376.1 x 75.1 um
SRAM channels             not given      19.1 / 23.9 um
========================= ============== ==============
