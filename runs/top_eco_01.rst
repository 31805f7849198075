..
   ==================================================================
   top_eco_01.rst : hold ECO and port hold margin of the top
   ==================================================================

================================================================================
Runs top_eco_01, top_eco_02 and top_route_15 to top_route_25: input port hold
================================================================================

1. Cause
========

Run signoff_top_04 failed on hold alone, on one input port path in both
modes at the fast corner::

   hold/func/FF  -0.0007 ns (at least 0), s_axis_tdata[4] to
                 u_distributor.capture_data[4]$_DFFE_PP_/D

The input ports have a minimum input delay of 0 from the mean clock
arrival, and with the 5% derates the capture registers at the west pins
are clocked about 45 ps after the reference register at the fast corner.
Every such path therefore needs about 60 ps of data delay, which the
tree stage gives with hold buffers. On the layout of top_route_14 the
path above had 15.8 ps of hold after the tree stage, 10.5 ps after the
repair on global routes and 0.4 ps once extracted. Its four hold buffers
had been RVT after the tree stage and were LVT and SLVT at the end, moved
there by the setup repair on global routes, where hold was repaired in
the fabric domain only. The data delay fell from 80.4 to 60.6 ps while
the capture clock came 4.6 ps closer to the reference.

For each group of input ports of that layout, the fast-corner hold lost
from the tree stage and from the repair on global routes to extraction
is listed below.

==================  =====  ===========================  ==========================
Ports               Paths  Largest loss from the tree   Largest loss from global
                           stage (ps)                   routing (ps)
==================  =====  ===========================  ==========================
``s_axis_tdata``    256    15.9                         12.9
``s_axis_tdest``    3      8.8                          13.4
``s_axis_tvalid``   1      12.9                         9.7
``s_axis_tuser``    2      6.6                          11.4
``s_axis_tlast``    1      1.2                          9.1
``ahb_*``           21     7.7                          9.5
``scan_in``         56     75.6                         42.5
==================  =====  ===========================  ==========================

The scan inputs kept at least 7.2 ps, since they start with far more,
and ``m_axis_tready`` gained hold.

2. ECO on the routed top (top_eco_01)
=====================================

The new stage ``flow/top/7_eco.tcl`` (``make eco-top``) was run on the
routed top of top_route_14. The top was first rebuilt from the same
netlists by ``make final-top``, and every stage's DEF equalled that of
top_route_14. The stage extracts the layout, reads the functional and
shift constraints after the parasitics, as sign-off does, and repairs
every path with less than 5 ps of hold, since the layout tools' timer
reads hold about 1 ps above sign-off's on this layout (0.4 against
-0.7 ps)::

   top 7_eco: before, func fast corner, worst setup slack 158.8 ps, worst hold slack 0.1 ps
   top 7_eco: repaired, 13 hold buffers, 38 cells resized, 16 cells moved, 135 nets routed again
   top 7_eco: 0 routing violations, 0 antenna violations
   top 7_eco: after, func fast corner, worst setup slack 148.7 ps, worst hold slack 5.2 ps

The stage's own timing before and after the ECO is listed below, as the
worst slack in ps.

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   slow    20.2          18.9         18.2         27.4
func   fast    158.8         148.7        0.1          5.2
shift  slow    494.1         494.1        18.2         27.4
shift  fast    737.9         737.9        0.1          5.2
=====  ======  ============  ===========  ===========  ==========

The sign-off command then judged slack and electrical rules on the ECO
layout (``--only slack,electrical``), against signoff_top_04 on the same
layout before the ECO, as listed below in ps.

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   SS      28.8          19.0         21.1         27.0
func   TT      116.0         103.7        7.2          12.4
func   FF      159.8         149.3        -0.7         3.6
shift  SS      499.5         499.5        21.1         27.0
shift  TT      655.6         655.6        7.2          12.4
shift  FF      739.8         739.8        -0.7         3.6
=====  ======  ============  ===========  ===========  ==========

The worst paths after the ECO are::

   hold/func/FF   pass 0.003627 ns, s_axis_tdata[7] to u_distributor.capture_data[7]$_DFFE_PP_/D
   setup/func/SS  pass 0.018955 ns, s_axis_tvalid to u_distributor.s_axis_tready$_DFF_P_/D

Every slack and all 13 electrical items passed. The run ends in FAIL only
because the two hold rows of ``signoff/pending`` now have nothing under
them. The ECO cost 9.8 ps of setup on ``s_axis_tvalid``, whose path into
``s_axis_tready`` got hold buffers. A second partial run on the same
layout passed placement (4 items) and routing (5 items, no opens, shorts
or rule markers), and antennas are not applicable in the kit. The top
has 37,967 standard cells against 37,954 before, with 13.04% SLVT
(13.13% before) and none outside the approved list.

