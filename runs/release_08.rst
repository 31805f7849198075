..
   ==================================================================
   release_08.rst : release run of version 5.1
   ==================================================================

====================================
Record release_08: release 5.1 run
====================================

1. Run
======

Commit ``79bdc63`` was cloned into a new folder beside the locked files,
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record``
was run there, from 13:10 to 17:10. CI (``.ci/run``, empty HOME) ran in
another clone of the same commit beside it. ``make signoff`` rebuilt all
three levels from synthesis. The lane's DEF was equal to release 4.0's
(``make check-release40``), and the release 4.0 top's and the compact
top's DEF were those of layout runs ``top_route_51`` and
``compact_route_07`` in the working build, byte for byte. The sign-off
runs wrote their figures to the clone's ``runs/signoff.csv``, from which
the lane's and the top's rows were taken.

2. Verdicts
===========

The results of the steps of ``make signoff`` are listed below.

============================================  ======================================
Step                                          Result
============================================  ======================================
Lane layout (``make final-lane``)             built, 422 s
Release 4.0 top layout (``make final-top``)   built, 401 s
Compact layout (``TOP_LEVEL=compact``)        built, 303 s
Lane DEF against release 4.0, its faults      PASS, both faults refused
Sign-off of ``mfsr_lane`` (signoff_lane_31)   SIGNOFF PASS, 28 checks, 1,686 s
Sign-off of ``mfsr`` (signoff_top_49)         SIGNOFF PASS, 30 checks, 3,511 s
Sign-off of ``mfsr_compact``                  SIGNOFF FAIL, crossings, 3,666 s
(signoff_compact_04)
Scan shift, lane, 4.0 top, compact, faults    SCAN CHECK PASS (869 to 871, 497 to
                                              992, 497 to 993), faults refused
Flat timing, 4.0 top, 3 modes, SS, FF         pass, +5.7 ps setup, +1.7 ps hold,
                                              1,731 s
Flat timing, compact top                      no verdict, stopped by hand
Flat timing's faults                          no verdict, stopped by hand; PASS
                                              when run again in the same clone
Four-state reset, RTL, both tops, fault       PASS
Routed counts, lane, both tops, fault         PASS (32,184, 40,489, 39,862 cells)
Floorplan check, lane, both tops              PASS
SRAM clock slew and its faults                PASS
Hand-off of the three levels, faults          HANDOFF CHECK PASS, faults refused
``make signoff`` in all                       26 passed, 3 failed
============================================  ======================================

The last lines of the three sign-offs were::

   SIGNOFF PASS mfsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfsr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF FAIL mfsr_compact (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, record

The compact top's crossing check failed because scan chain 55 ended on a
synchronizer's first stage::

   fail reset/u_fabric_reset_sync.stage[1]: u_merge_reset_sync.stage[1] to u_merge_reset_to_fabric.meta: stage 1 of 2 (u_merge_reset_to_fabric.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[55], u_merge_reset_to_fabric.q

The compact top's flat timing and the flat timing's faults were ended by
a stop meant for a flat timing run in the working build, which matched
their processes too, so the run gave them no verdict. ``make
check-flat-fails`` was run again in the same clone afterwards
(every fault refused). The compact top's flat timing on this layout was not
run again, since the layout was replaced.

3. After the run
================

Commit ``872262e`` keeps the first stage of every synchronizer off a scan
chain's end. In the working build it left the lane's and the release 4.0
top's DEF, netlist, SPEF and views byte-equal to those of this run, and
laid the compact top out again (``compact_route_08``). Its sign-off there
(``signoff_compact_05``, ``--record``) gave SIGNOFF FAIL on the slack check alone, with hold 1.4 ps short at FF
on 73 input stream pins (record ``layout51_01``). Its scan,
four-state reset, count and floorplan checks passed on the same layout
(chains of 497 to 993 flip-flops, 40,063 cells, SLVT 16.05%, 25 of 25
spare groups), and its flat timing failed on the same hold miss
(-1.4 ps at FF on ``pin_data[231]``, +9.3 ps setup at SS). ``make
regress`` on the same RTL gave REGRESS PASS (16,848,041 cycles, 492
pixels per 1,000 cycles), and CI passed 16 of 16 on ``79bdc63``.

``make handoff`` in the working build gave HANDOFF CHECK PASS at all
three levels, with a note that the compact top's views are not signed
off, and ``make check-handoff-fails`` refused every fault. It took the
lane's and the release 4.0 top's GDS from this run, since the working
build's streams of the same layouts differ from them only in their time
stamps, and the hand-off check holds each GDS to the one its sign-off
read.

The next whole ``make signoff`` from a clean checkout, of ``c43d000``,
is record ``release_09``.
