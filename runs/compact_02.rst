..
   ==================================================================
   compact_02.rst : compact top layouts, trials and sign-off
   ==================================================================

==========================================================
Runs compact_route_01 to 06 and signoff_compact_01 to 03
==========================================================

1. Change
=========

The compact top ``mfsr_compact`` is the release 4.0 netlist of ``mfsr``
with the release 4.0 lane (run lane_route_29, views unchanged), laid out
by the top's scripts with ``flow/compact/config.tcl`` read over the top's
settings (``make final-top TOP_LEVEL=compact``, 4 threads, in
``build/pnr/compact``). The settings give the outline, the lane origins
and orientations, the pin places, one column of eight spare groups in
each strip and the ECO's hold floor. The scripts changed in four places,
each for a trial below, and none of them changes the release 4.0 top,
whose ``7_eco.def`` stayed equal to that of release run release_06 after
each change:

* A lane mirrored about its horizontal axis (MX) gets its clock gate two
  rows above its halo, where its clock pin now faces.
* A lane clock gate steps east past a tap that stands at its site. At
  the first compact origins two gates overlapped taps and the placement
  stage stopped (record compact_01, section 6).
* The strip spare groups stand on a grid of ``spare_strip_columns`` by
  ``spare_strip_rows`` (2 by 4 for the release 4.0 top, 1 by 8 here), and
  a register block site that falls in the rows of one sited before it
  moves 1.08 um north past it. The three register block sites of the
  compact top lie within 0.3 um of each other in y.
* The ECO takes one hold buffer off an input stream pin that is still
  under its setup floor once its hold buffers are all SLVT, where the pin
  keeps at least 12 ps of hold beyond its hold floor (section 4).

2. Arrangement
==============

The arrangement of record compact_01, with only the middle row mirrored
and row 2's channel kept along the south edge (497.34 x 248.67 um), was
laid out first (compact_route_01). It routed and its input stream paths
kept about the release 4.0 window at the router's timer, but its tree
stage put the mean register arrival 72 ps after release 4.0's at SS. The
tree's trunk ran west along the shared channel into the west strip
(a BUFx8 leaf at x 35, y 111 um) before it turned back east to the
register tree, because no row lies in the 12 um channel between the
columns or in the 2 um between rows 1 and 2, and row 2's gates stand
along the south edge, 237 um below the clock pin::

   clkbuf_0_merge_clk      BUFx16f   249.1, 237.3     24.7   33.4
   clkbuf_1_0_0_merge_clk  BUFx8     195.5, 169.8     54.9   88.2
   clkbuf_2_0_0_merge_clk  BUFx8     144.0, 163.4     40.4  128.6
   clkbuf_3_0__f_merge_clk BUFx16f    78.4, 170.4     38.2  166.8
   clkbuf_leaf_0_merge_clk BUFx8      34.9, 111.2     54.0  220.9
   clkbuf_4_0_0_merge_clk  BUFx12     98.7, 165.8     74.2  295.0

Each 10 ps of mean arrival takes about 1 ps from each side of the input
stream's window (202 - 0.10 L_SS at SS, 24 + 0.10 L_FF at FF), so the 60
ps that remained after extraction cost about 11 ps of window, and the ECO
ended 5.1 ps short of setup and 9.2 ps short of hold on the
``u_distributor.pin_data`` registers. With rows 1 and 2 both mirrored,
row 2 faces a channel 85 um below the shared one, the tree reaches every
lane gate through the channels, and the south edge needs no channel. That
arrangement (493.02 x 246.51 um) was taken from compact_route_02 on.

=================  ===========================  ============  ==========  ============  ==============
Run                Change                       L at 4_cts    L after     Input stream  ECO, router's
                                                (SS, FF)      route       at 6_final    timer
=================  ===========================  ============  ==========  ============  ==============
top_route_48       release 4.0 top              495, 343 ps   431, 289    +6.9, -13.6   +3.6, +1.2
compact_route_01   middle row mirrored          567, 405 ps   492, 335    +2.7, -11.8   -5.1, -9.2
compact_route_02   rows 1 and 2 mirrored, scan  517, 365 ps   446, 303    -10.3, +7.3   -12.7 (scan),
                   pins at the strips' ends                                             +6.7
