..
   ==================================================================
   runs.rst : layout and sign-off runs of the merger
   ==================================================================

==================
Windsock-MFSR runs
==================

1. Runs
=======

Every layout and early sign-off run that decided something is listed
below, with its record. For the placement runs, slacks are at the slow
corner with ideal clocks, hold is not yet repaired, and overflow is the
density overflow at the end of global placement. For the routing runs,
slacks are the worst of the slow and fast corners on the extracted
layout, with the clock tree built, and overflow is the global-route
overflow in tracks after the repair of that stage, counted against the
capacity that the layer adjustments leave. The DRC count is that of the
detailed router. Area is the cell area with taps, without fill. For the
lane's sign-off runs, slacks are the sign-off's worst over both modes and
all corners.

==================  =================  ========  =========  =========  ========  =======  ============  =================
Run                 Stage reached      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC      Area (um2)    Record
==================  =================  ========  =========  =========  ========  =======  ============  =================
synth_01            synthesis          -59       n/r        n/r        n/a       n/a      4,043         synth_01
lane_place_01       3_place            +65.3     0.0        n/r        n/r       not run  n/r           lane_place_01
lane_place_02       3_place            +43.8     0.0        n/r        0.0986    not run  4,817.7       lane_place_01
lane_place_03       3_place            +50.8     0.0        -7.2       0.0998    not run  4,836.2       lane_place_03
lane_place_04       3_place            +31.1     0.0        -6.8       0.0984    not run  4,829.6       lane_place_03
top_place_01        3_place            -6.8      -86.8      n/r        n/r       not run  n/r           top_place_01
top_place_02        3_place            -13.7     -76.2      n/r        0.0997    not run  4,172.0       top_place_01
top_place_03        3_place            -123.6    -11,671.3  n/r        n/r       not run  n/r           top_place_01
top_place_04        3_place            +44.6     0.0        -10.8      0.0987    not run  4,259.7       top_place_04
top_place_05        3_place            +72.0     0.0        -10.6      0.0994    not run  4,246.0       top_place_04
top_place_06        3_place            +29.7     0.0        -10.7      0.0988    not run  4,862.7       top_place_04
lane_route_01       5_route, stopped   n/r       n/r        n/r        n/r       not run  4,953.1       lane_route_01
lane_route_02       5_route, stopped   n/r       n/r        n/r        405       0        4,975.3       lane_route_01
lane_route_03       6_final            +40.3     0.0        +9.7       39        0        4,971.7       lane_route_03
lane_route_04       6_final            +45.0     0.0        -3.0       4         0        4,977.0       lane_route_03
lane_route_05       6_final            +29.2     0.0        +1.7       19        0        5,009.7       lane_route_03
lane_route_06       6_final            +29.2     0.0        +1.7       19        0        5,009.7       lane_route_03
lane_route_07       6_final            +33.6     0.0        +9.6       38        0        4,980.5       lane_route_07
lane_route_08       6_final            +25.7     0.0        +15.0      37        0        5,001.6       signoff_lane_01
lane_route_09       6_final            +17.0     0.0        +17.7      62        0        4,831.2       signoff_lane_04
top_route_01        5_route, stopped   n/r       n/r        n/r        0         not run  5,486.3       top_route_01
top_route_02        6_final            +10.4     0.0        +2.1       0         0        5,578.6       top_route_01
top_route_03        global route       n/r       n/r        n/r        0         not run  5,146.8       top_route_01
top_route_04        6_final            -425.1    -695.5     +6.0       0         0        5,202.1       top_route_04
top_route_05        6_final            +14.6     0.0        +7.9       0         0        5,317.0       top_route_04
top_route_06        6_final            -7.0      -15.6      +2.9       0         0        5,033.6       top_route_04
top_route_07        6_final            -4.1      -4.1       +4.5       0         0        4,944.4       top_route_04
top_route_08        6_final            +5.1      0.0        +4.9       0         0        5,601.1       top_route_04
top_route_09        6_final            -23.5     -70.8      +6.0       0         0        5,482.9       top_route_04
top_route_10        6_final            -24.4     -154.2     +1.8       0         0        5,506.8       top_route_04
top_route_11        6_final            +19.3     0.0        -6.0       0         0        n/r           top_route_04
top_route_12        6_final            +19.0     0.0        +6.6       0         0        5,421.1       top_route_04
top_route_13        6_final            +13.0     0.0        +1.0       0         0        5,420.9       signoff_top_03
top_route_14        6_final            +21.1     0.0        +0.4       0         0        5,344.2       signoff_top_03
top_quick_01        quick, FAIL        +12.2     n/a        +8.2       n/a       not run  n/a           top_route_04
signoff_top_01      whole, FAIL        +23.3     n/a        +4.7       n/a       0        n/a           signoff_top_01
signoff_top_02      whole, stopped     n/r       n/a        n/r        n/a       not run  n/a           signoff_top_03
signoff_top_03      whole, FAIL        +14.9     n/a        +2.2       n/a       0        n/a           signoff_top_03
top_ir_01           power, ir, FAIL    n/a       n/a        n/a        n/a       n/a      n/a           signoff_top_03
top_ir_02           power, ir, FAIL    n/a       n/a        n/a        n/a       n/a      n/a           signoff_top_03
top_ir_03           power, ir, PASS    n/a       n/a        n/a        n/a       n/a      n/a           signoff_top_03
signoff_top_04      whole, FAIL        +28.8     n/a        -0.7       n/a       0        n/a           signoff_top_03
top_route_15        6_final            +23.9     n/r        +7.5       0         0        5,414.8       top_eco_01
top_route_24        6_final            +6.4      0.0        +3.5       0         0        5,395.7       top_eco_01
top_eco_01          ECO, slack         +19.0     n/a        +3.6       n/a       0        n/a           top_eco_01
top_eco_02          slack, clocks      +12.4     n/a        +7.6       n/a       n/a      n/a           top_eco_01
lane_route_10       6_final            +38.0     0.0        +12.8      2         0        4,837.2       closure_01
signoff_lane_05     whole, FAIL        +40.9     n/a        +9.5       n/a       0        n/a           closure_01
signoff_lane_06     whole, PASS        +40.9     n/a        +9.5       n/a       0        n/a           closure_01
top_route_26        ECO, FAIL          -151.5    -14,718.9  +10.3      2         0        5,374.7       closure_01
top_route_27        ECO, FAIL          -14.9     -130.7     +10.2      2         0        5,406.2       closure_01
top_route_28        7_eco              +2.1      0.0        +10.2      2         0        5,406.2       closure_01
signoff_top_05      whole, FAIL        -3.2      n/a        +10.8      n/a       0        n/a           closure_01
top_route_29        7_eco              +0.7      0.0        +10.7      2         0        5,387.4       closure_01
top_route_30        7_eco              +13.0     0.0        +8.8       2         0        5,391.8       closure_01
lane_route_11       6_final            +38.0     0.0        +12.8      2         0        4,837.2       signoff_07
top_route_31        7_eco              +13.0     0.0        +8.8       2         0        5,391.8       signoff_07
signoff_lane_07     whole, PASS        +40.9     n/a        +9.5       n/a       0        n/a           signoff_07
signoff_top_07      whole, PASS        +10.1     n/a        +9.7       n/a       0        n/a           signoff_07
top_eco1_01         9_eco1, stopped    +13.0     0.0        n/r        n/a       0        n/r           eco1_01
top_eco1_02         9_eco1, stopped    +13.0     0.0        +8.6       n/a       0        n/r           eco1_01
top_eco1_03         9_eco1             +13.0     0.0        +8.6       n/a       0        n/r           eco1_01
signoff_eco1_01     whole, PASS        +10.1     n/a        +4.6       n/a       0        n/a           eco1_01
lane_route_21       6_final            +40.2     0.0        +17.1      n/r       0        n/r           layout20_01
signoff_lane_21     whole, PASS        +44.3     n/a        +15.5      n/a       0        n/a           layout20_01
top_route_32        7_eco              +1.8      0.0        +5.2       n/r       0        n/r           layout20_01
signoff_top_32      whole, FAIL        -1.7      n/a        +5.2       n/a       0        n/a           layout20_01
top_route_33        7_eco              +19.7     0.0        +5.2       n/r       0        n/r           layout20_01
signoff_top_33      whole, PASS        +15.6     n/a        +5.2       n/a       0        n/a           layout20_01
top_route_34        7_eco              +9.8      0.0        +6.9       n/r       0        n/r           layout20_01
lane_route_23       6_final            +22.8     0.0        +17.0      n/r       0        n/r           layout20_01
signoff_lane_23     whole, FAIL        +30.9     n/a        +12.3      n/a       0        n/a           layout20_01
lane_route_24       6_final            +43.9     0.0        +18.8      n/r       0        n/r           layout20_01
signoff_lane_24     whole, PASS        +50.1     n/a        +17.2      n/a       0        n/a           layout20_01
top_route_37        7_eco              +25.6     0.0        +6.8       n/r       0        n/r           layout20_01
signoff_top_37      whole, PASS        +23.3     n/a        +6.5       n/a       0        n/a           layout20_01
top_eco2_01         9_eco2_final       +25.6     0.0        +6.8       n/r       0        n/r           eco21_01
signoff_eco2_01     whole, PASS        +23.3     n/a        +6.5       n/a       0        n/a           eco21_01
lane_route_25       6_final            +37.4     0.0        +10.9      n/r       0        4,803.1       layout30_01
signoff_lane_25     whole, PASS        +28.7     n/a        +16.5      n/a       0        n/a           layout30_01
top_route_38        7_eco              +24.8     0.0        +5.5       n/r       0        n/r           layout30_01
top_route_39        7_eco              +11.1     0.0        +5.1       n/r       0        n/r           layout30_01
top_route_40        7_eco              +17.6     0.0        +8.7       n/r       0        n/r           layout30_01
signoff_top_40      whole, PASS        +16.0     n/a        +7.4       n/a       0        n/a           layout30_01
lane_route_26       6_final            +24.2     0.0        +19.2      n/r       0        4,793.7       layout30_01
signoff_lane_26     whole, PASS        +32.6     n/a        +17.0      n/a       0        n/a           layout30_01
top_route_41        7_eco              +11.4     0.0        +3.4       n/r       0        n/r           layout30_01
top_route_42        7_eco              +9.4      0.0        +10.1      n/r       0        n/r           layout30_01
signoff_top_42      whole, PASS        +13.5     n/a        +7.8       n/a       0        n/a           layout30_01
lane_route_27       6_final            +33.8     0.0        +10.7      n/r       0        4,813.0       layout30_01
signoff_lane_27     whole, FAIL        +42.5     n/a        +8.2       n/a       0        n/a           layout30_01
top_route_43        7_eco              +9.8      0.0        +6.5       n/r       0        n/r           layout30_01
lane_route_28       6_final            +32.8     0.0        +11.5      n/r       0        4,813.4       layout30_01
signoff_lane_28     whole, PASS        +42.1     n/a        +8.2       n/a       0        n/a           layout30_01
top_route_44        7_eco              +25.4     0.0        +10.1      n/r       0        n/r           layout30_01
signoff_top_44      whole, PASS        +24.2     n/a        +8.8       n/a       0        n/a           layout30_01
lane_route_29       6_final            +24.6     0.0        +15.9      n/r       0        n/r           layout40_01
signoff_lane_29     whole, FAIL        +30.3     n/a        +12.3      n/a       0        n/a           layout40_01
signoff_lane_30     whole, PASS        +30.3     n/a        +12.3      n/a       0        n/a           layout40_01
top_route_45        7_eco              +7.4      0.0        +2.7       n/r       0        n/r           layout40_01
signoff_top_45      whole, FAIL        +8.4      n/a        -0.6       n/a       0        n/a           layout40_01
top_route_46        7_eco              +3.7      0.0        +4.5       n/r       0        n/r           layout40_01
top_route_47        7_eco              +0.9      0.0        +0.4       n/r       0        n/r           layout40_01
signoff_top_46      whole, FAIL        -0.7      n/a        +0.3       n/a       0        n/a           layout40_01
top_route_48        7_eco              +3.6      0.0        +1.2       n/r       0        n/r           layout40_01
signoff_top_47      whole, PASS        +1.5      n/a        +1.3       n/a       0        n/a           layout40_01
compact_route_01    7_eco              -5.1      n/r        -9.2       n/r       0        n/r           compact_02
compact_route_02    7_eco              -12.7     n/r        +6.7       n/r       0        n/r           compact_02
compact_route_03    7_eco, stopped     -5.4      n/r        +3.1       n/r       0        n/r           compact_02
compact_route_04    7_eco              +4.5      0.0        +3.1       n/r       0        n/r           compact_02
compact_route_05    7_eco              +4.5      0.0        +3.1       0         0        n/r           compact_02
signoff_compact_01  whole, FAIL        +8.0      n/a        +1.0       n/a       0        n/a           compact_02
compact_route_06    7_eco              +3.1      0.0        +4.5       0         0        n/r           compact_02
signoff_compact_02  whole, FAIL        +5.3      n/a        +1.1       n/a       0        n/a           compact_02
signoff_compact_03  whole, PASS        +5.3      n/a        +1.1       n/a       0        n/a           compact_02
top_route_49        7_eco, FAIL        +3.1      n/r        -7.1       n/r       0        n/r           layout51_01
top_route_50        7_eco, FAIL        +3.1      n/r        -7.1       n/r       0        n/r           layout51_01
top_route_51        7_eco              +3.9      0.0        +2.8       n/r       0        n/r           layout51_01
compact_route_07    7_eco              +7.7      0.0        +4.9       n/r       0        n/r           layout51_01
signoff_top_48      timing, PARTIAL    +5.7      n/a        +1.7       n/a       n/a      n/a           layout51_01
signoff_lane_31     whole, PASS        +30.3     n/a        +12.3      n/a       0        n/a           layout51_01
signoff_top_49      whole, PASS        +5.7      n/a        +1.7       n/a       0        n/a           layout51_01
signoff_compact_04  whole, FAIL        +4.6      n/a        +4.1       n/a       0        n/a           layout51_01
compact_route_08    7_eco              +6.6      0.0        +4.4       n/r       0        n/r           layout51_01
signoff_compact_05  whole, FAIL        +9.3      n/a        -1.4       n/a       0        n/a           layout51_01
compact_route_09    7_eco              +3.3      0.0        +7.7       n/r       0        n/r           layout51_01
signoff_compact_06  timing, FAIL       +5.2      n/a        +1.4       n/a       n/a      n/a           layout51_01
signoff_lane_32     whole, PASS        +30.3     n/a        +12.3      n/a       0        n/a           release_09
signoff_top_50      whole, PASS        +5.7      n/a        +1.7       n/a       0        n/a           release_09
signoff_compact_07  whole, PASS        +5.2      n/a        +1.4       n/a       0        n/a           release_09
signoff_lane_33     whole, PASS        +30.3     n/a        +12.3      n/a       0        n/a           release_09
signoff_top_51      whole, PASS        +5.7      n/a        +1.7       n/a       0        n/a           release_09
signoff_compact_08  whole, PASS        +5.2      n/a        +1.4       n/a       0        n/a           release_09
signoff_early_01    early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_02    early, FAIL        n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_03    early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_04    early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_05    early, FAIL        n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_06    early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_07    early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_08    early, FAIL        n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_09    early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_10    early, FAIL        n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_11    early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_quick_01    quick, FAIL        +42.8     0.0        +10.1      n/a       n/a      n/a           signoff_lane_01
signoff_quick_02    quick, PARTIAL     +37.1     0.0        +9.0       n/a       n/a      n/a           signoff_lane_01
signoff_lane_01     whole, FAIL        +37.1     0.0        +9.0       n/a       0        n/a           signoff_lane_01
signoff_lane_02     whole, FAIL        +42.6     0.0        +16.0      n/a       0        n/a           signoff_lane_01
signoff_lane_03     whole, FAIL        +27.3     0.0        +14.8      n/a       0        n/a           signoff_lane_01
signoff_lane_04     whole, PASS        +26.1     0.0        +15.4      n/a       0        n/a           signoff_lane_04
==================  =================  ========  =========  =========  ========  =======  ============  =================

