..
   ==================================================================
   top_place_04.rst : top placement with timing-driven global pass
   ==================================================================

===========================================================
Runs top_place_04 to top_place_06: top timing closed
===========================================================

1. Cause and fix
================

Global placement of the top, as of the lane, ran with ``-skip_io``, which
drops the timing weights (run lane_place_03). With the option left out the
placer buffers and sizes the reset net during global placement, the long
serial chains of top_place_02 do not form, and the top meets timing at
the slow corner with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty. No constraint was changed.

Run top_place_05 is the same flow on the views of lane_place_04. Run
top_place_06 is the same again on a newer top netlist, synthesized with
uncommitted edits of the normalizer and its divider (22,602 cells and
6,820 registers in synthesis).

2. Results
==========

The figures at ``3_place`` are listed below, with top_place_02 as the run
before the fix.

===============================  ============  ============  ============  ============
Figure                           top_place_02  top_place_04  top_place_05  top_place_06
===============================  ============  ============  ============  ============
Worst setup slack (ps)           -13.7         +44.6         +72.0         +29.7
Total negative slack (ps)        -76.2         0.0           0.0           0.0
Worst hold slack, ideal (ps)     not recorded  -10.8         -10.6         -10.7
Utilization after repair         9.3%          9.5%          9.5%          10.8%
Standard cells                   26,923        28,189        27,909        31,204
Cell area, taps included (um2)   4,172.0       4,259.7       4,246.0       4,862.7
SLVT share                       7.87%         7.05%         6.87%         7.84%
===============================  ============  ============  ============  ============

The worst path of top_place_05 is in the normalizer's divider::

   Startpoint: u_normalizer.slot$_SDFF_PP0_
   Endpoint: u_normalizer.g_channel[2].u_divider.remainder[2][13]$_DFF_P_
   72.0 slack (MET)

In top_place_04 the ports kept these setup slacks: ``m_axis_*`` outputs
210.9 ps, ``m_axis_tready`` 68.5 ps, ``s_axis_*`` inputs 125.5 ps and
``scan_out`` 608.9 ps. In top_place_06 the two worst ends are port paths,
from ``m_axis_tready`` (+29.7 ps) and to ``scan_out[49]`` (+30.0 ps), so
they are the first to watch after the clock tree.

Run top_place_06 breaks two limits that the layout cannot mend. The check of
the placed floorplan finds chains 48 to 53 at 1,052 to 1,055 flip-flops,
over the specification's 1,000 (6,327 merge-domain flip-flops in the top),
and 31,204 standard cells are over the top's limit of 28,000.

3. Not checked
==============

The pins were not placed again after global placement, and the strips were
left at their floorplan width of 51.24 um. Hold is reported with ideal
clocks and was not repaired. The shift mode and the fast corner were not
timed by the flow.
