..
   ==================================================================
   signoff_top_03.rst : top IR drop with the lanes' power
   ==================================================================

=====================================================
Runs signoff_top_02 to signoff_top_04: top IR drop
=====================================================

1. Cause and fix
================

Run signoff_top_02 was stopped once its first checks had failed on the
configuration: the allowance for constant ``scan_out`` pins matched
nothing, since the lanes' chains are now stitched, and the shift-mode
entry for the reset pins matched no crossing, since shift mode is not
searched. Both entries were removed.

Run signoff_top_03 then passed 28 checks, ``levels`` among them on the
lane's passing run signoff_lane_04, and failed on static drop alone::

   drop/VDD  power.sources: ['M9', 518.58, 18.0] lies on no wire of VDD
   drop/VSS  4.7059 % (at most 2.25), 32.9 mV at u_lane2 (149.136, 49.975)

The bump points had been written for the earlier, wider die. Written
again from the current DEF (run top_ir_01), both rails failed::

   drop/VDD  4.4226 % (at most 2.25), 31 mV at u_lane4 (367.344, 135.42)
   drop/VSS  5.392 % (at most 2.25), 37.7 mV at u_lane0 (149.136, 220.855)

The top now carries each lane's own power, 376 of the 390.6 mW, into the
lanes' M5 pins, where signoff_top_01 had judged the grid without it. The
grid had M6 and M7 straps every 10.8 um and M8 and M9 straps every 25 um.
Layout run top_route_14 doubles M6 and M7 to a 5.4 um pitch and sets M8
and M9 to 10 um. Run top_ir_02 then passed VDD and read 2.82% on VSS at
the north-west lane, because the VSS rows stood at 50 to 200 um and no
VSS row fitted within 50 um of the north edge. The bump rows of both rails
now alternate every 25 um centred on the die, and run top_ir_03 passed
both rails.

2. Results
==========

The drop figures are listed below.

=============  ==========  ==========  ============================
Run            VDD         VSS         Layout and bump map
=============  ==========  ==========  ============================
top_ir_01      4.42%       5.39%       top_route_13, rows from edge
top_ir_02      pass        2.82%       top_route_14, rows from edge
top_ir_03      pass        pass        top_route_14, rows centred
=============  ==========  ==========  ============================

Run signoff_top_04 judged layout top_route_14 with the centred bump map.
It passed drop and 28 checks in all, and failed on hold alone::

   hold/func/FF  -0.0007 ns (at least 0), s_axis_tdata[4] to
                 u_distributor.capture_data[4]$_DFFE_PP_/D;
                 1 of 14192 endpoints miss

The path runs from an input port with a minimum input delay of 0 into
the capture register at the west pins, and the doubled grid moved it
enough to lose the 2.2 ps that signoff_top_03 had. Setup is +28.8 ps.

3. Not checked
==============

The drop rests on the specification's SRAM power estimates and on the
bump map, which the SoC must match. Current density is not judged.
