..
   ==================================================================
   layout51_01.rst : both tops laid out again for the irq mend
   ==================================================================

============================================================
Runs top_route_49 to 51, compact_route_07 and their sign-off
============================================================

1. Change
=========

``irq`` stayed 1 after a write that cleared ``STATUS.APPLIED``, for as
long as the old merge-domain level took to cross back (up to 8 fabric
cycles after ``IRQ_ENABLE`` = 0 at 869 ps). The testbench's ``errors``
run checks ``irq`` at the edge after each of four writes and for 40
fabric cycles after the two clears, and failed on the release 5.0 RTL::

   MISS irq high 1 fabric cycles after write 0

The register block's ``irq`` flip-flop now takes the synchronized level
and ``APPLIED``. Gated alone, the level still reached the fabric domain
one merge cycle after the acknowledge that ends the transfer, which gave
one fabric cycle of ``irq`` = 1 with a 5 ns ``merge_clk``. The merge
domain therefore registers the level from the next state of
``IRQ_STATUS``, the enable and the image, so that the level and the
acknowledge leave at the same ``merge_clk`` edge. The ``errors`` run, on
the project's bench, was run at each period below.

========================  ========  ==============================================
``+period_ns``            Verdict   Note
========================  ========  ==============================================
0.869, 0.952, 1.7, 2.5    PASS
5.0                       PASS      added to both tops' sign-off runs
20.0                      FAIL      four snapshot-age misses (32 fabric cycles is
                                    a figure for 869 ps), no ``irq`` miss
========================  ========  ==============================================

The bench allows twelve runs, so the 5 ns run takes the place of
``bands`` with seed 2 in both tops' sign-off configurations. The
sign-off's mutant draw at the top caught 27 of 30 and 16 of 20, as
before.

2. Layouts
==========

