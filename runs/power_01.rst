..
   ==================================================================
   power_01.rst : release 2.0 workload power and the SRAM clocks
   ==================================================================

============================================================
Record power_01: release 2.0 workload power by unit and SRAM
============================================================

1. Source
=========

The figures are the sign-off's own power analysis of release 2.0 at both
levels, as release run ``release_04`` made it on commit ``302bb4d``. That
run rebuilt both release 2.0 layouts, and their DEF came out equal, byte
for byte, to those of sign-off runs ``signoff_lane_24`` and
``signoff_top_37`` (record ``layout20_01``), so every figure below stands
for those two runs too. Its ``power_mw`` figures, 60.532 mW for the lane
and 377.985 mW for the top, are the ones recorded in ``runs/signoff.csv``.

The power check reads the routed netlist with its TT extraction at the TT
corner in mode func, with the activity of the testbench's workload run
(``+test=workload``, 40,039.5 ns with ``merge_clk`` at 0.952 ns). For the
lane, the routed lane takes the place of ``dut.u_lane0`` in that run. The
check's lines at the two levels were::

   60.53 mW on the run test=workload, mode func, corner TT
   activity comes from a run without cell delays, so glitch power is left out
   the power of fakeram_256x64, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

   378 mW on the run test=workload, mode func, corner TT
   activity comes from a run without cell delays, so glitch power is left out
   each mfsr_lane counts with the 60.53 mW of its own run

The commands below were run from the checkout. The second pair exports the
release 2.0 sources and counts the SRAM accesses of the workload run on
them (section 4).

::

   scripts/power_breakdown.py /var/cache/mfsr-release21/signoff/mfsr_lane mfsr_lane
   scripts/power_breakdown.py /var/cache/mfsr-release21/signoff/mfsr mfsr
   git archive 302bb4d rtl tb model tests/models tests/gates | tar -x -C build/power/release20
   SOURCE_TREE=build/power/release20 tests/power/run.sh

2. Power by kind
================

The sign-off counts clock tree buffers and clock gates as the clock
network, flip-flops as sequential, the SRAMs (at the top, the lanes) as
macros and every other cell as combinational. The fixed column is the
specification's SRAM estimate (section 13), which the sign-off adds to
each instance as ``power.macro_mw``: 2.5 mW for each ``fakeram_256x64``
and 1.5 mW for the ``fakeram7_128x64``, 21.5 mW a lane. It does not
appear in ``power/instances.tsv``, whose SRAM rows hold only the Liberty
view's own part, and enters only ``macro_power_mw`` and ``power_mw``. At
the top each lane is a macro whose row in ``power/instances.tsv`` is zero
and which counts with the 60.532 mW of the lane's own run, so there the
fixed column holds the six lanes. ``scripts/power_breakdown.py`` checks
that its sums of ``power/instances.tsv`` give every power figure of
``report.json`` to within 0.002 mW or 0.1%, and at both levels they do.

The two tables below were made by ``scripts/power_breakdown.py`` from the
sign-off folders ``/var/cache/mfsr-release21/signoff/mfsr_lane`` and
``/var/cache/mfsr-release21/signoff/mfsr``. Fill, tap and decap cells,
which draw nothing, are left out of the instance counts.

.. Made by scripts/power_breakdown.py from /var/cache/mfsr-release21/signoff/mfsr_lane (mfsr_lane).

The power of mfsr_lane by kind over the 40,039.5 ns workload is listed below (mW).

==============  =========  ========  =========  =======  ======  ======  ======
Kind            Instances  Internal  Switching  Leakage  Fixed   Total   Share
==============  =========  ========  =========  =======  ======  ======  ======
Clock network         221     0.961      2.262    0.001           3.224    5.3%
Sequential          6,964     7.678      0.327    0.002           8.007   13.2%
Combinational      26,162     0.691      1.561    0.014           2.267    3.7%
Standard cells     33,347     9.330      4.150    0.017          13.498   22.3%
Macros                  9    24.351      0.024    1.160  21.500  47.035   77.7%
Total              33,356    33.681      4.174    1.177  21.500  60.532  100.0%
==============  =========  ========  =========  =======  ======  ======  ======

.. Made by scripts/power_breakdown.py from /var/cache/mfsr-release21/signoff/mfsr (mfsr).

