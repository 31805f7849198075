..
   ==================================================================
   specification.rst : Windsock-MFSR specification
   ==================================================================

==================================
Windsock-MFSR merger specification
==================================

Windsock-MFSR merges each 3840 x 2160 Bayer frame with three aligned frames
and writes one 36-bit RGB pixel for every output position at 60 frames per
second. Every output pixel is the normalized sum of Gaussian-weighted 3 x 3
Bayer neighborhoods taken from F = 4 frames. The merger is built as six
copies of one merge lane (``mfsr_lane``) under a top (``mfsr``), in ASAP7
on the restricted cell list. Release 4.0 is the 1.15 GHz speed grade of
the block, with the merge clock at 869 ps at the slow corner, and is
signed off at both levels, as release 3.0 at 1.05 GHz (952 ps) was.

1. Parameters
=============

The fixed parameters of the design are listed below.

=====================  ==========  =========================================
Name                   Value       Meaning
=====================  ==========  =========================================
``FRAMES``             4           frames merged into one output (F)
``LANES``              6           merge lanes
``UNIT_COLUMNS``       256         output columns of a work unit
``UNIT_ROWS_MAX``      540         largest row count of a work unit
``BUFFER_SAMPLES``     320         samples buffered per input row and frame
``BUFFER_ROWS``        8           input rows buffered per frame
``TILE``               32          tile width and height in samples
``SLOT_CYCLES``        12          merge cycles per output pixel (3F)
=====================  ==========  =========================================

2. Function
===========

2.1 Work unit
-------------

An output frame is cut into work units of 256 columns by ``n`` rows. A unit
starts at frame column ``x0`` and frame row ``y0``. ``x0`` is a multiple of
32, and ``n`` is a multiple of 3 from 3 to 540, so that every output beat is
full. Output pixel ``(x, y)`` of the unit has ``x = x0 + c`` and
``y = y0 + r`` with ``0 <= c < 256`` and ``0 <= r < n``.

A unit reads input rows ``y0 - 3`` to ``y0 + n + 2`` of every frame, and in
each row the 320 samples of columns ``x0 - 32`` to ``x0 + 287``. The sender
replicates rows, columns and tile records beyond the frame edge, so a lane
never tests a frame edge.

2.2 Colour filter array
-----------------------

The colour of a sample depends on its frame position ``(X, Y)``, the CFA
pattern register and the CFA phase of the unit header (``px``, ``py``).
With ``cx = (X xor px) and 1`` and ``cy = (Y xor py) and 1`` the colour is
read from the table below (0 is R, 1 is G, 2 is B).

========  =========  =============  =============  =============  =============
Pattern   Name       cy=0, cx=0     cy=0, cx=1     cy=1, cx=0     cy=1, cx=1
========  =========  =============  =============  =============  =============
0         RGGB       R              G              G              B
1         GRBG       G              R              B              G
2         GBRG       G              B              R              G
3         BGGR       B              G              G              R
========  =========  =============  =============  =============  =============

2.3 Motion
----------

The motion of frame ``f`` at output pixel ``(x, y)`` is the offset of the
tile that holds the pixel, tile column ``floor(x / 32)`` and tile row
``floor(y / 32)``. The record offsets ``dx`` and ``dy`` are in 1/16 sample
and are clamped to ``DX = min(max(dx, -496), 511)`` and
``DY = min(max(dy, -32), 47)``, so that the integer offset lies in [-31, +31]
horizontally and [-2, +2] vertically. Then ``ix = floor(DX / 16)``,
``fx = DX - 16 ix``, ``iy = floor(DY / 16)`` and ``fy = DY - 16 iy``.

The nine samples of frame ``f`` are ``s(f, X, Y)`` with ``X = x + ix + i``
and ``Y = y + iy + j`` for ``i, j`` in {-1, 0, +1}. Their distances from the
aligned position, in 1/16 sample, are ``u = 16 i - fx`` and ``v = 16 j - fy``.

2.4 Kernel terms
----------------

The inverse covariance terms ``a``, ``b``, ``c`` and the robustness ``rob``
are interpolated bilinearly between tile centres. Tile column ``k`` has its
centre at ``32 k + 15.5``. For output column ``x`` the left tile column is
``kl = floor((x - 16) / 32)`` and its weight factor is
``ax = 2 ((x - 16) - 32 kl) + 1``, from 1 to 63. Rows give ``kt`` and ``ay``
the same way. For each term ``p`` of frame ``f``, with ``>>>`` an arithmetic
shift that rounds towards minus infinity::

   h0 = (p[kt][kl]   * (64 - ax) + p[kt][kl+1]   * ax + 32) >>> 6
   h1 = (p[kt+1][kl] * (64 - ax) + p[kt+1][kl+1] * ax + 32) >>> 6
   P  = (h0 * (64 - ay) + h1 * ay + 32) >>> 6

The results ``A``, ``B``, ``C`` and ``R`` keep the ranges of their fields.

2.5 Weight
----------

For each of the nine samples the quadratic form is the exact integer::

   q = A * u * u + 2 * B * u * v + C * v * v

Its value lies between -984,064 and 2,950,270 and fits 23 signed bits. The
table index is ``k = 0`` for ``q < 0``, else ``k = q >> 9``. The kernel value
is ``e = EXP[k]`` for ``k <= 255`` and ``e = 0`` above, where
``EXP[k] = floor(255 * exp(-k / 64) + 0.5)``. This is ``exp(-q / 2)`` for
``q`` in units of 1/16384 sample squared. The weight is
``w = (e * R) >> 6``, from 0 to 1016.

2.6 Sums
--------

Each sample adds ``w * s`` to the sample sum ``S`` of its colour and ``w`` to
the weight sum ``W`` of its colour, over all frames and all nine positions.
The sums never exceed 28 bits (``S``) and 16 bits (``W``), so no saturation
is applied.

2.7 Normalization
-----------------

Each channel of the output pixel is::

   P = 0                                       if W = 0 (sets ERROR.ZERO_WEIGHT)
   P = min(4095, floor((2 S + W) / (2 W)))     otherwise

The output pixel is R in bits 35:24, G in bits 23:12 and B in bits 11:0.

3. Formats
==========

3.1 Input beat
--------------

A beat of ``s_axis_tdata`` holds four 64-bit words, word ``k`` in bits
``64 k + 63`` to ``64 k``. ``s_axis_tuser`` gives the beat kind and
``s_axis_tdest`` the lane.

=========  ===========  ====================================================
tuser      Kind         Content
=========  ===========  ====================================================
0          Header       word 0 is the unit header, words 1 to 3 are ignored
1          Records      four tile records
2          Samples      four sample words
3          Reserved     dropped, sets ERROR.KIND
=========  ===========  ====================================================

3.2 Unit header word
--------------------

The header word has the fields below. Bits not listed are ignored.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
11:0       ``x0``      first output column, a multiple of 32
23:12      ``y0``      first output row
33:24      ``n``       row count, a multiple of 3 from 3 to 540
35:34      phase       ``{py, px}``, CFA phase of the unit
=========  ==========  =====================================================

A header whose ``x0`` is not a multiple of 32, or whose ``n`` breaks its
rule, sets ERROR.HEADER and is dropped. The lane then stays idle. Every
``y0``, and every ``x0`` that is a multiple of 32, that the fields hold is
legal, and a unit past the frame edge is merged like any other.

3.3 Tile record
---------------

One record exists for each 32 x 32 tile and frame.

=========  ==========  ===================================  ================
Bits       Field       Meaning                              Range
=========  ==========  ===================================  ================
10:0       ``dx``      horizontal offset, 1/16 sample       signed, 11 bits
19:11      ``dy``      vertical offset, 1/16 sample         signed, 9 bits
29:20      ``a``       inverse covariance xx, 1/64          0 to 1023
39:30      ``b``       inverse covariance xy, 1/64          signed, 10 bits
49:40      ``c``       inverse covariance yy, 1/64          0 to 1023
57:50      ``rob``     robustness, 1/256                    0 to 255
63:58      reserved    ignored
=========  ==========  ===================================  ================

3.4 Sample word
---------------

A sample word holds five consecutive samples of one row of one frame.
Sample ``m`` of the word is in bits ``12 m + 11`` to ``12 m``, and bits 63:60
are ignored. Word ``w`` of a row holds buffer columns ``5 w`` to ``5 w + 4``,
where buffer column 0 is frame column ``x0 - 32``. A row of one frame is 64
words, or 16 beats.

3.5 Output beat
---------------

A beat of ``m_axis_tdata`` holds three consecutive pixels of one unit in
raster order: pixel ``p`` in bits 35:0, ``p + 1`` in bits 71:36, ``p + 2`` in
bits 107:72, and zeros in bits 127:108. ``m_axis_tdest`` is the lane, and
``m_axis_tlast`` marks the last beat of a unit. Beats of different lanes
interleave.

4. Stream order
===============

4.1 Order
---------

The order of the input stream is part of the interface, because the lane
buffers leave no slack. For a unit the tile rows ``T0`` to ``T1`` are sent,
with ``T0 = floor((y0 - 16) / 32)`` and ``T1 = floor((y0 + n - 17) / 32) + 1``.
A tile row is ten record beats, frame by frame, each frame's records for tile
columns ``x0 / 32 - 1`` to ``x0 / 32 + 8`` in order (record ``10 f + k + 1``
of the tile row holds tile column ``x0 / 32 + k``).

1. One header for each lane that takes a unit, which may be any of the
   enabled lanes.
2. For each lane, the records of tile rows ``T0`` and ``T0 + 1``.
3. The input rows ``y0 - 3`` to ``y0 + n + 2`` in order. Each row holds the
   64 beats (frames 0 to 3, 16 beats each) of each of those lanes, in
   ascending lane order.
