..
   ==================================================================
   layout30_01.rst : release 3.0 layouts of both levels and sign-off
   ==================================================================

====================================================================
Runs lane_route_25 to lane_route_28 and top_route_38 to top_route_44
====================================================================

1. Change
=========

Release 3.0 implements both levels again with a clock gate for each of
the lane's nine SRAMs (specification, section 8.6), for the reason given
in record ``power_01``: the SRAM views charge every clock edge, and the
nine SRAM clocks took 24.3 mW of the lane's 60.5 mW. The register block
holds the release 2.1 response to writes to read-only words. The lane's
synthesized netlist has 27,404 cells (28,588 at release 2.0) and its
starting utilization is 51.53% against the target of 52% (52.17% at
release 2.0). Outlines, pin places, macro places, channels and spare
groups are those of release 2.0. The layout flow changed in five places:

* The lane's tree stage hangs each SRAM's gate on the register tree and
  resizes it (specification, section 10.4), and the tree and final stages
  report each SRAM clock pin's arrival against release 2.0 and stop on a
  pin more than 10 ps later against the registers.
* The top's ECO stage repairs hold to 10 ps instead of 5 ps, and buffers a
  data pin alone where the repair leaves it short.
* ``make sram-clock-slew`` measures every pin of the SRAM clock paths at
  each corner and mode on the lane's sign-off run.
* Both floorplan stages fix every signal pin at its release 2.0 place.
* The lane's tree and route stages repair the scan nets for slew once
  the scan ports are freed for the hold repair.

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
   * - lane_route_25
     - Each ICGx2 gate at its SRAM's clock pin, driving the pin through the
       SRAM's 2.0 BUFx8, fed one tree level above the 2.0 buffer's net
     - Sign-off PASS (``signoff_lane_25``), +28.7 / +16.5 ps, 36.69 mW;
       SRAM clock slew check FAIL, 94.5 ps at the far gates' clock pins
       at SS
   * - top_route_38
     - First top on the lane_route_25 views, ECO hold margin 5 ps
     - +24.8 / +5.5 ps, held by the input stream's capture flops
   * - top_route_39
     - The capture flops' leaf buffers fed one tree level higher
     - +11.1 / +5.1 ps, the s_axis_tvalid path to s_axis_tready lost
       13.6 ps of setup
   * - top_route_40
     - ECO hold margin 10 ps on top_route_38
     - +17.6 / +8.7 ps; sign-off PASS (``signoff_top_40``), +16.0 /
       +7.4 ps, 235.08 mW
   * - lane_route_26
     - Each gate at its SRAM's pin resized to ICGx8DC, its clock from a
       BUFx12 a quarter of the way from the tree buffer that it stands in
       for
     - Sign-off PASS (``signoff_lane_26``), +32.6 / +17.0 ps, 36.72 mW;
       SRAM clock slew check PASS, 54.7 ps worst at SS
   * - top_route_41
     - Top on the lane_route_26 views
     - +11.4 / +3.4 ps, the s_axis_tready pin left short by the hold
       repair
   * - top_route_42
     - A hold buffer at a data pin alone where the repair leaves it short
     - +9.4 / +10.1 ps; sign-off PASS (``signoff_top_42``), +13.5 /
       +7.8 ps, 235.02 mW
   * - lane_route_27
     - Every signal pin fixed at its release 2.0 place (section 5)
     - Sign-off FAIL (``signoff_lane_27``), electrical: 34 scan enable
       pins at up to 363 ps of slew against 320 ps at SS
   * - top_route_43
     - Top on the lane_route_27 views, release 2.0 pin places
     - +9.8 / +6.5 ps, not signed off
   * - lane_route_28
     - Scan nets repaired for slew once freed for the hold repair
     - Sign-off PASS (``signoff_lane_28``), +42.1 / +8.2 ps, 36.74 mW;
       SRAM clock slew check PASS, 59.4 ps worst at SS
   * - top_route_44
     - Top on the lane_route_28 views
     - +25.4 / +10.1 ps; sign-off PASS (``signoff_top_44``), +24.2 /
       +8.8 ps, 235.19 mW

3. SRAM clocks
==============