In the table, n/r marks a figure that the run did not record, and n/a one
that the run does not make. The run synth_01 is recorded on its own.

2. Other records
================

The records below cover runs outside the layout table.

=====================  ======================================================
Record                 Content
=====================  ======================================================
``mutants_01``         testbench survivors of the sign-off's mutant check at
                       RTL freeze
``mutants_02``         survivors after the unit clock gates and the fetcher
                       change
``flat_timing_02``     flat timing across both levels on sign-off's views and
                       constraints, against each level's sign-off
``flat_timing_03``     flat timing of the signed-off layouts
``regress_01``         one whole 3840 x 2160 frame through the six lanes
``regress_02``         the same on the final RTL
``signoff_07``         the clean-checkout sign-off of both levels
``release_01``         the release run of version 1.0
``handoff_counts_02``  the hand-off folders and counts of version 1.0
``handoff_counts_01``  the hand-off folders and their per-level cell counts
``closure_01``         both levels rebuilt after the unit clock gates
``eco1_01``            the release 1.1 ECO on the routed top and its sign-off
``eco21_01``           the release 2.1 metal-only ECO with spare cells on the
                       routed release 2.0 top, its sign-off and own checks
``release_02``         the release run of version 1.1
``layout20_01``        the release 2.0 layouts of both levels, their spare
                       groups and sign-off