4. Tile row ``t + 1``, for ``T0 + 2 <= t + 1 <= T1``, of a lane directly after
   that lane's input row ``max(32 t, y0 - 3)``.

``s_axis_tlast`` is set on the last beat of each lane's input row (the
sixty-fourth sample beat), and on no other beat. A mismatch sets
ERROR.FRAMING, and the beat is used as it is.

4.2 Acceptance windows
----------------------

Input row ``y0 + r + 4`` of a lane is accepted from the start of output row
``r`` and must be complete before output row ``r`` ends. Records of tile row
``t + 1`` are accepted from the output row at frame row ``32 t - 16`` and
are needed from the output row at frame row ``32 t + 16``. A stream that
breaks these windows is held by back-pressure and never corrupts a unit. A
lane does not start output row ``r`` before every frame's input row
``y0 + r + 3`` is complete, and stalls instead. A record or sample beat that
arrives where the order above has the other kind, or for a lane with no unit
in progress, sets ERROR.ORDER and is dropped; the lane goes on waiting for
the beat that it expects.

A header for a lane that still expects beats of its unit (the unit's input
is not complete) is dropped by the lane with ERROR.ORDER. A header that
arrives after the last input beat of the lane's unit is held, together with
the input behind it, until the lane has read the last row of that unit from
its buffers, and then starts the next unit. A sender can therefore follow
one unit with the next on a lane without watching the output.

5. Lane interface
=================

Each lane port is registered inside the lane beside its pin, and the top
drives or receives it from a flip-flop. ``merge_rst_n`` also feeds the
next values of the writer's and fetcher's gate enable registers
(section 8.5), and is timed against the same 60% port budget. A word transfers on ``in_*`` in each
cycle in which ``in_valid`` and ``in_ready`` are both high at the port, and a
pixel record on ``out_*`` likewise.

=====================  =====  ======  =======================================
Port                   Dir    Width   Use
=====================  =====  ======  =======================================
``merge_clk``          in     1       gated at the top by the lane clock gate
``merge_rst_n``        in     1       synchronous, active low
``in_valid``           in     1       word valid
``in_ready``           out    1       word accepted
``in_kind``            in     2       beat kind of the word (``tuser``)
``in_last``            in     1       ``s_axis_tlast`` on the beat's last word
``in_data``            in     64      header, record or sample word
``out_valid``          out    1       pixel record valid
``out_ready``          in     1       pixel record accepted
``out_last``           out    1       last pixel of the unit
``out_data``           out    132     sums of one pixel, table below
``cfg_cfa``            in     2       CFA pattern, taken with each header
``sts_idle``           out    1       no unit in progress, all buffers empty
``sts_order_error``    out    1       one-cycle pulse, ERROR.ORDER
``sts_header_error``   out    1       one-cycle pulse, ERROR.HEADER
``sts_framing_error``  out    1       one-cycle pulse, ERROR.FRAMING
``scan_en``            in     1       scan shift enable
``scan_mode``          in     1       scan test mode
``scan_in``            in     8       scan chain inputs
``scan_out``           out    8       scan chain outputs
=====================  =====  ======  =======================================

A header beat reaches the lane as four words, of which the first is the
header. The pixel record has the fields below.

=========  =========  ==========================================
Bits       Field      Meaning
=========  =========  ==========================================
27:0       ``S_R``    red sample sum
55:28      ``S_G``    green sample sum
83:56      ``S_B``    blue sample sum
99:84      ``W_R``    red weight sum
115:100    ``W_G``    green weight sum
131:116    ``W_B``    blue weight sum
=========  =========  ==========================================

6. Registers
============

The AHB-Lite slave on ``fabric_clk`` has zero wait states and answers OKAY
to every read of a listed register and to every write of a writable one
(RW or W1C). Every register is a 32-bit word. Sub-word writes write the
whole word, reads of an unlisted address return 0 and writes to one are
ignored. An unlisted address, and from release 2.1 a write to a read-only
register, gets the two-cycle ERROR response, with both outputs from
flip-flops. Such a write changes no register. Release 1.0 answered
unlisted addresses OKAY, release 1.1 added their response as an ECO on the
routed release 1.0 top, and release 2.0 holds it in the RTL. Release 2.1
adds the read-only write term as a metal-only ECO on the routed release
2.0 top (section 16.1), and release 2.0 answers such a write OKAY and
ignores it.

==========  =================  ======  ========================================
Offset      Name               Access  Fields
==========  =================  ======  ========================================
0x000       ``ID``             RO      32'h4D46_5352
0x004       ``LANE_EN``        RW      5:0 lane enables, reset 0
0x008       ``CFA``            RW      1:0 CFA pattern, reset 0
0x00C       ``STATUS``         RO      0 APPLIED, 1 MERGE_READY, 13:8 lane busy
0x010       ``IRQ_STATUS``     W1C     5:0 unit done per lane, 6 error
0x014       ``IRQ_ENABLE``     RW      6:0, reset 0
0x018       ``ERROR``          W1C     sticky error flags, table below
0x020+8k    ``DONE_COUNT_k``   RO      units completed by lane k (k = 0 to 5)
0x024+8k    ``STALL_COUNT_k``  RO      output stall cycles of lane k
==========  =================  ======  ========================================

The error flags are listed below.

=====  ==================  =====================================================
Bit    Name                Set when
=====  ==================  =====================================================
0      ``DEST``            a beat has ``tdest`` above 5 (dropped)
1      ``DISABLED``        a beat is for a lane that is not enabled (dropped)
2      ``KIND``            a beat has ``tuser`` 3 (dropped)
3      ``ORDER``           a lane drops a misordered beat
4      ``HEADER``          a lane drops an illegal header
5      ``ZERO_WEIGHT``     the normalizer writes 0 for a channel with ``W`` 0
6      ``FRAMING``         ``s_axis_tlast`` disagrees with the stream order
=====  ==================  =====================================================

``DONE_COUNT_k`` counts the beats with ``m_axis_tlast`` and ``m_axis_tdest``
equal to ``k`` that ``m_axis`` transfers. ``STALL_COUNT_k`` counts the merge
cycles in which ``m_axis_tvalid`` is high, ``m_axis_tready`` is low and
``m_axis_tdest`` is ``k``. Both are 32 bits and wrap. ``IRQ_STATUS`` bit
``k`` is set with each count of ``DONE_COUNT_k``, and bit 6 is set whenever
an error flag is set.

6.1 Transfer between the clocks
-------------------------------

The registers ``LANE_EN``, ``CFA`` and ``IRQ_ENABLE`` are written in the
fabric domain. The flags and counters live in the merge domain. A four-phase
handshake runs back to back while both domains are out of reset. Each
transfer carries the whole register image and the write-one-to-clear masks
collected since the previous transfer into the merge domain's shadow
registers, applies the clears, and then returns a snapshot of every flag and
counter, which the fabric domain holds for reads. A flag that hardware sets
in the cycle in which a clear arrives stays set.

``STATUS.APPLIED`` is 1 once every write to a writable register has been
carried by a completed transfer. Writes to read-only registers and to
unlisted addresses do not count. A write during a transfer keeps it 0 until
a later transfer has carried that write. It reads 0 from the start of either reset until a
transfer that started after both domains left reset has completed.
``STATUS.MERGE_READY`` is 1 while the merge domain is out of reset and has
applied an image since its last reset. A write is applied, and a clear is
seen in reads, within 32 fabric cycles of the write's data phase. With no
write, ``STATUS.APPLIED`` and ``STATUS.MERGE_READY`` both read 1 within 32
fabric cycles after the later reset ends.

``irq`` is driven from a fabric flip-flop. The merge domain forms a level
that is high while some bit is set in both ``IRQ_STATUS`` and the applied
``IRQ_ENABLE``, and ``irq`` follows it within one merge cycle and four
fabric cycles of a change of ``IRQ_STATUS`` or of the applied
``IRQ_ENABLE``. It is held low while ``STATUS.APPLIED`` is 0, so that a
stale enable in the merge domain never raises it. A counter event in the
cycle in which a snapshot is taken may fall in that snapshot or the next
one (the order is free).

A merge reset clears the shadows, so every lane is disabled until the next
image arrives. The normalizer serves lane 0 first after a merge reset and
then the lanes in turn, starting after the last lane served. A transfer
updates the whole shadow in one merge cycle, and a lane takes the shadow as
it stands in that cycle. The rules ``DEST``, ``KIND`` and ``DISABLED``
are checked independently, so a beat that breaks several sets each of their
flags. A header is judged on the shadow enable, so a header for a lane whose
enable has been cleared is dropped with ``ERROR.DISABLED`` even while the
lane finishes its unit. Record and sample beats are judged on the lane's
active enable. A header that reaches a lane during its unit is dropped with
``ERROR.ORDER`` or held, as given in section 4.2. ``IRQ_STATUS`` bit 6 is
set on every error event, including one whose flag is already set.
``STATUS`` lane busy bit ``k`` is set while lane ``k`` is not idle or the
top holds a beat for it. After a fabric reset alone, the counters, ``IRQ_STATUS``, ``ERROR`` and the busy bits
read 0 until the first transfer has completed.
``m_axis_tdata`` is undefined while ``m_axis_tvalid`` is low.

A lane takes ``LANE_EN`` from the shadow only while it is idle, so a lane
disabled during a unit finishes that unit and keeps accepting its beats. The
clock gate of a disabled, idle lane closes. ``cfg_cfa`` is taken with each
header. A header beat for lanes 0 to 5 waits at the head of the input
buffer (section 8.7) until the merge domain has applied an image since the
last reset of either domain.

7. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Every other flip-flop has a synchronous reset or none.

==================  ===================================================  ====================
Reset               Effect                                               Minimum length
==================  ===================================================  ====================
``merge_rst_n``     lanes, distributor, normalizer, counters and flags   64 merge_clk cycles
                    cleared; ``s_axis_tready`` and ``m_axis_tvalid``     and 24 fabric_clk
                    low; a transfer in flight is abandoned, and the      cycles
                    image is sent again after the reset ends