The ICGx2 of the clock gate wrapper gives a 25 fF SRAM clock pin about
112 ps of slew at TT, so release 2.0's buffer at each pin was first kept
behind its gate, and the gate was fed one tree level above the net on
which release 2.0 hung that buffer. The tree stage's report showed the
SRAM pins leading the mean register arrival by 23 to 58 ps at SS, against
28 to 61 ps in release 2.0, and the lane signed off. The project's slew
check then read that lane's far gates (``g_sample[4]`` to ``[7]`` and the
record SRAM) at 69 to 94.5 ps at SS and up to 86 ps at TT on their clock
pins. The sample SRAMs' clock pins lie at the north end of their channels,
and the tree net one level up (``clknet_3_3_0``, driven from x = 135 um)
reached five gates up to 60 um away. The sign-off's clock slew check
reads register clock pins only, and passed. The same check on the release
2.0 lane, with its buffers and no gates, read up to 78.5 ps at the
buffers' inputs.

The arrangements below were tried on the placed lane of lane_route_25
at the tree stage. The slews are the tree stage's estimates at SS, which
read 15 to 20% above the extracted figures, and the lead is the SRAM
pin's arrival less the mean register arrival at SS (release 2.0: +28 to
+61 ps at the tree stage).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Arrangement
     - Worst slew on the path
     - SRAM pin lead
   * - ICGx2 at the pin, BUFx8 behind it, one level up (lane_route_25)
     - 114 ps, gate clock pin
     - +23 to +58 ps
   * - The same, two levels up
     - not read
     - up to 88 ps later than 2.0
   * - ICGx5 or ICGx8DC alone at the pin, on the 2.0 net
     - not read
     - +33 to +79 ps
   * - ICGx2 beside the tree buffer it replaces, BUFx8 at the pin
     - 115 ps, BUFx8 input
     - up to +94 ps
   * - ICGx2 a third or half of the way up, BUFx8 at the pin
     - 95 to 98 ps
     - up to +87 ps
   * - ICGx8DC at the pin, BUFx8 at the tree buffer
     - 72 ps, gate clock pin
     - +27 to +56 ps
   * - ICGx8DC at the pin, BUFx8 half way
     - 80 ps, BUFx8 input
     - +26 to +63 ps
   * - ICGx8DC at the pin, BUFx12 at the tree buffer
     - 66 ps, gate clock pin
     - +25 to +53 ps
   * - ICGx8DC at the pin, BUFx8 a quarter of the way
     - 59 ps, gate clock pin
     - +27 to +50 ps
   * - ICGx8DC at the pin, BUFx12 a quarter of the way (lane_route_26)
     - 55 ps, gate clock pin
     - +25 to +48 ps

A buffer driving the 40 um of a channel into the 25 fF pin, or a tree net
reaching into the channel, gives the slew away, so the strong gate stands
at the pin and its own buffer drives the lightly loaded wire to it. On the
extracted lane of lane_route_28 the final stage reports the leads below
(``6_final.sram_clocks.rpt``), and ``make sram-clock-slew`` on
``signoff_lane_28`` read at most 59.4 ps at SS, 55.0 ps at TT and 53.9 ps
at FF on the paths, all at ``g_sample[7]``'s gate clock pin, and 40.8 ps
at the SRAM pins. On lane_route_26, with the pins where the placer put
them, the same pin read 54.7 ps at SS.

::

   slow corner, mean register arrival 330.8 ps (release 2.0: 306.7 ps)
     SRAM                                     gate      pin      2.0  to mean      2.0
     u_memory.g_sample\[0\].u_sram.u_macro    304.7    350.7    338.7    +19.9    +32.0
     u_memory.g_sample\[4\].u_sram.u_macro    311.9    357.7    348.7    +26.9    +42.0
     u_memory.g_sample\[7\].u_sram.u_macro    325.8    378.8    354.6    +48.0    +47.9
     u_memory.u_record_sram.u_macro          309.3    357.5    337.7    +26.7    +31.0

Every pin leads the registers by no more than in release 2.0, but for
``g_sample[7]``'s 0.1 ps. The gates' enables keep 193 to 376 ps of setup
and 117 to 214 ps of hold. The lane's registers come 24 ps later from
its clock pin than in release 2.0 (330.8 against 306.7 ps at SS, and
331.3 against 306.6 ps at sign-off). With the pins where the placer put
them (lane_route_26) they came 47 ps later: global placement had put the
datapath's unit gate 55 um further east, and the tree builder's latency up
to the fetcher's unit gate rose from 108 to 148 ps. The top's tree takes
up the difference.

