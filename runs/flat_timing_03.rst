..
   ==================================================================
   flat_timing_03.rst : flat timing of the signed-off layouts
   ==================================================================

==========================================================
Run flat_timing_03: flat timing of the signed-off layouts
==========================================================

1. Run
======

``make flat-timing`` ran as a step of the clean run of ``make signoff``
at commit b208df9, on the layouts and extractions of the sign-off runs
signoff_lane_07 and signoff_top_07 (layouts lane_route_11 and
top_route_31, which equal lane_route_10 and top_route_30). Each session
reads the cell views, the constraints as read back and the parasitics of
those two runs, with the lane's netlist and extraction once for each of
the six lanes. Every path passed. The summary is listed below in ns.

=====  ======  =====  =======  =======  =======  =======
Mode   Corner  Check  Flat     Top      Lane     > 5 ps
=====  ======  =====  =======  =======  =======  =======
func   SS      setup  0.0101   0.0101   0.0409   104
func   SS      hold   0.0372   0.0372   0.0273   29
func   FF      setup  0.1416   0.1416   0.1811   33
func   FF      hold   0.0095   0.0097   0.0095   34
shift  SS      setup  0.5123   0.5123   5.6601   104
shift  SS      hold   0.0372   0.0372   0.0273   29
shift  FF      setup  0.7448   0.7448   5.8003   33
shift  FF      hold   0.0095   0.0097   0.0095   34
=====  ======  =====  =======  =======  =======  =======

The worst setup path is ``s_axis_tdata[98]`` into
``u_distributor.capture_data[98]`` at SS, and the worst hold path is
inside lane 4 at FF, both equal to the levels' own sign-off within 0.2 ps.

2. Differences over 5 ps
========================

The comparison with sign-off at func SS is listed below, as the flat slack
less the sign-off's, in ns.

============  =====  ======  ========  ========  ======
Class         Side   Paths   Lowest    Highest   > 5 ps
============  =====  ======  ========  ========  ======
top           max    13587   -0.0000   +0.0049   0
top           min    13812   -0.0006   +0.0000   0
lane to top   max    338     -0.0080   +0.0052   103
lane to top   min    103     -0.0029   +0.0073   26
lane          max    85008   -0.0000   +0.0000   0
lane          min    86370   -0.0000   +0.0000   0
top to lane   max    12      -0.0007   +0.0108   1
top to lane   min    12      -0.0071   +0.0005   3
============  =====  ======  ========  ========  ======

Every path wholly inside one level agrees with that level's sign-off
within 5 ps. Every difference over 5 ps is on a path that crosses a lane
boundary, such as ``u_lane1/u_fetch.sample_address[36]`` into
``scan_out[13]`` (8.0 ps lower flat) or ``u_lane1/sts_order_error`` into
``u_distributor.order_received[1]`` (7.3 ps higher flat). The top's
sign-off times these paths through the lane's timing view, which the
flow writes from its own extraction of the lane, while the flat run reads
the sign-off's extraction of the lane, and the two extractions differ by
up to about 10 ps on such paths (flat_timing_02). The largest difference
is +10.8 ps on ``scan_in[6]`` into lane 0. Of the boundary paths that
differ by over 5 ps, the one with the least flat slack has 25.3 ps (FF
hold, ``scan_in[22]`` into lane 2).

3. Not checked
==============

The TT corner was not run flat. Lane endpoints whose worst path in the
lane's run starts at a lane port (2,814 at SS, 2,580 at FF) were checked
for their slack but not compared by endpoint, since the lane's run times
them against a port budget.