``fabric_rst_n``    fabric registers to their reset values, ``irq``      24 fabric_clk cycles
                    low, AHB transfers ignored; a transfer in flight is  and 64 merge_clk
                    abandoned; units in progress finish, and headers in  cycles
                    the input buffer wait for the first image, which
                    holds the reset values
==================  ===================================================  ====================

Each reset synchronizer has two flip-flops. During a fabric reset
``ahb_hreadyout`` is high and ``ahb_hresp`` low (from the first
``fabric_clk`` edge of the reset), ``ahb_hrdata`` is 0 and transfers
are ignored, and
the first address phase after the release is served from the third
``fabric_clk`` edge after ``fabric_rst_n`` rises. An earlier transfer is
ignored, and an ignored read returns 0. Likewise ``s_axis_tready`` rises no
earlier than the third ``merge_clk`` edge after ``merge_rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset. The clock
gate of every lane is held open while ``merge_rst_n`` is active and for 16
merge cycles after its release, so that the synchronous reset reaches every
flip-flop of every lane.

The SRAM clock gates inside a lane (section 8.6) have no reset term. The
fetcher and strip writer flip-flops that form their enables take the
lane's reset at the end of the first cycle of a lane reset, so an access
set up in that cycle (a buffer write in flight, say) still takes its edge,
and every SRAM clock is stopped from the second cycle until the first
access after the reset. The macros are not cleared, and no read after the
reset returns a word written before it (section 8.6).

8. Lane and top pipelines
=========================

8.1 Units
---------

A lane is a fixed pipeline of four units. The strip writer stores the words
of ``in_*``, the window fetcher turns the stored rows into window rows, the
kernel unit weights the three samples of each window row, and the
accumulator adds them into the sums of section 2.6. The units and their
memories are listed below.

==================  ======================================================
Unit                Function and storage
==================  ======================================================
Strip writer        takes header, record and sample words; writes row
                    ``k`` of frame ``f`` into row slot ``k mod 8`` of the
                    frame's SRAM pair (even slots in the first
                    ``mfsr_sram_256x64``, odd in the second, 64 words a
                    row) and records into one ``mfsr_sram_128x64`` (32
                    entries a frame, three tile rows of ten in use)
Window fetcher      follows the tile offset of each frame, keeps a
                    two-word window and a two-word shadow per frame and
                    window row, and reads a frame's SRAM pair only in the
                    cycles in which that frame is idle
Kernel unit         interpolates ``A``, ``B``, ``C`` and ``R`` once per
                    pixel and frame, and evaluates three weights a cycle
Accumulator         adds weighted samples and weights into six sums and
                    hands one pixel record to ``out_*`` every 12 cycles
==================  ======================================================

The SRAM read and the macro select into the shadow window register take
exactly one cycle. The five-way sample extract sits between the window
register and the window-row register, so the path from the SRAM clock holds
only the macro's clock-to-output, a two-way select and the register setup.
Read data is used only in the cycle after its read.

8.2 Pixel slot
--------------

A lane retires one window row a cycle, so a pixel takes a slot of
``3 F = 12`` cycles. Cycle ``3 f + j`` of the slot carries window row ``j``
of frame ``f``, and window rows 0, 1 and 2 hold the sample rows of section
2.3 with ``j = -1``, 0 and +1. A cycle of the slot is the cycle in which the
fetcher's issue register holds that window row, and the pixel starts in the
cycle before cycle 0. The slot is laid out below.

=========  =========  ============  =======================================
Cycle      Frame      Window row    Frame idle (its SRAM pair free)
=========  =========  ============  =======================================
0 to 2     0          0, 1, 2       1, 2, 3
3 to 5     1          0, 1, 2       0, 2, 3
6 to 8     2          0, 1, 2       0, 1, 3
9 to 11    3          0, 1, 2       0, 1, 2
=========  =========  ============  =======================================

Every frame loads its window for the next pixel in the same steps,
counted from the cycle ``t = 3 f`` of its first window row, as listed
below. Cycles past 11 fall into the next slot.

=====================================================  ========================  ===========
Step                                                   Cycle                     Frame 0
=====================================================  ========================  ===========
Window register takes the shadow                       ``t - 1``                 pixel start
Window rows of the pixel issued                        ``t`` to ``t + 2``        0 to 2
Plan stage 0 takes the next pixel's motion             ``t + 1``                 1
Plan stage 1 chooses hold, shift or full load          ``t + 2``                 2
Read requests, four for a full load, two for a shift   ``t + 3`` to ``t + 6``    3 to 6
Words land in the shadow window                        ``t + 5`` to ``t + 8``    5 to 8
Window register takes the next shadow                  ``t + 11``                pixel start
=====================================================  ========================  ===========

A frame thus reads its SRAM pair only while it issues no window row, and
its shadow is complete from cycle ``t + 9``, two cycles before its window
register takes it, whatever the offsets of neighbouring tiles within the
clamps. A full load reads six words in four cycles and a shift three words
in two. Inside a tile the window advances by one sample a pixel and a word
holds five samples, so a frame shifts once every five pixels.

A tile-edge refetch is bounded at 5 cycles. It is counted for each frame
from the record, the cycle in which plan stage 0 takes the clamped motion
of the new tile from the record cache for the tile's first pixel, to the
first window row, the cycle in which the last word of window row 0
(``j = -1``) of that pixel lands in the frame's shadow window. A full load
lands it in cycle ``t + 6``, 5 cycles after the record, and a shift 4
cycles after it, in every frame. A hold reads nothing, and its window row
is complete at stage 1, 1 cycle after the record. A tile edge therefore
never stalls the lane. The same bound holds at a row start, where the
record is the cycle after the motion records have landed.

8.3 Stalls
----------

A lane issues a window row in every cycle of a unit except in the cases
below. The kernel unit and the accumulator never stall once a pixel has
started.

* A pixel starts only while the accumulator can hold its record together
  with every pixel already started and not yet handed to ``out_*``. A low
  ``out_ready`` therefore stalls the lane at the next pixel start.
* The strip writer keeps a row-complete flag for each frame and row slot.
  The fetcher reads a shadow window only from rows whose flags are set, and
  the lane waits at the row turnaround until every frame's input row
  ``y0 + r + 3`` is complete (section 4.2).
* A unit starts once its header, the records of tile rows ``T0`` and
  ``T0 + 1`` and the input rows ``y0 - 3`` to ``y0 + 3`` of every frame are
  stored.

8.4 Window fetcher and row turnaround
-------------------------------------

For each frame the fetcher caches the four interpolation records of section
2.4 and the clamped motion of tile columns ``kl`` and ``kl + 1`` of the motion
row, which always holds the motion tile. At output column ``c = 0 mod 32``
it reads column ``kl + 2`` of tile rows ``kt`` and ``kt + 1`` into a side
buffer (eight reads), and at ``c = 16 mod 32`` the side buffer replaces the
cache as the pixel starts. Each record is therefore read at least 16 pixels
before its tile edge, and the edge itself needs no read. A record read takes
three cycles: the read, the capture of the word, then the clamp and the cache
write.

Each frame plans its window of the next pixel on its own, at the cycles of
section 8.2. Plan stage 0 takes the frame's motion from the cache and forms
the word ``v div 5`` and the offset ``v mod 5`` of the buffer column
``v = c + ix + 31`` of the leftmost sample of the next pixel ``c``. The
fetcher keeps the quotient and remainder of ``c + 31`` by five, stepped with
each pixel, and the clamp splits ``ix`` the same way as it writes the cache,
so that stage 0 only adds the two. Stage 1 holds the window, shifts in one
new word, or loads two new words, which is forced when ``iy`` changes and at
a row start. Window rows ``j = -1`` and ``+1`` share one SRAM of the frame's
pair and row 0 sits in the other, so a two-word load takes four read cycles
and a shift two. The reads follow stage 1 at once and land in the frame's
shadow window, and the frame's window register takes the shadow in the cycle
before its first window row of the next pixel. Only frame 0's shadow must be
complete at the pixel start, and a row's first pixel waits for all four. The
lane issues one pixel every 12 cycles through every tile edge of a row.

At a row turnaround the fetcher waits until the seven row slots of every
frame that the next row needs are flagged complete and tile rows ``kt`` and
``kt + 1`` are stored. It then reads sixteen records, the motion records
first, and plans the first pixel of every frame as soon as these have
landed. With input on time the turnaround is 24 cycles from the last window
row of a row to the first of the next, against the 451 cycles that section
9 allows.

The strip writer releases the row slots of a row, and clears their flags,
when the next output row starts. It writes relative input row ``i`` only
while ``i`` is at most six above the rows started, and stores record tile row
``R`` only while ``R`` is at most two above the current relative tile row.

8.5 Clock gates
---------------

Each unit of a lane runs on a clock of its own, which an integrated clock
gate (``mfsr_clock_gate``) takes from the lane clock. The port registers,
the input queue, the output register, the status flags and the gate control
stay on the lane clock. Each of the nine SRAMs has a gate of its own, the
same wrapper, and the SRAM gates take the fetcher's clock, because the
fetcher's registers address the SRAMs and take their read data in the next
cycle. A buffer write of the strip writer opens the fetcher's gate as well.
The gates are listed below, with ``k`` from 0 to 7.

=======================================  =============  ================  ===========================
Gate                                     Input clock    Output clock      Behind the gate
=======================================  =============  ================  ===========================
``u_writer_gate``                        ``merge_clk``  ``writer_clk``    strip writer
``u_fetch_gate``                         ``merge_clk``  ``fetch_clk``     window fetcher, SRAM gates
``u_datapath_gate``                      ``merge_clk``  ``datapath_clk``  kernel unit and accumulator
``u_memory.g_sample[k].u_clock_gate``    ``fetch_clk``  ``sram_clk``      sample SRAM ``k``
``u_memory.u_record_clock_gate``         ``fetch_clk``  ``record_clk``    record SRAM
=======================================  =============  ================  ===========================