3. Port hold margin in the flow
===============================

The fix at the cause repairs the input-port paths to a port margin of
25 ps, while every other path keeps the 12 ps hold margin. For a repair,
the minimum input delays are lowered by the difference on a copy of the
constraints that only the repair sees. After the setup repair on global
routes, hold is now repaired on the paths from input ports as well as in
the fabric domain, and the merge domain's register and lane paths stay
excluded as before.

The margin was first applied in the tree stage too. The runs below were
made on two placements: the one of top_route_14 (A) and the one with the
east lane column one M5 track further west (B), which keeps the channel
between the columns at 11.958 um instead of 12.006 um. A margin of
12 ps means the port paths were repaired like any other. The figures are
the final stage's extracted setup at the slow corner and hold at the
fast corner, with the ECO stage's result after them.

============  =====  ===========  ============  ======  ======  =================================
Run           Place  Tree stage   After global  Setup   Hold    ECO stage
                     (ps)         routing (ps)  (ps)    (ps)
============  =====  ===========  ============  ======  ======  =================================
top_route_14  A      12           not repaired  21.1    0.4     top_eco_01, 13 buffers
top_route_15  A      25           25            23.9    7.5     nothing to repair
top_route_16  A      18           18            24.9    -4.0    5 buffers, hold 5.8, setup 13.3
top_route_17  A      12           12            21.7    1.6     2 buffers, hold 5.4, setup 18.6
top_route_18  A      12           18            15.6    2.3     1 buffer, hold 6.6, setup 14.9
top_route_19  A      12           25            8.0     2.2     1 buffer, hold 7.7, setup 10.8
top_route_20  B      25           25            -39.5   -0.6    18 buffers, stopped on setup
top_route_21  B      18           18            -7.6    4.3     3 buffers, stopped on setup
top_route_22  B      12           12            7.3     3.3     not run
top_route_23  B      12           18            5.6     4.2     nothing to repair
top_route_24  B      12           25            6.4     3.5     nothing to repair
top_route_25  B      12           30            6.2     3.8     nothing to repair
============  =====  ===========  ============  ======  ======  =================================

On placement B the tree-stage margin padded input paths whose setup the
placement estimate already read as tight, and the setup repair on global
routes could not win the setup back, for example -39.5 ps on
``s_axis_tvalid`` into ``s_axis_tready``. With the margin applied after
global routing only, neither placement missed setup, and the ECO stage
had one buffer or nothing to add. The flow keeps that setting, and
top_route_24 is the current layout. In its final stage the worst hold
path is ``s_axis_tvalid`` into ``s_axis_tready``, whose logic leaves it
little room between setup and hold. The ECO stage, which reads the
constraints after the parasitics as sign-off does, found 6.3 ps there
and changed nothing.

The sign-off command then judged slack, electrical rules and clocks on
top_route_24 (run top_eco_02, ``--only slack,electrical,clocks``). It
passed every slack, all 13 electrical items and all 16 clock items, and
failed only on the two pending rows that now have nothing under them.
Its worst slacks are listed below in ps.

=====  ======  =====  =====
Mode   Corner  Setup  Hold
=====  ======  =====  =====
func   SS      12.4   32.7
func   TT      100.8  18.3
func   FF      146.9  7.6
shift  SS      499.7  32.7
shift  TT      657.1  18.3
shift  FF      736.1  7.6
=====  ======  =====  =====

The worst hold is no longer on an input port::

   hold/func/FF   pass 0.007555 ns, u_normalizer.record_data[14]$_DFFE_PP_/QN to u_normalizer.record_data[5]$_DFFE_PP_/SI
   setup/func/SS  pass 0.012408 ns, s_axis_tdata[107] to u_distributor.capture_data[107]$_DFFE_PP_/D

The top of top_route_24 has 38,262 standard cells, 13.33% of them SLVT,
and none outside the approved list.

4. Not checked
==============

No whole sign-off was run on either layout, so DRC, LVS, drop, the
levels check and the rest were not judged. The routing and placement of
top_route_24 were checked only by the flow's own stage checks (0
violations), not by sign-off. The lane was rebuilt with the flow of
these runs, and every stage's DEF and every view equalled those of
lane_route_09, so its run signoff_lane_04 still stands for it. The
project's scan and flat timing checks were not rerun on either layout,
and the cell counts above were made by hand on ``7_eco.def``, since
``make count-routed-top`` still reads ``6_final.def``. The margins were
judged on two placements only, and a move of the east column by 48 nm
changed the final setup by over 60 ps with the tree-stage margin, so the
top's results stay sensitive to placement.
