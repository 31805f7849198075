..
   ==================================================================
   top_route_04.rst : routed top on the lane's routed views
   ==================================================================

=================================================================
Runs top_route_04 to top_route_12: scan domains, ports and hold
=================================================================

1. Cause and fix
================

These runs took the top from the floorplan to the final stage on the
lane's routed abstract and timing views, with the normalizer that gives
the merge domain a seventh scan chain.

Run top_route_04 missed setup by 425 ps on the scan ports of chain 54::

   Startpoint: scan_in[54] (input port clocked by fabric_clk)
   Endpoint: u_normalizer.g_channel[2].u_divider.divisor[13][13]$_DFF_P_
   -425.1   slack (VIOLATED)

The layout now stitches chain 54 in the merge domain, as the
specification's scan section has it, but the constraints still took
chains 54 and 55 for the fabric domain, so the chain was timed as a
crossing. The constraints now give chain 55 alone to the fabric domain,
and run top_route_05 met timing with 14.6 ps of setup and 7.9 ps of hold.

Its sign-off of slack and electrical rules (top_quick_01) passed slack
and failed one electrical item::

   fail port_buffers: 23 ports meet logic with no buffer or pad between:
   ahb_hready, ahb_hsel, ahb_htrans[1], ahb_hwdata[0], ahb_hwdata[1] and 18 more

The tree stage now puts a buffer on every port, and a setting of the
router keeps them through the later repairs. With the port buffers,
runs top_route_06 to top_route_10 missed setup by 4 to 24 ps, always on
the lanes' outputs into ``u_normalizer.record_data``. The hold repair at
global route had put four to seven buffers on each of these paths, and
the extracted layout showed them 90 ps or more clear of hold, for
example at ``record_data[66]``::

   u_normalizer.record_data[66]$_DFFE_PP_/QN   93.2 ps hold slack
   u_lane4/out_data[66]                       148.1 ps hold slack

The global routes put the lanes' outputs about 50 ps earlier against
the normalizer's clock than extraction does. Run top_route_11 left hold
out of the global-route repair, and missed hold by 6 ps on four
registers of the fabric domain alone. Run top_route_12 repairs hold at
global route in the fabric domain only, and the merge domain keeps the
repair of the tree stage.

The runs between also decided the router's crosstalk cures. Turned off
(runs 06 to 08) they saved about 5,000 buffers, but the long nets over
the lanes then came out slower, and a slew bound of 80 ps in their place
(run 08) put back as many buffers, so the cures stay on.

2. Results
==========

The figures of the runs are listed below, on the extracted layout, with
the worst of the slow and fast corners.

============  ============================================  ==========  =========  ==========
Run           Change                                        Setup (ps)  Hold (ps)  Area (um2)
============  ============================================  ==========  =========  ==========
top_route_04  first run on the routed lane views            -425.1      +6.0       5,202.1
top_route_05  chain 54 in the merge domain                  +14.6       +7.9       5,317.0
top_route_06  port buffers, crosstalk cures off             -7.0        +2.9       5,033.6
top_route_07  setup margin 20 ps                            -4.1        +4.5       4,944.4
top_route_08  slew bound of 80 ps at global route           +5.1        +4.9       5,601.1
top_route_09  cures on, setup margin 10 ps                  -23.5       +6.0       5,482.9
top_route_10  no hold repair at the tree stage              -24.4       +1.8       5,506.8
top_route_11  no hold repair at global route                +19.3       -6.0       not kept
top_route_12  hold at global route in the fabric domain     +19.0       +6.6       5,421.1
============  ============================================  ==========  =========  ==========

Every run that reached the router finished with no violation and no
global-route overflow. Run top_route_12 has 44,000 cells besides fill,
of which about 4,000 are hold buffers of the tree stage and 5,000 the
router's buffers on nets over the lanes.

3. Not checked
==============

The flow times both modes in one session with the scan ports free, and
repairs shift setup nowhere, since shift runs at 10 ns. Flat timing
through the lanes was not run, so the 4 to 6 ps by which hold inside a
lane reads worse flat is left to the lane's own margin. The results of
a run vary by up to 20 ps of setup between settings that should not
matter, so the 19 ps of run top_route_12 is not a margin to count on.