compact_route_03   scan pins on the south edge  487, 346 ps   422, 289    -28.8, +3.7   -5.4, +3.1
compact_route_04   ECO takes off hold buffers   487, 346 ps   422, 289    -28.8, +3.7   +4.5, +3.1
compact_route_05   pin places frozen            487, 346 ps   422, 289    -28.8, +3.7   +4.5, +3.1
compact_route_06   hold floor 4.5 ps            487, 346 ps   422, 289    -28.8, +3.7   +3.1, +4.5
=================  ===========================  ============  ==========  ============  ==============

L is the mean register arrival of ``merge_clk``, and the input stream and
ECO columns give the worst setup at SS and hold at FF. compact_route_02
placed the scan pins at the strips' south ends, as the plan gives for an
outline without a south channel. The east lanes' scan outputs then ran
from the lanes' north edges to the south-east corner, and
``scan_out[36]`` missed its 348 ps output budget in func by 12.7 ps. From
compact_route_03 the scan pins stand on the south edge under the lanes
as in release 4.0, and a mirrored row's scan wiring crosses row 2 on M6
and M7. The pins' places of compact_route_04 were frozen in
``flow/compact/pin_places.tcl`` (``scripts/pin_places.py``), and
compact_route_05 gave the same timing with them.

3. Shared channel
=================

The shared channel was judged on the tree stage's database of
compact_route_05 by ``make area-record TOP_LEVEL=compact
AREA_STAGE=4_cts``, whose global route ended with no overflow in any
region. Its use is listed below with the release 4.0 channels that it
replaces (record compact_01).

===================  ======  ======  ======  ======  ======  ======  =========
Region               M2 H    M4 H    M6 H    All H   All V   Cells   Overflow
===================  ======  ======  ======  ======  ======  ======  =========
Shared channel       51.7%   67.3%   58.8%   59.5%   9.9%    48.8%   0
Row 2's channel      13.8%   27.1%   21.1%   20.4%   3.2%    11.5%   0
4.0 channel 0/1      13.4%   23.6%   18.6%   18.3%   3.5%    13.3%   0
4.0 channel 1/2      31.3%   44.4%   36.9%   37.6%   6.5%    29.6%   0
===================  ======  ======  ======  ======  ======  ======  =========

The shared channel's horizontal use is the sum of the two release 4.0
channels within 4 points, and its busiest layer, M4, keeps a third of its
tracks. The channels stay 12.0 um wide, since the map gave no reason to
narrow them. The detailed route of every run ended with no violation.

4. Input stream pins in the ECO
===============================

On compact_route_03 the ECO took every short pin's hold buffers to SLVT
and still left pins short of setup, the worst
``u_distributor.pin_data[195]`` at -6.8 ps, each of them with 18 to 21
ps of hold (the ECO's log of that run, read before the next run
replaced it; the failed stage kept no database). Those pins' wires run up to 57 um along the west strip, which adds
the same delay at both corners, so their hold padding from the global
route stage was more than the extracted wires needed. The ECO of
compact_route_04 takes the hold buffer nearest the flop off such a pin
and routes both of its nets again: 104 buffers went, and the pins ended
at +4.5 ps of setup and +3.1 ps of hold at the router's timer. On the
release 4.0 top no pin meets the condition, and its ECO is unchanged.

Sign-off (run signoff_compact_01, on compact_route_05) read the pins'
setup 3.5 ps above the router's timer and their hold 2.1 ps below it,
where the release 4.0 top's sign-off had read setup up to 3.7 ps below
and hold within 0.6 ps. The compact settings raise the hold floor from
3 to 4.5 ps for compact_route_06, and keep the setup floor of 4 ps.
That ECO took off 48 hold buffers, against 104 in compact_route_04, and
ended at +3.1 ps of setup and +4.5 ps of hold at the router's timer
(excerpt in ``tools/logs/eco_compact.txt``).

5. Sign-off
===========

The compact top was signed off three times, each with
``signoff run signoff/mfsr_compact.toml``, whose limits are the locked
limits of ``mfsr_compact`` (merge clock at 0.869 ns in ``func``, die
area at most 124,000 um2) and whose goals are the release 4.0 top's.

