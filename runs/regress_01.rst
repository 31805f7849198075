..
   ==================================================================
   regress_01.rst : first full-frame regression of the merger
   ==================================================================

===================================================
Run regress_01: one 3840 x 2160 frame, all lanes
===================================================

1. Run
======

The regression ran one whole frame with F = 4 through all six lanes of
``mfsr`` at the RTL of commit ``7b8a9fb`` (tree ``e5d04f5`` of ``rtl/``,
unchanged up to the run's commit ``1bec017``)::

   make regress

The simulator was Verilator 5.046 with the testbench's settings
(``--x-initial unique``, ``--x-assign unique``, random initial state 2 with
seed 7, merge clock 0.952 ns) on one thread. The testbench generated the
input in memory from seed 1 and computed every expected pixel with the
SystemVerilog model. The results are listed below.

==================================  ==================================
Figure                              regress_01
==================================  ==================================
Verdict                             PASS
Pixels checked                      8,294,400 of 8,294,400, 0 misses
Units finished per lane             10
Merge cycles, first input beat to   16,870,340
last output beat
Bound                               17,500,000 (margin 629,660, 3.6%)
Pixels per 1000 cycles              491 (474 needed, 500 at best)
Wall time                           121 s (simulation 120.8 s)
Peak memory                         40 MB
==================================  ==================================

The run printed these lines::

   REGRESS source without a beat in 0 cycles, s_axis_tready low in 14756474, m_axis_tready low in 0
   REGRESS units per lane 10 10 10 10 10 10, zero-weight pixels present
   REGRESS pixels 8294400 of 8294400 checked, 0 misses
   REGRESS unit end to unit end on a lane: 1685867 to 1688251 cycles, never stalled 1658880
   REGRESS cycles 16870340 from the first input beat (cycle 135) to the last output beat (cycle 16870474), bound 17500000: PASS
   FIGURE pixels_per_kcycle 491
   REGRESS PASS

``ERROR`` read only ``ZERO_WEIGHT``, as the model predicted for the block of
tiles without weight, and every ``STALL_COUNT_k`` read 0. The figure of 491
is close to the 495 of the workload run of signoff_top_03, which measures a
window inside one batch of 256 x 9 units.

2. Frame set
============

The tile records of the four frames were built by ``mfsr_frame_pkg``. Its
summary for seed 1 is given below::

   32640 tile records: dx at or beyond -496 in 1252, 511 in 1254, dy at or
   beyond -32 in 2012, 47 in 2079, clamped in 957 edge tiles, integer motion
   changed at 18830 tile column edges, robustness 0 in 831

The integer motion changes at 58% of the tile column edges, far more often
than a smooth motion field would, so that the two-word loads at tile edges
of section 8.4 of the specification are taken on most tile columns.

3. Where the cycles go
======================

A lane's unit took 1,685,867 to 1,688,251 cycles from one last beat to the
next, against 1,658,880 never stalled, which leaves 27,000 to 29,400
cycles a unit for the unit start, 540 row turnarounds and the tile-edge
stalls. Section 9 of the specification estimates the unit start at about
11,232 cycles, and section 8.4 gives 24 cycles a turnaround (12,960 a unit)
and at most eight one-cycle stalls a row (4,320 a unit), 28,512 in all. Each
unit therefore uses about 30% of its 91,120 spare cycles. The input port held
the source in 14,756,474 cycles, so the input stream was never the limit.

4. Checks seen to fail
======================

``make check-regress-fails`` ran the 96-row short mode clean and then with
one fault each. Each fault failed for its own reason::

   clean:   REGRESS cycles 3109588 ... bound 3860320: PASS
   pixel:   MISS lane 5 beat 81920: got 000005d1ada6ebdf95ff566690966bd7 last 1,
            expected 000005d1adb6ebdf95ff566690966bd7 last 1
   bound:   MISS 3109588 cycles against a bound of 1000000
   count:   MISS 1449984 pixels out, 1474560 in the frame
   timeout: REGRESS FAIL: time-out after 5 s

A copy of the tree without ``tests/cases/mfsr_frame_pkg.sv`` gave
``REGRESS FAIL: build``.

5. Other seeds
==============

Two more full frames were run at commit ``0379ecb`` with the same RTL and
frame generator, which change the records, the samples, the colour filter
pattern and its phase. Their results are listed below.

=====  =======  ======  ============  ======  =======
Seed   Pattern  Phase   Cycles        Figure  Verdict
=====  =======  ======  ============  ======  =======
1      1        (0, 0)  16,870,340    491     PASS
6      2        (1, 0)  16,869,772    491     PASS
11     3        (0, 1)  16,869,660    491     PASS
=====  =======  ======  ============  ======  =======

6. Not checked
==============

The frame ran on RTL only, not on a synthesized or routed netlist. It ran
with the sink always ready and the source never idle, so back-pressure at
either port over a whole frame is left to the testbench runs, and no reset
was applied during the frame. Only one frame was sent, so the boundary
between two frames, which is the same as that between two batches, was not
run as such. The lane clock gates and the fetcher's refetch change that are
under way were not part of this RTL, and the run must be repeated on them.
