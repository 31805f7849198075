..
   ==================================================================
   lane_place_03.rst : lane placement with timing-driven global pass
   ==================================================================

=========================================================
Runs lane_place_03 and lane_place_04: timing weights kept
=========================================================

1. Cause and fix
================

Global placement of both levels was run with ``-skip_io``. That option is
meant for a first pass before the pins are placed, and it turns the timing
weights of ``-timing_driven`` off, so the placer optimized wire length
alone and left the whole repair to the detailed placement stage. The pins
are fixed by the floorplan, so the option was dropped. The worst slack
after global placement rose from -843.8 ps to -200.0 ps.

Run lane_place_04 is the same flow on a newer lane netlist, synthesized
with an edit of the strip writer that is not yet committed (29,212 cells
in synthesis).

2. Results
==========

The figures at ``3_place`` are listed below, with lane_place_02 as the run
before the fix.

=================================  =============  =============  =============
Figure                             lane_place_02  lane_place_03  lane_place_04
=================================  =============  =============  =============
Worst setup slack, global (ps)     -843.8         -200.0         -182.9
Worst setup slack (ps)             +43.8          +50.8          +31.1
Total negative slack (ps)          0.0            0.0            0.0
Worst hold slack, ideal (ps)       not recorded   -7.2           -6.8
Utilization after repair           53.9%          54.1%          54.0%
Standard cells                     30,547         30,886         31,287
Cell area, taps included (um2)     4,817.7        4,836.2        4,829.6
SLVT share                         6.07%          5.08%          4.42%
fakeram_256x64 read path (ps)      +431.0         +435.2         +409.3
fakeram7_128x64 read path (ps)     +529.8         +528.2         +522.3
=================================  =============  =============  =============

The worst path of lane_place_04 lies inside the kernel::

   Startpoint: u_datapath.u_kernel.kernel_robustness[2]$_DFF_P_
   Endpoint: u_datapath.u_kernel.weight[28]$_DFF_P_
   31.1 slack (MET)

The SRAM read paths keep over 400 ps, so the frame SRAMs need no change
of place.

3. Not checked
==============

Hold is reported with ideal clocks and was not repaired. The lane was
timed at the slow corner only, in the func mode only. The pins were not
placed again after global placement.
