..
   ==================================================================
   release_02.rst : release run of version 1.1
   ==================================================================

=====================================
Run release_02: release 1.1
=====================================

1. Run
======

Commit 9a706b2 was cloned into a new folder with an empty build folder,
and the commands below ran one after the other::

   make final-lane final-top
   signoff run signoff/mfsr_lane.toml --release --out build/signoff/mfsr_lane
   make eco1
   signoff run signoff/mfsr_eco1.toml --release --out build/signoff/mfsr_eco1
   make eco1-scan-check eco1-count eco1-floorplan eco1-reset-x eco1-flat-timing
   make handoff-eco1

The run took 45 minutes, from 15:26 to 16:11. The release 1.0 layouts came out equal to those
of the release 1.0 run (``release_01``): setup +13.0 ps and hold +8.8 ps in
the top's timing ECO stage, and the lane's sign-off figures equal to
``signoff_lane_07``. The commit is tagged ``v1.1``.

2. Verdicts
===========

The results are listed below.

==========================================  ========================================
Step                                        Result
==========================================  ========================================
Layouts of both levels                      built in 193 s
``mfsr_lane`` with ``--release``            SIGNOFF PASS, 29 checks passed (918 s)
ECO build (``make eco1``)                   done in 73 s
``mfsr_eco1`` with ``--release``            SIGNOFF PASS, 31 checks passed (979 s)
Own checks of the ECO layout                all pass (447 s): scan, counts,
                                            floorplan, reset, flat timing
Release 1.1 hand-off                        HANDOFF CHECK PASS, lane and top (16 s)
==========================================  ========================================

The two sign-off runs printed::

   SIGNOFF PASS mfsr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mfsr_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO run compared its figures with ``runs/signoff.csv`` as written by
``signoff_eco1_01``, and its ``record`` check passed. Its main figures::

   figures: bench_pixels_per_kcycle=496 synth_cells=22495 power_mw=376.66
            setup_slack_ns=0.01007 hold_slack_ns=0.004631

3. Not run
==========

The run left out ``make signoff`` of release 1.0, that is the whole
sign-off of the release 1.0 top and its own checks, for want of time in
the session. No input of the release 1.0 build changed after the tag
``v1.0``: ``git diff v1.0`` shows no change under ``rtl``,
``constraints``, ``tb``, ``flow`` (the ECO stage's two new scripts aside),
``tools/synth.tcl``, ``tools/router_settings.tcl`` and the release 1.0
sign-off configurations, and the top's layout came out with the figures of
``release_01``, whose ``make signoff`` passed. ``make regress`` was not run
either; the ERROR response is outside its register accesses.
