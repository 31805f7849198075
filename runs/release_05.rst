..
   ==================================================================
   release_05.rst : release run of version 3.0
   ==================================================================

=====================================
Run release_05: release 3.0
=====================================

1. Run
======

Commit ``d2d2964`` was cloned into a new folder with an empty build
folder, and the commands below were run, the second beside the first,
and the third after them::

   make signoff SIGNOFF_ARGS=--release
   make regress
   make handoff

The sign-off run took 58 minutes, from 11:32 to 12:30, and the
regression ran beside it for its first three minutes. ``make signoff``
rebuilt both levels from synthesis. The DEF of the lane's final stage and
of the top's ECO stage came out equal, byte for byte, to those of layout
runs ``lane_route_28`` and ``top_route_44``. Each sign-off compared its
figures with ``runs/signoff.csv`` (record check), which the sign-off runs
``signoff_lane_28`` and ``signoff_top_44`` had written. The folder had no
copy of the locked files beside it, so the lock check did not apply
there; it passes at every landing. The commit is tagged ``v3.0``.

2. Verdicts
===========

The results of every step of ``make signoff`` and of the two other
commands are listed below.

=====================================  =====================================
Step                                   Result
=====================================  =====================================
Lane layout (``make final-lane``)      built, 162 s
Top layout (``make final-top``)        built, 130 s
Sign-off of ``mfsr_lane``, --release   SIGNOFF PASS, 28 checks (record
                                       check included), 799 s
Sign-off of ``mfsr``, --release        SIGNOFF PASS, 30 checks (record
                                       and faults checks included),
                                       1,260 s
Scan shift, lane and top               SCAN CHECK PASS at both levels
Scan check's faults                    every fault refused
Flat timing, 3 modes, SS and FF        pass, 636 s
Flat timing's faults                   every fault refused
Four-state reset, RTL                  RESET X PASS
Four-state reset, routed netlists      RESET X GATES PASS
Gate-level reset check's fault         refused
Routed counts, lane and top            PASS
Count check's faults                   refused
Floorplan check with spare groups      PASS, faults refused
SRAM clock slew, every pin             PASS, 59.4 ps worst at SS
SRAM clock slew check's faults         every fault refused
Hand-off and its faults                HANDOFF CHECK PASS at both levels,
                                       faults refused
``make signoff`` in all                20 passed, 0 failed
``make regress``                       REGRESS PASS, 16,848,468 cycles of
                                       17,500,000, 492 pixels per 1,000
                                       cycles, 8,294,400 pixels checked
``make handoff`` on its own            HANDOFF CHECK PASS at both levels
=====================================  =====================================

The last lines of the two sign-offs were::

   SIGNOFF PASS mfsr_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfsr: 30 passed; not applicable: lock, frozen, antenna, rebuilt

3. Not covered
==============

The release run reran no layout trial of record ``layout30_01`` and ran
no fault of the gate check (``tests/gates/run.sh --fails``, about 50
minutes), which CI does not run either. The regression runs one whole
frame on one seed.
