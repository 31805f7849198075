..
   ==================================================================
   lane_route_01.rst : first routing of the lane, SRAM pin access
   ==================================================================

=================================================
Runs lane_route_01 and lane_route_02: SRAM access
=================================================

1. Cause and fix
================

The first run took the placed lane through the clock tree and global
routing, and the detailed router then stopped before its first
iteration::

   [ERROR DRT-0073] No access point for u_memory.u_record_sram.u_macro/rd_out[0]
   (fakeram7_128x64). 1212 pins have none ... 1212 pins of blocks lie on no
   track of their layer, or fixed metal shuts them in.

The SRAM pins are 24 nm squares on M4, at a pitch of 48 nm, and the M4
tracks start at 12 nm. The floorplan put the frame SRAMs at
y = 32.250 um and the record SRAM at y = 1.080 um, which leaves every
pin 30 nm off its track. The floorplan now moves each SRAM down (up at
the core's edge) until its pins lie on M4 tracks, which put the frame
SRAMs at y = 32.208 um and the record SRAM at y = 1.104 um.

The same run showed 2,263 tracks of global-route overflow at layer
adjustments of 0.30, 0.25, 0.20 and 0.20 on M2 to M5, and a read-data
net of the record SRAM with 1,180 ps of slew, both from routes that
went round the closed pins. With the pins on tracks the overflow fell
to 118 tracks, and the slow net was gone.

The second run routed to zero violations, and then stopped in filler
placement (``DPL-0050 No fillers found for LVTN``). The filler cells
must match the threshold implant of their neighbours, so the fill list
now holds the filler cells of all three threshold voltages.

2. Results
==========

The figures below are at the slow corner, on global routes before the
repair of that stage.

=====================================  =============  =============
Figure                                 lane_route_01  lane_route_02
=====================================  =============  =============
SRAM pins without access point         1,212          0
Overflow, first global route (tracks)  2,263          118
Worst setup slack, global route (ps)   -84.7          -91.9
Router violations at the end           not run        0
Stage reached                          5_route        5_route
=====================================  =============  =============

3. Not checked
==============

Neither run reached the final stage, so no timing was extracted and no
sign-off was run.
