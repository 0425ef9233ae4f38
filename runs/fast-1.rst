=================================================
fast-1: release 1.4 timed at 921.9 MHz (step 1)
=================================================

The faster grade runs the core clock at 23 times the bunch clock, 921.9 MHz
or 1084.7 ps, which is 103.3 ps shorter than the 1188 ps of the base grade.
Before choosing how to close it we timed the routed 1.4 layout
(``build/eco2/final/trf_slice.def``) against the grade's constraints
(``constraints/trf_slice_fast.func.sdc`` and ``.shift.sdc``), on the
sign-off command's own parasitics:

.. code-block:: sh

   signoff run signoff/trf_slice_fast.toml --only timing \
       -D layout=build/eco2/final --out build/signoff/fast_step1

The run (commit ``96f4feb`` plus the uncommitted ``flow/fast_correlate.tcl``)
ended SIGNOFF PARTIAL with one failing item, ``setup/func/SS``.

Slack
=====

=================== ============ ========== ======================
check               1.4 at 1188  at 1084.7  endpoints under 0
=================== ============ ========== ======================
setup, func, SS     +60.3 ps     -43.0 ps   231 of 39,113
TNS, func, SS       0            -2.971 ns
hold, func, FF      +8.3 ps      +8.3 ps    0
setup, shift, SS    +3963.1 ps   +3963.1 ps 0
hold, shift, FF     +8.3 ps      +8.3 ps    0
=================== ============ ========== ======================

Hold and shift do not depend on the core period, so they read as in 1.4.
Slew, capacitance, the clock checks and the port-register spread passed.

Failing endpoints by class
==========================

We sorted the 231 failing endpoints of ``timing/func/SS/sta.tsv`` by their
endpoint, and name the startpoint where one source feeds a whole class.

================================ ======= ===================================
class                            ends    start and worst slack
================================ ======= ===================================
SRAM to lane                     0       the worst SRAM read has +513.9 ps
multiplier and adder trees       123     121 from ``u_stub_fetch/coord_valid``
                                         through the lanes' operand select,
                                         -43.0 ps; 2 inside a lane
parameter and chi-square trees   11      7 at the parameter tree's groups,
                                         2 at its root sum, 2 at
                                         ``u_track_quality/graded_chi2``
duplicate window                 56      all from the port ``trk_out_ready``
                                         to the window clock gates' enables,
                                         -38.6 ps
stub fetch                       39      ``u_cfg_regs/g_origin`` through the
                                         coordinate adders to
                                         ``u_stub_fetch/coord``
crossings and ports              0       other than the 56 above, which start
                                         at a port; the worst crossing (the
                                         counter alias decode) has +47.8 ps
other                            2       ``u_track_queue/incomplete`` and a
                                         stub SRAM's write input
================================ ======= ===================================

Ten worst paths
===============

``scripts/path_split.py`` splits each path into cell delay (clock-to-output
included) and wire delay, and counts the Vt of its cells. The paths come
from a layout session on the same database and sign-off's SS parasitics
(see the correlation below), which reads them within 0.3 ps of sign-off on
the lane paths and 3 ps lower on the port paths.

======== ====== ===== ==== ==== ==========================================
slack    cell   wire  RVT  LVT  startpoint to endpoint
======== ====== ===== ==== ==== ==========================================
-43.3    971.3  19.6  9    10   ``coord_valid`` to lane 10 ``sum[17]``
-42.2    969.3  20.1  9    10   ``coord_valid`` to lane 10 ``sum[14]``
-41.5    405.1  29.8  5    7    ``trk_out_ready`` to window 0 gate 869
-40.9    400.4  34.0  5    7    ``trk_out_ready`` to window 5 gate 807
-40.0    405.1  29.0  5    7    ``trk_out_ready`` to window 0 gate 868
-39.0    400.4  33.8  5    7    ``trk_out_ready`` to window 5 gate 806
-38.7    400.4  32.6  5    7    ``trk_out_ready`` to window 5 gate 805
-37.1    398.0  28.6  5    7    ``trk_out_ready`` to window 2 gate 845
-36.6    967.2  19.4  11   9    ``coord_valid`` to lane 8 ``sum[21]``
-36.5    400.4  31.4  5    7    ``trk_out_ready`` to window 5 gate 803
======== ====== ===== ==== ==== ==========================================

