..
   ==================================================================
   layout40_01.rst : release 4.0 layouts of both levels at 869 ps
   ==================================================================

=============================================================
Runs lane_route_29, top_route_45 to top_route_48 and trials
=============================================================

1. Change
=========

Release 4.0 lays both levels out again at 869 ps with the RTL frozen at
``b888bfb``: the input stream's pin registers and two-beat skid buffer,
the normalizer's ``m_axis_tready`` select and the registered writer and
fetcher gate enables (record ``synth40_01``). Outlines, pin places, macro
places, channels and spare groups are those of release 3.0. The layout
flow changed in five places, each for a line of record ``speed_01`` or of
the trials below:

* Both clock trees take SLVT buffers up to BUFx16f. The lane's mean
  register arrival at SS fell from 344 to 273 ps at the tree stage, and
  the top's extracted arrival from 535 ps (release 3.0 sign-off) to
  431 to 458 ps.
* Each top scan chain takes one stripe of flip-flops in each half of the
  die, runs up the west half and down the east half, and ends by its
  scan output. One chain of release 3.0 ended 680 um from its output and
  missed the scan output's budget by 110 ps at the tree stage.
* Input ports are hold-repaired to 6 ps, at the tree stage and on global
  routes, instead of 10 ps.
* The top's ECO takes an input pin's hold buffers to SLVT cells where its
  setup is under the margin, down to 5 ps of hold, and back to RVT cells
  where its hold is under 5 ps, while it keeps 3 ps of setup.
* The register block's spare sites stand at least 12 um west of the lanes.

The stage reports give every clock gate enable's slack and, from the tree
stage on, the input stream's and ``m_axis_tready``'s worst slack and pin
paths, and the mean register arrival at both corners. Every run was made
at the committed thread counts (8 for the lane, 4 for the top).

2. Input stream window
======================

With the pin registers, the input stream's paths have a window of a few
ps at 869 ps. A pin register clocked at the mean register arrival ``L``
has an SS path of at most 202 - 0.10 L_SS less the flop's setup, and an
FF path of at least 24 + 0.10 L_FF, and the hold buffers that give the FF
path are about 2.35 times slower at SS. The derate acts on those buffers
too. On trial 5 the sign-off's reference register stood 15 ps after the
mean at SS, the capture flops' setup window at SS was 144 ps and their
FF need 62 ps::

   u_normalizer.g_channel[1].u_divider.divisor[10][4]$_DFF_P_/CLK   483.1  (reference, late)
   input external delay  619.0  1102.1
   8 x BUFx2 (SLVT and RVT)                                          1283.5  data arrival
   u_distributor.pin_data[127]$_DFF_P_/CLK                          1294.6
   library setup time  -18.5                                         1246.2  data required
   slack (VIOLATED)  -37.3

The trials below, all on the extracted top after the final stage, moved
the pins along that window. W is the setup slack plus 2.35 times the hold
slack, the SS room that exact hold padding would leave.

=======  ==================================================  ==========  =========  =========  =======
Trial    Change                                              L_SS (ps)   Setup ps   Hold ps    W ps
=======  ==================================================  ==========  =========  =========  =======
1        capture leaves fed 2 tree levels up                 481         -21.8      +7.0       -5.3
2        1 level up                                          480         -29.4      +11.3      -2.8
3        2 levels up through an RVT buffer                   481         -14.3      +7.1       +2.4
4        BUFx16f trees, 2 levels up through RVT              429         -41.3      -1.6       -45
5        capture leaves as built, at the mean                457         -33.3      +14.7      +1.2
6        SLVT capture flops                                  460         -33.1      +12.3      -4.2
7        ports repaired to 6 ps                              458         -7.7       +7.6       +10.2
8        7 with the ECO's SLVT swaps                         458         -0.1       +6.2       after ECO
9        8 under the setup margin too                        458         +8.1       +4.2       after ECO
=======  ==================================================  ==========  =========  =========  =======

A line of nine to twelve RVT delay cells from the tree's first net, to
clock the capture flops late at SS and early at FF, was tried at the tree
stage too. It put them 126 ps after the mean at SS and 55 ps after it at
FF, because most of the tree's delay to the west strip is wire, which the
corners share, so the line could not part the two corners and was left
out. The capture flops stay on the tree as it is built, and the port
margin and the ECO's swaps (trials 7 to 9) are kept. Trial 4 is worse
than its insertion suggests because its capture branch came out 41 ps
after the mean at SS.

3. Runs
=======

The runs of the main build are listed below. Slacks are the flow's own
after the lane's final stage or the top's ECO, unless a sign-off run is
named.

=================  ====================================================  ======================================
Run                What changed and what it showed                       Result
=================  ====================================================  ======================================
lane_route_29      the frozen RTL, SLVT trees                            +24.6 / +15.9 ps, starting
                                                                         utilization 51.88%
signoff_lane_29    sign-off of lane_route_29                             FAIL: gate-level runs from random
                                                                         starts fired the skid buffer's
                                                                         assertion at time 0, before reset