A gate latches its enable while the clock is low, so it passes the rising
edge at the end of a cycle only when its enable is high in that cycle. An
enable must therefore be high in every cycle at whose end a register or
macro behind the gate could change. The terms that must open each gate are
listed below. Every unit gate's enable is also high while the lane is in
reset and for 16 cycles after it, as the lane gates at the top are
(section 7). The SRAM gates have no such term (section 8.6).

=======================================  ============================================  ============
Gate                                     Enable high in every cycle with               Enable pin
=======================================  ============================================  ============
``u_writer_gate``                        ``word_pop``, ``write_valid``,                flip-flop,
                                         ``unit_start``, ``unit_done``,                set a cycle
                                         ``row_start``, or an error pulse (order,      ahead
                                         header or framing)
``u_fetch_gate``                         ``busy``, ``unit_start``, ``unit_done``,      flip-flop,
                                         ``win_valid`` or ``write_valid``              set a cycle
                                                                                       ahead
``u_datapath_gate``                      ``win_valid``, or in the cycle before either  one term a
                                         ``win_valid`` or a pixel pending              cycle late
``u_memory.g_sample[k].u_clock_gate``    ``sample_read[k]`` or ``sample_write[k]``     same cycle
``u_memory.u_record_clock_gate``         ``record_read`` or ``record_write``           same cycle
=======================================  ============================================  ============

The strip writer changes state only when it takes or drops the word at the
head of the queue (``word_pop``), while a buffer write waits for its SRAM,
when its own ``unit_start`` or error pulse ends, and on the fetcher's
``row_start`` and ``unit_done``. A word that must wait at the head, such as
a sample row more than six above the rows started or a header behind an
open unit, leaves the gate closed.

An idle fetcher (``busy`` low) changes state only when ``unit_start``
starts a unit, and in the first idle cycle, which still carries
``unit_done`` and the last window row of the unit. Its gate therefore
closes between units. Within a unit it stays open, also while the fetcher
waits at a row turnaround or for the rows of a unit start, because its ports
do not show the wait. It also opens for each buffer write (``write_valid``),
which reaches the SRAMs through their gates on this clock. Buffer writes
happen only in an open unit, while the fetcher is busy, so the term changes
nothing under the stream order of section 4, and it keeps the SRAM writes
independent of that order.

The enables of ``u_writer_gate`` and ``u_fetch_gate`` are flip-flops on
``merge_clk``, set to 1 by the lane's reset, whose next value is decoded
one cycle ahead. A unit gate sits high in the lane's clock tree, and its
clock pin leads the registers behind it by about 150 ps. An enable decoded
in the same cycle from leaf flip-flops, and from ``word_pop``, which the
writer decides from the queue head, would reach the gate too late at
869 ps.

The next value of the writer's enable is 1 in a cycle with ``word_pop``,
``write_valid``, ``unit_start`` or the fetcher's ``row_end``, the cycle of
the last window row of an output row. The fetcher sets ``row_start`` and,
after the unit's last row, ``unit_done`` at the edge that ends a
``row_end`` cycle, and ``row_start`` of a unit's first row at the edge
that ends a ``unit_start`` cycle, so these terms open the writer's gate in
every cycle that carries ``row_start`` or ``unit_done``. It is also 1
when the queue will hold a word after one arrives in an empty queue, or
after ``unit_done`` or ``row_start``, because a waiting word can be taken
only after one of these events. The next value of the fetcher's enable is
1 in a cycle with ``busy``, ``unit_start``, ``word_pop`` or
``write_valid``. Both are 1 when the hold of section 7 will apply in the
next cycle, which is found from ``merge_rst_n`` and the hold counter.

Each registered enable is high in every cycle in which a term of its row
in the table above is high, so a gate opens at least as often as with
enables formed in the same cycle. The gate check asserts this in every
cycle of every testbench run.

The kernel unit and the accumulator share one gate, because they share its
enable. A pixel occupies both from its first window row until its record
leaves for the output register, and their busy cycles differ only by the
kernel latency of 9 cycles at each end of a run of pixels, and while a low
``out_ready`` holds records in the accumulator. A gate of their own would
also need a second clock in the datapath. ``win_valid`` opens the gate with
the first window row of a pixel. A pixel is pending from that row until its
record is handed to the output register, and the registered term keeps the
gate open for one cycle longer, in which the accumulator's ready flag
follows the last pop.

The datapath's enable takes the lane's reset register directly, and the
writer's and fetcher's enable flip-flops take ``merge_rst_n`` one cycle
ahead, so every unit gate is open from the first cycle of a lane reset. A
unit flip-flop is reset one cycle after ``merge_rst_n`` reaches the lane,
like every other lane flip-flop. The reset lengths of section 12 need no
further step. The test enable of every gate, the SRAM gates included, is
``scan_en``, so all gates pass the clock in shift (section 15).

The testbench runs a copy of each gated unit on the lane clock beside the
unit, with the same inputs, and compares their outputs in every cycle (data
outputs where they are valid), so a gate that closes while its unit would
change fails the run. In the testbench's workload run at 869 ps the writer's
gate is open in 11.8% of the lane cycles, the fetcher's in 97.6% and the
datapath's in 66.2%, the same to one decimal as the enables formed in the
same cycle gave in the workload run of signoff_lane_06. That run holds one
unit of nine rows a lane, so the unit start, through which the fetcher waits
with its gate open, takes about a third of it.

8.6 SRAM clock gates
--------------------

Each SRAM is clocked through a gate of its own in the strip memory
(``u_memory``), because the SRAM timing views charge every clock edge
whether or not the macro is accessed (section 13.1). The gate takes
``fetch_clk`` and is enabled by the term that drives its macro's ``ce`` in
that cycle. With ``scan_en`` low, a macro's clock pin must see a rising
edge at the end of exactly the cycles in which its ``ce`` is high.

A macro whose clock is stopped does nothing, which is what it does with
``ce`` low, and its read data stays as last read. Read data is used only in
the cycle after its read (section 8.1), so the function, the logic of the one-cycle SRAM
read path and the lane ports are those of release 2.0.

The SRAM gates have no reset term, unlike the unit gates. A unit gate is
held open in reset so that the synchronous reset reaches the flip-flops
behind it, and no flip-flop stands behind an SRAM gate. The macros hold no
state that a reset must clear, because the fetcher reads only rows and
records that the strip writer has stored since the reset (section 8.3).
The reset lengths of section 12 are unchanged.

Each gate is placed at its macro's clock pin and takes its clock through
a buffer of its own (section 10.4). Its enable comes from flip-flops of
the fetcher and the strip writer and is timed to the gate's clock pin,
which leads the macro's (section 11.3).

8.7 Input capture
-----------------

Every ``s_axis_*`` input is taken by a plain flip-flop in the west strip,
with no enable, reset or gate in front of it. Beside these pin registers a
copy of ``s_axis_tready`` delayed by one cycle, cleared by the merge
reset, is registered, and a beat in the pin registers is a transfer only
when its registered ``s_axis_tvalid`` and the copy are both 1.
``s_axis_tready`` is driven by a flip-flop whose next value depends on
registered state alone, never on an input port, so up to two beats already
taken can still land in the pin registers after ready falls. A
two-beat skid buffer behind the pin registers takes them.

Ready is set for the next cycle only when the beats that the buffer will
hold, the one in the pin registers included, the beat that may transfer in
the current cycle and one more beat fit in the two entries. The beat
decision, which drops a beat with its error flag or moves it into its lane's
beat buffer, reads the oldest entry. A beat that cannot move on waits there,
such as a header before an image is applied (section 6.1) or a beat for a
lane whose beat buffer is full. While it waits, the port can take one more
beat into the second entry, and ``s_axis_tready`` is 0 once two beats wait.
Assertions in the RTL check that the buffer never overflows and that no
transferred beat is lost.

A beat reaches the beat decision in the second cycle after its transfer,
one cycle later than in release 3.0, and the port takes up to two beats in
three cycles (one in two in release 3.0). The flip-flops of the input
capture are listed below. They replace the 263 flip-flops of the release
3.0 capture register and its valid flag, so the top gains 529.

=========================  ==========
Group                      Flip-flops
=========================  ==========
Pin registers              263
Ready copy                 1
Skid entries (2 x 262)     524
Skid pointers and count    4
Total                      792
=========================  ==========

8.8 Normalizer
--------------

The normalizer grants at most one pixel record a cycle, round-robin among
the lanes, and divides its three channels in parallel, each in a divider of
14 stages with one non-restoring step a stage. A record granted in cycle 0
is transferred in cycle 1, loads the dividers in cycle 2 and gives its
quotients in cycle 17, and a beat that it completes is offered on
``m_axis`` from cycle 18.

A credit is taken at the grant of a record that completes a beat and is
returned when that beat leaves, at the earliest 18 cycles later. At full
rate every third grant completes a beat, so 18 / 3 + 1 = 7 credits keep
the grant running, and the output register and a queue of 6 beats hold
every beat in flight.

``m_axis_tready`` arrives with 380 ps of external delay, so it only selects
between two next values formed from registers, at the last multiplexer of
the output register, the queue read pointer and count, the credit count
and the event registers. A beat that may have to wait is written into the
queue before ``m_axis_tready`` is known. If it goes straight to the output
register, the read pointer moves past its entry.

9. Throughput
=============

An output frame holds 15 x 4 = 60 units of 256 x 540 pixels. At 60 frames a
second each of the six lanes must finish 600 units a second. The figures
that follow from this at 1.15 GHz are listed below.

