================================================
fast-hold: hold at FF in both timers (R57)
================================================

Design review R57 asked for every hold endpoint under 20 ps at FF, in
``func`` and ``shift``, in both the layout session and sign-off, since the
Vt stage checks hold in its own session alone.

The run
=======

``make fast-hold-list`` (``flow/fast_hold_list.tcl``,
``scripts/hold_compare.py``, commit ``bfd961b``) on the build of signoff-16:
the layout session reads the fast grade's final database, the grade's SDC
of each mode and sign-off's FF parasitics of ``trf_slice_fast``, one corner
per session, and lists every endpoint under 40 ps. The comparison takes
sign-off's figure of each endpoint from the timing table that signoff-16
wrote for the same mode at FF, and counts the endpoints under 20 ps in
either timer. "diff" is the layout session's slack less sign-off's, in ps,
over the endpoints under 20 ps in either; a positive figure means that the
layout session reads more hold slack than sign-off does.

The table below is the output of ``make fast-hold-list``, as it ran:

.. code-block:: text

   ===== ======== ====== ==== ============= =========== ======== =========== ======== ========
   mode  sign-off layout both sign-off only layout only diff min diff median diff max unlisted
   ===== ======== ====== ==== ============= =========== ======== =========== ======== ========
   func  7773     7773   7752 21            21          -17.5    +0.0        +0.5     0
   shift 7773     7759   7753 20            6           -1.2     +0.0        +0.5     0
   ===== ======== ====== ==== ============= =========== ======== =========== ======== ========

The worst ten are the same in both modes (ps):

.. code-block:: text

   sign-off layout endpoint
   +8.1     +8.5   u_dup_window/send_valid$_SDFFE_PP0P_/D
   +8.3     +7.8   u_crossing/held_write_data[31]$_DFF_P_/D
   +9.2     +9.6   u_stub_store/lane_b_data[17]$_DFF_P_/D
   +9.2     +9.2   u_stub_store/g_layer[1].u_buffer.g_entry[15].data[10]$_DFF_P_/SI
   +9.2     +9.2   u_fit_engine/g_lane[7].g_used.u_lane.u_multiplier.sum[12]$_DFF_P_/SI
   +9.2     +8.7   u_crossing/held_write_data[11]$_DFF_P_/D
   +9.4     +9.4   u_stub_store/g_layer[5].u_buffer.g_entry[29].data[17]$_DFF_P_/SI
   +9.6     +9.1   u_crossing/held_write_data[6]$_DFF_P_/D
   +9.6     +9.6   u_stub_store/g_layer[2].u_buffer.g_entry[21].data[24]$_DFF_P_/SI
   +9.6     +9.6   u_stub_store/g_layer[1].u_buffer.g_entry[8].data[10]$_DFF_P_/SI

What it shows
=============

- On sign-off's parasitics the layout session reads at most 0.5 ps more
  hold slack than sign-off on any endpoint under 20 ps, in either mode.
  Where the two differ by more, the session reads less (down to -17.5 ps
  in ``func``), which is on the safe side. The Vt stage's 3 ps hold margin
  covers the 0.5 ps. The stage itself times on its own extraction, which
  this run does not measure for hold.
- No endpoint under 20 ps in sign-off is missing from the layout list
  ("unlisted" 0), and no endpoint of the list is one that sign-off does not
  time.
- The worst endpoint of the grade is the duplicate window's
  ``send_valid`` (+8.1 ps in sign-off's report at FF in ``func``). Its
  path runs from ``trk_out_ready`` through the port's first hold buffer,
  where the metal change of ``runs/fast-2.rst`` moved the window's NOR3,
  and then through that NOR3 and an inverter, both LVT, and an RVT AOI21.
  The slack is counted after the 8 ps hold uncertainty, and it is 0.2 ps
  less than the worst hold of 1.4 (+8.3 ps, the bus write data). The
  others of the ten are the bus write data and a stub input held from
  their ports, and QN-to-SI links of the scan chains, the same endpoints
  that lead the base layout's list.
- The same comparison on the base layout of signoff-16's build
  (``trf_slice``, ``func``, a trial of the script before it ran on the fast
  grade) gave 7,782 and 7,780 endpoints, diff -22.0 to +0.8 ps, median 0.

The figures rest on sign-off's FF SPEF and the FF views of the SRAMs,
which are typical-only (the SRAM paths are estimates).