Every one is cell delay: wires add 2 to 8%. The lane paths already hold ten
LVT cells each from the 1.4 repair, and their nine RVT cells include the
launching register (92.7 ps clock to output) and the adder cells at the end
of the carry chain. The port paths spend the 450 ps input budget, four hold
buffers that serve the input's hold at FF, and the setup time of an RVT
clock gate (ICGx5, 79.8 ps at SS), which sits 115 ps earlier in the tree
than the mean register that the budget counts from.

What LVT would give
===================

In ASAP7 an LVT cell has the footprint and pins of its RVT twin and is
about 25% faster at SS. Swapping the RVT cells of every failing cone
(about 900 cells, a 1.2-point drop of the 90.8% RVT share) gives the lane
paths 9 cells of about 45 ps each at 25%, some 100 ps, and the port paths 5
cells of 20 ps, some 25 ps. On that estimate the lane, parameter and stub
fetch classes close with margin, and the 56 port paths to the duplicate
window clock gates come within a few picoseconds of zero. The estimate is
checked in ``runs/fast-2.rst``.

Correlation of the layout timer with sign-off (R50)
====================================================

Closing by Vt swaps on a routed database needs the layout session's timer
to read what sign-off reads. We timed three paths, one through the counter
alias decode, one through a lane multiplier and one SRAM read, in layout
sessions on the 1.4 database (``flow/fast_correlate.tcl``), and compared
them with sign-off's figures of ``fast_step1``:

================= ========= ============= ============== ==============
path              sign-off  session, its  session, own   session, own
                            SPEF          SPEF per       extraction in
                                          corner         two corners
================= ========= ============= ============== ==============
alias decode      +49.3     +49.4         +25.8          +513.1
lane multiplier   +17.3     +17.0         +10.9          +48.8
worst lane path   -43.0     -43.3         -55.3          +105.6
SRAM read         +513.9    +513.9        +517.3         +606.5
worst hold, FF    +8.3      +7.8          +7.7           -41.9
================= ========= ============= ============== ==============

All figures are in ps. What the columns show:

- **Derates, clock reconvergence pessimism and uncertainty** agree. With
  sign-off's SPEF read into the layout session, the paths read within
  0.3 ps, and hold within 0.5 ps.
- **Corners loaded in one session.** ``extract_parasitics`` in a session
  with the slow and the fast corner defined annotated neither
  (``report_parasitic_annotation``: 81,636 unannotated drivers), so the
  paths were timed without wires: hundreds of picoseconds optimistic on setup, and
  50 ps pessimistic on hold at the SRAM inputs, whose clock then arrives too
  early. The flow therefore extracts once and reads the SPEF for each
  corner, as sign-off does.
- **Parasitics.** The layout tool's own extraction of the same database,
  with the same rules and cut resistances, has a median 11% more
  capacitance per net and 2% more resistance than sign-off's. Logic paths
  therefore read 6 to 24 ps slower in the layout session, and the SRAM
  read, which has little wire, 3 ps faster. Setting sign-off's cut
  resistances on the layers changed nothing, since the platform's RC
  settings already give the same values.

The Vt stage times with the layout tool's own SPEF of the start, which the
swaps do not change, and keeps 5 ps of setup and 3 ps of hold margin in its
own timer (``FAST_SETUP_MARGIN`` and ``FAST_HOLD_MARGIN`` in the Makefile).
The setup margin covers the 3 ps by which the session can read an SRAM read
faster than sign-off. Logic paths come out 6 to 24 ps better at sign-off
than in the stage.

Not checked
===========

The correlation covers three paths and the worst of each corner. We did not
compare every endpoint.
