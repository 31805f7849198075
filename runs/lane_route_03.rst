..
   ==================================================================
   lane_route_03.rst : routed lane, slew and hold margins
   ==================================================================

========================================================
Runs lane_route_03 to lane_route_06: margins for routing
========================================================

1. Cause and fix
================

Run lane_route_03 was the first to reach the final stage, with layer
adjustments of 0.15, 0.10, 0.10 and 0.10 on M2 to M5. Its quick
sign-off (slack and electrical, run signoff_quick_01) met setup and
hold in both modes, and failed on slew at the slow corner::

   fail slew/func/SS: 10 pins over; worst rebuffer145/A 0.3226 ns (at most 0.32)
   fail slew/shift/SS: 10 pins over; worst rebuffer145/A 0.3226 ns (at most 0.32)

The ten pins are the loads of one net, which setup repair had given an
``INVx1`` driving thirteen buffers. The estimate at global routing left
it just inside the limit, and the extracted wires put it 2.6 ps over.
Both repairs of slew and load now keep 10% of each limit in hand.

In run lane_route_04 the slew was met, and the extracted hold slack in
the flow fell to -3.0 ps, on scan inputs whose hold had been padded to
10 ps at global routing. Routing moves such short paths by up to 18 ps,
so the hold margin of both repairs was raised from 10 ps to 20 ps.

Run lane_route_05 met both. Run lane_route_06 is the same flow run by
``make final-lane`` from the placed lane in the project's build folder,
and gave the same figures to the tenth of a picosecond.

A full global route after the repair of that stage, in place of an
incremental one, was also tried on lane_route_02's layout. It left the
worst setup slack at -46.2 ps against +24.0 ps, since the repair had
been judged on the routes that it then lost, so the incremental route
was kept.

2. Results
==========

Setup and hold are at the worst of the slow and fast corners. The flow's
figures are on the extracted layout in the functional mode, and the
sign-off figures cover both modes.

=========================================  =============  =============  =============
Figure                                     lane_route_03  lane_route_04  lane_route_05
=========================================  =============  =============  =============
Overflow, first global route (tracks)      4              7              3
Overflow, after repair (tracks)            39             4              19
Worst setup slack, global repair (ps)      -29.0          +16.2          +23.7
Worst setup slack, extracted (ps)          +40.3          +45.0          +29.2
Worst hold slack, extracted (ps)           +9.7           -3.0           +1.7
Router violations                          0              0              0
Sign-off setup slack (ps)                  +42.8          not run        +37.1
Sign-off hold slack (ps)                   +10.1          not run        +9.0
Sign-off slew                              10 pins over   not run        met
Cell area, taps included (um2)             4,971.7        4,977.0        5,009.7
=========================================  =============  =============  =============

The overflow counts gcell edges over the adjusted capacity, which keeps
10% to 15% of each layer for the detailed router. Every such edge still
had free tracks, and the detailed router ended with no violation in
under ten iterations.

3. Not checked
==============

The flow reports the functional mode alone, and leaves the shift mode
to the sign-off. The hold slack of the flow and of the sign-off differ
by about 7 ps, the flow being the more pessimistic.