``release_03``         the release run of version 2.0
``release_04``         the release run of version 2.1
``layout30_01``        the release 3.0 layouts of both levels, the SRAM clock
                       trials, the pin places and the sign-off against 2.0
``release_05``         the release run of version 3.0
``speed_01``           the release 3.0 layouts timed at 869 ps, before the
                       release 4.0 change
``synth40_01``         the trial synthesis of each release 4.0 change at
                       869 ps, with the cuts not kept
``layout40_01``        the release 4.0 layouts of both levels, the input
                       stream window trials and the sign-off against 3.0
``release_06``         the release run of version 4.0
``compact_01``         the release 4.0 top's use of its area, and the compact
                       outline derived from it
``compact_02``         the compact top's layout trials, shared channel,
                       sign-off and its figures against the release 4.0 top
``release_07``         the release run of version 5.0
``layout51_01``        both tops laid out again for ``irq`` held low while
                       ``STATUS.APPLIED`` is 0, the ECO's SLVT pass, the scan
                       chain end fix and their sign-off
``release_08``         the release run of version 5.1
``release_09``         the second release run of version 5.1, the first
                       whole sign-off of ``compact_route_09``
``power_01``           release 2.0 workload power by kind, unit and SRAM, the
                       SRAM access shares, and the power expected with a
                       clock gate per SRAM
=====================  ======================================================
