..
   ==================================================================
   release_07.rst : release run of version 5.0
   ==================================================================

====================================
Record release_07: release 5.0 run
====================================

1. Run
======

Commit ``b1a7909`` was cloned into a new folder beside the locked files,
with an empty build folder, and the commands below were run, the second
beside the first, and the third after them::

   make signoff SIGNOFF_ARGS=--release
   make regress
   make handoff

The sign-off run took 225 minutes, from 02:05 to 05:51, and the
regression ran beside it for its first six minutes, with the project's
CI in another clone of the same commit beside it from 02:16.
``make signoff`` rebuilt all three levels from synthesis. Its first own
check, ``make check-release40``, found the lane's final DEF and the
release 4.0 top's ECO DEF equal, byte for byte, to those that a clean
checkout of release 4.0 (``80f5f84``) builds, whose hashes
``runs/release40_layouts.sha256`` holds; so the lane is that of layout
run ``lane_route_29`` and the release 4.0 top that of ``top_route_48``
and release run ``release_06``. The compact top's ECO DEF was that of
layout run ``compact_route_06`` (sha256 ``fe7c3c903106ead6``). Each
sign-off compared its figures with ``runs/signoff.csv`` (record check),
which the sign-off runs ``signoff_lane_30``, ``signoff_top_47`` and
``signoff_compact_03`` had written, and the folder's place beside the
locked files let the lock check run at all three levels. The commit is
tagged ``v5.0``.

2. Verdicts
===========

The results of every step of ``make signoff`` are listed below. ``make
regress`` gave REGRESS PASS: 16,848,041 cycles for a whole frame against
the bound of 17,500,000, 492 pixels per 1,000 cycles, 8,294,400 pixels
checked with no miss. ``make handoff`` on its own, after ``make
signoff``, gave HANDOFF CHECK PASS for ``mfsr_lane``, ``mfsr`` and
``mfsr_compact``. CI in the other clone gave 16 passed, 0 failed.

============================================  ======================================
Step                                          Result
============================================  ======================================
Lane layout (``make final-lane``)             built, 306 s
Release 4.0 top layout (``make final-top``)   built, 278 s
Compact layout (``TOP_LEVEL=compact``)        built, 258 s
Lane and 4.0 top DEF against release 4.0      PASS, both DEFs equal, 0 s
Its faults                                    both refused, 1 s
Sign-off of ``mfsr_lane``, --release          SIGNOFF PASS, 29 checks, 1,576 s
Sign-off of ``mfsr``, --release               SIGNOFF PASS, 31 checks, 3,548 s
Sign-off of ``mfsr_compact``, --release       SIGNOFF PASS, 31 checks, 3,184 s
Scan shift, lane                              SCAN CHECK PASS, 869 to 871, 10 s
Scan shift, 4.0 top                           SCAN CHECK PASS, 497 to 992, 38 s
Scan shift, compact top                       SCAN CHECK PASS, 497 to 992, 25 s
Scan check's faults                           every fault refused, 9 s
Flat timing, 4.0 top, 3 modes, SS, FF         pass, +1.5 ps setup, +1.3 ps hold,
                                              1,540 s
Flat timing, compact top                      pass, +5.3 ps setup, +1.1 ps hold,
                                              1,666 s
Flat timing's faults                          every fault refused, 436 s
Four-state reset, RTL                         RESET X PASS, 0 s
Four-state reset, 4.0 top netlists            RESET X GATES PASS, 4 s
Four-state reset, compact netlists            RESET X GATES PASS, 3 s
Gate-level reset check's fault                refused, 4 s
Routed counts, lane                           PASS, 32,184 cells, SLVT 7.26%, 3 s
Routed counts, 4.0 top                        PASS, 39,427 cells, SLVT 16.60%, 14 s
Routed counts, compact top                    PASS, 38,739 cells, SLVT 16.57%, 10 s
Count check's faults                          refused, 0 s
Floorplan check, lane and 4.0 top             PASS, faults refused, 57 s
Floorplan check, compact top                  PASS, 25 of 25 groups, faults refused,
                                              47 s
SRAM clock slew, every pin                    PASS, 55.0 ps worst at SS, 282 s
SRAM clock slew check's faults                every fault refused, 148 s
Hand-off of the three levels                  HANDOFF CHECK PASS at all three, 73 s
Hand-off check's faults                       every fault refused, 21 s
``make signoff`` in all                       29 passed, 0 failed
============================================  ======================================

The last lines of the three sign-offs were::

   SIGNOFF PASS mfsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfsr: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS mfsr_compact: 31 passed; not applicable: frozen, antenna, rebuilt

3. Not covered
==============

The release run reran no layout trial of record ``compact_02`` and ran
no fault of the gate check (``tests/gates/run.sh --fails``, about 45
minutes), which CI does not run either. The regression runs one whole
frame on one seed, on the RTL that both tops share.
