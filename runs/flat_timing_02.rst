..
   ==================================================================
   flat_timing_02.rst : flat timing on the views of sign-off
   ==================================================================

======================================================
Run flat_timing_02: flat timing against both sign-offs
======================================================

1. Cause
========

The first flat run, on the layout of signoff_top_03, found
``s_axis_tdata[214]`` into ``u_distributor.capture_data[214]`` 3.3 ps
short of setup at SS, where the top's sign-off found +14.9 ps. That
layout is gone. On the layout of signoff_top_04 the same script gives
the path +29.1 ps against +45.4 ps at sign-off, and a session that reads
the top as sign-off does (the lanes by their Liberty views) reproduces
+45.4 ps. Reported stage by stage with ``report_checks -format
full_clock_expanded -fields {slew cap input_pins}``, the two paths agree
on every data stage, on the capture clock and on the setup time
(16.8 ps). They differ only in the register that the input delay counts
from. Flat, in the old run::

            55.3616    2.0203  557.9838 ^ u_lane5/u_fetch.window[746]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                     619.0000 1176.9839 v input external delay
                                29.0683   slack (MET)

As sign-off reads it::

            49.0701    1.7055  541.6194 ^ u_normalizer.g_channel[1].u_divider.partial[5][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     619.0000 1160.6194 v input external delay
                                45.4328   slack (MET)

The top's SDC takes its port budgets from the register nearest the mean
clock arrival (``at_mean_arrival``). Sign-off leaves hardened blocks out
of that mean. Read flat, the same SDC also averages the lanes' registers,
which lie behind the lane gates and their own trees, so the reference
moved 16.4 ps later and every ``merge_clk`` port path of the top lost
that much setup and gained as much hold. The old run's worst hold at FF
was +5.9 ps, so it did not see the hold miss of ``s_axis_tdata[4]``
(-0.7 ps at sign-off).

The cell views differ as well. Sign-off reads the kit's Liberty but for
the sequential libraries, where it reads its own copies in which the
first falling ``CLK`` to ``GCLK`` arc of every ICG cell has no ``when``
condition. The restricted kit keeps the kit's sequential views. In func
mode, with ``SE`` held at 0, this changes nothing, and a diagnostic
session gave all 201,768 flat endpoint slacks at SS alike with either
set. In shift mode ``scan_en`` holds each gate open, and with the kit's
views the gate then passes only the falling clock edge, so every
register behind a lane gate went untimed. The old shift sessions timed 14,292 setup
endpoints, the top's alone, against 101,334 with the views of sign-off,
which is why their figures equalled the top's sign-off exactly.

The SPEF files, the drivers and loads of the ports, the clock
uncertainty and the common derates of 0.95 and 1.05 were the same in
both analyses, since they come from the same extraction and the same
SDC. One derate was missing flat. The lane's SDC derates its SRAMs,
whose views are typical only, by 10%, and the flat run read only the
top's SDC. The SRAM read paths into ``u_fetch.shadow`` were therefore
10.9 ps better flat than at the lane's sign-off at FF.

2. Fix
======

Each flat session now takes its inputs from the sign-off runs of both
levels (``build/signoff/mfsr`` and ``build/signoff/mfsr_lane``). The
Liberty files are those that the top's run lists for the mode and
corner, with the lane's view left out and the lane read as its routed
netlist, and the lane's run must list the same files. The constraints
are those that the top's run read and wrote back
(``timing/MODE/CORNER/effective.sdc``), with the reference registers
that it chose, plus the lane's SRAM derates. The mode SDC that the run
read must be the one that ``signoff/mfsr.toml`` names, with the hash
that the run recorded. Netlists and parasitics are the runs' own
``layout/final.v`` and ``parasitics/CORNER.spef``, so the flat run
follows the top's layout as sign-off sees it, a hold ECO stage included.
The analysis is on-chip variation with recovery, removal and clock-gate
checks, as at sign-off.

A session fails on a missing or unreadable input, an unparsed line of
sign-off's facts, an unclocked or unconstrained endpoint, a loaded net
without parasitics, an endpoint of either sign-off run that is not timed
flat, and a negative slack. ``make flat-timing`` fails on a run that did
not end cleanly, a missing or repeated result line, a missing report
section or an unparsed result line. ``make check-flat-fails`` spoils one
input at a time (the lane's SPEF removed, the ``merge_clk`` setup
uncertainty raised from 30 to 130 ps, the kit's sequential views in
place of sign-off's, a unit written into a result line), and each was
refused::

   func   SS   error  FAIL  missing /var/cache/mfsr-wt-flat/flat/faults/missing-spef/signoff/mfsr_lane/parasitics/SS.spef
   func   SS   setup  FAIL    -0.0739     0.0288     0.0261  97794  u_lane2/u_datapath.u_accumulator.product_low[0][14]$_DFF_P_/D <- u_lane2/u_datapath.u_kernel.weight[1]$_DFF_P_/QN
   shift  SS   error  FAIL  check_setup: Warning: There are 84954 unconstrained endpoints.
   flat-timing: unparsed line: func   SS   hold   pass     0.0211 ps     0.0211     0.0449     33  u_distributor.capture_data[4]$_DFFE_PP_/D <- s_axis_tdata[4]

3. Results
==========

The worst flat slacks before and after the fix are listed below, in ps,
with the figures of the top's run signoff_top_04 and the lane's run
signoff_lane_04. Both flat runs timed the layouts of those runs.

=====  ======  =====  ======  ======  =======  ========
Mode   Corner  Check  Before  After   Top run  Lane run
=====  ======  =====  ======  ======  =======  ========
func   SS      setup  +14.1   +26.1   +28.8    +26.1
func   SS      hold   +29.8   +21.1   +21.1    +44.9
func   FF      setup  +148.8  +159.8  +159.8   +191.7
func   FF      hold   +5.9    -0.7    -0.7     +15.4
shift  SS      setup  +499.5  +499.5  +499.5   +5,682.7
shift  SS      hold   +21.1   +21.1   +21.1    +44.9
shift  FF      setup  +739.8  +739.8  +739.8   +5,810.9
shift  FF      hold   -0.7    -0.7    -0.7     +15.4
=====  ======  =====  ======  ======  =======  ========

The flat run fails at FF in both modes on ``s_axis_tdata[4]`` into
``u_distributor.capture_data[4]``, by the same 0.7 ps as the top's
sign-off and on the same path. Every other flat slack is positive. The
worst flat setup at SS lies in a lane (``u_lane2``, the accumulator's
``product_low``) and equals the lane's own figure.

Each flat endpoint was compared with the run of the level that holds
it, and the 12 worst lane pins of the top's run with the worst flat path
through them. The spread of flat slack less sign-off slack is listed
below, in ps, for func mode, with the number compared at SS. Shift mode
gave the same spreads.

============  =====  ============  =============  =============
Paths         Check  Compared      SS             FF
============  =====  ============  =============  =============
top           setup  13,558        -0.0 to +1.7   -0.0 to +0.0
top           hold   13,835        -0.5 to +0.1   -0.2 to +0.0
lane to top   setup  367           -7.8 to +15.4  -7.1 to +6.2
lane to top   hold   80            -13.4 to +8.9  -5.3 to +6.8
lane          setup  84,876        -0.0 to +0.0   -0.0 to +0.0
lane          hold   85,896        -0.0 to +0.0   -0.0 to +0.0
top to lane   setup  12 pins       -0.3 to +8.3   -1.8 to +3.7
top to lane   hold   12 pins       -5.8 to +0.5   -3.7 to +0.9
============  =====  ============  =============  =============

Inside each level the two analyses agree to 1.7 ps. A diagnostic
session compared all 480 lane pins at func SS in the same way. Setup
differed by -0.3 to +8.4 ps and hold by -5.8 to +4.4 ps, with the same
starting points throughout.

4. Differences over 5 ps
========================

All of them are on paths that cross a lane's boundary, where the top's
sign-off times the lane by its timing view. The views are written by
the layout flow from its own extraction (``mfsr_lane.spef`` of the
lane's final stage), whereas the sign-off runs and the flat run use the
extraction of the lane's sign-off, which sets its own via resistances.
The two disagree on the lane's output and scan paths by up to 15 ps,
either way. Timed alone at SS with its own constraints, the lane's
``sts_idle`` reaches its port 474.8 ps (early) and 548.8 ps (late) after
the clock edge on the sign-off's extraction, and 488.0 and 563.4 ps on
the flow's. The view gives 485.4 and 561.1 ps from its clock pin. This
path has the largest hold difference, 406.5 ps of slack flat against
420.0 ps through the view::

   flat    0.4065  sign-off    0.4200  u_distributor.idle_received[5]$_DFF_P_/D <- u_lane5/sts_idle$_DFF_P_/QN

At FF the flow's extraction is the faster one on ``scan_out[7]`` (late
arrival 326.0 ps against 332.9 ps), so the view is 7 ps optimistic for
setup there. Into the lanes, the scan inputs read up to 5.8 ps
optimistic for hold through the view. The smallest flat hold margin
across a boundary is +5.3 ps at FF (``scan_in`` into
``u_lane5/u_datapath.delay_row[4][6]``), where the top's run reads
+8.5 ps.

5. Not checked
==============

The hold ECO layout of the top was not timed, since the top's sign-off
has not yet run on it. The typical corner was not run. Lane endpoints
whose worst path in the lane's own run starts at a lane port (3,156 at
SS, 2,604 at FF) are checked for slack but not compared by endpoint,
because that run timed them against a budget, and only the 12 worst
lane pins are searched each session, as one search takes about half a
second. A change to ``constraints/mfsr.common.sdc`` alone after the
top's sign-off run is not detected, because sign-off records the hashes
of the mode files only. The check reads the files list and the endpoint
slacks of sign-off's own timing folders (``sta.tcl`` and ``sta.tsv``),
whose form sign-off does not document, so another sign-off version may
stop it, and it then fails.
Each session takes about 90 s and 3.3 GB in the timer, and the four ran
in 3.6 minutes with ``make -j3 flat-timing``.
