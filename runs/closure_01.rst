..
   ==================================================================
   closure_01.rst : both levels rebuilt after the unit clock gates
   ==================================================================

======================================================================
Runs lane_route_10, top_route_26 to top_route_30 and their sign-off
======================================================================

1. Change
=========

The lane's RTL changed after freeze for two findings of the design review
only. R17 put the strip writer and the window fetcher behind clock gates
of their own, moved the SRAMs onto the fetcher's gated clock, and narrowed
the datapath gate's enable. R18 changed the window fetcher's planning so
that a tile-edge refetch never stalls the lane. Both floorplans now take
the frozen outlines as numbers (R16), and the lane's starting utilization
came out at 52.17% against 52%.

The lane before (signoff_lane_04, RTL of commit 7b8a9fb) and after
(signoff_lane_06) is listed below. Cells are those of synthesis, area is
the routed standard-cell area with taps, and power is the sign-off's
workload power at TT, of which the SRAMs' part is the Liberty view plus
the specification's estimate.

================================  ==============  ==============
Figure                            signoff_lane_04  signoff_lane_06
================================  ==============  ==============
Synthesized cells                 28,011          28,588
Registers                         6,914           6,924
Clock gates                       1               3
Routed cell area (um2)            4,776.6         4,782.6
Setup slack, SS (ps)              +26.1           +40.9
Hold slack, FF (ps)               +15.4           +9.5
Workload power (mW)               62.68           60.37
Standard-cell power (mW)          14.57           13.34
Sequential power (mW)             8.92            7.96
Clock network power (mW)          3.38            3.14
SRAM power (mW)                   48.11           47.03
Static drop, VDD (%)              0.23            0.24
SLVT share of routed cells        4.52%           5.48%
================================  ==============  ==============

The standard-cell power fell by 8.4%, the sequential part by 10.8%. The
workload run holds one unit of nine rows a lane, a third of it the unit
start, so the fetcher's and the datapath's gates are open most of that
run. In the testbench's own measure of the same run the writer's gate is
open in 11.8% of the lane cycles, the fetcher's in 97.6% and the
datapath's in 66.2% (97.6% before).

2. Lane (lane_route_10)
=======================

The lane ran from synthesis to its views in about two minutes on eight
threads. The stage figures are below, from the flow's own timing.

=================  ========  =========  ===========  ===================
Stage              WNS (ps)  Hold (ps)  Util.        SRAM read slack
=================  ========  =========  ===========  ===================
3_place            +42.9     +20.3      54.4%        416.0 ps
4_cts              +20.5     +19.9      56.1%        358.2 ps
5_global_repair    +31.6     +19.9      56.6%        281.1 ps
6_final            +38.0     +12.8      56.6%        273.9 ps
=================  ========  =========  ===========  ===================

The tree's latency rose from 302 to 314 ps to 352 to 358 ps at the slow
corner, because most registers now sit behind a clock gate and the
port registers are balanced against them. Each SRAM is hung beside the
leaf of the fetcher's gated tree nearest to it, 2.5 to 60.2 um away.

The lane's first whole run (signoff_lane_05) failed only on ``record``,
since its figures had moved. signoff_lane_06, with ``--record``, gave
SIGNOFF PASS::

   SIGNOFF PASS mfsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3. Top (top_route_26 to top_route_30)
=====================================

The deeper lane tree moved the top's mean register arrival at the slow
corner from 567 to 700 ps at the tree stage, and the spread of the top's
registers from 94.5 to 136.9 ps. The runs on the new lane are listed
below, with the flow's extracted slack of the final stage and of the ECO
stage.

============  =================================  =========  =========  ==============
Run           Change                             Final      Final      ECO stage
                                                 setup      hold
============  =================================  =========  =========  ==============
top_route_26  flow as merged                     -151.5     +10.3      stopped on
                                                                       setup
top_route_27  hold repaired before and after     -14.9      +10.2      stopped on
              setup on global routes                                   setup
top_route_28  ECO repairs setup too, aim 2 ps    -14.9      +10.2      +2.1 / +10.2
top_route_29  port hold margin 16 ps, ECO aim    -15.2      +10.1      +0.7 / +10.7
              8 ps
top_route_30  port hold margin 10 ps             +10.3      +8.7       nothing to
                                                                       repair,
                                                                       +13.0 / +8.8
============  =================================  =========  =========  ==============

In top_route_26 the setup repair on global routes reached -16.5 ps and
was then taken back whole, because it cost hold slack at input ports that
already missed their 25 ps margin::

   [INFO RSZ-9930] The repair is taken back (WNS -16.483, TNS -422.5, area +0.3%): it cost hold slack.

The repair_design before it had buffered 4,751 nets that cross the lanes,
among them the divider's carry chains in the normalizer, and left setup at
-190 ps. Repairing hold ahead of the setup repair as well as after it
kept the setup repair.

The layout of top_route_28 went to a whole sign-off (signoff_top_05). It
failed on setup alone::

   fail setup/func/SS: -0.003227 ns (at least 0), s_axis_tdata[94] to u_distributor.capture_data[94]$_DFFE_PP_/D; 6 of 14198 endpoints miss

The path carried five hold buffers, 158 ps at SS, while the port paths
kept at least 19.9 ps of hold at FF. The input ports time against a
reference register near the mean clock arrival with no common clock path,
so the 5% derates take about 10% of the latency from setup at SS (75 ps on
this path) and from hold at FF (43 ps). With the deeper tree that window
no longer held a 25 ps hold margin. A port margin of 10 ps, with the ECO
stage repairing what extraction leaves under 5 ps, gave top_route_30.

4. Not checked
==============

The layouts of top_route_26, 27 and 29 went to no sign-off run. The
tree's latency was not reduced: the top still balances its registers to
the lanes' deeper trees, and the port paths depend on the margin above.