The power of mfsr by kind over the 40,039.5 ns workload is listed below (mW).

==============  =========  ========  =========  =======  =======  =======  ======
Kind            Instances  Internal  Switching  Leakage  Fixed    Total    Share
==============  =========  ========  =========  =======  =======  =======  ======
Clock network         214     0.853      2.478    0.001             3.332    0.9%
Sequential          6,911     8.503      0.203    0.002             8.708    2.3%
Combinational      31,484     1.042      1.614    0.095             2.751    0.7%
Standard cells     38,609    10.399      4.295    0.097            14.791    3.9%
Macros                  6     0.000      0.000    0.000  363.194  363.194   96.1%
Total              38,615    10.399      4.295    0.097  363.194  377.985  100.0%
==============  =========  ========  =========  =======  =======  =======  ======

3. Power by unit
================

An instance goes to the unit whose hierarchical name starts its own
(``u_fetch.``, ``u_normalizer.`` and so on), and an instance without one
goes by the name that the layout flow gave it (``clkbuf_``,
``sram_clock_buffer_``, ``hold``, ``rebuffer``, ``spare_``) or else by its
cell type (flip-flops of the level's own scope, clock gates, fill cells).
Each clock buffer is put to the clock that it carries, found by tracing
the routed netlist up to the first clock gate or port. Synthesis keeps
hierarchical names only on flip-flops, so a unit's row holds its
registers, and its combinational logic stays unassigned: 21,498 cells
(1.626 mW) in the lane and 15,620 cells (0.634 mW) at the top. Nothing
else stays unassigned.

The two tables below were made by ``scripts/power_breakdown.py`` from the
same two folders.

.. Made by scripts/power_breakdown.py from /var/cache/mfsr-release21/signoff/mfsr_lane (mfsr_lane).

The power of mfsr_lane by unit is listed below (mW).

======================================================  =========  ========  =========  =======  ======  ======
Unit                                                    Instances  Internal  Switching  Leakage  Total   Share
======================================================  =========  ========  =========  =======  ======  ======
SRAMs, Liberty view                                             9    24.351      0.024    1.160  25.535   42.2%
SRAMs, fixed estimate                                           9                                21.500   35.5%
window fetcher                                              4,389     4.999      0.046    0.001   5.046    8.3%
datapath (kernel and accumulator)                           1,693     1.818      0.269    0.000   2.087    3.4%
clock tree (fetch_clk)                                         90     0.491      1.467    0.000   1.958    3.2%
port, queue, output, status and gate control registers        633     0.782      0.008    0.000   0.790    1.3%
clock tree (datapath_clk)                                      57     0.219      0.407    0.000   0.626    1.0%
repair buffers                                              2,187     0.075      0.452    0.003   0.530    0.9%
clock tree (merge_clk)                                         52     0.207      0.266    0.000   0.472    0.8%
SRAM clock buffers (fetch_clk)                                  9     0.035      0.112    0.000   0.148    0.2%
hold buffers                                                1,970     0.068      0.033    0.000   0.101    0.2%
spare cells                                                   320     0.043      0.000    0.000   0.043    0.1%
strip writer                                                  209     0.036      0.004    0.000   0.040    0.1%
clock tree (writer_clk)                                        10     0.007      0.009    0.000   0.016    0.0%
port buffers                                                  227     0.006      0.003    0.000   0.009    0.0%
unit clock gates                                                3     0.003      0.001    0.000   0.004    0.0%
fill, tap and decap cells                                 103,310     0.000      0.000    0.000   0.000    0.0%
unassigned: logic named by synthesis                       21,498     0.541      1.074    0.011   1.626    2.7%
Total                                                     136,666                                60.532  100.0%
======================================================  =========  ========  =========  =======  ======  ======

.. Made by scripts/power_breakdown.py from /var/cache/mfsr-release21/signoff/mfsr (mfsr).

The power of mfsr by unit is listed below (mW).

====================================  =========  ========  =========  =======  =======  ======
Unit                                  Instances  Internal  Switching  Leakage  Total    Share
====================================  =========  ========  =========  =======  =======  ======
u_lane0 (mfsr_lane, own run)                  1                                 60.532   16.0%
u_lane1 (mfsr_lane, own run)                  1                                 60.532   16.0%
u_lane2 (mfsr_lane, own run)                  1                                 60.532   16.0%
u_lane3 (mfsr_lane, own run)                  1                                 60.532   16.0%
u_lane4 (mfsr_lane, own run)                  1                                 60.532   16.0%
u_lane5 (mfsr_lane, own run)                  1                                 60.532   16.0%
normalizer                                3,607     4.785      0.162    0.001    4.949    1.3%
clock tree (merge_clk)                      185     0.794      2.392    0.000    3.187    0.8%
distributor                               1,933     2.369      0.040    0.001    2.410    0.6%
repair buffers                           11,141     0.604      1.199    0.069    1.871    0.5%
register block                            1,313     1.282      0.000    0.000    1.283    0.3%
hold buffers                              3,868     0.131      0.045    0.007    0.184    0.0%
clock tree (fabric_clk)                      23     0.051      0.076    0.000    0.128    0.0%
port buffers                                503     0.034      0.027    0.002    0.062    0.0%
spare cells                                 400     0.059      0.000    0.000    0.059    0.0%
lane clock gates                              6     0.008      0.009    0.000    0.017    0.0%
reset synchronizers                          10     0.007      0.000    0.000    0.007    0.0%
fill, tap and decap cells             1,129,391     0.000      0.000    0.000    0.000    0.0%
unassigned: logic named by synthesis     15,620     0.273      0.344    0.017    0.634    0.2%
Total                                 1,168,006                                377.985  100.0%
====================================  =========  ========  =========  =======  =======  ======

4. SRAMs
========

The kit's Liberty views of ``fakeram_256x64`` and ``fakeram7_128x64``,
which equal the platform's and which the sign-off reads with one timing
arc type changed, charge 1.345 pJ on each rising and each falling edge of
``clk``, with no condition on ``ce_in``. Each transition of ``ce_in``,
``we_in`` and the other inputs costs 0.013 pJ, and each view leaks
128.9 uW. All nine SRAMs of a lane run on ``fetch_clk``, which in the
sign-off's activity has 40,266 edges in 40,039.5 ns, so the clock of each
takes 2 x 1.345 pJ x 40,266 / 40,039.5 ns = 2.705 mW of its 2.706 mW of
internal power. The nine clocks take 24.347 mW, 95.3% of the views' part
and 40.2% of the lane. The table below was made by
``scripts/power_breakdown.py`` from ``/var/cache/mfsr-release21/signoff/mfsr_lane``.
Its SRAM figures are estimates, because the views are typical only and
the fixed part is the specification's estimate.

.. Made by scripts/power_breakdown.py from /var/cache/mfsr-release21/signoff/mfsr_lane (mfsr_lane).

The power of each SRAM of mfsr_lane is listed below (mW).

===========================  ===============  ========  =========  =======  =======  ======  ======
SRAM                         Cell             Internal  Switching  Leakage  Liberty  Fixed   Total
===========================  ===============  ========  =========  =======  =======  ======  ======
u_memory.g_sample[0].u_sram  fakeram_256x64      2.706      0.001    0.129    2.836   2.500   5.336
u_memory.g_sample[1].u_sram  fakeram_256x64      2.706      0.001    0.129    2.836   2.500   5.336
u_memory.g_sample[2].u_sram  fakeram_256x64      2.706      0.002    0.129    2.837   2.500   5.337
u_memory.g_sample[3].u_sram  fakeram_256x64      2.706      0.002    0.129    2.837   2.500   5.337
u_memory.g_sample[4].u_sram  fakeram_256x64      2.706      0.003    0.129    2.838   2.500   5.338
u_memory.g_sample[5].u_sram  fakeram_256x64      2.706      0.003    0.129    2.838   2.500   5.338
u_memory.g_sample[6].u_sram  fakeram_256x64      2.706      0.005    0.129    2.840   2.500   5.340
u_memory.g_sample[7].u_sram  fakeram_256x64      2.706      0.005    0.129    2.840   2.500   5.340
u_memory.u_record_sram       fakeram7_128x64     2.705      0.001    0.129    2.835   1.500   4.335
Total                                           24.351      0.024    1.160   25.535  21.500  47.035
===========================  ===============  ========  =========  =======  =======  ======  ======

The accesses were counted by ``tests/power/run.sh``. It builds the
testbench in Verilator with the bind module ``mfsr_sram_access``, here on
the release 2.0 sources exported from commit ``302bb4d``, and runs the
workload with the plusargs of the sign-off's activity run
(``+verilator+seed+1 +test=workload +period_ns=0.952``). In each lane the
module counts the ``merge_clk`` cycles, the ``fetch_clk`` edges and, at
each ``fetch_clk`` edge, the reads and writes of each SRAM (``ce_in``
high). The run ended with ``SRAM ACCESS PASS`` after about 2.5 minutes.
Lane 0 counts 40,266 ``fetch_clk`` edges, exactly the sign-off's activity
on the SRAM clock pins, and its 1,326 accesses of ``g_sample[0]`` match
that activity's ``ce_in`` duty of 3.153%. No lane had ``ce_in`` high in a
cycle in which the fetcher's gate held the edge back.

The accesses of lane 0, whose activity the sign-off uses at both levels,
and the mean share of the six lanes are listed below. Shares are of the
42,042 ``merge_clk`` cycles of a lane.

===========================  =====  ======  ==========  ==========
SRAM                         Reads  Writes  Accessed,   Accessed,
                                            lane 0      six lanes
===========================  =====  ======  ==========  ==========
u_memory.g_sample[0].u_sram    878     448      3.154%      3.118%
u_memory.g_sample[1].u_sram    877     512      3.304%      3.276%
u_memory.g_sample[2].u_sram    863     448      3.118%      3.085%
u_memory.g_sample[3].u_sram    835     512      3.204%      3.264%
u_memory.g_sample[4].u_sram    830     448      3.040%      3.117%
u_memory.g_sample[5].u_sram    829     512      3.190%      3.279%
u_memory.g_sample[6].u_sram    871     448      3.137%      3.131%
u_memory.g_sample[7].u_sram    872     512      3.292%      3.280%
u_memory.u_record_sram         720      80      1.903%      1.903%
===========================  =====  ======  ==========  ==========

The writes follow from the unit. Each frame's 15 input rows of 64 words
go to its SRAM pair, 7 rows to the even slots and 8 to the odd ones, and
80 tile records go to the record SRAM. The clock of all nine runs in the
share of cycles in which ``fetch_clk`` runs, which is listed below for
each lane with the lane's accesses of all nine SRAMs.

=======  ====================  ========
Lane     ``fetch_clk`` runs    Accesses
=======  ====================  ========
u_lane0  40,266 (95.78%)       11,495
u_lane1  40,581 (96.52%)       11,567
u_lane2  40,896 (97.27%)       11,540
u_lane3  41,211 (98.02%)       11,690
u_lane4  41,526 (98.77%)       11,528
u_lane5  41,841 (99.52%)       11,429
All      97.65%                69,249
=======  ====================  ========

The six-lane share of 97.65% is the 97.7% of specification section 8.5.
A sample SRAM is therefore clocked in about 30 times as many cycles as it
is accessed, and the record SRAM in 50 times as many.

5. Expected power with a clock gate per SRAM
============================================

A gate per SRAM enabled by the term of its ``ce_in`` passes an edge only
in the cycles in which the SRAM is accessed. Each view's clock part then
scales from the 40,266 ``fetch_clk`` edges to the SRAM's own accesses,
and the rest of the view (input pins, output switching and leakage) and
the fixed estimate stay as they are. The nine gates are counted at the
1.96 uW of ``u_fetch_gate`` (``ICGx2_ASAP7_75t_R`` on an ungated clock),
and the SRAM clock buffers and the clock trees at their release 2.0
power, which bounds them from above. The top keeps its own 14.791 mW and
counts each lane with the lane's figure, as the sign-off does. The
expected figures of each SRAM are listed below (mW, lane 0).

===========================  ========  ===========  ===========  ===========  ===========
SRAM                         Accessed  Clock, 2.0   Clock,       Total, 2.0   Total,
                                                    expected                  expected
===========================  ========  ===========  ===========  ===========  ===========
u_memory.g_sample[0].u_sram    3.154%        2.705        0.089        5.336        2.719
u_memory.g_sample[1].u_sram    3.304%        2.705        0.093        5.336        2.724
u_memory.g_sample[2].u_sram    3.118%        2.705        0.088        5.337        2.719
u_memory.g_sample[3].u_sram    3.204%        2.705        0.090        5.337        2.722
u_memory.g_sample[4].u_sram    3.040%        2.705        0.086        5.338        2.718
u_memory.g_sample[5].u_sram    3.190%        2.705        0.090        5.338        2.723
u_memory.g_sample[6].u_sram    3.137%        2.705        0.089        5.340        2.723
u_memory.g_sample[7].u_sram    3.292%        2.705        0.093        5.340        2.728
u_memory.u_record_sram         1.903%        2.705        0.054        4.335        1.684
Total                                       24.347        0.772       47.035       23.460
===========================  ========  ===========  ===========  ===========  ===========

The release 2.0 figures and those expected with the gates are listed
below against the release 3.0 goals of specification section 13. Every
figure is an estimate, because the SRAM part rests on typical-only views
and on the fixed estimate, and rows are rounded.

=======================================  ===========  ===========  ============
Item                                     Release 2.0  Expected     Goal
=======================================  ===========  ===========  ============
SRAM clock edges, nine SRAMs             24.347 mW    0.772 mW
SRAM input pins, output and leakage      1.188 mW     1.188 mW
SRAM fixed estimate                      21.500 mW    21.500 mW
SRAM clock gates, nine                   none         0.018 mW
Lane standard cells                      13.498 mW    13.498 mW
Lane                                     60.532 mW    36.975 mW    at most 45.0
Top standard cells                       14.791 mW    14.791 mW
Six lanes                                363.194 mW   221.852 mW
Top                                      377.985 mW   236.643 mW   at most 285.0
=======================================  ===========  ===========  ============

The lane is expected 38.9% below release 2.0 and 8.0 mW inside its goal,
the top 37.4% below and 48.4 mW inside. The fixed estimate would then be
58% of the lane. The lanes differ by 1.2% in their accesses, so the SRAM
clock part would be 0.768 to 0.785 mW on the activity of any lane. At
release 2.0, lane 0 has the fewest ``fetch_clk`` edges of the six, and
counting each lane on its own activity would have raised the top's SRAM
clock part by 2.9 mW, so the saving at the top is not overstated.

6. Standard cells
=================

The lane's standard cells take 13.498 mW, which is 22.3% of release 2.0
and would be 36.5% of the expected lane. Of them, sequential cells take
8.007 mW (59.3%), the clock network 3.224 mW (23.9%) and combinational
cells 2.267 mW (16.8%). Leakage is 0.017 mW. Sequential power is almost
all internal power at the flip-flops' clock pins (7.678 of 8.007 mW),
about 1.1 uW a flip-flop whose clock runs in every cycle, whatever its
data do, so it follows the number of flip-flops and the share of cycles
in which their clock runs. Clock network power is mostly the switching of
the trees' wires and pins (2.262 of 3.224 mW).

By unit, the lane's largest standard-cell contributors are the window
fetcher's registers (5.046 mW, 37.4%), the ``fetch_clk`` tree with the
SRAM clock buffers (2.106 mW, 15.6%), the datapath's registers
(2.087 mW, 15.5%), the unassigned combinational logic (1.626 mW, 12.0%),
the lane's own registers (0.790 mW, 5.9%) and the ``datapath_clk`` tree
(0.626 mW). The groups ``u_fetch.shadow`` and ``u_fetch.window``
(2,448 flip-flops, 2.755 mW) hold 34.6% of the lane's flip-flop power, on
a clock that runs in 95.8% of the cycles.

The top's standard cells take 14.791 mW, 3.9% of release 2.0 and 6.3% of
the expected top. Sequential cells take 8.708 mW (58.9%), the clock
network 3.332 mW (22.5%) and combinational cells 2.751 mW (18.6%), with
0.097 mW of leakage. The largest units are the normalizer (4.949 mW,
33.5%), the ``merge_clk`` tree (3.187 mW, 21.5%), the distributor
(2.410 mW, 16.3%), the repair buffers (1.871 mW, 12.6%) and the register
block (1.283 mW, 8.7%). The largest register groups are the distributor's
``beat_words`` (1,536 flip-flops, 1.868 mW) and the divider's
``partial``, ``divisor`` and ``shift`` (1,923 flip-flops, 2.765 mW).

The two tables below were made by ``scripts/power_breakdown.py`` from the
two sign-off folders.

.. Made by scripts/power_breakdown.py from /var/cache/mfsr-release21/signoff/mfsr_lane (mfsr_lane).

The 12 register groups of mfsr_lane with the most power are listed below.

===================================  ==========  ==========  =========  ======
Register group                       Flip-flops  Total (mW)  Each (uW)  Share
===================================  ==========  ==========  =========  ======
u_fetch.shadow                            1,440       1.620       1.12   20.3%
u_fetch.window                            1,008       1.135       1.13   14.2%
u_fetch.terms                               608       0.688       1.13    8.6%
u_datapath.delay_row                        405       0.596       1.47    7.5%
u_datapath.u_accumulator.entry_data         396       0.349       0.88    4.4%
u_fetch.next_terms                          304       0.344       1.13    4.3%
queue                                       268       0.318       1.19    4.0%
u_fetch.win_terms                           152       0.206       1.36    2.6%
out_data                                    132       0.174       1.32    2.2%
u_fetch.motion                              152       0.171       1.12    2.1%
tail_data                                   132       0.168       1.27    2.1%
u_datapath.u_accumulator.sample_sum          84       0.096       1.14    1.2%
All 198 groups                            6,924       7.964       1.15  100.0%
===================================  ==========  ==========  =========  ======

.. Made by scripts/power_breakdown.py from /var/cache/mfsr-release21/signoff/mfsr (mfsr).

The 12 register groups of mfsr with the most power are listed below.

========================================  ==========  ==========  =========  ======
Register group                            Flip-flops  Total (mW)  Each (uW)  Share
========================================  ==========  ==========  =========  ======
u_distributor.beat_words                       1,536       1.868       1.22   21.6%
u_normalizer.g_channel.u_divider.partial         663       0.977       1.47   11.3%
u_normalizer.g_channel.u_divider.divisor         672       0.952       1.42   11.0%
u_normalizer.queue                               672       0.853       1.27    9.9%
u_normalizer.g_channel.u_divider.shift           588       0.836       1.42    9.7%
u_regblock.u_crossing.snapshot_captured          404       0.512       1.27    5.9%
u_normalizer.partial                             432       0.511       1.18    5.9%
u_distributor.capture_data                       256       0.361       1.41    4.2%
u_regblock.u_merge_status.stall_count            192       0.244       1.27    2.8%
u_regblock.u_merge_status.done_count             192       0.244       1.27    2.8%
u_regblock.u_crossing.snapshot_held              404       0.196       0.48    2.3%
u_normalizer.record_data                         132       0.189       1.43    2.2%
All 105 groups                                 6,861       8.649       1.26  100.0%
========================================  ==========  ==========  =========  ======

7. Checks of the scripts
========================

Each script was seen to fail on a bad input. The inputs below were copies
of the lane's bind module or sign-off folder with one fault each, and each
run failed as listed.

=========================================  ==============================================
Fault                                      Result
=========================================  ==============================================
Lane 5 prints no line                      exit 1, ``SRAM ACCESS FAIL: no line for
                                           u_lane5``
No ``clock_power_mw`` in ``report.json``   exit 1, ``POWER BREAKDOWN FAIL: ...
                                           report.json lacks the figures
                                           clock_power_mw``
One ``total_w`` replaced by text           exit 1, ``POWER BREAKDOWN FAIL: ...
                                           instances.tsv line 5000 is not a row of six
                                           fields``
No ``layout/final.v``                      exit 1, ``POWER BREAKDOWN FAIL: cannot read
                                           .../layout/final.v``
The lane's folder given as level ``mfsr``  exit 1, ``POWER BREAKDOWN FAIL: macro
                                           u_memory.g_sample[0].u_sram.u_macro
                                           (fakeram_256x64) has neither a fixed estimate
                                           nor an own run``
=========================================  ==============================================

The copies were made under ``build/power/faults/``, and the clean access
run passed again after the fault run.

8. Not checked
==============

No release 3.0 layout or sign-off was run, so the expected figures of
section 5 are derived, not measured. The gates' place against the SRAM
clock buffers, the load that the nine enable terms add and any change of
the clock trees are not known, and the buffers and trees are counted at
their release 2.0 power. The sign-off leaves out glitch power. The
combinational logic is not assigned to units, and no assignment by
connectivity was tried. The access counts come from the RTL, and only
lane 0's were compared with the sign-off's netlist activity. The static
IR drop was not derived again for the lower power.
