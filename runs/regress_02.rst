..
   ==================================================================
   regress_02.rst : full-frame regression after the lane changes
   ==================================================================

=========================================================
Run regress_02: one 3840 x 2160 frame on the final RTL
=========================================================

1. Run
======

``make regress`` ran in the clean checkout of commit b208df9 (tree
``676a851`` of ``rtl/``), which holds the lane's unit clock gates and the
window fetcher's new planning, with the simulator settings of
regress_01 on one thread. The results are listed below against
regress_01, which ran the RTL frozen at commit 7b8a9fb.

==================================  ==============  ==============
Figure                              regress_01      regress_02
==================================  ==============  ==============
Verdict                             PASS            PASS
Pixels checked, misses              8,294,400, 0    8,294,400, 0
Merge cycles, first input beat to   16,870,340      16,848,468
last output beat
Bound                               17,500,000      17,500,000
Pixels per 1000 cycles              491             492
Unit end to unit end on a lane      1,685,867 to    1,684,719 to
(cycles)                            1,688,251       1,685,019
Wall time                           121 s           132 s
==================================  ==============  ==============

The run printed these lines::

   REGRESS pixels 8294400 of 8294400 checked, 0 misses
   REGRESS unit end to unit end on a lane: 1684719 to 1685019 cycles, never stalled 1658880
   REGRESS cycles 16848468 from the first input beat (cycle 135) to the last output beat (cycle 16848602), bound 17500000: PASS
   FIGURE pixels_per_kcycle 492

The frame now takes 21,872 fewer cycles, and the longest unit on a lane
3,232 fewer. The fetcher no longer stalls at a tile edge, and the
generator changes whole-pixel motion at 18,830 tile column edges of the
frame. The spread of unit times between lanes fell from 2,384 to 300
cycles. The share of the difference that comes from the tile edges alone
was not measured.

2. Not checked
==============

As in regress_01, the run covers one seed, a source that never idles and a
sink that is always ready, and no reset during the frame. It ran on the
RTL, not on a netlist.