signoff_lane_30    the assertions armed by the first reset               PASS, +30.3 / +12.3 ps, 38.50 mW
top_route_45       the top on the lane_route_29 views, ECO hold floor    +7.4 / +2.7 ps
                   2 ps
signoff_top_45     sign-off of top_route_45                              FAIL: hold -0.6 ps at
                                                                         ``pin_data[68]``, which the flow
                                                                         read at +2.7 ps
top_route_46       ECO hold floor 5 ps, RVT swaps back for hold          +3.7 / +4.5 ps
top_route_47       register block spare sites west of the lanes, after   +0.9 / +0.4 ps
                   the floorplan check found a group split over two
                   channels on top_route_46
signoff_top_46     sign-off of top_route_47                              FAIL: setup -0.7 ps on two input
                                                                         pins, whose hold buffers were all
                                                                         SLVT; hold +0.3 ps
top_route_48       the ECO's swaps step through LVT, hold floor 3 ps,    +3.6 / +1.2 ps
                   setup floor 4 ps
signoff_top_47     sign-off of top_route_48                              PASS, +1.5 / +1.3 ps, 247.82 mW
=================  ====================================================  ======================================

Sign-off read the input pins' hold within 0.6 ps of the flow's timer on
top_route_47 and their setup up to 3.7 ps lower, which set the ECO's
floors. The lane's figures were renewed in ``runs/signoff.csv`` by a
partial run (``--record --only design,size,routing,slack,sdc,power,bench``)
on the lane_route_29 layout of signoff_lane_30, after the file had been
restored to the release 3.0 figures by mistake. The flat timing of the
three modes at SS and FF passed on the same layouts (func setup +1.5 ps
at SS, hold +1.3 ps at FF, both on input pins).

4. Release 3.0 and 4.0
======================

The figures of sign-off runs signoff_lane_28 and signoff_top_44
(release 3.0 at 952 ps) and signoff_lane_30 and signoff_top_47
(release 4.0 at 869 ps) are listed below. Power is the workload's at TT
with the specification's fixed SRAM estimate, so it is an estimate.

=================================  ==============  ==============  ==============  ==============
Figure                             Lane 3.0        Lane 4.0        Top 3.0         Top 4.0
=================================  ==============  ==============  ==============  ==============
Merge clock                        952 ps          869 ps          952 ps          869 ps
Setup at SS, every mode            +42.1 ps        +30.3 ps        +24.2 ps        +1.5 ps
Hold at FF, every mode             +8.2 ps         +12.3 ps        +8.8 ps         +1.3 ps
Shift and capture setup at SS      +3,661 ps       +3,704 ps       +503 ps         +435 ps
Mean register arrival at SS        331 ps          256 ps          535 ps          436 ps
Clock skew (sign-off)              16.6 ps         20.5 ps         19.9 ps         22.5 ps
Writer and fetcher gate enables    +59.4, +61.9    +558.2, +372.2  n/a             n/a
                                   ps (at 869)     ps
Lane gate enables                  n/a             n/a             +90.8 ps at     +183.8 ps
                                                                   869 ps
Input stream, worst pin at SS      -56.8 ps at     n/a             n/a             +1.5 ps
                                   869 ps
Workload power                     36.74 mW        38.50 mW        235.19 mW       247.82 mW
Internal, switching, leakage       10.0, 4.0,      11.3, 4.5,      10.5, 4.2,      12.1, 4.6,
                                   1.2 mW          1.2 mW          0.1 mW          0.1 mW
Clock network power                3.11 mW         3.75 mW         3.49 mW         3.99 mW
Static IR drop                     0.14%           0.18%           1.25%           1.31%
SLVT share of instances            4.19%           7.26%           12.53%          16.60%
Synthesized cells                  27,404          27,945          22,629          23,368
Cell area                          4,758.7 um2     4,790.0 um2     5,248.3 um2     5,485.3 um2
Starting utilization of the lane   51.53%          51.88%          n/a             n/a
SRAM clock slew, worst pin at SS   59.4 ps         55.0 ps         n/a             n/a
Coverage, lines and branches       99.7, 99.6%     99.7, 99.8%     99.6, 99.5%     99.6, 99.6%
Mutants, all and control           28/30, 19/20    27/30, 18/20    28/30, 17/20    27/30, 16/20
Latency, distributor (input pin    n/a             n/a             1 cycle to the  2 cycles
to beat decision)                                                  capture reg.
Latency, lane and normalizer       unchanged       unchanged       unchanged       unchanged
=================================  ==============  ==============  ==============  ==============

The top's power rose by 12.6 mW, 7.1 mW of it from the six lanes and the
rest from the 529 flip-flops of the input capture and the faster clock.
The gate enables come from ``make timing-record`` on the two sign-off
runs (``build/speed``). The input stream's worst pins hold about 1.5 ps
at both corners, which is the release's thinnest margin.

5. Not checked here
===================

The top's routed counts, scan and reset checks of section 4 come from
the release run (record release_06), which rebuilt both layouts from a
clean checkout.
