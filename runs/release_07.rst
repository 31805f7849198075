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

The sign-off run started at 02:05, and the regression ran beside it for
its first six minutes, with the project's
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
checked with no miss. The later steps of ``make signoff`` and ``make
handoff`` had not ended when this record was written.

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
Flat timing, compact top                      not ended when this record was written
Flat timing's faults                          not ended when this record was written
Four-state reset, RTL                         not ended when this record was written
Four-state reset, 4.0 top netlists            not ended when this record was written
Four-state reset, compact netlists            not ended when this record was written
Gate-level reset check's fault                not ended when this record was written
Routed counts, lane                           not ended when this record was written
Routed counts, 4.0 top                        not ended when this record was written
Routed counts, compact top                    not ended when this record was written
Count check's faults                          not ended when this record was written
Floorplan check, lane and 4.0 top             not ended when this record was written
Floorplan check, compact top                  not ended when this record was written
SRAM clock slew, every pin                    not ended when this record was written
SRAM clock slew check's faults                not ended when this record was written
Hand-off of the three levels                  not ended when this record was written
Hand-off check's faults                       not ended when this record was written
``make signoff`` in all                       not ended when this record was written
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
