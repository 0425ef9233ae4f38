=====================================================
skip-wrap: a stub lane's skipped range after the wrap
=====================================================

Each stub lane of the stub store keeps the range of its most recent skip
(``skip_valid``, ``skip_first``, ``skip_last``), and ``query_incomplete`` is
set for any query tag inside a valid range. The range is compared in 8-bit
tags and ``skip_valid`` is cleared only by reset. So we expected the range to
flag the same tags again 256 events later, in events that no stream skipped.
The specification sets ``INCOMPLETE`` only for an event that a stream closed
by a skip.

Run
===

``make skip-wrap-check`` runs ``checks/skip_wrap_tb.sv`` on ``stub_store``
alone, with the SRAM and clock-gate models of ``tb/``. Both lanes take
marker words only, and the fetch and release ports stay idle. Markers are
taken whatever the slots hold, and without stub words the layer buffers
stay empty and ``store_hold`` stays low.

After reset both lanes synchronize on event 0 and close events 1 to 4. Lane
B then sends the marker of 7 while 5 is expected, which closes 5 to 7 by a
skip, and lane A closes 5, 6 and 7 alone. From event 8 on both lanes close
every event in turn, up to event 263. We query tags 4 to 8 right after the
skip, and each of events 261 to 263 (tags 5 to 7) once while it is in
flight and once after both lanes have closed it.

The testbench printed these lines on the current RTL::

  after the skip: event 4 (tag   4): query_closed 1 query_incomplete 0, expected 0  ok
  after the skip: event 5 (tag   5): query_closed 1 query_incomplete 1, expected 1  ok
  after the skip: event 6 (tag   6): query_closed 0 query_incomplete 1, expected 1  ok
  after the skip: event 7 (tag   7): query_closed 0 query_incomplete 1, expected 1  ok
  after the skip: event 8 (tag   8): query_closed 0 query_incomplete 0, expected 0  ok
  SKIP-WRAP SKIPPED PASS: tags 5 to 7 incomplete after lane B's skip, marker errors A 0 B 1
  in flight after wrap: event 261 (tag   5): query_closed 0 query_incomplete 1, expected 0  MISS
  closed after wrap: event 261 (tag   5): query_closed 1 query_incomplete 1, expected 0  MISS
  in flight after wrap: event 262 (tag   6): query_closed 0 query_incomplete 1, expected 0  MISS
  closed after wrap: event 262 (tag   6): query_closed 1 query_incomplete 1, expected 0  MISS
  in flight after wrap: event 263 (tag   7): query_closed 0 query_incomplete 1, expected 0  MISS
  closed after wrap: event 263 (tag   7): query_closed 1 query_incomplete 1, expected 0  MISS
  1587 cycles after reset, 264 markers on lane A and 262 on lane B, marker errors A 0 B 1, 0 hold cycles
  SKIP-WRAP FAIL: 0 misses after the skip, 6 of 6 queries after the wrap

The run takes 1,587 core cycles after reset (1.9 us of simulated time) and
0.2 s of wall time. The target exits with an error.

=============================== ============== ====================
query                           RTL            specification
=============================== ============== ====================
tags 5 to 7 after the skip      incomplete     incomplete
tags 4 and 8 after the skip     complete       complete
events 261 to 263, in flight    incomplete     complete
events 261 to 263, closed       incomplete     complete
=============================== ============== ====================

Conclusion
==========

The defect is confirmed. In the block, every track and end-of-event word of
an event whose tag falls in a lane's last skipped range carries
``INCOMPLETE``, every 256 events, until that lane skips again. The stub
store's part of the flag is exact for the skipped events themselves.

The track queue keeps the range of the track input's last skip in the same
way. In ``rtl/track_queue.sv`` the ``skip_valid`` flag is set by
``skip_start`` and cleared only by reset, and ``own_skip`` compares
``candidate_tag`` with ``skip_first`` and ``skip_last`` in 8 bits. A one-off
run of
``track_queue`` alone, with one end-of-event word per event and a store that
always reports the event closed and complete, dispatched the end tokens of
tags 5 and 6 with ``INCOMPLETE`` after a skip from 5 to 7, and again at
events 261 and 262. That run has no target.

``skip-wrap-check`` stays out of ``make ci`` as a listed miss until the RTL
changes. It fails in any case unless the part right after the skip passed,
so a stub store that never flags a skip is not taken for the known miss. A
copy of ``stub_store.sv`` that never sets ``skip_valid`` fails that part.

ECO
===

A lane's range could be cleared once its expected tag is 128 events past
``skip_last``, where the range no longer lies behind the lane and its
events have long been released. It can't be cleared as soon as the lane has
passed ``skip_last``, because the skip itself moves the lane past it and the
skipped events are still to be dispatched. A copy with that clear in
``build/`` passed the check (``SKIP-WRAP PASS``), and the track queue's
range would need the same change. The RTL is unchanged.

Not checked
===========

The full block's testbench was not run with this traffic, and no stub
words, fetches or releases were driven. The track queue's case was seen in
the one-off run only.
