..
   ==================================================================
   layout20_01.rst : release 2.0 layouts of both levels and sign-off
   ==================================================================

====================================================================
Runs lane_route_21 to lane_route_24 and top_route_32 to top_route_37
====================================================================

1. Change
=========

Release 2.0 implements both levels again on the frozen release 1.0
outlines, pins, macro places and channels. The register block holds the
release 1.1 ERROR response, which takes the top's synthesized netlist to
22,495 cells (22,611 at release 1.0). The lane's RTL and netlist are
unchanged. The layout flow gained four things:

* Spare cell groups (specification, section 16), inserted in the global
  placement stage of each level, 20 in the lane and 25 at the top.
* The scan capture mode, whose constraints the top's post-route ECO
  stage now times beside func and shift. The hold repairs of the tree and
  route stages free the scan ports and so cover it already.
* Lane timing views written from the sign-off's own extraction of the
  routed lane, and the platform's via resistances in every routed
  extraction of the flow.
* In the lane, clock leaves held to 30 um.

Every run below was made at the committed thread counts (8 for the lane,
4 for the top).

2. Runs
=======

The runs that decided something are listed below. Slacks are the layout
flow's own at SS (setup) and FF (hold) on its extraction, after the
lane's final stage or the top's ECO stage, unless a sign-off run is
named.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What changed and what it showed
     - Result
   * - lane_route_21
     - Spares on the nearest functional flip-flop's clock net, placed after global placement and left to legalization
     - Sign-off PASS, +44.3 / +15.5 ps
   * - top_route_32
     - First top. The ECO's hold repair on the input stream's shared net took setup from +24.3 to +1.8 ps
     - Sign-off setup -1.7 ps (``s_axis_tvalid`` into ``capture_valid``)
   * - top_route_33
     - Hold repair keeps 8 ps of setup
     - Sign-off PASS, +15.6 / +5.2 ps
   * - lane_route_22, top_route_34
     - Spares locked after legalization, after the tree stage had moved ``spare_west6_dff1`` 10.9 um from its site. ECO margin trials
     - Hold -2.8 ps left with 14 ps of setup kept, +9.8 / +6.9 ps with 8
   * - lane_route_23, top_route_35
     - Spares placed on legal sites and locked at insertion, after detailed placement had moved a cell of ``spare_east0`` 25 um
     - Lane sign-off FAIL, clock pin slew 72 ps at TT (limit 60)
   * - lane_route_24, top_route_36
     - Lane clock leaves within 30 um
     - ``signoff_lane_24`` PASS, +50.1 / +17.2 ps
   * - top_route_37
     - Top placed and routed again on the lane views written from the sign-off's extraction
     - ``signoff_top_37`` PASS, +23.3 / +6.5 ps

The first top sign-off missed setup by 1.7 ps on the input stream. The
flops that capture the stream (``s_axis_tready``, ``capture_valid`` and
``capture_data``) have about 25 ps between their setup and hold limits,
because the port budgets count from the mean clock arrival, and the
branch to these flops is 83 ps early at SS and 36 ps late at FF against
it. The ECO's hold repair had padded ``s_axis_tready`` (hold +0.8 ps)
on the net that it shares with ``capture_valid`` and took both below
zero. The hold repair now keeps 8 ps of setup. A hold margin of 10 ps
took the input stream's setup to +6.7 ps, and 14 ps of kept setup left
``s_axis_tready`` at -2.8 ps of hold, so the margins stay at 5 ps of hold
and 8 ps of setup.

The spares moved in legalization twice. The tree stage's legalization
moved one flip-flop of ``spare_west6`` 10.9 um from its site, and after
the groups were locked behind detailed placement, that placement moved a
cell of ``spare_east0`` 25 um. The groups are now placed on legal sites,
clear of taps and macros, and locked as they are inserted, so that
legalization moves the functional cells around them. The floorplan check
finds every group in its region, and no cell lies more than 3.7 um from
its site.

The lane's sign-off then failed its clocks check on one pin,
``u_fetch.window[172]`` at 72 ps of slew at TT. Its leaf buffer sat in
one SRAM channel and drove seven flops that reached into the next, 40 um
away across an SRAM pair. With the tree's leaf clusters held to 30 um the
worst clock pin slew is 39.5 ps.

3. Lane views
=============