The change is in the top's netlist, so both tops were laid out again from
synthesis with the release 4.0 lane (``lane_route_29``, whose DEF stayed
equal to release 4.0's). The compact top closed at once. The release 4.0
top came out of extraction with 282 input stream endpoints under the
ECO's hold margin and its ECO stage check failed::

   top 7_eco: before, func fast corner, worst setup slack 99.8 ps, worst hold slack -7.6 ps
   top 7_eco: after, func fast corner, worst setup slack 99.8 ps, worst hold slack -7.1 ps
   check: FAIL hold misses after the ECO: 1, such as -7.1 ps

The ECO buffered a lone data pin only among the first 100 short
endpoints, and only where setup had 28 ps for the buffer. Taking 1,000
endpoints (``top_route_50``) added 73 buffers and left the worst pin
(``pin_data[42]``, +25.4 ps setup) as it was. The pins left short held
RVT hold buffers, whose delay at SS is about 2.5 times that at FF,
against 2.1 for SLVT. On ``pin_data[65]`` the window (setup slack plus
2.35 times hold slack) was 3.2 ps::

   30.3 1090.4 v hold14888/Y (BUFx2_ASAP7_75t_R)      SS
   18.3 1108.7 v hold14889/Y (BUFx2_ASAP7_75t_SL)     SS
   12.2  268.5 v hold14888/Y (BUFx2_ASAP7_75t_R)      FF
    8.8  277.2 v hold14889/Y (BUFx2_ASAP7_75t_SL)     FF

A new ECO pass takes each input stream pin still under its hold or setup
floor, turns its hold buffers to SLVT, adds SLVT buffers at its flop
while hold is short and setup keeps the buffer's 20 ps above its floor,
and trims it slower as before (``top_route_51``). It gave 171 pins 423
SLVT buffers. The compact top had no pin under a floor when the pass ran
on ``compact_route_07``, whose result it left unchanged.

==================  ===========  ==========  ==========  =========  ==========
Run                 Setup (ps)   Hold (ps)   Buffers     SLVT       Cells
==================  ===========  ==========  ==========  =========  ==========
top_route_49        +3.1         -7.1        29          n/r        n/r
top_route_50        +3.1         -7.1        102         n/r        n/r
top_route_51        +3.9         +2.8        525         16.52%     40,489
compact_route_07    +7.7         +4.9        4           17.70%     39,862
compact_route_08    +6.6         +4.4        1           16.05%     40,063
==================  ===========  ==========  ==========  =========  ==========

Slacks are the router's timer after the ECO, worst of every mode, setup
at SS and hold at FF. A partial sign-off of ``top_route_51``
(``signoff_top_48``, corners, parasitics and slack only) read +5.7 ps of
setup and +1.7 ps of hold.

3. Sign-off
===========

The release run (record ``release_08``) signed off the lane
(``signoff_lane_31``) and the release 4.0 top (``signoff_top_49``, on
``top_route_51``), and the top's flat timing in three modes passed with
the same worst slacks. The compact top's sign-off on ``compact_route_07``
(``signoff_compact_04``) passed every timing check (+4.6 ps setup, +4.1
ps hold) and failed the crossing check, since scan chain 55 ended on
``u_merge_reset_to_fabric.meta``. The stitch kept only first stages named
``*sync*.meta*`` off a chain's end, which missed the two reset crossings.
It now keeps every register named ``meta``, the first stage of every
synchronizer, off a chain's end. The lane's and the release 4.0 top's
layouts came out byte-equal, and the compact top's was laid out again
(``compact_route_08``).

Its sign-off (``signoff_compact_05``) passed the crossing check and
missed hold at FF on the input stream pins::

   fail hold/func/FF: -0.001444 ns (at least 0), s_axis_tdata[231] to u_distributor.pin_data[231]$_DFF_P_/D; 73 of 15304 endpoints miss, by 0.04106 ns in all

The router's timer read that path at +4.4 ps. At FF it clocked
``pin_data[231]`` 37.0 ps after its port budget's reference register
(``u_normalizer.g_channel[2].u_divider.divisor[7][5]``, 266.4 ps), and
sign-off 42.4 ps after its own
(``u_normalizer.g_channel[1].u_divider.shift[2][2]``, 280.2 ps). The
ECO's hold floor of 4.5 ps on this outline allowed for 2.1 ps of such a
difference (record ``compact_02``). No further layout run was made, so
the miss stands in ``signoff/pending``. The figures below against
release 5.0 come from sign-off runs ``signoff_top_47``, ``signoff_top_49``,
``signoff_compact_03`` and ``signoff_compact_05``.

=================================  ===============  ===============  ===============  ===============
Figure                             Top 5.0          Top 5.1          Compact 5.0      Compact 5.1
=================================  ===============  ===============  ===============  ===============
Verdict                            PASS             PASS             PASS             FAIL (slack)
Setup at SS                        +1.5 ps          +5.7 ps          +5.3 ps          +9.3 ps
Hold at FF, every mode             +1.3 ps          +1.7 ps          +1.1 ps          -1.4 ps
Workload power (estimate)          247.8 mW         247.9 mW         247.96 mW        247.9 mW
Static IR drop, worst rail         1.31%            1.31%            1.43%            1.43%
SLVT share of instances            16.60%           16.52%           16.57%           16.05%
Routed standard cells              39,427           40,489           38,739           40,063
=================================  ===============  ===============  ===============  ===============

The compact top's rows in ``runs/signoff.csv`` are those of
``signoff_compact_05``, and the lane's and the release 4.0 top's those of
the release run.

4. Compact hold floor
=====================

The compact top's port hold floor went from 4.5 to 8 ps, by the 5.8 ps
that sign-off read below the router's timer on ``pin_data[231]``, less
the 2.7 ps by which it read setup above it. The layout up to the final
stage was unchanged, and the ECO gave 157 SLVT hold buffers
(``compact_route_09``, +3.3 ps setup and +7.7 ps hold on the router's
timer). A sign-off run of the timing checks alone (``signoff_compact_06``)
read::

   figures: period_ns=0.869 setup_slack_ns=0.005217 hold_slack_ns=0.001434

Every slack item passed. The run failed only because the pending row of
the hold miss then matched nothing, and the row was removed.

Within this record, no whole sign-off and none of the project's own
checks ran on ``compact_route_09``. They ran in the release run of record
``release_09``, from a clean checkout of ``c43d000``, where the compact
top gave SIGNOFF PASS (``signoff_compact_07``) with the same slacks.
