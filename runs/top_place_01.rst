..
   ==================================================================
   top_place_01.rst : top placement on the real netlist
   ==================================================================

==========================================================
Runs top_place_01 to top_place_03: synchronized reset path
==========================================================

1. Runs
=======

Run top_place_01 placed the top from the netlist of ``make synth-top``,
after the reset synchronizer's scan bypass had been taken out of the RTL,
with the lane as its abstract and slow timing view. The raw-reset path of
the earlier trial netlist is gone: the reset ports kept 636.0 ps and more
of their 952 ps bound. Run top_place_02 repeated it on the views of
lane_place_02.

2. Failing path
===============

The worst ends of both runs were flip-flops of the normalizer reached from
the last stage of the merge reset synchronizer, as in top_place_02::

   Startpoint: u_merge_reset_sync.stage[1]$_DFF_PP0_
   Endpoint: u_normalizer.done_event[1]$_SDFF_PP0_
   -13.7 slack (VIOLATED)

The synchronizer stood at the north end of the west strip. In
top_place_01 its output reached the normalizer through 13 repair buffers
in series, each feeding some of the synchronous resets on the way, and
then through a second chain of seven buffers behind the gate that clears
``done_event``. Repair strung the buffers at the detailed placement stage,
because global placement had placed the cells for wire length only (run
top_place_04).

Run top_place_03 bounded the fanout of every net at 24 ahead of repair, to
make a tree of the reset net. It added buffers across the whole top and
lengthened the output paths, so it was dropped::

   Startpoint: u_normalizer.m_axis_tdest[1]$_SDFFE_PP0P_
   Endpoint: m_axis_tdest[1] (output port clocked by merge_clk)
   -123.6 slack (VIOLATED)

3. Results
==========

The figures at ``3_place`` are listed below.

==============================  =============  =============  =============
Figure                          top_place_01   top_place_02   top_place_03
==============================  =============  =============  =============
Worst setup slack (ps)          -6.8           -13.7          -123.6
Total negative slack (ps)       -86.8          -76.2          -11,671.3
Utilization after repair        9.3%           9.3%           8.8%
Standard cells                  26,953         26,923         not counted
Cell area, taps included (um2)  not recorded   4,172.0        not recorded
SLVT share                      9.51%          7.87%          not counted
==============================  =============  =============  =============

4. Not checked
==============

Hold was not recorded in these runs. Only the func mode was timed, at the
slow corner and with ideal clocks.