* signoff_compact_01, on compact_route_05, without ``--record``: every
  check passed but the record check, which found no row of
  ``mfsr_compact`` in ``runs/signoff.csv``. Setup +8.0 ps at SS
  (``s_axis_tdata[78]``), hold +1.0 ps at FF (``pin_data[97]``).
* signoff_compact_02, on compact_route_06, with ``--record``, in a new
  build folder in which the lane had no sign-off run yet: the levels
  check failed (``mfsr_lane: no run of its own has judged this GDS``),
  and the power and drop checks counted the top's own cells alone
  (16.94 mW, 0.89%). Its figures were not kept in ``runs/signoff.csv``.
  Setup +5.3 ps, hold +1.1 ps, 0 DRC markers outside the stock rules.
* signoff_compact_03, on compact_route_06, with ``--record``, after the
  lane's own run (which gave SIGNOFF PASS with the release 4.0 figures):
  SIGNOFF PASS, 30 checks passed, with frozen, antenna, rebuilt and
  record not applicable. It wrote the 15 figures of ``mfsr_compact`` to
  ``runs/signoff.csv``, which a release run compares.

The last lines of signoff_compact_03 were::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS mfsr_compact: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its worst setup and hold slack in each mode at SS and FF, and in func at
TT too, are listed below (ps), with the worst path of the check named.

=======  ======  =======  ======  ======  ==============================================
Mode     Corner  Setup    Hold    Check   Worst path
=======  ======  =======  ======  ======  ==============================================
func     SS      +5.3     +22.9   setup   ``s_axis_tdata[108]`` to ``pin_data[108]``
func     TT      +61.7    +8.6    hold    ``s_axis_tdata[97]`` to ``pin_data[97]``
func     FF      +89.8    +1.1    hold    ``s_axis_tdata[97]`` to ``pin_data[97]``
shift    SS      +458.8   +22.9   setup   reset synchronizer to its fabric crossing
shift    FF      +641.2   +1.1    hold    ``s_axis_tdata[97]`` to ``pin_data[97]``
capture  SS      +458.8   +22.9   setup   reset synchronizer to its fabric crossing
capture  FF      +641.2   +1.1    hold    ``s_axis_tdata[97]`` to ``pin_data[97]``
=======  ======  =======  ======  ======  ==============================================

The project's own checks on compact_route_06 (``TOP_LEVEL=compact``)
passed: the scan shift check (8 chains of 497 to 992 flip-flops, 7,436
in chains), the routed counts (38,739 cells, 0 outside the list, SLVT
16.57%, 400 spare cells, 1.03%), the gate-level reset check, the
floorplan check (25 of 25 spare groups, with the strip and register
block faults refused), and flat timing of both levels in the three
modes at SS and FF (+5.3 ps setup, +1.1 ps hold, both on the input
stream's pins, equal to the sign-off's). The hand-off of the lane and
the compact top passed its check, and every planted fault of the check
was refused, the compact folder with the release 4.0 abstract among
them.

6. Before and after
===================

The compact top (sign-off run signoff_compact_03 on compact_route_06) is
compared below with the release 4.0 top, whose figures come from the
sign-off of ``mfsr`` in release run release_07 on the layout of
top_route_48 (the figures of signoff_top_47, to the last digit). Power
by kind and the instance counts are those of ``scripts/power_breakdown.py``
on each run's folder, and the strip and channel densities those of
``make area-record AREA_STAGE=7_eco AREA_ROUTE=none`` (record compact_01
for release 4.0). Timing is in ps.

=====================================  =====================  =====================
Figure                                 Release 4.0 top        Compact top
=====================================  =====================  =====================
Die                                    517.32 x 258.66 um     493.02 x 246.51 um
Die area                               133,810.0 um2          121,534.4 um2 (-9.2%)
Core area less the six lanes           41,362 um2             29,165 um2
West and east strips                   45.58 and 45.61 um     33.48 and 33.40 um
Channels between rows                  two of 12.0 um, and    two of 12.0 um, none
                                       12.18 um at the south  at the south