==========================================  ==============  ===================
Figure                                      Value           Derivation
==========================================  ==============  ===================
Cycles a pixel                              12              ``3 F``
Pixels a unit                               138,240         256 x 540
Cycles a unit, never stalled                1,658,880       138,240 x 12
Cycles a unit, available                    1,916,667       1.15 GHz / 600
Spare cycles a unit                         257,787         13.4% of a unit
Spare cycles an output row                  477             257,787 / 540
Pixels per 1000 cycles, needed              432.8           497.7 Mpixel/s at
                                                            1.15 GHz
Pixels per 1000 cycles, at best             500             6 lanes / 12 cycles
==========================================  ==============  ===================

The spare cycles pay for the unit start, the row turnarounds and the drain
at the end of a unit. A lane's beat buffer takes the next beat only in the
cycle after its fourth word has left, so a lane takes the four words of a
beat in five cycles. The input rows arrive lane by lane (section 4.1), so
one input row of all six lanes takes 6 x 320 = 1,920 cycles. A unit start
therefore takes about 100 x 6 + 7 x 1,920 = 14,040 cycles (13,890 measured
for the records and first seven rows of six lanes), or 26 cycles an output
row. The row turnaround and the drain may then take at most about 451
cycles an output row.

The workload run measures the figure ``bench_pixels_per_kcycle`` over its
steady state, from the cycle in which every lane has sent its first output
beat to the first cycle with a unit's last beat, which leaves out the unit
start and the drain. The figure must be at least 474, the need at 1.05 GHz, because that bound of the
testbench is locked. It therefore keeps release 3.0's margin, although
432.8 would serve at 1.15 GHz. The whole-frame regression likewise keeps
release 3.0's bound of 17,500,000 cycles, ten units a lane at 3,072 cycles
an output row and 91,120 spare cycles a unit (the spare cycles at
1.05 GHz). Release 3.0 merged a whole frame in 16,848,468 cycles, which take
14.7 ms at 1.15 GHz against the 16.7 ms of a frame.

In steady state each output row of 3,072 cycles needs one input row a lane,
which keeps the input stream busy for 1,920 cycles. While one lane's row is
sent, the stream takes one beat every five cycles.

10. Floorplan and clocking
==========================

Starting utilization is the standard-cell area of the scan-inserted netlist,
taps included, over the core area less the macro footprints. Both outlines
are derived from the first synthesis below and are fixed at RTL freeze.
Figures marked as estimates are the plan's first estimates and are replaced
by the synthesized area ``A_lane`` and ``A_top``.

10.1 Lane
---------

The SRAMs have their pins on one long edge on M4, so they stand unrotated
in facing pairs, one mirrored about the vertical axis (MY) and one not,
with a 16 um channel between them. Each pair holds one frame, and the four
pairs form one row along the north edge. A channel holds its frame's active
window registers, macro select and sample extract, next to the read pins.
The band south of the row holds the strip writer at the west end, the
fetcher control and the shadow windows at the channel mouths, then the
kernel unit and the accumulator, and the record SRAM at the east end with
its pins facing west. The lane's sizes are derived below.

===========================  ==================================  =============
Size                         Formula                             Value
===========================  ==================================  =============
Macro area                   8 x 16.72 x 42 + 16.72 x 21.6 um2   5,979 um2
Width                        4 (2 x 16.72 + 16) um, rounded up   200 um
Height                       (5,979 + A_lane / 0.52) / 200 um    66 um
                                                                 (estimate)
Band south of the SRAMs      height - 42 um                      24 um
                                                                 (estimate)
Area                         width x height                      13,200 um2
                                                                 (estimate)
===========================  ==================================  =============

The estimate takes ``A_lane = 3,760 um2`` (25,000 cells with scan and
taps). The record SRAM, 21.6 um high, needs a band of at least 21.6 um.
Below about ``A_lane = 3,500 um2`` the band stays at that height, and the
utilization falls below 52%. The height is rounded up to whole 0.27 um
rows.

The lane has 230 signal pins on the south edge on M5. The 91 pins of
``in_*``, ``cfg_*``, scan, clock and reset are at the west end, and the 139
pins of ``out_*`` and ``sts_*`` are at the east end. Signals use M1 to M5.
The lane's power grid ends on M5, and its power pins are the M5 straps, so
that its abstract leaves M6 and M7 free for the top.

10.2 Top
--------

The six lanes stand in two columns of three with 12 um channels,
``u_lane0`` to ``u_lane2`` in the west column and ``u_lane3`` to
``u_lane5`` in the east column. A west strip holds the input capture and the
distributor, with ``s_axis_*`` on the west edge, and the register block at
its north end under the ``ahb_*`` and ``irq`` pins on the north edge. An
east strip holds the normalizer and packer, with ``m_axis_*`` on the east
edge. The lane clock gates sit beside each lane's clock pin. Signals use M1
to M7, and M8 and M9 carry only power. The top's sizes follow from the lane
and the 2:1 outline as listed below, with a 5 um margin ``e`` between the
lanes and the north and south edges and between the strips and the west
and east edges.

===========================  ==================================  =============
Size                         Formula                             Value
===========================  ==================================  =============
Height                       3 x lane height + 2 x 12 + 2 e      232 um
                                                                 (estimate)
Width                        2 x height                          464 um
                                                                 (estimate)
Strip width, west and east   (width - 2 x 200 - 12 - 2 e) / 2    21 um
                                                                 (estimate)
Area                         width x height                      0.108 mm2
                                                                 (estimate)
===========================  ==================================  =============

The strip width is ``3 x lane height - 177 um``, so it grows or shrinks by
3 um for each micron of lane height. It must hold the west strip's logic
(the input capture, six beat buffers and the register block) at a
placeable density, which is checked at the first synthesis with ``A_top``
(estimate 1,800 um2 for 14,000 cells).

The nets to the east lanes' inputs and from the west lanes' outputs cross a
lane on M6, with repeaters in the channels. Each lane row is crossed by 230
such nets, about 22% of the 1,031 M6 tracks over a 66 um lane (estimate).
The longest of them runs from a strip across one lane and one channel to
the pins at the far lane's near end, about 220 um.

10.3 Outlines at RTL freeze
---------------------------

Both outlines were derived from the synthesized netlist and are fixed at
RTL freeze. The lane's height followed from the scan-inserted standard-cell
area, taps included, at 52% of the core less the macros, and its width from
the row of four SRAM pairs and the 1.08 um core margin. The top's height
followed from three lane rows, two 12 um channels and the margins, and its
width is twice its height. The figures come from the floorplan stages of
the layouts of runs signoff_lane_04 and signoff_top_02 and are listed below.

=================================  ===================  ===================
Figure                             Lane                 Top
=================================  ===================  ===================
Die                                206.01 x 73.44 um    517.32 x 258.66 um
Core                               203.85 x 71.28 um    515.16 x 256.50 um
Macro area                         5,979 um2            6 lanes, 90,776 um2
Starting utilization               51.83% (1,873 taps)  not a target
Channels between lanes             none                 12.00 um (rows),
                                                        11.96 um (columns)
West and east strips               none                 45.57 um
=================================  ===================  ===================

The strips are wider than the plan's 21 um because the lane came out 73 um
high against the estimated 66 um, which the 2:1 outline triples into width.
The lanes' origins lie on the M5 track grid, and the track that gives the
east column a 12 um channel leaves 12.006 um, so the column stands one track
further west, 11.958 um from the west column. After the changes of the unit clock gates
and the window fetcher, the lane's netlist gave a starting utilization of
52.17% in the same outline, and with the SRAM gates of release 3.0 it
gives 51.53% (layout run lane_route_28).

The floorplan stages do not size the outlines. Each level's layout
settings hold its die and core as numbers, and the top's settings also
hold the lanes' origins. A netlist change after freeze therefore leaves
both outlines and the lanes in place and moves only the lane's starting
utilization. The lane's floorplan stage reports that utilization and stops
when it lies more than 2 points from 52%, because the netlist has then
moved further than a change after freeze should.

10.4 Clocks
-----------

``merge_clk`` runs at 1.15 GHz (869 ps) in the functional mode and
``fabric_clk`` at 400 MHz (2.5 ns). ``merge_clk`` enters at the middle of
the north edge. The top's tree drives the west and east strips and the six
lane clock gates, and is balanced against each lane's clock latency as
given by the lane's timing view. Inside the lane, the clock reaches the
port registers at both ends of the south edge and the three unit clock
gates of section 8.5, which hold most of the lane's flip-flops behind them.
``fabric_clk`` enters on the north edge beside the ``ahb_*`` pins and
reaches only the register block. The two clocks are asynchronous, and every
crossing has a bounded ``set_max_delay`` with a written reason.

Both levels build their trees from SLVT buffers (``BUFx4``, ``BUFx8``,
``BUFx12`` and ``BUFx16f`` of the ``_ASAP7_75t_SL`` library, with
``BUFx16f_ASAP7_75t_SL`` at the root), where release 3.0 used LVT. A shorter
insertion delay widens the window of the input stream's pin registers,
because the derate takes a tenth of the mean register arrival from each side
of it (section 11.1), and leaves less clock path for the derate at the lane
boundary. The mean register arrival at SS is listed below. The tree buffers
count in the SLVT share of section 14.

==========================================  ============  ===============
Mean register arrival at SS                 Release 3.0   Release 4.0
==========================================  ============  ===============
Lane, at the clock tree stage               344 ps        about 273 ps
Top, at sign-off                            535 ps        436 ps
==========================================  ============  ===============

Every SRAM clock pin must keep the clock arrival of the registers that
launch the macro's inputs and take its read data, as in release 2.0,
because the SRAM read path is fixed to one cycle (section 11.3) and every
SRAM input needs 50 ps of hold (section 11.4). The SRAM gates of section
8.6 are fitted into the fetcher's tree by this rule as listed below.

