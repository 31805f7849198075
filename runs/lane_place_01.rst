..
   ==================================================================
   lane_place_01.rst : lane placement, SRAM row inside the core
   ==================================================================

=====================================================
Runs lane_place_01 and lane_place_02: SRAM row width
=====================================================

1. Runs
=======

Run lane_place_01 placed the merge lane from the netlist of
``make synth-lane`` with the flow as it was received. It met timing at the
slow corner with ideal clocks, 5% OCV and 30 ps of setup uncertainty.

Run lane_place_02 was the first with the new stage checks. The macro check
of the floorplan stopped it, because the last frame SRAM reached 30 nm past
the east edge of the core::

   check: FAIL illegal macro placements: 1, such as u_memory.g_sample\[7\].u_sram.u_macro reaches out of the core

2. Cause and fix
================

The core width was taken as four SRAM pairs and three gaps, but each SRAM
was then snapped up to the site grid on its own, so the row grew by the
sum of the snaps. The floorplan now computes the SRAM offsets on the site
grid first and sizes the core to the snapped row. The record SRAM stays
flush with the east edge of the core. The floorplan utilization stayed at
its 52% target (51.94% by the floorplan check).

3. Results
==========

The figures of the two runs at ``3_place`` are listed below.

=================================  ===============  ===============
Figure                             lane_place_01    lane_place_02
=================================  ===============  ===============
Worst setup slack (ps)             +65.3            +43.8
Total negative slack (ps)          0.0              0.0
Utilization after repair           54.0%            53.9%
Standard cells                     30,679           30,547
Cell area, taps included (um2)     not recorded     4,817.7
fakeram_256x64 read path (ps)      +327.0           +431.0
fakeram7_128x64 read path (ps)     +521.8           +529.8
=================================  ===============  ===============

The drop in worst slack is within the spread between placements of the
same netlist, since global placement still ran without timing weights in
both runs (run lane_place_03).

4. Not checked
==============

Hold was not repaired and was not recorded in these runs. No clock tree
was built and nothing was routed.