Top cell area (taps included)          5,485.3 um2            5,414.2 um2
Utilization of the top's own area      13.3%                  18.6%
Strip cell density, west and east      18.8%, 13.2%           21.4%, 12.2%
Channel cell density, busiest          29.6% (channel 1/2)    54.0% (shared channel)
Setup, func: SS, TT, FF                +1.5, +62.6, +95.5     +5.3, +61.7, +89.8
Hold, func: SS, TT, FF                 +31.6, +14.3, +1.3     +22.9, +8.6, +1.1
Setup, shift and capture: SS, TT, FF   +435.2, +584.6,        +458.8, +577.8,
                                       +665.7                 +641.2
Hold, shift and capture: SS, TT, FF    as func                as func
Input stream window, SS setup and      +1.5, +1.3             +5.3, +1.1
FF hold
Mean register arrival, SS and FF       435.9, 293.0           435.7, 301.3
Register skew, clock slew              22.5, 41.2             25.8, 42.2
Workload power, total                  247.82 mW              247.96 mW
Clock network                          3.99 mW (323 cells)    4.16 mW (225 cells)
Sequential                             10.22 mW               10.23 mW
Combinational                          2.58 mW                2.54 mW
Lanes (own runs) and SRAMs             231.02 mW              231.02 mW
Leakage of the top's cells             0.097 mW               0.091 mW
Static drop, VDD and VSS               1.14%, 1.31%           1.29%, 1.43%
Bumps, VDD and VSS                     50, 50                 50, 45
SLVT share of instances                16.60%                 16.57%
Routed standard cells                  39,427                 38,739
Hold buffers, repair buffers           3,721, 11,130          4,045, 10,232
Spare cells                            400 (1.01%)            400 (1.03%)
Wire length                            383,792 um             358,550 um (-6.6%)
Vias                                   336,164                347,556
=====================================  =====================  =====================

The input stream window's worst pins are ``pin_data[10]`` (setup) and
``pin_data[23]`` (hold) on the release 4.0 top, and ``pin_data[108]`` and
``pin_data[97]`` on the compact top.

The compact top is 9.2% smaller, with 6.6% less wire and 3.4% more vias;
where the vias were added was not measured. Its cells stand at 54%
density in the shared channel. Its tree is as late at SS as release
4.0's and 8 ps later at FF, with 98 fewer clock network cells. The drop
rose by 0.12 points on VSS, with five fewer VSS bumps on the lower die,
and stays under the 1.5% that the plan expected.

7. Not done or weak
===================

* The input stream's window is as thin on the compact top as on the
  release 4.0 top: +5.3 ps of setup at SS on ``pin_data[108]`` and +1.1
  ps of hold at FF on ``pin_data[97]``, against +1.5 and +1.3 ps. Raising the ECO's hold floor from 3 to
  4.5 ps (compact_route_06) raised the router's worst hold from +3.1 to
  +4.5 ps, but sign-off's worst hold moved only from +1.0 to +1.1 ps,
  on ``pin_data[97]`` in both runs, which the router's timer reads 3.4
  ps above sign-off; setup fell from +8.0 to +5.3 ps. The floor is kept,
  since both runs pass and compact_route_06 is the layout signed off.
* The strips are 33.48 and 33.40 um wide, under the plan's 35 to 37 um,
  because the arrangement that gives them (rows 1 and 2 mirrored) has no
  south channel. Their cells fill 21.4% (west) and 12.2% (east) of their
  rows, against 18.8% and 13.2% on the release 4.0 top.
* The channels stay 12.0 um wide. The shared channel's use at global
  route (59.5% of its horizontal tracks, 67.3% on M4) gave no reason to
  narrow it, and a narrower channel was not laid out.
* compact_route_03's ECO stage stopped on its hold check and kept no
  database; its figures in section 4 come from its log, read before the
  next run replaced it.
* signoff_compact_02 ran in a new build folder before the lane's own
  sign-off, so its levels check failed and its power and drop counted
  the top's own cells alone (16.94 mW, 0.89%). Only its timing, DRC,
  area and counts are quoted here; signoff_compact_03 gives the rest.
* The gate check's planted faults (``tests/gates/run.sh --fails``) take
  45 minutes and run outside CI and ``make signoff``, as for release
  4.0.
* The hand-off check tells the two ``mfsr`` macros apart by their
  outlines alone. Two tops of one outline with other pin places would
  pass it; the integration notes require separate libraries.
