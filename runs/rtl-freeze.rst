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
