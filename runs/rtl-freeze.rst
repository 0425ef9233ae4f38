==========
RTL freeze
==========

The RTL is frozen at commit ``8d0f1c5``, the last commit that touched
``rtl/``. From here on an RTL change needs a reason from a report, a review
or a failing test.

At freeze all 12 testbench runs pass, the bench covers 99.0% of the RTL's
lines and 97.4% of its branches (run mutants-2), 28 of 30 mutants and 19 of
20 control mutants are caught, and the routed layout meets setup and hold at
both corners (run signoff-1). None of the first whole sign-off's failures
called for an RTL change: they came from instance names, filler in the SRAM
pin keep-outs and the scan-enable tree (see ``signoff-1.rst``).

The outline that the 54% starting utilization gives, and that the block keeps
from now on:

======= ============ ============
        width (um)   height (um)
======= ============ ============
die     376.127      75.225
core    376.11       75.06
======= ============ ============

The die's lower left corner is at the origin, with no margin between die and
core.

Changes after freeze
====================

A second review of the plan and the open reset item of sign-off (signoff-3)
changed the RTL at ``2e27b2e``:

============================== ============================================
change                         reason
============================== ============================================
third reset flop, without a    the reset crossing check (1,509 clock-gate
clear, for the logic and       enables reached by the asynchronous
``trk_in_ready``               assertion), review finding R16
layer buffers of 32 entries,   review finding R14: a slot released after
dispatch hold at 31            the next event's first stub
``CLASS_OFF`` ranks below      review finding R15
every enabled track in the
duplicate compare
============================== ============================================

The outline stays as frozen. Since this change the flow sets it by die and
core area (``flow/floorplan.mk``) and the floorplan check compares the layout
with it. Synthesis grew from 62,053 to 69,800 cells, and the frozen core is
filled to 60% at the floorplan instead of 54%.

To bring the starting utilization back toward 54%, the RTL changed again in
track quality (``9168ab3``) and in the fit engine (``3181b04``, ``40a788e``
and ``885bc7f``):

============================== ============================================
change                         reason
============================== ============================================
the track word keeps one       area: no unit read the end-of-event form,
layout for every token, the    because the duplicate window builds that
end-of-event form goes         word from the tag and ``INCOMPLETE``
                               (137 cells)
a lane registers only the      area: 852 flops held values that the lane's
control bits that vary between schedule row fixes, such as the start
the slots reading them         operation and the coordinate, and their
                               multiplexers folded (8,709 cells)
the lanes read the current     area: the stub fetch holds the port from one
track's coordinates and mask   track to the next, so ``x_current`` was a
from the coordinate port       copy of it (340 cells)
product registers of 32 bits,  area: the top bits repeated the sign or were
square registers of 31         never set (108 flops)
============================== ============================================

Synthesis went from 69,987 to 60,730 cells and from 59.5% to 54.9% of the
frozen core, still above the specification's 54%. The cycle behaviour at the
ports is unchanged, and the testbench figures stay at a track interval of 9
and a window latency of 27 cycles.
