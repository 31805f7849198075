..
   ==================================================================
   release_04.rst : release run of version 2.1
   ==================================================================

=====================================
Run release_04: release 2.1
=====================================

1. Run
======

Commit ``302bb4d`` was cloned into a new folder with an empty build
folder, and the commands below were run, the second beside the first,
and the third after them::

   make signoff SIGNOFF_ARGS=--release
   make regress
   make handoff

The sign-off run took 85 minutes, from 03:09 to 04:34, and the regression
ran beside it for its first two minutes. ``make signoff`` rebuilt both
release 2.0 levels, synthesized the patched RTL and ran the release 2.1
ECO on the rebuilt top. The DEF of the lane's final stage, of the top's
ECO stage, of the ECO's scratch route and of the spliced ECO top came out
equal, byte for byte, to those of ``layout20_01`` and ``eco21_01``. Each
of the three sign-offs compared its figures with ``runs/signoff.csv``
(record check). The commit is tagged ``v2.1``.

2. Verdicts
===========

The results of every step of ``make signoff`` and of the two other
commands are listed below.

=====================================  =====================================
Step                                   Result
=====================================  =====================================
Lane layout (``make final-lane``)      built, 185 s
Top layout (``make final-top``)        built, 140 s
ECO build (``make eco2-synth eco2``)   built, 87 s
Sign-off of ``mfsr_lane``, --release   SIGNOFF PASS, 29 checks (record
                                       check included), 733 s
Sign-off of ``mfsr``, --release        SIGNOFF PASS, 30 checks (record
                                       check included), 1,035 s
Sign-off of ``mfsr_eco2``, --release   SIGNOFF PASS, 32 checks (frozen,
                                       goals, faults and record checks
                                       included), 1,474 s
Scan shift, lane and top               SCAN CHECK PASS at both levels
Scan check's faults                    every fault refused
Flat timing, 3 modes, SS and FF        pass, 618 s
Flat timing's faults                   every fault refused
Four-state reset, RTL                  RESET X PASS
Four-state reset, routed netlists      RESET X GATES PASS
Gate-level reset check's fault         refused
Routed counts, lane and top            PASS
Count check's faults                   refused
Floorplan check with spare groups      PASS, faults refused
ECO scan shift                         SCAN CHECK PASS
ECO flat timing, 3 modes, SS and FF    pass, 217 s
ECO four-state reset, routed netlists  RESET X GATES PASS
ECO routed counts                      PASS, 5 spare cells used
ECO floorplan check                    PASS, 25 of 25 spare groups
Hand-off and its faults                HANDOFF CHECK PASS for release 2.0
                                       and release 2.1 at both levels,
                                       faults refused
``make signoff`` in all                25 passed, 0 failed
``make regress``                       REGRESS PASS, 16,848,468 cycles
``make handoff`` on its own            HANDOFF CHECK PASS for release 2.0
                                       and release 2.1 at both levels
=====================================  =====================================

The last lines of the three sign-offs were::

   SIGNOFF PASS mfsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mfsr_eco2: 32 passed; not applicable: antenna, rebuilt

3. Not covered
==============

``make regress`` runs the release 2.0 RTL, whose full frame makes no write
to a read-only register, so it stands for release 2.1 too. The testbench
of release 2.1 ran inside the ECO's sign-off.
