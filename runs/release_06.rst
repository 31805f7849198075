..
   ==================================================================
   release_06.rst : release run of version 4.0
   ==================================================================

====================================
Record release_06: release 4.0 run
====================================

1. Run
======

Commit ``80f5f84`` was cloned into a new folder beside the locked files,
with an empty build folder, and the commands below were run, the second
beside the first, and the third after them::

   make signoff SIGNOFF_ARGS=--release
   make regress
   make handoff

The sign-off run took 46 minutes, from 18:41 to 19:27, and the
regression ran beside it for its first two minutes, with the project's
CI in another clone beside it from 18:53. ``make signoff`` rebuilt both
levels from synthesis. The DEF of the lane's final stage and of the top's
ECO stage came out equal, byte for byte, to those of layout runs
``lane_route_29`` and ``top_route_48``. Each sign-off compared its figures
with ``runs/signoff.csv`` (record check), which the sign-off runs
``signoff_lane_30`` and ``signoff_top_47`` had written, and the folder's
place beside the locked files let the lock check run at both levels. The
commit is tagged ``v4.0``.

2. Verdicts
===========

The results of every step of ``make signoff`` and of the two other
commands are listed below.

=====================================  =====================================
Step                                   Result
=====================================  =====================================
Lane layout (``make final-lane``)      built, 105 s
Top layout (``make final-top``)        built, 97 s
Sign-off of ``mfsr_lane``, --release   SIGNOFF PASS, 29 checks (lock and
                                       record checks included), 559 s
Sign-off of ``mfsr``, --release        SIGNOFF PASS, 31 checks (lock,
                                       record and faults checks
                                       included), 1,101 s
Scan shift, lane and top               SCAN CHECK PASS at both levels,
                                       chains of 869 to 871 and 497 to
                                       992 flip-flops
Scan check's faults                    every fault refused
Flat timing, 3 modes, SS and FF        pass, 481 s, +1.5 ps setup and
                                       +1.3 ps hold on input pins
Flat timing's faults                   every fault refused
Four-state reset, RTL                  RESET X PASS
Four-state reset, routed netlists      RESET X GATES PASS
Gate-level reset check's fault         refused
Routed counts, lane and top            PASS, 32,184 and 39,427 cells, 0
                                       outside the list, SLVT 7.26% and
                                       16.60%
Count check's faults                   refused
Floorplan check with spare groups      PASS, faults refused
SRAM clock slew, every pin             PASS, 55.0 ps worst at SS
SRAM clock slew check's faults         every fault refused
Hand-off and its faults                HANDOFF CHECK PASS at both levels,
                                       faults refused
``make signoff`` in all                20 passed, 0 failed
``make regress``                       REGRESS PASS, 16,848,041 cycles of
                                       17,500,000, 492 pixels per 1,000
                                       cycles, 8,294,400 pixels checked
``make handoff`` on its own            HANDOFF CHECK PASS at both levels
=====================================  =====================================

The last lines of the two sign-offs were::

   SIGNOFF PASS mfsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfsr: 31 passed; not applicable: frozen, antenna, rebuilt

3. Not covered
==============

The release run reran no layout trial of record ``layout40_01`` and ran
no fault of the gate check (``tests/gates/run.sh --fails``, about 50
minutes), which CI does not run either. The gate check with its faults
was run on the RTL of ``b888bfb`` before the freeze. The regression runs
one whole frame on one seed.
