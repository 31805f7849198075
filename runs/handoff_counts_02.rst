..
   ==================================================================
   handoff_counts_02.rst : hand-off folders and counts of release 1.0
   ==================================================================

=========================================================
Run handoff_counts_02: hand-off views and cell counts
=========================================================

1. Run
======

``make handoff`` ran in the release run of commit ce056ca (record
``release_01``), on the routed databases that the sign-off runs of that
run judged (layouts equal to lane_route_11 and top_route_31), with their
SPEF. The check found every view of both levels present, named for its
design, corner and mode, and found the GDS and DEF of each level among
the inputs of its sign-off run, whose verdict was PASS. The same run's
``make check-handoff-fails`` refused the lane's folder with its LEF taken
away and with its slow and fast Liberty swapped.

2. Counts
=========

The excerpt below is from ``mfsr_lane.counts.txt`` and ``mfsr.counts.txt``,
which ``scripts/count_report.tcl`` wrote from the routed netlists against
the approved list of ``scripts/kit/restrict_kit.tcl``::

   Cell counts of mfsr_lane
   Figure                        Instances  Share        Limit
   standard cells                    32754  100%         none
   outside the approved list             0               0
   RVT                               27855  85.04%       none
   LVT                                3104  9.48%        none
   SLVT                               1795  5.48%        at most 25%
   result                       PASS

   Cell counts of mfsr
   Figure                        Instances  Share        Limit
   standard cells                    38142  100%         none
   outside the approved list             0               0
   RVT                               30293  79.42%       none
   LVT                                2011  5.27%        none
   SLVT                               5838  15.31%       at most 25%
   result                       PASS

The most used cells of each level are listed below.

=============================  =========  =============================  =========
Lane cell                      Instances  Top cell                       Instances
=============================  =========  =============================  =========
``SDFHx1_ASAP7_75t_R``         6,916      ``SDFHx1_ASAP7_75t_R``         6,849
``OAI22xp5_ASAP7_75t_R``       6,291      ``BUFx2_ASAP7_75t_R``          6,685
``INVxp67_ASAP7_75t_R``        2,750      ``OAI22xp5_ASAP7_75t_R``       5,361
``INVx1_ASAP7_75t_R``          1,550      ``INVxp67_ASAP7_75t_R``        2,921
``BUFx2_ASAP7_75t_R``          1,543      ``BUFx3_ASAP7_75t_R``          1,777
=============================  =========  =============================  =========