* The gates leave the clock net while the tree is built. The tree builder
  would otherwise balance each gate as a register sink and land the macro
  clock a gate delay late.
* After the build, each SRAM's clock runs from the net one tree buffer
  (``sram_gate_levels``) above the one that feeds the register leaf buffer
  nearest to the SRAM, on which release 2.0 hung that SRAM's buffer. The
  climb never passes the fetcher's own gate, and a short climb stops the
  stage.
* From that net a ``BUFx12_ASAP7_75t_SL`` of the SRAM's own
  (``sram_clock_buffer_N``), placed a quarter of the way from the tree
  buffer that it stands in for to the SRAM's clock pin, drives the gate's
  clock pin.
* The gate is placed at the SRAM's clock pin and is resized in layout to
  ``ICGx8DC_ASAP7_75t_R``, which drives the 25 fF pin directly. The RTL's
  ICGx2 alone gives that pin about 112 ps of slew at TT against the
  sign-off's 60 ps.

The sample SRAMs' clock pins lie at the far end of their channels, up to
60 um from the nearest register leaf. Hung directly on the tree, the far
gates' clock pins reached 94 ps of slew at SS, and with the ICGx2 driving
a buffer at the pin, that buffer's input reached 115 ps. With the LVT
buffers of release 3.0, the buffer and the gate took about 80 ps at SS, two
levels of the tree's buffers at 36 to 40 ps each, so a pin fed this way
arrived with its leaf's registers, as the 2.0 buffer alone did. Fed two
levels up, the gates far from that net's driver took its wire delay too
and came up to 88 ps later than in release 2.0. The SLVT buffers of release
4.0 shorten both the SRAM's buffer and the tree's levels, and the stage
check below holds each pin to its release 2.0 lead.

The lane's own tree can come out deeper or shallower than in release 2.0,
so each pin is judged by its lead over the mean register arrival. The
clock tree stage and the final stage of the lane report the clock arrival
at each SRAM gate and SRAM clock pin at every repair corner, the pin's
lead over the mean register arrival, and that lead in release 2.0 at SS
(``4_cts.sram_clocks.rpt`` and ``6_final.sram_clocks.rpt``), with the
worst setup and hold slack of each gate's enable. A pin whose lead at SS
exceeds its release 2.0 lead by more than 10 ps stops the stage, because
a later SRAM clock costs hold buffers on each of its 74 inputs. An
earlier one takes only from the inputs' setup, which has about 740 ps to
spare (section 11.3).

10.5 RTL freeze of release 4.0
------------------------------

The RTL of release 4.0 is frozen at commit ``b888bfb``. The
outlines, the pin places of both levels, the macro places, the channels
and the spare groups stay those of release 3.0 (sections 10.3 and 16), and
the lane's starting utilization is held by the rule of section 10.3. After
the freeze the RTL changes only to mend a fault that a test or the sign-off
shows. The one change since is the guard of the distributor's skid
buffer assertions, which start after the first reset, because the
gate-level runs start from random state. It changes no netlist.

11. Timing budgets
==================

Timing is signed off at SS, 0.63 V, 100 C with a 5% derate for setup, and at
FF, 0.77 V, 0 C for hold, in every mode. The merge clock has a period of
869 ps in the functional mode, with 30 ps of setup and 8 ps of hold
uncertainty, and the fabric clock has 75 ps of both.

11.1 Top ports
--------------

The external delays of the top ports are set by the SoC. The time left
inside the block, from the pin to a flip-flop or from a flip-flop to the
pin, is the period less the external delay and the setup uncertainty, as
listed below.

======================  =========  ==================  ====================
Ports                   Clock      External delay      Inside the block
======================  =========  ==================  ====================
``s_axis_*`` inputs     merge      619 ps              220 ps
``s_axis_tready``       merge      619 ps              220 ps
``m_axis_*``            merge      380 ps              459 ps
``ahb_*``, ``irq``      fabric     1,250 ps            1,175 ps
``scan_*`` (func)       merge      348 ps (40%)        491 ps
``scan_*`` (func)       fabric     1,000 ps (40%)      1,425 ps
every port (shift)      both       4,000 ps (40%)      5,925 to 5,970 ps
every port (capture)    both       4,000 ps (40%)      5,925 to 5,970 ps
======================  =========  ==================  ====================

The stream ports keep their delays of release 3.0 in picoseconds, so the
time inside the block falls with the period. Every input port has a
minimum input delay of 0 in every mode, so a path from an input to a
flip-flop of its clock must be at least the hold uncertainty (8 ps on
``merge_clk``, 75 ps on ``fabric_clk``) plus the flip-flop's hold time and
the derate's part of its clock insertion delay long. The AHB-Lite inputs
therefore carry hold buffers at their first flip-flops.

The input stream's delays count from the mean register arrival ``L`` of
``merge_clk``, and the port paths share no clock path with their
registers, so the 5% derate acts on the whole of ``L`` on both sides of
each check. With the pin register's setup at SS (about 18 ps) and its hold
at FF with the hold uncertainty (about 24 ps), a pin register clocked at
the mean arrival has the window below.

=====================  ======================================  =====================
Limit                  Derivation                              At the release 4.0
                                                               top
=====================  ======================================  =====================
Longest path at SS     869 - 619 - 30 - 18 - 0.10 L_SS         158 ps
                       = 202 - 0.10 L_SS                       (L_SS 436 ps)
Shortest path at FF    24 + 0.10 L_FF                          53 ps
                                                               (L_FF 293 ps)
=====================  ======================================  =====================

The path from a pin to its register is a wire and the hold buffers that
the FF limit needs, and hold buffers are about 2.35 times slower at SS than
at FF. 53 ps at FF therefore takes about 125 ps at SS, which leaves about
33 ps of the window. The 5% derate on those buffers takes about 13 ps of
it, the sign-off's reference register stands up to 15 ps after the mean
arrival at SS, and the repair's hold margin costs about 2.35 ps at SS for
each picosecond at FF, so the register's clock must stand at the mean
arrival and the margin must be small. On the signed-off top the worst pins
keep 5.7 ps of setup and 1.7 ps of hold (run signoff_top_49). At the release 3.0 top's arrivals (534.6 ps
at SS, 329.3 ps at FF) the limits were 148.5 ps and 56.9 ps, about 15 ps of
window, and its capture registers, behind an enable multiplexer and three
hold buffers, missed setup by 56.8 ps at 869 ps (record speed_01).

Every ``s_axis_*`` input therefore goes straight to a pin register in the
west strip with no logic before it, and ``s_axis_tready`` is driven from a
flip-flop whose next value is formed from registered state (section 8.7).
The clock trees are built from SLVT buffers to bring ``L`` down
(section 10.4), the window is read once the clock tree stage has built the
top's tree, and the input ports are repaired to a hold margin of their own,
6 ps at FF, below the 12 ps of every other path.

11.2 Lane ports
---------------

Every lane port is registered beside its pin inside the lane, and the top
drives or reads it from a flip-flop across up to 220 um of M6 with channel
repeaters. The long part of each path therefore lies outside the lane, and
every lane port keeps 60% of the period outside the lane as its external
delay, in every mode. The resulting budgets are listed below.

=========  ====================  =========================  =================
Mode       External delay        Inside the lane            Outside the lane
=========  ====================  =========================  =================
func       521 ps (60% of 869)   869 - 521 - 30 = 318 ps    521 ps
shift      6,000 ps (60%)        10,000 - 6,000 - 30        6,000 ps
                                 = 3,970 ps
capture    6,000 ps (60%)        10,000 - 6,000 - 30        6,000 ps
                                 = 3,970 ps
=========  ====================  =========================  =================

Outside the lane, 521 ps must carry the top flip-flop's clock-to-output, the
220 um of M6 with its repeaters and the clock skew between the top and the
lane. At about 1 ps a micron for the repeated wire and 50 ps of
clock-to-output (estimates), about 250 ps remain for skew. The release 3.0
top, timed at 869 ps, took at most 452 ps after its launch clock into a
lane (record speed_01), so the 60% share is kept.

11.3 SRAM paths and gate enables
--------------------------------

The macros have a typical-only timing model (0.7 V, 25 C), with 218 ps from
clock to read data and 50 ps of setup and of hold on every input. The read
path is taken 10% slower at the slow corner, and every figure that rests on
it is an estimate. The budgets are listed below.

===========================  ============================================  ================
Path                         Budget                                        Left for logic
===========================  ============================================  ================
SRAM clock to window         869 - 30 - 240 - setup                        about 560 ps
register                                                                   (estimate)
Flip-flop to SRAM input      869 - 30 - 50 - clock-to-output               about 740 ps
                                                                           (estimate)
Flip-flop to SRAM gate       869 - 30 - 110 - 25 - clock-to-output         about 650 ps
enable                                                                     (estimate)
===========================  ============================================  ================

The read path carries the macro select and the five-way extract and is
fixed to one cycle, with no multicycle exception. Because each SRAM's
clock now leaves the register tree one buffer higher (section 10.4), the
unshared part of the clock paths between an SRAM and its registers grows
from about 76 to about 154 ps at SS, and the 5% derate takes about 4 ps
more from the read path and, at FF, about 2 ps more from the hold of each
SRAM input (estimates). The kernel and
accumulator stages also take one cycle each.

The enable of each SRAM gate (section 8.6) is formed from flip-flops of the
fetcher and the strip writer. It must meet the gate's setup, about 110 ps in
the ICGx8DC timing view at SS, at the gate's clock pin. That pin leads the
macro's clock pin by the gate's delay of about 50 ps, and the macro's pin
comes 25 to 50 ps after the mean register arrival (section 10.4), so the
gate is clocked at most about 25 ps ahead of the flip-flops that launch
its enable.
These paths are short, and they are timed at SS on the placed design with
every other path.

