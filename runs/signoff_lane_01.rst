..
   ==================================================================
   signoff_lane_01.rst : sign-off of the routed lane
   ==================================================================

====================================================
Runs signoff_lane_01 to signoff_lane_03: routed lane
====================================================

1. Runs
=======

The routed lane was judged by the quick sign-off between layouts, and by
the whole sign-off once a layout passed the quick one, never two runs at
once::

   signoff run signoff/mfsr_lane.toml --only slack,electrical --out build/signoff/lane_quick
   signoff run signoff/mfsr_lane.toml --out build/signoff/mfsr_lane

The last two whole runs also wrote their figures to ``runs/signoff.csv``
(``--record``). A whole run took about 15 minutes on eight cores. The
layout judged by each run is listed below.

================  =============  ===============================  =========
Run               Layout         Checks                           Verdict
================  =============  ===============================  =========
signoff_quick_01  lane_route_03  slack, electrical                FAIL
signoff_quick_02  lane_route_05  slack, electrical                PARTIAL
signoff_lane_01   lane_route_06  all                              FAIL
signoff_lane_02   lane_route_07  all, recorded                    FAIL
signoff_lane_03   lane_route_08  all, recorded                    FAIL
================  =============  ===============================  =========

2. Failures and fixes
=====================

The failures that the layout could mend were mended in the next layout.

* signoff_quick_01 found ten pins 2.6 ps over the slew limit of 320 ps
  at the slow corner. The repairs of slew and load now keep 10% of each
  limit in hand (run record lane_route_03).
* signoff_lane_01 found 302 register clock pins over 60 ps of slew at
  the typical corner, up to 144.37 ps, on the leaves that the SRAM clock
  pins had been joined to. Each SRAM now has a clock buffer of its own
  (run record lane_route_07).
* signoff_lane_02 found one input port whose net met logic directly::

     fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready

  The lane's ports had been buffered only where hold repair happened to
  put a buffer. The placement stage now puts a buffer on every switching
  port (80 inputs and 147 outputs), which lane_route_08 is the first
  layout to carry. Its flow figures were +25.7 ps of setup slack and
  +15.0 ps of hold slack, with no router violation, and every input port
  of its routed netlist drives one buffer alone. Electrical passed in
  signoff_lane_03.
* signoff_lane_03 found the static drop over the limit of 0.75%, though
  signoff_lane_02 had passed it::

     fail drop/VDD: 0.92471 % (at most 0.75), 6.47 mV at clkbuf_leaf_102_merge_clk (122.526, 37.53)
     fail drop/VSS: 0.79986 % (at most 0.75), 5.6 mV at clkbuf_leaf_102_merge_clk (122.526, 37.26)

  The worst point lies in the channel between the third frame SRAM pair,
  at the mouth below the SRAM row, where the supply reaches the M2 rails
  only from M5 straps 5.4 um apart. This was not mended in time. Halving
  the strap pitch of the lane to 2.7 um, or adding M3 straps in the
  channels, is the next step.

The failures below are not in the layout, and stood in every whole run.

* structure, ``unread_input``: the lane's ``scan_mode`` input is read by
  nothing, since the lane holds no reset synchronizer. The port is part
  of the fixed lane interface.
* bench, ``pending/run/test=order`` and ``pending/run/test=resets``: the
  two pending rows of the lane's bench covered nothing, since both tests
  pass on the current RTL. The rows were gone by signoff_lane_03, whose
  bench check passed.
* mutants: every test of the top bench fails on the lane RTL as the
  mutation run reads it (4,608 misses in ``test=workload``), while the
  same tests pass on the RTL itself in the bench check. No mutant was
  judged.

3. Results
==========

The figures of the whole runs are listed below. Slacks are the worst
over both modes and all corners.

===================================  ===============  ===============  ===============
Figure                               signoff_lane_01  signoff_lane_02  signoff_lane_03
===================================  ===============  ===============  ===============
Setup slack (ps)                     +37.1            +42.6            +27.3
Hold slack (ps)                      +9.0             +16.0            +14.8
Register clock slew over 60 ps       302 pins         none             none
Ports without a buffer               0                1                0
Static drop, VDD                     passed           passed           0.92%
Cell area (um2)                      4,953.8          4,924.7          4,945.8
Wire length (um)                     240,520          239,370          240,330
Power (mW)                           63.34            63.36            63.40
Checks passed                        23               23               24
===================================  ===============  ===============  ===============

Placement, grid, routing, lvs, drc, power, equiv, rtl, gatesim, bench,
clocks, electrical, slack and corners passed in signoff_lane_03, which
failed structure, mutants and ir. The drc check ran the kit's deck on 36
of the die's 168 windows.

4. Not checked
==============

The SRAM views are typical only, so every path through an SRAM is an
estimate. The kit has no antenna rules, so no antenna check was made.
