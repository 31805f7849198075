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
below, with its record. Slacks are at the slow corner with ideal clocks,
after the stage reached, and hold is not yet repaired. Overflow is the
density overflow at the end of global placement, and area is the cell area
with taps. Nothing was routed, so no DRC count exists yet.

=================  =================  ========  =========  =========  ========  =======  ============  =================
Run                Stage reached      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC      Area (um2)    Record
=================  =================  ========  =========  =========  ========  =======  ============  =================
synth_01           synthesis          -59       n/r        n/r        n/a       n/a      4,043         synth_01
lane_place_01      3_place            +65.3     0.0        n/r        n/r       not run  n/r           lane_place_01
lane_place_02      3_place            +43.8     0.0        n/r        0.0986    not run  4,817.7       lane_place_01
lane_place_03      3_place            +50.8     0.0        -7.2       0.0998    not run  4,836.2       lane_place_03
lane_place_04      3_place            +31.1     0.0        -6.8       0.0984    not run  4,829.6       lane_place_03
top_place_01       3_place            -6.8      -86.8      n/r        n/r       not run  n/r           top_place_01
top_place_02       3_place            -13.7     -76.2      n/r        0.0997    not run  4,172.0       top_place_01
top_place_03       3_place            -123.6    -11,671.3  n/r        n/r       not run  n/r           top_place_01
top_place_04       3_place            +44.6     0.0        -10.8      0.0987    not run  4,259.7       top_place_04
top_place_05       3_place            +72.0     0.0        -10.6      0.0994    not run  4,246.0       top_place_04
top_place_06       3_place            +29.7     0.0        -10.7      0.0988    not run  4,862.7       top_place_04
signoff_early_01   early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_02   early, FAIL        n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_03   early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_04   early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_05   early, FAIL        n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_06   early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_07   early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_08   early, FAIL        n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_09   early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_10   early, FAIL        n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
signoff_early_11   early, PARTIAL     n/a       n/a        n/a        n/a       not run  n/a           signoff_early_01
=================  =================  ========  =========  =========  ========  =======  ============  =================

In the table, n/r marks a figure that the run did not record, and n/a one
that the run does not make. The run synth_01 is recorded on its own.
