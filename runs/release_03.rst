..
   ==================================================================
   release_03.rst : release run of version 2.0
   ==================================================================

=====================================
Run release_03: release 2.0
=====================================

1. Run
======

Commit ``b78f150`` was cloned into a new folder with an empty build
folder, and the commands below were run, the second beside the first::

   make signoff SIGNOFF_ARGS=--release
   make regress
   make handoff

The sign-off run took 50 minutes, from 22:07 to 22:57, and the
regression ran beside it from 22:07 to 22:09. The layouts of both levels came out equal to
those of ``layout20_01`` (the same DEF of the lane's final stage and of
the top's ECO stage, byte for byte), and both sign-offs compared their
figures with ``runs/signoff.csv`` as recorded there. The commit is tagged
``v2.0``.

2. Verdicts
===========

The results of every step of ``make signoff`` and of the two other
commands are listed below.

=====================================  =====================================
Step                                   Result
=====================================  =====================================
Lane layout (``make final-lane``)      built
Top layout (``make final-top``)        built
Sign-off of ``mfsr_lane``, --release   SIGNOFF PASS, 29 checks (record
                                       check included)
Sign-off of ``mfsr``, --release        SIGNOFF PASS, 30 checks (record
                                       check included), 1,059 s
Scan shift, lane and top               SCAN CHECK PASS at both levels
Scan check's faults                    every fault refused
Flat timing, 3 modes, SS and FF        pass, 583 s
Flat timing's faults                   every fault refused
Four-state reset, RTL                  RESET X PASS
Four-state reset, routed netlists      RESET X GATES PASS
Gate-level reset check's fault         refused
Routed counts, lane and top            PASS (0 outside the list, SLVT
                                       4.36% and 16.28%)
Count check's faults                   refused
Floorplan check with spare groups      PASS, 20 and 25 groups, faults
                                       refused
Hand-off and its faults                HANDOFF CHECK PASS at both levels,
                                       faults refused
``make signoff`` in all                18 passed, 0 failed
``make regress``                       REGRESS PASS, 16,848,468 cycles
``make handoff`` on its own            HANDOFF CHECK PASS at both levels
=====================================  =====================================

The two sign-offs printed::

   SIGNOFF PASS mfsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The regression checked 8,294,400 pixels with no miss in 16,848,468 cycles
against the bound of 17,500,000, and printed ``FIGURE pixels_per_kcycle
492``, equal to release 1.0.

3. Not checked
==============

The sign-off's DRC deck ran on a sample of windows, as it does without
``--seed``. The run repeated no mutant survivor by hand. The items listed
as weak in the README stand.
