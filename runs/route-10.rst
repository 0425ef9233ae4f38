===================================================
route-10 and route-11: hold into the constant SRAMs
===================================================

route-10 was the first layout of the area recovery (``760b68c``: the fit-lane
registers and the thin cells in synthesis, with route-9's global-route
capacity), built from an empty build folder. Setup closed with room, but
hold at the fast corner did not:

::

    slow  setup_worst_ps     80.8  hold_worst_ps     30.7
    fast  setup_worst_ps    413.5  hold_worst_ps     -9.1
    hold_tns_ps -9.5

Both failing paths end at the write data of constant SRAM 3
(``wd_in[38]`` and ``wd_in[26]``), launched by the bus staging flops of the
constant store. The SRAM clock pins hang on buffers below the leaves, so at
the fast corner SRAM 3 captures at 305 ps and the staging flops launch at
245 to 249 ps. The repair at global routing had brought these endpoints to
its 10 ps margin, and the routed extraction took 19 ps of it away.

We gave the repair at global routing 20 ps more hold uncertainty at the 11
SRAM clock pins only (28 ps against the constraints' 8 ps), and took it off
again after the repair (``flow/grt_sram_hold.tcl``). The sign-off
constraints are unchanged. The repair added 1,832 hold buffers instead of
1,600.

========================= ========== ==========
figure                    route-10   route-11
========================= ========== ==========
setup at SS (flow)        +80.8 ps   +80.1 ps
hold at FF (flow)         -9.1 ps    +6.4 ps
hold buffers at global    1,600      1,832
route
overflow, first global    not read   1
route (tracks)
overflow before detailed  3          5
routing (tracks)
router markers            0          0
========================= ========== ==========

The last few tracks of overflow lie in the top gcell row at the north edge,
beside the tops of the layer 3 SRAM and the queue SRAM, as in route-9. They
come from the buffers that the repair at global routing adds on nets from
the north pins, which must pass the SRAM tops where the SRAMs block M1 to
M4. Clearing them would take fewer nets past the SRAM tops or a wider gap in
the SRAM row, which the frozen floorplan doesn't give, and detailed routing
clears them with no marker. Zero overflow before detailed routing was
therefore not reached. The best figure was route-9's, 0 tracks after the
first global route and 2 before detailed routing, before the thin cells and
the hold margin at the SRAM pins. The log of route-10's first global route
was overwritten by route-11 before its last pass was read.