4. Top hold margin
==================

The input ports time from the mean register arrival, and on top_route_38
the input stream's 264 capture flops were clocked 43 ps after it at SS
and 18 to 22 ps after it at FF (``4_cts.capture_clocks.rpt``). Their
leaf buffers fed one level higher (top_route_39) brought them to +15 and
+6 ps, but the s_axis_tvalid path into s_axis_tready lost 13.6 ps of
setup, and the ECO's 5 ps hold margin still bounded the hold. That branch
was not kept. The margin itself was the limit in release 2.0, where
10 ps took the input stream's setup to +6.7 ps. On top_route_40 a margin
of 10 ps gave +17.6 ps of setup and +8.7 ps of hold, and is kept.

On the lane_route_26 views (top_route_41) the repair left the
s_axis_tready flop at +3.4 ps of hold with 36 ps of setup, because its
path shares the s_axis_tvalid net with capture_valid, whose setup the
repair must keep. The ECO stage now puts one buffer at such a data pin
alone::

   top 7_eco: buffer at u_distributor.s_axis_tready$_DFF_P_/D, hold slack 3.4 ps, setup slack 36.0 ps
   top 7_eco: after, func slow corner, worst setup slack 9.4 ps, worst hold slack 20.5 ps
   top 7_eco: after, func fast corner, worst setup slack 134.0 ps, worst hold slack 10.1 ps

On top_route_43 the same path kept too little setup for a buffer, and the
top's hold stood at +6.5 ps. On top_route_44 the repair reached the
10 ps margin everywhere (+25.4 ps of setup, +10.1 ps of hold at FF), and
no pin needed a buffer of its own.

5. Pin places
=============

The floorplan's pin placer places each group's pins within its region by
connectivity, so the release 3.0 netlists moved 216 of the lane's 232
pins and 468 of the top's 613 along their edges (top_route_40), by up to
27 um on the top's west edge, 19 um on its east edge and 5 um on its
south edge. The SoC routes to the top's pins, so both floorplan stages
now fix every signal pin at its release 2.0 place from
``flow/lane/pin_places.tcl`` and ``flow/top/pin_places.tcl``, which
``scripts/pin_places.py`` writes from the routed release 2.0 DEFs. The
floorplan stage stops on a port without a released place or a place
without a port, and ``make check-stage-fails`` shows it refusing a file
that lacks one pin. On lane_route_27 every one of the 232 pins of the
lane stood at its release 2.0 place.

With the release 2.0 pins the lane's scan enable net reached the
datapath's scan inputs at up to 363 ps of slew at SS, over the 320 ps
limit, and ``signoff_lane_27`` failed its electrical check. The repairs
of the tree and route stages had passed the scan nets by, because they
run while the scan ports are under case analysis. Both stages now repair
slew and load again once the ports are freed for the hold repair, and on
lane_route_28 the worst scan input read 251 ps at SS.

6. Sign-off and figures against release 2.0
===========================================

``signoff_lane_28`` and ``signoff_top_44`` (both with ``--record``) gave
SIGNOFF PASS in ``func``, ``shift`` and ``capture`` at every corner::

   SIGNOFF PASS mfsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mfsr: 30 passed; not applicable: frozen, antenna, rebuilt, record

The figures below set them beside release 2.0's runs ``signoff_lane_24``
and ``signoff_top_37``. The power by unit and by SRAM was summed by
``scripts/power_breakdown.py`` from the instance files of the four runs,
and the SRAM figures are estimates (typical-only views and the fixed
estimate of 21.5 mW a lane). The SRAM clock slew is that of ``make
sram-clock-slew`` and the counts those of ``make count-routed-lane`` and
``make count-routed-top``.

=====================================  ============  ============  ============  ============
Figure                                 Lane 2.0      Lane 3.0      Top 2.0       Top 3.0
=====================================  ============  ============  ============  ============
Workload power                         60.53 mW      36.74 mW      377.99 mW     235.19 mW
Internal / switching / leakage         33.68 / 4.17  10.02 / 4.05  10.40 / 4.29  10.47 / 4.18
                                       / 1.18 mW     / 1.18 mW     / 0.10 mW     / 0.08 mW
