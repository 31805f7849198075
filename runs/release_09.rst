..
   ==================================================================
   release_09.rst : second release run of version 5.1
   ==================================================================

===========================================
Record release_09: second release 5.1 run
===========================================

1. Run
======

Commit ``c43d000`` was cloned into a new folder beside the locked files,
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record``
was run there, from 18:58 to 22:30. CI (``.ci/run``, empty HOME) ran in
another clone of the same commit beside it and passed 16 of 16 steps.
``make signoff`` rebuilt all three levels from synthesis. Every DEF it
wrote, from the floorplan to the final stage, and the final netlists
were byte-equal to those of the working build: the lane's is release
4.0's (``make check-release40``), the release 4.0 top's is layout run
``top_route_51`` and the compact top's is ``compact_route_09``, the
first whole run on that layout. The sign-off runs wrote their figures
to the clone's ``runs/signoff.csv``. The lane's and the release 4.0
top's rows were unchanged from record ``release_08``, and the compact
top's rows were taken from it.

2. Verdicts
===========

The results of the steps of ``make signoff`` are listed below.

============================================  ======================================
Step                                          Result
============================================  ======================================
Lane layout (``make final-lane``)             built, 332 s
Release 4.0 top layout (``make final-top``)   built, 348 s
Compact layout (``TOP_LEVEL=compact``)        built, 288 s
Lane DEF against release 4.0, its faults      PASS, both faults refused
Sign-off of ``mfsr_lane`` (signoff_lane_32)   SIGNOFF PASS, 28 checks, 1,531 s
Sign-off of ``mfsr`` (signoff_top_50)         SIGNOFF PASS, 30 checks, 3,206 s
Sign-off of ``mfsr_compact``                  SIGNOFF PASS, 30 checks, 2,922 s
(signoff_compact_07)
Scan shift, lane, 4.0 top, compact, faults    SCAN CHECK PASS (869 to 871, 497 to
                                              992, 497 to 993), faults refused
Flat timing, 4.0 top, 3 modes, SS, FF         pass, +5.7 ps setup, +1.7 ps hold,
                                              1,453 s
Flat timing, compact top, 3 modes, SS, FF     pass, +5.2 ps setup, +1.4 ps hold,
                                              1,505 s
Flat timing's faults                          PASS, every fault refused, 421 s
Four-state reset, RTL, both tops, fault       PASS
Routed counts, lane, both tops, fault         PASS (32,184, 40,489, 40,176 cells)
Floorplan check, lane, both tops              PASS
SRAM clock slew and its faults                PASS, 55.0 ps worst at SS
Hand-off of the three levels, faults          HANDOFF CHECK PASS, faults refused
``make signoff`` in all                       29 passed, 0 failed
============================================  ======================================

The last lines of the three sign-offs were::

   SIGNOFF PASS mfsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfsr: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS mfsr_compact: 30 passed; not applicable: frozen, antenna, rebuilt, record

The compact top's worst slack items in the func mode were::

   setup/func/SS  0.005217 ns (at least 0), s_axis_tlast to u_distributor.pin_last$_DFF_P_/D
   hold/func/FF   0.001434 ns (at least 0), s_axis_tdata[27] to u_distributor.pin_data[27]$_DFF_P_/D
   drop/VDD       1.2921 % (at most 2.25), 9.04 mV at u_lane4 (355.2, 123.24)
   drop/VSS       1.4317 % (at most 2.25), 10 mV at u_lane1 (137.04, 123.244)

Its workload power was 247.9 mW (test ``workload``, mode func, TT), its
wire length 357,880 um and its cell area 5,525.5 um2. The routed count
gave 40,176 standard cells, 16.32% of them SLVT, and 400 spare cells
(1.00%) in 25 groups. The flat timing of the compact top read the same
worst paths as its sign-off, in all three modes.

3. What the run settles
=======================

The run is the first whole sign-off of ``compact_route_09`` and the first
whole ``make signoff`` from a clean checkout after the scan chain end fix
(``872262e``) and the compact top's hold floor of 8 ps (``e322c62``).
With it, each row of ``signoff/pending`` was met, and the file is empty
from commit ``971117a``. The sign-offs were run with ``--record``, which
writes the figures and compares none, so they did not stand for the
release bars.

4. Release bars
===============

The clone was then brought to commit ``971117a``, which empties
``signoff/pending`` and holds the compact rows of ``runs/signoff.csv``
(a change to no input of the layouts), and each level's sign-off was run
again on the same build with ``--release``, one after the other::

   signoff run signoff/mfsr_lane.toml --release --out build/signoff/mfsr_lane
   signoff run signoff/mfsr.toml --release --out build/signoff/mfsr
   signoff run signoff/mfsr_compact.toml --release --out build/signoff/mfsr_compact

====================================  ======================================
Run                                   Result
====================================  ======================================
Lane (signoff_lane_33)                SIGNOFF PASS, 29 checks, 1,560 s
Release 4.0 top (signoff_top_51)      SIGNOFF PASS, 31 checks, 3,913 s
Compact top (signoff_compact_08)      SIGNOFF PASS, 31 checks, 4,289 s
====================================  ======================================

The record check of each run compared every figure with the committed
``runs/signoff.csv`` and found each within its bar, and each run read the
same slacks as the run of section 2.