The layout tools' extraction of the routed lane gave 9.3% more total
wire capacitance (43.19 against 39.50 pF) and 1.8% less total resistance
than the sign-off's on the same layout, with the via resistances equal.
The views stage therefore has the sign-off extract the lane (``signoff
run signoff/mfsr_lane.toml --only parasitics``) and writes each corner's
view from the SPEF of that corner, which came out equal below its header
to the one of the lane's whole sign-off run. The flat timing of both levels (``make flat-timing``, on
the layouts of ``signoff_lane_24`` and ``signoff_top_37``) then differs
from the top's sign-off, path by path, as listed below, at SS and FF and
alike in all three modes. Release 1.0's views had differed by up to
15 ps on the same kind of path.

===========================  ======  ==================  ==================
Paths                        Check   Paths compared      Flat less sign-off
===========================  ======  ==================  ==================
Lane output into the top     setup   616 (SS), 591 (FF)  -0.7 to +2.5 ps
Lane output into the top     hold    81                  -1.3 to +0.4 ps
Top into the 12 worst lane   setup   12                  -0.2 to -0.1 ps
input pins
Top into the 12 worst lane   hold    12                  +0.1 to +0.3 ps
input pins
===========================  ======  ==================  ==================

No path of the top or inside a lane differs by more than 1.2 ps.

4. Figures
==========

The release 2.0 figures come from sign-off runs ``signoff_lane_24`` and
``signoff_top_37``, both with ``--record``, and from the own checks on the
same layouts. The release 1.0 figures are those of ``signoff_07``.

The figures of both releases are listed below. Slacks are the worst of
the modes that the row names, setup at SS and hold at FF.

==============================  ===============  ===============  ===============  ===============
Figure                          Lane 2.0         Lane 1.0         Top 2.0          Top 1.0
==============================  ===============  ===============  ===============  ===============
Setup, func                     +50.1 ps         +40.9 ps         +23.3 ps         +10.1 ps
Hold, func                      +17.2 ps         +9.5 ps          +6.5 ps          +9.7 ps
Setup, shift and capture        +3,696 ps        n/r              +583 ps          +512 ps (shift)
Hold, shift and capture         +17.2 ps         n/r              +6.5 ps          +9.7 ps (shift)
Workload power (estimate)       60.5 mW          60.4 mW          378.0 mW         376.7 mW
Static IR drop                  0.27%            0.24%            2.06%            2.05%
Cell area                       4,855.7 um2      4,782.6 um2      5,324.9 um2      5,179.6 um2
Routed standard cells           33,347           n/r              38,609           n/r
Spare groups and cells          20, 320          none             25, 400          none
SLVT share                      4.36%            5.48%            16.28%           15.31%
Starting utilization            52.17%           52.17%           n/a              n/a
(with spares)                   (52.63%)
Clock pin slew at TT            39.5 ps          n/r              40.1 ps          n/r
Scan chains, flip-flops         867 to 871       862 to 866       497 to 916       489 to 910
==============================  ===============  ===============  ===============  ===============

The top's hold is thinner than at release 1.0. Its worst path is a scan
hop between two flops of the normalizer's divider at +6.5 ps, above the
ECO stage's 5 ps hold margin, which the input stream's narrow window
sets (section 2). Every own check passed on these layouts: scan shift of
every chain, the four-state reset check on the RTL and the routed
netlists, flat timing in three modes, the counts, the floorplan check
with 20 and 25 spare groups, and the hand-off check. In the table, n/r
marks a figure that the release 1.0 record does not give.

Spare groups stand where the specification puts them, as the pictures
below show (spare cells in yellow, signal wires left out).

.. image:: ../doc/images/mfsr_lane_spares.png
   :width: 600

.. image:: ../doc/images/mfsr_spares.png
   :width: 600

5. Not checked
==============

The lane's views are written under the functional case analysis (review
finding R30), and ``scan_en``'s own network is timed in no mode (R35).
No mutant of the sign-off's draw fell in the ERROR logic. Ten faults of
it were planted by hand in a copy of the register block outside the
repository (a missing second ERROR cycle, a lost reset, wrong reset
values, three moved map boundaries, ``ahb_hready`` ignored, reads not
answered with ERROR, ``ahb_htrans[0]`` used, and the two outputs
swapped), and the testbench run ``ahb_error`` failed on each of them and
passed on the unchanged copy. The copies were not kept. The margin
trials of section 2 were judged on the layout flow's timing, and only the
chosen margins were signed off.
