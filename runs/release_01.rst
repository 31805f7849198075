..
   ==================================================================
   release_01.rst : release run of version 1.0
   ==================================================================

=====================================
Run release_01: release 1.0
=====================================

1. Run
======

Commit ce056ca was cloned into a new folder with an empty build folder,
and the commands below ran one after the other::

   make signoff
   signoff run signoff/mfsr_lane.toml --release --out build/signoff/release_lane
   signoff run signoff/mfsr.toml --release --out build/signoff/release_top
   make handoff
   make regress

The run took 71 minutes, from 06:50 to 08:02. Its RTL and constraints
are those of the clean run of commit b208df9 (record ``signoff_07``), and
its layouts came out equal to that run's. The commit is tagged ``v1.0``.

2. Verdicts
===========

The results are listed below.

==========================================  ========================================
Step                                        Result
==========================================  ========================================
``make signoff``                            16 passed, 0 failed
sign-off of ``mfsr_lane`` in it             SIGNOFF PASS, 29 checks passed
sign-off of ``mfsr`` in it                  SIGNOFF PASS, 30 checks passed
``mfsr_lane`` with ``--release``            SIGNOFF PASS, 29 checks passed
``mfsr`` with ``--release``                 SIGNOFF PASS, 30 checks passed
``make handoff``                            HANDOFF CHECK PASS at both levels
``make regress``                            REGRESS PASS, 16,848,468 cycles
==========================================  ========================================

The two release runs printed::

   SIGNOFF PASS mfsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs of ``make signoff`` compared their figures with
``runs/signoff.csv``, as written by the clean run of b208df9, and the
``record`` check passed at both levels. The own checks of ``make signoff``
(scan shift through every chain, four-state reset, flat timing and its
failure cases, counts, floorplan, hand-off and its failure cases) passed
as in ``signoff_07``. The regression checked 8,294,400 pixels with no miss
and printed ``FIGURE pixels_per_kcycle 492``. The hand-off counts are
recorded in ``handoff_counts_02``.

3. Not checked
==============

The sign-off's DRC deck ran on a sample of windows, as it does without
``--seed``, in the release runs too: 36 of the lane's 168 and 271 of the
top's 1,352. The release run repeated no
mutant survivor by hand. The items listed as weak in the README stand.
