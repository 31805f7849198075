..
   ==================================================================
   top_route_01.rst : first routing of the top, lane pin access
   ==================================================================

==============================================================
Runs top_route_01 to top_route_03: lane pins and block buffers
==============================================================

1. Cause and fix
================

These runs took the top from the floorplan to the final stage on a copy
of the routed lane's views, before the lane's own flow had written them
under its build folder. The clock tree balanced the top's registers
against the lanes' insertion delay, so that the top's registers are
clocked at about 600 ps at the slow corner and the lanes' pins at about
250 ps.

The first run stopped before the first iteration of the detailed
router::

   [ERROR DRT-0073] No access point for u_lane0/out_data[0] (mfsr_lane).
   896 pins have none ... 896 pins of blocks lie on no track of their
   layer (place_macro puts them on tracks), or fixed metal shuts them in.

The floorplan placed the lanes on the site grid alone, which left their
M5 pins between the top's tracks. The tracks are now made before the
lanes are placed, and each lane is placed with ``place_macro``, which
moves it by a few nanometres to put its pins on the tracks. The second
run then routed to zero violations.

Both runs also showed the router's repair at global route putting about
5,000 buffers on nets into and over the lanes, against crosstalk, which
no limit of the design asks for::

   [INFO RSZ-9972] Found 5176 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4957 buffers in 4898 nets.

The third run repaired the second one's tree with those cures turned
off (a setting of the router's own, kept with the tools). It put in 4
buffers, and setup at global route came out better. On the extracted
layouts of the later runs the cures paid for themselves, and they were
turned on again (record top_route_04).

2. Results
==========

The figures of the three runs are listed below. Slacks are the worst of
the slow and fast corners.

=====================================  ============  ============  ============
Figure                                 top_route_01  top_route_02  top_route_03
=====================================  ============  ============  ============
Lane pins without access point         896           0             not routed
Buffers of the global-route repair     5,282         4,957         4
Setup after global-route repair (ps)   -15.3         -2.4          +3.5
Hold after global-route repair (ps)    +14.6         +0.0          +1.0
Instances after that repair            46,524        47,994        43,128
Setup, extracted (ps)                  not reached   +10.4         not reached
Hold, extracted (ps)                   not reached   +2.1          not reached
Router violations at the end           not run       0             not run
=====================================  ============  ============  ============

3. Not checked
==============

The lane views of these runs were a copy that the lane's flow later
rewrote with the same abstract and timing views but another GDS, so the
runs were not streamed or signed off. The hold margin was lowered from
15 to 5 ps between the first and second runs, since the input paths of
the distributor cannot take 15 ps of hold padding without missing setup.
