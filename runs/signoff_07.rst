..
   ==================================================================
   signoff_07.rst : clean-checkout sign-off of both levels
   ==================================================================

=====================================================================
Runs signoff_lane_07 and signoff_top_07: clean-checkout sign-off
=====================================================================

1. Run
======

Commit b208df9 was cloned into a new folder with an empty build folder,
and one command built and judged both levels::

   make signoff SIGNOFF_ARGS=--record

It built the lane (layout lane_route_11, 86 s) and the top through its ECO
stage (top_route_31, 109 s), ran the sign-off of the lane and then of the
top with ``--record``, and then the project's own checks on the same
layouts. Both layouts equal those of lane_route_10 and top_route_30 in
every byte of their DEF. The steps it printed are listed below.

=================  =======  =========
Step               Result   Time (s)
=================  =======  =========
lane-layout        PASS     86
top-layout         PASS     109
signoff-lane       PASS     857
signoff-top        PASS     850
scan-lane          PASS     3
scan-top           PASS     21
scan-fails         PASS     4
flat-timing        PASS     449
flat-fails         PASS     n/r
reset-x            PASS     n/r
count-lane         PASS     n/r
count-top          PASS     n/r
count-fails        PASS     0
floorplan          PASS     3
handoff            PASS     17
handoff-fails      PASS     3
=================  =======  =========

It ended with ``16 passed, 0 failed``. The times marked n/r were not
kept from the summary.

2. Sign-off
===========

The verdicts were::

   SIGNOFF PASS mfsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfsr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst paths of both modes were::

   mfsr_lane  setup/func/SS  0.040904 ns, out_ready to tail_valid$_DFFE_PP_/D
   mfsr_lane  hold/func/FF   0.009475 ns, cfa[0]$_DFF_P_/QN to u_fetch.window[137]$_DFFE_PP_/SI
   mfsr       setup/func/SS  0.01007 ns, s_axis_tdata[98] to u_distributor.capture_data[98]$_DFFE_PP_/D
   mfsr       hold/func/FF   0.009676 ns, s_axis_tdata[26] to u_distributor.capture_data[26]$_DFFE_PP_/D
   mfsr       setup/shift/SS 0.51233 ns, u_regblock.u_crossing.image_sent[3]$_DFFE_PP_/QN to u_regblock.u_merge_status.lane_enable[3]$_DFFE_PP_/D

The main figures are listed below. ``runs/signoff.csv`` holds the
recorded figures of both runs.

==================================  ================  ================
Figure                              signoff_lane_07   signoff_top_07
==================================  ================  ================
Setup slack, SS (ps)                +40.9             +10.1
Hold slack, FF (ps)                 +9.5              +9.7
Shift setup slack, SS (ps)          +5,660.1          +512.3
Workload power, TT (mW)             60.4              376.7
Static drop, worst rail             0.24%             2.05%
Synthesized cells                   28,588            22,611
Lines and branches covered          99.7%, 99.6%      99.6%, 99.5%
Mutants caught, all and control     27/30, 19/20      28/30, 17/20
DRC markers judged, LVS             0, pass           0, pass
Die area (um2)                      15,129.4          133,810.0
==================================  ================  ================

The survivors of both mutant draws are answered in ``mutants_02``.

3. Own checks
=============

The scan check shifted a pattern through every chain of both levels:
eight lane chains of 862 to 866 flip-flops and 56 top chains of 489 to
910. The four-state reset check printed ``RESET X PASS``. The routed
counts are listed below.

==============  ===============  =================  ==========
Level           Standard cells   Outside the list   SLVT
==============  ===============  =================  ==========
``mfsr_lane``   32,754           0                  5.48%
``mfsr``        38,142           0                  15.31%
==============  ===============  =================  ==========

The flat run is recorded as flat_timing_03. The hand-off folders of both
levels were built and their check passed, and the check's failure cases
were refused.
