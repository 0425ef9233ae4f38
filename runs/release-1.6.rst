======================================================
release-1.6: the repaired base grade and its grade 1.7
======================================================

Release 1.6 is the function of 1.4 with the repairs of event framing and
dispatch, laid out in a new run at level ``trf_slice_r16``
(``runs/r16.rst``). Release 1.7 is its faster grade at level
``trf_slice_fast`` (``runs/fast-3.rst``), which is not signed off. This
record holds the runs behind both and what stays open.

What has run
============

=========== =========== ================================================ ===============================
run         commit      what                                             result
=========== =========== ================================================ ===============================
r16         ``b494723`` ``make r16-final`` on the development build      layout timer +30.8 ps setup,
                                                                         +9.6 ps hold, 0 router markers
signoff-17  ``b494723`` every check of ``trf_slice_r16`` but the bench   25 passed; goals failed on the
                        items, development build                         bench figures it could not
                                                                         measure
fast-3      ``b1b473f`` ``make fast-final`` on the 1.6 database          +5.1 ps setup, +9.6 ps hold in
                                                                         the layout timer
signoff-18  ``b1b473f`` every physical check of ``trf_slice_fast``,      SIGNOFF PARTIAL: 25 passed
                        development build
signoff-19  ``fbf13fc`` ``make r16-signoff SIGNOFF_ARGS=--record``,      SIGNOFF PASS, 30 passed; own
                        development build                                checks pass; 24 figures
                                                                         recorded
CI dry run  ``9d2e0c3`` ``.ci/run`` on a fresh clone with an empty       pass, 14.1 min, beside the
                        build folder and home, 02:12 to 02:27 UTC        start of signoff-20
signoff-20  ``9d2e0c3`` ``make signoff SIGNOFF_ARGS=--record`` of the    SIGNOFF PASS at ``trf_slice``
                        six levels from a clean clone with an empty      (29), ``trf_slice_eco1``,
                        build folder, 02:12 to 04:47 UTC (2 h 34 min)    ``trf_slice_spares``,
                                                                         ``trf_slice_eco2`` and
                                                                         ``trf_slice_r16`` (30 each);
                                                                         SIGNOFF OPEN at
                                                                         ``trf_slice_fast`` (26 passed,
                                                                         the four ``tb/pending`` items
                                                                         open); every own check passes;
                                                                         make exit 0
release-1.6 ``9d2e0c3`` ``signoff run --release`` at ``trf_slice_r16``   SIGNOFF PASS: 31 passed,
                        on the signoff-20 build, ``--out``               record 26 of 26
                        ``build/signoff/r16_release``, 04:52 to 05:17
                        UTC
=========== =========== ================================================ ===============================

In signoff-20 every committed view of the six levels came out byte for
byte, and the figures that it recorded for the five base levels are the
committed ones to the last digit. Only the rows of ``trf_slice_fast``
changed, from those of 1.5 to those of 1.7, and they are committed from that
run. The 1.6 layout and its synthesis are byte for byte those of the
development build, on which signoff-17 and signoff-19 ran.

==================== ============================== ==============================
figure               1.6 (``trf_slice_r16``)        1.7 (``trf_slice_fast``)
==================== ============================== ==============================
setup at SS          +41.6 ps at 1.188 ns           +7.8 ps at 1.0847 ns
hold at FF           +8.9 ps                        +8.9 ps
drop VDD, VSS        2.31%, 2.73% (1.5 mW per SRAM) 2.53%, 2.98% (1.65 mW per SRAM)
power at TT          59.68 mW                       65.15 mW
bench coverage       98.7% lines, 97.0% branches    open (``tb/pending``)
mutants              29 of 30, 20 of 20 control     open (``tb/pending``)
==================== ============================== ==============================

What stays open
===============

* Release 1.7 is not signed off, and its release run can't pass while the
  bench's counter-clear calibration finds no point at 3.83 core cycles per
  fabric cycle. Its release run was not made.
* The release runs of the four levels of 1.1 to 1.4 were not made again on
  this build. They passed on the signoff-13 build, and those of
  ``trf_slice``, ``trf_slice_eco1`` and ``trf_slice_eco2`` again on the
  signoff-16 build (``runs/release-1.4.rst``, ``runs/release-1.5.rst``), and
  signoff-20 recorded the same figures.
* The open items of the release notes (``doc/release_notes.rst``, Open items
  at 1.6 and 1.7).
