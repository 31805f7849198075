..
   ==================================================================
   synth40_01.rst : trial synthesis of the 4.0 changes at 869 ps
   ==================================================================

==================================================
Record synth40_01: the 4.0 changes synthesized
==================================================

1. Runs
=======

Each change of release 4.0 was synthesized at 869 ps on its own before
any layout, with the func SDC of the release and the restricted kit
(``make synth-lane`` and ``make synth-top``, four threads). The figures
are the synthesis estimate (line FLOW-040), which counts wires, the clock
tree and port buffers. The starting figures are those of the release 3.0
RTL synthesized at 869 ps (record speed_01, section 3).

2. Area of each change
======================

The table below lists each change with its flip-flops and the cell area
that it adds to its level.

=======================================  =====  =========  ========  =========  ==========
Change                                   Level  Registers  Area um2  Cells      Estimate
=======================================  =====  =========  ========  =========  ==========
Release 3.0 RTL at 869 ps                lane   6,924      9,728.1   28,214     met, 1 ps
Writer and fetcher enables registered    lane   6,926      9,718.7   27,954     met, 3 ps
Release 3.0 RTL at 869 ps                top    6,861      3,241.8   22,627     -11 ps
Input stream pin registers and skid      top    7,390      3,444.8   23,545     met, 1 ps
m_axis_tready select (kept)              top    7,390      3,435.5   23,374     met, 3 ps
Divider step split at bit 9 (not kept)   top    7,642      3,542.8   23,840     -7 ps
Divider in 28 stages (not kept)          top    9,516      n/r       n/r        -81 ps
=======================================  =====  =========  ========  =========  ==========

The input capture adds 529 registers net: 263 pin registers, a ready
copy, two skid entries of 262 bits and four pointer and count bits, less
the 263 of the old capture register. The ``m_axis_tready`` change adds no
register and saves 9 um2. Only the lane's area bears on its starting
utilization, which the floorplan stage holds to 52% plus or minus 2
points in the frozen outline.

3. Cuts not kept
================

The record of the release 3.0 layouts at 869 ps showed the normalizer's
divider at -49.9 ps, and two cuts of it were synthesized. Each step split
at bit 9, with both halves registered, kept the latency and the credits
and added 252 registers. Two stages a step doubled the depth to 28,
added 2,126 registers, 12 cycles of latency, four credits and four queue
entries, and its credit loop came out at -81 ps. Either takes the top's
merge domain past its seven scan chains of at most 1,000 flip-flops
(about 6,950 with the input capture and the spare flops), and a chain
more would change the scan ports, which stay. The layouts of the top at
869 ps with the new scan order (record layout40_01) met the divider
without a cut, so neither was kept.

The lane's datapath paths (the interpolator, the accumulator and the
quadratic form) were left uncut, because the release 3.0 RTL synthesized
at 869 ps met them by estimate and the lane's placement and tree met
them (+29.1 ps and +18.4 ps). The lane's area therefore moves only by the
two enable registers, and its floorplan stage gave a starting
utilization of 51.88% (layout run lane_route_29).
