..
   ==================================================================
   handoff_counts_01.rst : first hand-off folders and their counts
   ==================================================================

=====================================================
Run handoff_counts_01: hand-off views and cell counts
=====================================================

1. Run
======

``make handoff`` was run at commit ``6c645e6`` on the routed databases
that the sign-off runs signoff_lane_04 (layout run lane_route_09) and
signoff_top_04 (layout run top_route_14) judged, with the SPEF of those
runs. The check found every view of both levels present, named for its
design, corner and mode, and found the GDS and DEF of each level among the
inputs of its sign-off run. Run signoff_top_04 gave FAIL on one hold path,
so the top's views are not signed off. ``make check-handoff-fails`` then
refused the lane's folder with its LEF taken away and with its slow and
fast Liberty swapped.

2. Counts
=========

The excerpt below is from ``mfsr_lane.counts.txt`` and ``mfsr.counts.txt``,
which ``scripts/count_report.tcl`` wrote from the routed netlists against
the approved list of ``scripts/kit/restrict_kit.tcl``. The full reports
also list every cell::

   Cell counts of mfsr_lane
   Figure                        Instances  Share        Limit
   standard cells                    32232  100%         none
   outside the approved list             0               0
   RVT                               27631  85.73%       none
   LVT                                3145  9.76%        none
   SLVT                               1456  4.52%        at most 25%
   result                       PASS

   Cell counts of mfsr
   Figure                        Instances  Share        Limit
   standard cells                    37954  100%         none
   outside the approved list             0               0
   RVT                               30372  80.02%       none
   LVT                                2600  6.85%        none
   SLVT                               4982  13.13%       at most 25%
   result                       PASS

The most used cells of each level are listed below.

=============================  =========  =============================  =========
Lane cell                      Instances  Top cell                       Instances
=============================  =========  =============================  =========
``SDFHx1_ASAP7_75t_R``         6,903      ``SDFHx1_ASAP7_75t_R``         6,849
``OAI22xp5_ASAP7_75t_R``       5,674      ``BUFx2_ASAP7_75t_R``          6,819
``INVxp67_ASAP7_75t_R``        2,409      ``OAI22xp5_ASAP7_75t_R``       5,440
``INVx1_ASAP7_75t_R``          1,948      ``INVxp67_ASAP7_75t_R``        2,879
``BUFx2_ASAP7_75t_R``          1,290      ``BUFx3_ASAP7_75t_R``          1,893
=============================  =========  =============================  =========

The lane uses 237 kinds of standard cell and the top 187, every one of
them on the approved list. The counts agree with ``make count-routed-lane``
and ``make count-routed-top`` on the DEFs of the same layouts, which count
the 106,103 and 1,136,063 fill and tap cells that the netlists leave out.

3. Not checked
==============

The netlists are written from the routed database and the sign-off judged
the DEF written beside it by the same stage. The two are not compared
instance by instance. The three SPEF files of a level are the same file,
because the kit has one set of extraction rules for every corner.
