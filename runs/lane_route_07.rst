..
   ==================================================================
   lane_route_07.rst : SRAM clock buffers and register clock slew
   ==================================================================

======================================================
Run lane_route_07: SRAM clocks off the register leaves
======================================================

1. Cause and fix
================

The full sign-off of lane_route_06 (run signoff_lane_01) failed the
clock-pin slew at the typical corner in both modes::

   fail slew/func/TT: 144.37 ps (at most 60), u_fetch.next_terms[3][57]$_DFFE_PP_/CLK;
   302 of 7346 pins over

The clock tree stage took the SRAM clock pins off the clock net before
the tree was built, and then joined each to the register leaf whose
buffer stood nearest. An SRAM clock pin loads 25 fF, against 0.4 fF to
0.5 fF for a flip-flop, and three of the frame SRAMs had been joined to
one leaf, up to 65 um from its buffer. The 302 registers on the leaves
that took an SRAM were slowed to 144 ps of slew.

Each SRAM now gets a ``BUFx8_ASAP7_75t_L`` of its own, placed at its
clock pin and fed from the net that feeds the leaf buffer nearest to it,
so that the SRAM is clocked with that leaf's registers and the leaf
keeps its own load. With the extracted layout at the typical corner, no
register clock pin is over 60 ps.

2. Results
==========

The figures below are the worst of the slow and fast corners on the
extracted layout, in the functional mode, unless marked otherwise.

=========================================  =============  =============
Figure                                     lane_route_06  lane_route_07
=========================================  =============  =============
Register clock pins over 60 ps, typical    302            0
Worst register clock slew, typical (ps)    144.4          under 60
Worst setup slack (ps)                     +29.2          +33.6
Worst hold slack (ps)                      +1.7           +9.6
fakeram_256x64 read path slack (ps)        +220.0         +285.7
Overflow, first global route (tracks)      3              2
Overflow, after repair (tracks)            19             38
Router violations                          0              0
Cell area, taps included (um2)             5,009.7        4,980.5
=========================================  =============  =============

The worst setup slack on the global routes after their repair read
-51.9 ps here, on a write-address path of the strip writer through an
``OR4x2`` with 34 fF of estimated wire. The estimate leads wires round
the SRAM row, and the extracted layout met setup by 33.6 ps, so routed
timing is judged on the extraction.

3. Not checked
==============

The SRAM clock arrival against that of the registers was checked only
by the sign-off's port skew and slack checks, not on its own.