SRAMs, Liberty view part               25.54 mW      1.96 mW       n/a           n/a
SRAMs, fixed estimate                  21.50 mW      21.50 mW      n/a           n/a
Clock network                          3.22 mW       3.11 mW       3.33 mW       3.49 mW
Sequential                             8.01 mW       8.02 mW       8.71 mW       8.70 mW
Combinational                          2.27 mW       2.15 mW       2.75 mW       2.54 mW
Six lanes at the top                   n/a           n/a           363.19 mW     220.46 mW
Window fetcher registers               5.05 mW       5.05 mW       n/a           n/a
Clock tree of fetch_clk                1.96 mW       2.01 mW       n/a           n/a
SRAM clock buffers and gates           0.15 mW       0.11 mW       n/a           n/a
Setup at SS, func                      +50.1 ps      +42.1 ps      +23.3 ps      +24.2 ps
Setup at SS, shift and capture         +3,696 ps     +3,661 ps     +583 ps       +503 ps
Hold at FF, every mode                 +17.2 ps      +8.2 ps       +6.5 ps       +8.8 ps
Static IR drop, worst rail             0.27%         0.14%         2.06%         1.25%
Clock arrival at the registers, SS     306.6 ps      331.3 ps      539.5 ps      534.8 ps
Worst clock pin slew at TT (sign-off)  39.5 ps       42.1 ps       40.1 ps       39.7 ps
SRAM clock paths, worst slew at SS     78.5 ps       59.4 ps       n/a           n/a
SRAM pins' lead over the registers     +28 to +48    +18 to +48    n/a           n/a
                                       ps            ps
Routed standard cells                  33,347        31,656        38,609        38,682
SLVT share                             4.36%         4.19%         16.28%        12.53%
Cells outside the approved list        0             0             0             0
Starting utilization                   52.17%        51.53%        n/a           n/a
Mutants, all and control               27/30, 19/20  28/30, 19/20  28/30, 17/20  28/30, 17/20
=====================================  ============  ============  ============  ============

The lane's power fell by 23.8 mW (39.3%), of which 23.6 mW is the SRAM
views' clock power: each SRAM clock now runs in 1.9 to 3.3% of the
workload's cycles (gate check, workload run), where the fetcher's clock
ran in 97.6%. The standard cells of the lane draw 13.28 mW against
13.50 mW. The top's own cells draw 14.73 mW against 14.79 mW. No further
recovery in the standard cells was made, because the goals were met
without it. The largest remaining standard-cell share of the lane is the
window fetcher's registers (5.05 mW, of which ``u_fetch.shadow`` and
``u_fetch.window`` take 2.76 mW, record ``power_01``, section 6), which run
on the fetcher's clock in 97.6% of the cycles.

The project's flat timing across both levels (``make flat-timing``) gave
the top's own worst slacks in every mode and corner, +24.2 ps of setup at
SS and +8.8 ps of hold at FF, with no endpoint more than 5 ps from the
levels' sign-off. The scan shift, four-state reset, counts, floorplan and
SRAM clock slew checks passed on the same layouts.

The lane's hold fell from +17.2 to +8.2 ps at FF, on the path from the
scan input port ``scan_in[4]`` to the first flip-flop of its chain in the
datapath (``u_datapath.delay_row[2][14]``), read in every mode. Its setup
fell from +50.1 to +42.1 ps. The
release 2.0 figures come from release run ``release_04``'s outputs for
the power and from the runs named in ``layout20_01`` for the rest.

7. Failures and what was not checked
====================================

* ``signoff_lane_27`` failed its electrical check (section 5), and the
  SRAM clock slew check failed on lane_route_25 (section 3). Both
  layouts were replaced.
* The tree stage's trials of section 3 were judged on the tree stage's
  estimates; only lane_route_25, lane_route_26 and lane_route_28 were
  extracted and signed off.
* ``make sram-clock-slew`` reads the sign-off's extraction of the lane
  alone. The SRAM gates inside the six lanes of the top are not read
  again, because the top times each lane through its view.
* The gate check does not simulate shift (``scan_en`` is low in every
  testbench run), so a test enable that does not open an SRAM gate in
  shift would go unseen by it and by the scan shift check.
* No mutant of the sign-off's draw fell on an SRAM gate's enable. The gate
  check's planted faults stand for it (tests/README, gate check).