The clock pin of a unit gate leads the registers behind it by about
150 ps, because the gate sits high in the lane's tree (section 8.5). The
enables of the writer's and the fetcher's gates are therefore driven
straight from flip-flops on ``merge_clk``, so each path holds only the
flip-flop's clock-to-output and a wire. In the release 3.0 layout timed at
869 ps the same-cycle enables still passed, at +59.4 ps (writer) and
+61.9 ps (fetcher), only because their launching registers were clocked
near the mean arrival, and the writer's ran through ``word_pop``
(record speed_01). The datapath's enable, an OR of three registered terms,
passed at +115.8 ps and is unchanged.

11.4 Hold
---------

Hold is checked at FF with 8 ps of uncertainty. Every SRAM input needs
50 ps of hold, taken from the typical-only model at every corner, so each
path into a macro must be at least 58 ps plus the clock skew to the macro,
less the clock-to-output of its flip-flop. A lane has 8 x 74 + 73 = 665
such inputs, and the hold buffers on them count in the lane's cells
(estimate about five a pin). The enable of an SRAM gate is taken at a clock
pin that leads the registers launching it by the same delay, so its hold
check gains that lead.

12. Reset lengths
=================

A minimum reset length must let the reset reach every flip-flop behind it
and bring every handshake between the clocks back to idle on both sides
before the reset is released. It also counts the 16 cycles for which the
lane clock gates stay open after the release, as a margin on the reset
pipeline. The steps are counted one after the other, although several
overlap, and a synchronizer is counted as three cycles of its receiving
clock (two flip-flops and up to one cycle of phase). The merge cycles are
taken at 869 ps. The steps for ``merge_rst_n`` are listed below.

===================================================  ========  ======  ========
Step                                                 Clock     Cycles  ns
===================================================  ========  ======  ========
Merge reset synchronizer                             merge     2       1.74
Lane clock gates forced open                         merge     1       0.87
Reset pipeline to the deepest lane flip-flop         merge     16      13.90
(at most 16 stages)
Merge reset seen in the fabric domain                fabric    3       7.50
Fabric side abandons the transfer, request low       fabric    1       2.50
Request low seen in the merge domain                 merge     3       2.61
Acknowledge low seen in the fabric domain            fabric    3       7.50
Clock gates held open after the release              merge     16      13.90
Sum                                                                    50.52
===================================================  ========  ======  ========

The steps for ``fabric_rst_n`` are listed below.

===================================================  ========  ======  ========
Step                                                 Clock     Cycles  ns
===================================================  ========  ======  ========
Fabric reset synchronizer                            fabric    2       5.00
Fabric reset seen in the merge domain                merge     3       2.61
Merge side abandons the transfer, acknowledge low    merge     1       0.87
Acknowledge low seen in the fabric domain            fabric    3       7.50
Request low seen in the merge domain                 merge     3       2.61
Header hold set in the merge domain                  merge     1       0.87
Sum                                                                    19.46
===================================================  ========  ======  ========

The minimum of section 7 was derived at 952 ps, where the merge reset
needed 53.68 ns. Rounded up to whole fabric cycles with two cycles of
margin, this gave 24 fabric cycles (60.0 ns), and 60 ns gave 64 merge
cycles. Each reset must last both counts, with both clocks running. At
869 ps the merge reset needs 50.52 ns, and 64 merge cycles last 55.6 ns,
so the minimum is kept. A reset of both counts lasts at least 60.0 ns,
9.5 ns more than needed, and its 64 merge cycles alone cover the 38 merge
cycles of the steps. The fabric reset alone needs only 8 fabric cycles but
is given the same minimum, so that one length serves both resets, alone or
together.

13. Power and IR drop
=====================

The macro figures are estimates that the sign-off power analysis uses as
given, and the block's total follows from the plan's estimate of 1.5 to
2 W/mm2. They are listed below.

===============================  =============================================
Item                             Power (estimate)
===============================  =============================================
``fakeram_256x64``               2.5 mW each, 48 in all, 120 mW
``fakeram7_128x64``              1.5 mW each, 6 in all, 9 mW
SRAMs of one lane                21.5 mW
Whole block                      160 to 215 mW over 0.108 mm2
===============================  =============================================

The static IR drop limit of 3% a rail is shared between the levels, because
their drops add. The top gets 2.25% and the lane 0.75%, since the lane is
fed over every one of its M5 straps and the top only at the bumps. The
supplies are fed at the SoC's bumps, taken as 50 um apart on each rail,
and each bump is modelled as eight points, 2 um apart, under its 16 um pad
on one M9 strap of its rail. The rows of the two rails alternate every
25 um and the array is centred on the die. This assumption sets the top's
IR drop, and the SoC must meet it. Over the routed top (517.32 x 258.66 um)
it gives 50 bumps a rail. The release 2.0 sign-off power analysis reads
378.0 mW for the whole block on the workload (run signoff_top_37) and
60.5 mW for a lane (run signoff_lane_24), so about 363 mW lies in the six
lanes, and the block draws about 11 mA a bump at 0.7 V. Release 3.0
reads 235.2 mW and 36.7 mW (runs signoff_top_44 and signoff_lane_28),
about 6.7 mA a bump. All these figures are estimates, because the SRAM
models are typical only and the SRAM figures above are estimates.

13.1 Workload power
-------------------

The SRAM timing views charge 1.345 pJ on each rising and each falling clock
edge, whatever ``ce`` is, so a macro takes about 3.1 mW at 1.15 GHz (2.8 mW
at 1.05 GHz) while its clock runs. In release 2.0 all nine SRAMs of a lane
ran on the fetcher's clock, which is open in nearly every cycle of the
workload run (section 8.5), and their views took about 25 mW a lane beside
the fixed 21.5 mW. Release 3.0 clocks each macro only in the cycles in which
it is accessed (section 8.6). Its goals for the workload power, on the
workload run of the testbench, are derived from the release 2.0 figures as
listed below. Release 4.0 keeps both goals at 1.15 GHz, with the workload
run at 869 ps.

=====================  ================================================  ==========
Goal                   Derivation                                        Value
=====================  ================================================  ==========
Lane workload power    75% of 60.5 mW is 45.4 mW, rounded down           45.0 mW
Top workload power     75% of 378.0 mW is 283.5 mW, set to six lane      285.0 mW
                       goals and the top's own 15.0 mW
                       (378.0 - 6 x 60.5)
=====================  ================================================  ==========

A top whose lanes meet their goal and whose own logic keeps its release 2.0
power therefore meets its goal, which lies 24.6% below release 2.0. Every
release 2.0 target still holds at both levels. The SRAM part of every
workload figure rests on the typical-only views and on the fixed estimates
of section 13, so the figures measured against these goals are estimates.

The fixed SRAM estimate does not depend on the clock. The rest of the
release 3.0 figures is taken to scale with the clock, since it is mostly
dynamic power, which gives the release 4.0 estimates below. They leave out
the registers that release 4.0 adds (section 8.7).

=====================  ===========  ============  ===============  ==========  ========
Level                  Release 3.0  Fixed SRAM    Rest at          Release     Goal
                       (1.05 GHz)   estimate      1.15 GHz         4.0
=====================  ===========  ============  ===============  ==========  ========
Lane                   36.7 mW      21.5 mW       15.2 x 1.15 /    about       45.0 mW
                                                  1.05 = 16.6 mW   38 mW
Top, whole block       235.2 mW     129.0 mW      106.2 x 1.15 /   about       285.0 mW
                                                  1.05 = 116.3 mW  245 mW
=====================  ===========  ============  ===============  ==========  ========

14. Kit restriction
===================

A kit script writes restricted copies of the ASAP7 Liberty and LEF views
into the build folder, and synthesis, the clock tree, repair, hold fixing
and every ECO read only these copies. The restriction is listed below.

===============================  =============================================
Rule                             Cells
===============================  =============================================
Removed                          every cell with the drive ``xp33`` in its
                                 name, in every Vt library
Removed                          the AOI33, OAI33, AOI333 and OAI333 groups,
                                 in every Vt library
Kept                             drives such as ``CKINVDCx5p33``, whose name
                                 does not contain ``xp33``
Limited                          SLVT at most 25% of the standard cells of
                                 each level, other than tap, filler and
                                 decap cells (aim 20%)
===============================  =============================================

A project script counts, per level and on each routed netlist, the
instances outside the list, which must be zero, and the SLVT share. RVT is
the default, LVT serves critical paths and SLVT only what LVT cannot close.

15. Scan
========

Scan is full. Every chain holds flip-flops of one clock domain only, and at
most about 1,000 of them. The chains are assigned as listed below.

=================  ==================  ======================================
Top chains         Lane chains         Flip-flops
=================  ==================  ======================================
``8k`` to          ``scan_in[7:0]``,   lane ``k`` (``u_lane0`` to
``8k + 7``         ``scan_out[7:0]``   ``u_lane5``), merge domain
48 to 54           none                top, merge domain
55                 none                top, fabric domain
=================  ==================  ======================================

A chain is at most ``N / c`` long, with ``N`` the flip-flops of its domain and
level and ``c`` its chains, which gives at most 8,000 flip-flops a lane,
7,000 in the top's merge domain and 1,000 in its fabric domain. The top's
merge domain holds about 6,950 flip-flops in release 4.0, with the 529
that the input capture of section 8.7 adds, in seven chains of at most
1,000. The RTL declares the scan ports and
ties ``scan_out`` to 0, and the chains are stitched by location in layout.

A lane's flip-flops are cut from west to east into one stripe a chain, and
each chain runs over its stripe in bands from south to north. Every scan
input of the top stands at the south-west and every scan output at the
south-east. Each top chain therefore takes one stripe of the flip-flops in
each half of the die, runs north through the west half and south through
the east half, and ends by its scan output. A chain that took one stripe
across the whole width ended 680 um from its output and missed the scan
output's 491 ps inside the block (an external delay of 348 ps) at
869 ps.

While ``scan_mode`` is 1 the reset synchronizers are held out of reset, so
the reset pins are bypassed and cannot disturb a shift, and every clock gate
takes its test enable from ``scan_en``, so that in shift every gate is
forced open, the nine SRAM gates of each lane included. The synchronized
reset always comes from the last synchronizer flip-flop, which keeps the
raw reset pins off the synchronous reset nets in every mode. The three
modes are listed below.

=========  ================  ===========================  ===================
Mode       Clock ports       ``scan_en``, ``scan_mode``   Use
=========  ================  ===========================  ===================
func       869 ps, 2.5 ns    0, 0                         operation
shift      10 ns, 10 ns      1, 1                         scan shift
capture    10 ns, 10 ns      0, 1                         scan capture
=========  ================  ===========================  ===================

15.1 Capture
------------

A stuck-at capture follows each load of the chains. ``scan_en`` falls to
0 while ``scan_mode`` stays at 1, so the reset synchronizers remain held
out of reset and every clock gate follows its functional enable. An SRAM
therefore takes a capture pulse only when its ``ce`` is high. Each capture
then pulses one clock domain only, ``merge_clk`` or ``fabric_clk``, with
one pulse of the 10 ns period, while the other clock stays low. The next
shift starts after that pulse.

The test patterns must keep to one domain a capture, because the two
clock trees differ by several hundred picoseconds of insertion delay. A
capture edge on both clocks at once would need that difference as hold on
every path between the clocks, which no layout stage repairs. The paths
between the clocks therefore keep their functional bound of 869 ps in
capture, with no hold check, as in func. A capture in one domain still
samples the other domain's flip-flops as they were shifted in, so the
logic of every crossing is tested.

16. Spare cells
===============

Both levels carry groups of spare cells, so that a later change can be
made in the metal layers alone. A group holds the sixteen RVT cells of the
approved list given below. The kit has no two-input multiplexer, so an
AO22 with one of the inverters stands for one.

========  ========================  =====================================
Role      Cell                      Use in a change
========  ========================  =====================================
dff0      ``SDFHx1_ASAP7_75t_R``    scan flip-flop, output inverted
dff1      ``SDFHx1_ASAP7_75t_R``    scan flip-flop, output inverted
nand2     ``NAND2x1_ASAP7_75t_R``   two-input gate
nor2      ``NOR2x1_ASAP7_75t_R``    two-input gate
and2      ``AND2x2_ASAP7_75t_R``    two-input gate
or2       ``OR2x2_ASAP7_75t_R``     two-input gate
xor2      ``XOR2x1_ASAP7_75t_R``    comparison, parity
inv0      ``INVx1_ASAP7_75t_R``     inverter, multiplexer select
inv1      ``INVx1_ASAP7_75t_R``     inverter
buf0      ``BUFx2_ASAP7_75t_R``     buffer, delay for hold
buf1      ``BUFx2_ASAP7_75t_R``     buffer, delay for hold
ao22      ``AO22x1_ASAP7_75t_R``    multiplexer with ``inv0``
oa22      ``OA22x2_ASAP7_75t_R``    complex gate
ao21      ``AO21x1_ASAP7_75t_R``    complex gate
tielo     ``TIELOx1_ASAP7_75t_R``   ties every input of the group
tiehi     ``TIEHIx1_ASAP7_75t_R``   constant 1 for a change
========  ========================  =====================================

A cell is named ``spare_<group>_<role>``, for example ``spare_band3_xor2``.
Every logic input and both flip-flop data inputs are tied to the group's
tie-low cell, and the logic outputs are left open. The gates and the tie
net are kept from timing repair (dont_touch). The flip-flops are not,
because the clock tree must hang them on a leaf. Each takes the clock net
of the nearest functional flip-flop of its domain before the tree is
built, so it shares the gated branch and insertion delay of the unit
beside it, its scan enable is ``scan_en``, and it is stitched into the
chain of its region by the same location rule as every other scan
flip-flop. A flip-flop taken into a change keeps its chain whole.

The groups are placed after global placement and legalized with the other
cells. Each group's site is found from the placed layout as listed below,
and every cell of a group lies within 10 um of its site.

======  ================  ======  ============================================
Level   Groups            Clock   Site
======  ================  ======  ============================================
lane    ``band0`` to      merge   grid of 8 columns by 2 rows over the
        ``band15``                standard-cell band (the core below the SRAM
                                  row and west of the record SRAM): column
                                  ``i`` at ``(i + 0.5) / 8`` of its width,
                                  rows at 0.25 and 0.6 of its height, group
                                  ``8 x row + i``
lane    ``mouth0`` to     merge   the four SRAM channels from west to east,
        ``mouth3``                4 um below the SRAM row, beside the window
                                  fetcher's control logic
top     ``west0`` to      merge   grid of 2 columns by 4 rows over the west
        ``west7``                 strip, columns at 1/4 and 3/4 of its width,
                                  rows at 1/8 to 7/8 of the core height,
                                  group ``2 x row + column``
top     ``east0`` to      merge   the same grid over the east strip
        ``east7``
top     ``regblock0`` to  fabric  centroids of the register block's cells in
        ``regblock2``             three parts from west to east, where
                                  interface changes land (chain 55)
top     ``gate0`` to      merge   4 um east of lane clock gate
        ``gate5``                 ``u_lane_gate<k>``, at the lane-gate corner
                                  of its channel (within 15 um of the gate)
======  ================  ======  ============================================

A group covers 1.94 um2. A lane holds 20 groups (320 cells, 40
flip-flops) and the top 25 groups (400 cells, 50 flip-flops), about 1% of
the routed standard cells of each level. The synthesized netlists hold no
spares, so the starting utilization of section 10.3 is measured without
them. With its spares the lane's starting utilization of 51.53% becomes
51.98% in release 3.0 (52.17% and 52.63% in release 2.0). The routed cell counts
and the SLVT share include the spares.

A metal-only change uses only these cells. It disconnects the inputs it
needs from the tie net, connects them and the outputs to the changed
logic, and keeps every cell in its place. A flip-flop taken into the
change keeps its clock, scan enable and chain connections, and its data
input moves from the tie to the new logic.

16.1 Release 2.1 change
-----------------------

Release 2.1 answers a write to a read-only register with the ERROR
response (section 6). It is made on the routed release 2.0 top with
spare cells alone, as a taped-out block is changed, and the lanes keep
their release 2.0 layout and views. The release 2.0 RTL, constraints and
scripts are unchanged, and the RTL change is a patch to a copy.

The response flip-flops ``response_first`` and ``response_okay`` take the
ERROR start term ``error_start``. The change adds the taken write to a
read-only word to it. On a mapped word the read-only decode of the word
address ``w = ahb_haddr[11:2]`` is ``w[3] | w[4] | (~w[2] & (w[1] == w[0]))``,
and on an unmapped word the term may take any value, since the word gets
the ERROR response anyway. The term is built from the spare cells listed
below, all of group ``regblock0``.

=========================  ===========  ===========================================
Cell                       Function     Inputs
=========================  ===========  ===========================================
``spare_regblock0_xor2``   XOR2         word address bits 1 and 0
``spare_regblock0_nor2``   NOR2         word address bit 2, the XOR2's output
``spare_regblock0_ao22``   AO22         taken write with bit 3, taken write with
                                        bit 4
``spare_regblock0_ao21``   AO21         taken write with the NOR2's output, the
                                        AO22's output
``spare_regblock0_or2``    OR2          ``error_start``, the AO21's output
=========================  ===========  ===========================================

The OR2's output takes over every load of ``error_start``, which are the
first hold buffer toward ``response_first`` and the gate that forms
``response_okay``'s next state. The term therefore joins ahead of the hold
buffers that release 2.0 gave both flip-flops, and needs no buffer of its
own. Its inputs are nets that already carry release 2.0 hold padding: the
taken write term at the data input of ``write_pending``, and each address
bit at the data selector of its ``word_address`` register, 3 to 4 um from
the group. The change touches 13 nets, which the ECO's sign-off holds as
its ``nets_rerouted`` goal, derived as listed below.

======================================================  =====
Nets                                                    Count
======================================================  =====
Word address bits 0 to 4 at their register selectors     5
Taken write term at ``write_pending``                    1
Outputs of the five spare gates                          5
``error_start``, whose loads move to the OR2             1
Tie net of ``regblock0``                                 1
Hold buffer chains                                       0
Total                                                    13
======================================================  =====

The ECO stage finds the flip-flops, the nets and the spares by query,
takes each kind from the register block's group nearest ``write_pending``
and from the nearest west-strip group only where a kind runs out,
disconnects the inputs from the tie net, connects the term, and times the
patched database at SS and FF in ``func``, ``shift`` and ``capture``
before routing. The detailed router moves routed neighbours and clock
trunks to make way, so the changed nets are routed in a scratch session in
which every other net is held as special wiring, and their wiring is
spliced into the patched DEF. No cell is added, removed, moved or resized,
fill stays, and no clock net is routed again.

16.2 Spares used and left
-------------------------

The spare cells that each release uses, and those left, are listed below.
The lanes use none.

=========================  ===========  ================  ===============
Level                      Release      Used              Left
=========================  ===========  ================  ===============
lane (each of six)         2.0, 2.1     none              320 cells, 20
                                                          groups whole
top                        2.0          none              400 cells, 25
                                                          groups whole
top                        2.1          5 of
                                        ``regblock0``:    395 cells, 24
                                        XOR2, NOR2,       groups whole;
                                        AO22, AO21, OR2   ``regblock0``
                                                          keeps 11 cells
=========================  ===========  ================  ===============

After release 2.1 the register block's groups hold 3 NAND2, 3 AND2, 3
OA22, 6 INV, 6 BUF and 6 flip-flops, and 2 each of NOR2, OR2, XOR2, AO22
and AO21, on ``fabric_clk``.
