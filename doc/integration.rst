..
   ==================================================================
   integration.rst : notes for chip integration
   ==================================================================

================================
Windsock-MFSR integration notes
================================

Windsock-MFSR is the SoC's multi-frame Bayer super-resolution merger. It is
delivered as one hard macro ``mfsr`` of 517.32 x 258.66 um, which holds six
hardened merge lanes (``mfsr_lane``, instances ``u_lane0`` to ``u_lane5``)
and 54 SRAM macros, in ASAP7 on the yield-approved cell list. It takes a
256-bit AXI4-Stream of headers, tile records and samples, returns 36-bit RGB
pixels on a 128-bit AXI4-Stream, and is programmed over AHB-Lite. Release
4.0 runs both streams on ``merge_clk`` at 1.15 GHz (869 ps). The ports,
registers and their outcomes are specified in the Windsock-MFSR interface,
and the function in the Windsock-MFSR specification. These notes cover what
the SoC needs beyond them, for an integrator who has only the hand-off
folder. The measured figures, which each closure run replaces, are
gathered in section 11 with the runs that made them.

1. Hand-off folder
==================

``make handoff`` writes one folder a level, ``build/handoff/mfsr``,
``build/handoff/mfsr_compact`` and ``build/handoff/mfsr_lane``, from the
routed database that the level's sign-off run judged. The SoC needs only
the folder of the top it places, because the top's GDS holds the lanes
and its views time them. The lane's folder serves a check of the lane on
its own. The files of a level are listed below, with ``D`` standing for
the cell's name: ``mfsr`` in both top folders and ``mfsr_lane`` in the
lane's.

The compact top (section 2.6) keeps the cell name ``mfsr`` in every view,
because it is the same module. The two ``mfsr`` macros differ in outline,
pins and bump points, so they must never share one library or one
search path: a library that holds both resolves ``mfsr`` to one of two
abstracts, and the GDS merge to one of two layouts.

======================================  ==========================================  ==========================
File                                    Content                                     Source
======================================  ==========================================  ==========================
``D.gds``                               layout, with the lanes merged in at the     final database
                                        top and the SRAMs as empty cells
``D.lef``                               abstract: outline, pins, blockages          final database
``D_slow.lib``, ``D_typical.lib``,      timing model at SS 0.63 V 100 C, TT 0.70 V  final database
``D_fast.lib``                          25 C and FF 0.77 V 0 C
``D.v``                                 routed netlist without power pins           final database
``D.pg.v``                              routed netlist with ``VDD`` and ``VSS``     final database
``D_slow.spef``, ``D_typical.spef``,    extracted parasitics at each corner         sign-off run
``D_fast.spef``
``D.func.sdc``, ``D.shift.sdc``,        constraints of each mode                    final database
``D.capture.sdc``
``D.odb``, ``D.def``                    routed database and its DEF                 final database
``D.counts.txt``                        cells by name and threshold voltage         routed netlist
                                        against the approved list
``SHA256SUMS``                          checksum of every file above                ``make handoff``
======================================  ==========================================  ==========================

The final database is the routed database of the lane's final stage and of
the top's ECO stage (section 9). The lane's Liberty views are timed on the
sign-off's own extraction of the lane (section 1.1), and the top's on the
extraction of its ECO stage. Both netlists leave out fill and tap cells,
which carry no signal, and the database keeps them. The spare cells
(section 10) are in both netlists, the DEF, the database and the GDS, and
are counted with the other cells. The three SPEF files of a level are the
same file, because the kit has one set of extraction rules for every
corner. Each SDC is written flat, with the project's constraints resolved
on the routed tree at the slow corner, so that it reads without the
project's sources. The SRAM macros have no layout in the kit, so they are
empty cells in the GDS and the SoC's GDS merge must supply them.

``make handoff`` ends with a check that every file above exists, is not
empty and names the right design, corner or mode (the GDS top cell, the
LEF macro, the Liberty library and its corner's voltage and temperature,
the netlist module, the SPEF and DEF design, and the clocks and periods of
each SDC), and that the outline of the GDS, the LEF and the DEF is the
die of the folder's level, so that a view of the other top is refused. It also checks that the GDS and DEF are those that the level's
sign-off run judged, and that the top's run read the handed-off lane
views. The check's output is kept in ``build/handoff/check.txt``.

``make handoff`` writes the folders of the current release only. An
earlier release is handed off again from a clean checkout of its own
commit (section 12).

1.1 Lane timing views
---------------------

The top's layout stages, its sign-off and its Liberty views time the
six lanes through the lane's Liberty views (``mfsr_lane.lib``,
``mfsr_lane_typical.lib`` and ``mfsr_lane_fast.lib``). Since release 2.0
they are written from the sign-off's own extraction of the routed lane.
The lane's view stage runs ``signoff run signoff/mfsr_lane.toml --only
parasitics`` and times the lane on the SS, TT and FF parasitics of that
run for the slow, typical and fast views. Each corner is written in a
separate session, from the constraints without port drivers, under the
functional case analysis (``scan_en`` and ``scan_mode`` held at 0).

The layout tools' extraction of the same routed lane had given 9.3%
more total wire capacitance and 1.8% less total resistance than the
sign-off's, with the via resistances equal. Views written on it timed the
paths across the lane boundary apart from the lane's sign-off, which is
why the views now take the sign-off's parasitics. The flat timing of both
levels (``make flat-timing``, on the layouts of sign-off runs
signoff_lane_24 and signoff_top_37) differs from the top's sign-off
through the views, path by path, as listed below. The differences hold at
SS and FF, and alike in func, shift and capture. Release 1.0's views had
differed by up to 15 ps on the same kind of path. On the release 3.0
layouts (sign-off runs signoff_lane_28 and signoff_top_44) the flat
timing gave the top's own worst slacks in every mode and corner, with no
endpoint more than 5 ps from the levels' sign-off, and the path by path
comparison below is release 2.0's.

=================================  ============  ==================  ==================
Paths                              Check         Paths compared      Flat less sign-off
=================================  ============  ==================  ==================
Lane outputs into the top          setup         616 (SS), 591 (FF)  -0.7 to +2.5 ps
Lane outputs into the top          hold          81                  -1.3 to +0.4 ps
Top into the 12 worst lane inputs  setup, hold   12                  -0.2 to +0.3 ps
=================================  ============  ==================  ==================

Because the views are functional, the top's sign-off in shift and capture
times the lane boundary from functional arcs. The lane's sign-off in
shift and capture, and the flat timing of both levels in all three modes,
cover the lane's scan inputs (Windsock-MFSR design review, finding R30).

The layout stages of both levels write the platform's via resistances
into the technology before they extract (17.2 ohm for V1 to V3, 11.8 ohm
for V4 and V5, 8.2 ohm for V6 and V7, and 6.3 ohm for V8 and V9), because
the kit's technology abstract gives the cuts none. The top's Liberty
views and the layout stages' timing rest on that extraction.

2. Physical data
================

2.1 Outline and layers
----------------------

Both levels are rectangles with their origin at the lower left corner and
class ``BLOCK``. The outlines were fixed at RTL freeze and are listed below.

=============  ====================  ===============  ==================  ==============
Level          Outline               Signal layers    Power layers        Signal pins
=============  ====================  ===============  ==================  ==============
``mfsr``       517.32 x 258.66 um    M1 to M7         M1, M2, M5 to M9    611
``mfsr_lane``  206.01 x 73.44 um     M1 to M5         M1, M2, M5          230
=============  ====================  ===============  ==================  ==============

2.2 Pins
--------

Every top pin is 0.024 um wide and 0.084 um deep, on M4 on the west and
east edges and on M5 on the north and south edges. The pin groups of the
top are listed below. Positions run from the lower left corner.

=============================================  =====  =====  ==========================
Pins                                           Edge   Layer  Span along the edge
=============================================  =====  =====  ==========================
``s_axis_*`` (264)                             west   M4     y = 73.06 to 118.20 um
``m_axis_*`` (134)                             east   M4     y = 28.61 to 173.78 um
``ahb_*``, ``irq``, ``fabric_clk``,            north  M5     x = 1.15 to 21.62 um
``fabric_rst_n`` (97)
``merge_rst_n``, ``merge_clk``                 north  M5     x = 256.70 and 260.64 um
``scan_in``, ``scan_out``, ``scan_en``,        south  M5     x = 46.66 to 470.52 um
``scan_mode`` (114)
=============================================  =====  =====  ==========================

The lane's 230 pins are all on its south edge on M5. Clock, reset, input,
configuration and scan pins lie at x = 3.07 to 20.47 um, and the output and
status pins at x = 159.55 to 172.82 um.

2.3 Blockages
-------------

The top's abstract blocks every layer from M1 to M9 over the whole
outline, apart from its pins, so the SoC must route around the block and
not over it. It also covers the threshold-voltage implant layers. The
lane's abstract blocks M1 to M5 over its whole outline and
leaves M6 to M9 free, which the top uses to cross the lanes.

2.4 Power grid and pins
-----------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal, signed off
at 0.63 V (SS) and 0.77 V (FF). Its grid is listed below. The top's supply
pins are its M9 straps, which run the full height of the die from
y = 1.071 to 257.589 um.

========  ===========  ========  ========  ==================================
Layer     Direction    Width     Pitch     Nets
========  ===========  ========  ========  ==================================
M9        vertical     1.6 um    10 um     ``VDD`` at x = 11.08 + 10 k um (51
                                           straps), ``VSS`` at x = 6.08 + 10 k
                                           um (52 straps), supply pins
M8        horizontal   1.6 um    10 um     ``VDD`` at y = 11.08 + 10 k um,
                                           ``VSS`` at y = 6.08 + 10 k um
M7        vertical     0.544 um  5.4 um    both nets
M6        horizontal   0.288 um  5.4 um    both nets
M5        vertical     0.12 um   5.4 um    both nets, in the strips and in the
                                           channels between the lanes
M1, M2    horizontal   0.018 um  0.54 um   cell rails of each net
========  ===========  ========  ========  ==================================

The lane's supply pins are 75 ``VDD`` and 75 ``VSS`` straps on M5, 0.12 um
wide at a 2.7 um pitch, joined to M1 and M2 rails every 0.54 um. The top's
M6 and M7 straps feed them from above.

2.5 Bump map
------------

The static IR drop of the top was computed with the supply fed at the
bumps listed below, and the SoC's bump map must match it. Each rail has 50
bumps on a 50 um grid, and the rows of the two rails alternate every 25 um,
centred on the die. Each bump stands on one M9 strap of its net and is
modelled as eight points 2 um apart along that strap under its 16 um pad,
centred on the bump. The positions are given from the block's lower left
corner.

=====  =====  =================================  ==================================
Net    Bumps  Columns (x of the M9 strap)        Rows (y of the bump centre)
=====  =====  =================================  ==================================
VDD    50     11.08 um to 461.08 um, every 50    16.83, 66.83, 116.83, 166.83 and
                                                 216.83 um
VSS    50     56.08 um to 506.08 um, every 50    41.83, 91.83, 141.83, 191.83 and
                                                 241.83 um
=====  =====  =================================  ==================================

``scripts/bump_sources.py`` writes these points from the top's DEF into
the top's sign-off configuration. A coarser pitch, fewer bumps or bumps
off these straps must be checked again, because the top's drop was
computed with these points only (section 11.4).

2.6 Compact top
---------------

Release 5.0 adds the compact top ``mfsr_compact``, for an SoC slot of at
most 124,000 um2. It is the same module ``mfsr`` with the same ports,
function, clocks, modes, port delays and release 4.0 lane, in its own
outline, pin places and bump points. Rows 1 and 2 of lanes are mirrored
about their horizontal axis, so that rows 0 and 1 face one shared
channel and row 2 faces the channel between rows 1 and 2, and no
channel lies along the south edge. Its physical data are listed below
beside those of the release 4.0 top, and the rest of section 2 holds
for both.

=============================  ==================================  ==================================
Figure                         ``mfsr`` (release 4.0)              ``mfsr_compact``
=============================  ==================================  ==================================
Outline                        517.32 x 258.66 um, 133,810 um2     493.02 x 246.51 um, 121,535 um2
Lane rows (from the north),    184.140 R0, 98.700 R0, 13.260 R0    171.960 R0, 86.520 MX, 1.080 MX
y of the lower edge, mirror
Lane columns, x                46.656 and 264.624 um               34.560 and 252.528 um
West and east strips           45.576 and 45.606 um                33.480 and 33.402 um
``s_axis_*`` (264), west, M4   y = 73.06 to 118.20 um              y = 114.05 to 171.17 um
``m_axis_*`` (134), east, M4   y = 28.61 to 173.78 um              y = 0.77 to 168.00 um
``ahb_*``, ``irq``,            x = 1.15 to 21.62 um                x = 1.15 to 21.60 um
``fabric_*`` (97), north, M5
``merge_*`` (2), north, M5     x = 256.70 and 260.64 um            x = 244.51 and 244.61 um
``scan_*`` (114), south, M5    x = 46.66 to 470.52 um              x = 34.66 to 458.50 um
M9 straps, supply pins         y = 1.071 to 257.589 um             y = 1.071 to 245.439 um
VDD bumps                      50: x = 11.08 to 461.08 um, rows    50: x = 11.08 to 461.08 um, rows
                               16.83 to 216.83 um                  10.755 to 210.755 um
VSS bumps                      50: x = 56.08 to 506.08 um, rows    45: x = 56.08 to 456.08 um, rows
                               41.83 to 241.83 um                  35.755 to 235.755 um
=============================  ==================================  ==================================

Bumps stand every 50 um on each rail, with the rows of the two rails
alternating every 25 um and centred on the die, as in section 2.5. The
compact top's exact pin places are those of its LEF and of
``flow/compact/pin_places.tcl``, and its bump points those of
``signoff/mfsr_compact.toml``. The SoC's bump map must match the
points of the top it places.

3. Clocks
=========

3.1 Clock ports
---------------

The block has two clocks with no phase relation. They are listed below
for each mode.

==============  =============  ============  ==============  ================================  ===================
Clock           func period    shift period  capture period  Uncertainty                       Reaches
==============  =============  ============  ==============  ================================  ===================
``merge_clk``   869 ps         10 ns         10 ns           30 ps setup, 8 ps hold            lanes, distributor,
                                                                                               normalizer
``fabric_clk``  2.5 ns         10 ns         10 ns           75 ps setup and hold              register block
==============  =============  ============  ==============  ================================  ===================

Every path between the clocks passes a two-flip-flop synchronizer or a
handshake, and is bounded at 869 ps with no hold check in every mode. The
SoC must keep ``merge_clk`` and ``fabric_clk`` running during either reset
(section 5).

3.2 Trees and insertion delays
------------------------------

``merge_clk`` enters at the middle of the north edge. The top's tree drives
the west and east strips and the six lane clock gates, and is balanced
against each lane's own tree, so that the lanes' registers and the top's
registers see nearly the same arrival. ``fabric_clk`` enters at the
north-west corner and reaches only the register block. From release 4.0 both
trees are built from SLVT buffers, which shortens the insertion delay of
``merge_clk`` (section 12.6). Each Liberty view carries the earliest and
latest insertion delay of each clock as its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, and the SoC's tree should be balanced against
them. The measured delays are listed in section 11.2.

3.3 Lane clock gates
--------------------

Each lane's clock passes an integrated clock gate at the top
(``u_lane_gate0`` to ``u_lane_gate5``, ``ICGx2_ASAP7_75t_R``) beside the
lane's clock pin. The gate of lane ``k`` is open while any of the
conditions below holds.

* ``merge_rst_n`` is asserted, and for 16 merge cycles after the lanes
  leave reset, so that the synchronous reset reaches every lane flip-flop.
* Lane ``k`` is enabled in the merge domain's copy of ``LANE_EN``.
* Lane ``k`` is not yet quiet, that is, it still holds a unit or a word.
* ``scan_en`` is 1, which is the gate's test enable.

A disabled, idle lane is thus stopped, and the top masks its handshakes
with its own copy of the enable.

Inside each lane the clock passes twelve more gates, all the same wrapper
(``mfsr_clock_gate``). Three unit gates take the lane's clock and stand in
front of the lane's units, and nine SRAM gates, one for each SRAM, take
the window fetcher's clock (Windsock-MFSR specification, sections 8.5
and 8.6). The lane's port registers, its input queue, its output register
and its status flags stay on the lane's clock. The gates are listed below,
with ``k`` from 0 to 7.

=======================================  ===============  ====================================
Gate in the lane                         Input clock      Registers and macros behind it
=======================================  ===============  ====================================
``u_writer_gate``                        lane clock       strip writer
``u_fetch_gate``                         lane clock       window fetcher and the SRAM gates
``u_datapath_gate``                      lane clock       kernel unit and accumulator
``u_memory.g_sample[k].u_clock_gate``    fetcher clock    sample SRAM ``k``
``u_memory.u_record_clock_gate``         fetcher clock    record SRAM
=======================================  ===============  ====================================

Each unit gate opens on the activity of its own units, and is open while
the lane is in reset, for 16 cycles after it and whenever ``scan_en`` is 1.
Between units, once the last pixel has left the lane and while no word
arrives, all three are closed and only the registers on the lane's clock
are clocked. Each SRAM gate passes an edge only at the end of the cycles
in which its macro's ``ce`` is high, that is, when the macro is read or
written. The SRAM gates have no reset term, because no flip-flop stands
behind them. None of these gates needs a signal from the SoC.

In scan shift ``scan_en`` opens all twelve gates, so every SRAM takes
every shift edge, as in release 2.0. In scan capture ``scan_en`` is 0 and
every gate follows its functional enable, so an SRAM takes the capture
pulse only when its ``ce`` is high (section 7).

The unit gates stand inside the lane's clock tree. The lane's insertion
delay, as its Liberty views give it, runs through them to the registers
behind them, and the lane's port registers are balanced against those
registers. The lane's tree is therefore deeper than one without unit
gates, and the top's own registers are balanced against it (section 11.2).
Each SRAM gate is placed at its macro's clock pin and resized in layout to
``ICGx8DC_ASAP7_75t_R``, and a ``BUFx12_ASAP7_75t_SL`` of its own feeds it
from the fetcher's tree (Windsock-MFSR specification, section 10.4). The
lane's layout stops where an SRAM clock pin comes more than 10 ps later
against the mean register arrival at SS than in release 2.0, because the
SRAM read path is fixed to one cycle. In the final stage of layout run
lane_route_28 the SRAM clock pins came 18.3 to 48.0 ps after the mean
register arrival at SS, against 28.2 to 47.9 ps in release 2.0.

4. Port timing
==============

The block was closed with the external delays below, relative to the
clock as it arrives inside the block. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output loaded with 5 fF, with a 5% derate
on both sides. Every port has a minimum external delay of 0, which the
SoC's side of each path must meet for hold, and the SoC must keep its side
of each path within the maximum given. The stream and AHB-Lite delays are
those of release 3.0 in picoseconds, so the SoC's side of each path is
unchanged at 1.15 GHz, and the block closes its side in the shorter
period. The time left inside the block is derived in the Windsock-MFSR
specification, section 11.1.

The functional mode's delays are listed below.

======================================================  ======  ================  =================
Ports                                                   Clock   Input delay       Output delay
======================================================  ======  ================  =================
``s_axis_tdata``, ``tvalid``, ``tlast``, ``tdest``,     merge   619 ps            none
``tuser``
``s_axis_tready``                                       merge   none              619 ps
``m_axis_tready``                                       merge   380 ps            none
``m_axis_tdata``, ``tvalid``, ``tlast``, ``tdest``      merge   none              380 ps
``ahb_*`` inputs                                        fabric  1,250 ps          none
``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``,       fabric  none              1,250 ps
``irq``
``scan_in[54:0]``, ``scan_out[54:0]``                   merge   348 ps            348 ps
``scan_in[55]``, ``scan_out[55]``                       fabric  1,000 ps          1,000 ps
``merge_rst_n``, ``fabric_rst_n``                       none    869 ps bound      none
======================================================  ======  ================  =================

In scan shift and scan capture every port of the merge domain has
4,000 ps of input or output delay on ``merge_clk``, and every port of the
fabric domain 4,000 ps on ``fabric_clk`` (40% of 10 ns). The resets are
bounded at 6,000 ps. The SDC files give each delay against a reference
register clock pin near the mean arrival of its clock. ``scan_en`` and
``scan_mode`` are held at 0 in the functional SDC, at 1 in the shift SDC,
and at 0 and 1 in the capture SDC.

5. Resets
=========

Each reset is asserted asynchronously and released through a
two-flip-flop synchronizer in its own domain. Each reset must last at least
64 ``merge_clk`` cycles and 24 ``fabric_clk`` cycles, with both clocks
running, alone or together with the other (Windsock-MFSR specification,
sections 7 and 12). The power-on sequence is as follows.

1. Start both clocks and assert both resets.
2. Hold both resets for at least 64 ``merge_clk`` and 24 ``fabric_clk``
   cycles, then release them, in either order.
3. The first AHB address phase is served at the third ``fabric_clk`` edge
   after ``fabric_rst_n`` rises. An earlier one is ignored.
4. ``s_axis_tready`` rises no earlier than the third ``merge_clk`` edge
   after ``merge_rst_n`` rises, and a header is held until the register
   image has been applied (section 6).

A merge reset alone clears the lanes, the distributor, the normalizer and
the flags and counters, and loses the units in progress. A fabric reset
alone returns the registers to their reset values and lets units in
progress finish. The first image after it holds the reset values, so every
header that waits for it is dropped with ``ERROR.DISABLED``, and the sender
sends those units again after the set-up of section 6.2 (Windsock-MFSR
interface, section 5). Either reset abandons a register transfer in
flight, which is sent again after the release. ``scan_en`` and
``scan_mode`` must be 0 in functional operation, because ``scan_mode``
bypasses the reset synchronizers.

6. Register programming
=======================

6.1 Configuration handshake
---------------------------

``LANE_EN``, ``CFA`` and ``IRQ_ENABLE`` are written on ``fabric_clk``, and
the lanes read them on ``merge_clk``. A four-phase request and acknowledge
runs back to back while both domains are out of reset. Each transfer
carries the whole register image and the write-one-to-clear masks into the
merge domain's shadow registers, which change together in one merge cycle,
and returns a snapshot of every flag and counter for reads. A write is
applied, and a clear is seen in reads, within 32 ``fabric_clk`` cycles of
the write's data phase. ``STATUS.APPLIED`` reads 1 once every write has
been carried by a completed transfer, and ``STATUS.MERGE_READY`` once the
merge domain is out of reset and has applied an image since its last
reset.

6.2 Sequence
------------

After both resets, and after either reset alone, software sets the block
up as follows.

1. Write ``CFA`` with the sensor's pattern and ``IRQ_ENABLE`` with the
   interrupts wanted.
2. Write ``LANE_EN`` with the lanes to use.
3. Read ``STATUS`` until ``APPLIED`` and ``MERGE_READY`` are both 1.
4. Start the input stream, in the order of the Windsock-MFSR
   specification, section 4.

On each ``irq``, software reads ``IRQ_STATUS`` and ``ERROR`` and writes 1
to the bits it has served. ``irq`` is 0 from the second ``fabric_clk``
edge after that write's data phase until the write is applied, so the
handler may return at once. A lane is stopped by clearing its ``LANE_EN``
bit. It finishes its unit in progress and accepts that unit's beats, while
a header for it is dropped with ``ERROR.DISABLED`` from the transfer that
carried the cleared bit on. ``CFA`` is taken by a lane with each header,
so a change applies from the next unit on.

7. Scan
=======

Scan is full and every chain holds flip-flops of one clock domain. Chain
``8 k + i`` of the top is chain ``i`` of lane ``k``, passed from the top's
pins straight through the lane, chains 48 to 54 hold the top's merge
domain and chain 55 its fabric domain. The spare flip-flops (section 10)
are stitched into the chains of their regions like the other scan
flip-flops. The chain lengths are listed in section 11.5.

The shift protocol is as follows.

1. Hold ``scan_mode`` and ``scan_en`` at 1. ``scan_mode`` holds both reset
   synchronizers out of reset, so the reset pins cannot disturb the
   shift, and ``scan_en`` opens every clock gate.
2. Drive ``merge_clk`` and ``fabric_clk`` at 10 ns (100 MHz). They may
   come from one source, since each chain stays in one domain.
3. Change ``scan_in`` after the falling edge and sample ``scan_out``
   before the next rising edge, within the shift SDC's 4 ns on each side.
4. Shift for at least as many cycles as the longest chain has flip-flops.

Each scan flip-flop drives the chain from an inverting output, so a chain
with an odd number of inversions returns its input complemented.

A stuck-at capture is applied after each load as follows.

1. With both clocks low, set ``scan_en`` to 0 and keep ``scan_mode`` at 1.
   The reset synchronizers stay bypassed, and every clock gate follows its
   functional enable.
2. Leave at least two dead cycles of 10 ns, with both clocks low.
3. Pulse one clock, ``merge_clk`` or ``fabric_clk``, once, with the 10 ns
   period of the capture SDC. The other clock stays low.
4. Set ``scan_en`` to 1 again, leave at least two more dead cycles with
   both clocks low, and shift the result out while the next pattern
   shifts in.

The dead cycles are needed because ``scan_en`` is held by case analysis in
every mode (0 in func and capture, 1 in shift), so its own network to the
scan multiplexers and clock gates is timed in no mode (Windsock-MFSR
design review, finding R35). They give that network whole test clock
periods to settle before the next active edge.

A capture must not pulse both clocks. Their trees differ by several
hundred picoseconds of insertion delay (section 11.2), and the capture SDC
times the paths between the clocks only against the functional bound of
869 ps, with no hold check (Windsock-MFSR specification, section 15.1).
The pattern generator must therefore be set to capture one clock domain at
a time.

8. Power
========

The block draws all its current on the one ``VDD`` rail and returns it on
``VSS``. The workload figure is that of the testbench's sustained workload
run (496 pixels every 1000 cycles in runs signoff_lane_28 and
signoff_top_44), in functional mode at the typical corner, with activity
from a simulation without cell delays, so glitch power is left out. Each
lane counts with the power of its own sign-off run. Its unit clock gates
close as the workload leaves its units idle, and each SRAM is clocked only
in the cycles in which it is accessed (section 3.3). The figures are
listed in section 11.3. Static IR drop is limited to 3% a rail, of which
the top takes 2.25% and the lane 0.75%, and is computed with the bump map
of section 2.5.

9. ECO stage
============

The top's routed database is finished by a scripted ECO stage
(``flow/top/7_eco.tcl``, target ``eco-top``), which ``make final-top``
runs after the final stage. The stage reads the routed top, extracts its
parasitics and times it at SS and FF in all three modes (func, shift and
capture), so that one repair sees every mode. When any path has less setup
slack than the stage's setup aim or less hold slack than its hold
threshold, it repairs setup, if that is short, and then hold, on the
restricted kit. The hold repair keeps 8 ps of setup on the paths that it
changes. An endpoint that the repair leaves under the hold threshold, and
whose own setup has room for one more cell, then gets a
``BUFx2_ASAP7_75t_R`` at its data pin alone. The stage then places only
the new and resized cells, routes their nets again, fills the rows, checks
placement, antennas and routing, and times the result. The stage stops
with an error when a path still misses setup or hold. Its worst slacks in
each mode and corner, before and after the repair, are kept in
``build/pnr/top/reports/7_eco.rpt``. Its database
(``build/pnr/top/7_eco.odb`` and ``7_eco.def``) is the top's final
database. The top's GDS, abstract, Liberty views, netlist and SPEF in
``build/pnr/top/final`` are written from it, and ``make handoff`` takes it
through the make variable ``TOP_FINAL_DB``.

The margins of the top's timing repairs are listed below. The input ports
time against a reference register with no common clock path, so the 5%
derates take about 10% of the clock latency from both their setup and
their hold, and every picosecond of hold margin on them is paid for in
setup. Their margin is therefore lower than that of the other paths.

====================================  =======  ===========================================
Margin                                Value    Repair
====================================  =======  ===========================================
Setup                                 10 ps    clock tree stage and global routes
Hold                                  12 ps    clock tree stage and global routes
Hold of the input-port paths          6 ps     clock tree stage and global routes
Setup aim of the ECO stage            8 ps     paths under it, on the routed top
Hold threshold of the ECO stage       10 ps    only paths under it, on the routed top
Setup kept by the ECO hold repair     8 ps     paths that the hold repair changes
Hold kept by the ECO's SLVT swaps     2 ps     input-stream pins short of setup
====================================  =======  ===========================================

The ECO stage aims 8 ps past zero on setup because the sign-off has read
an input-port path 5.3 ps lower than the layout tools did (run
signoff_top_05). Its hold threshold lies above zero because the layout
tools read hold on the routed top about 1 ps above the sign-off. The hold
repair keeps the same 8 ps of setup because the input stream's capture
flip-flops have only about 25 ps between their setup and hold limits, and
a hold fix on their shared input net had taken their setup below zero.
For the same reason the threshold was 5 ps up to release 2.0. On the
release 3.0 top a threshold of 10 ps left those flip-flops 17.6 ps of
setup (layout run top_route_40), and it was raised. A pad on a shared net
serves all its loads, so the repair can leave one endpoint short to keep
the setup of another. The buffer at a single data pin covers that case,
which took ``s_axis_tready`` from +3.4 to +10.1 ps of hold (layout runs
top_route_41 and top_route_42).

At 869 ps the input stream's pin registers have a narrow window between
setup at SS and hold at FF (Windsock-MFSR specification, section 11.1), and
every picosecond of hold buffering at FF costs about 2.35 ps at SS. The
input ports are therefore repaired to a hold margin of 6 ps, and the ECO
stage takes the hold buffers of an input pin that is still short of setup to
the SLVT cell of the same drive, one at a time from the flip-flop back, as
long as the pin keeps 2 ps of hold. A swap keeps the cell's footprint and
pins.

In release 3.0 (layout run top_route_44) the stage found 25.4 ps of setup
slack at SS in func and 10.1 ps of hold slack at FF in all three modes,
and so had nothing to repair. In release 2.0 (layout run top_route_37) the
stage found 25.6 ps of setup slack at SS in func and -4.8 ps of hold slack
at FF in all three modes. It added 10 buffers and routed 20 nets again,
which took hold to +6.8 ps and left setup as it was. In release 1.0
(layout run top_route_31) the stage, which then timed func and shift only,
found 13.0 ps of setup slack at SS and 8.8 ps of hold slack at FF, and so
had nothing to repair.

The stage is rerun from a checkout as follows.

1. Build the lane to its final stage (``make final-lane``).
2. Build the top, ECO stage included (``make final-top``). ``make eco-top``
   runs the stage alone on a top that has reached its final stage.
3. Sign both levels off again (``make signoff`` rebuilds them, the ECO
   stage included, and runs the sign-off).
4. Write the hand-off folders again (``make handoff``).

10. Spare cells
===============

Both levels carry groups of sixteen RVT spare cells, so that a later
change can be made in the metal layers alone. The cells of a group, the
rule that places each group and the way its cells are tied and clocked
are given in the Windsock-MFSR specification, section 16.

Each lane holds 20 groups. Sixteen (``band0`` to ``band15``) stand on a
grid of 8 columns by 2 rows over the standard-cell band below the SRAM
row, and four (``mouth0`` to ``mouth3``) at the mouths of the four SRAM
channels, beside the window fetcher's control logic. The top holds 25
groups. Eight stand over the west strip (``west0`` to ``west7``), eight
over the east strip (``east0`` to ``east7``), three in the register block
(``regblock0`` to ``regblock2``) and one beside each lane clock gate
(``gate0`` to ``gate5``). The register block's groups are on
``fabric_clk`` and chain 55, and the others on ``merge_clk``.

The groups of the lane and of the top are shown below on the release 2.0
layouts, with the spare cells in yellow and the signal wires left out.

.. image:: images/mfsr_lane_spares.png
   :width: 600
   :alt: spare cell groups in the lane

.. image:: images/mfsr_spares.png
   :width: 600
   :alt: spare cell groups at the top

The spare cells of the release 2.0 layouts (runs lane_route_24 and
top_route_37) are counted below against the routed standard cells of each
level, spares included.

=============  ======  ===========  ==========  ==============  =======
Level          Groups  Spare cells  Flip-flops  Standard cells  Share
=============  ======  ===========  ==========  ==============  =======
``mfsr_lane``  20      320          40          33,347          0.96%
``mfsr``       25      400          50          38,609          1.04%
=============  ======  ===========  ==========  ==============  =======

The top's figures cover the cells outside the lanes, and each of the six
lanes holds 320 more spare cells.

A spare cell is named ``spare_<group>_<role>``, for example
``spare_band3_xor2`` in a lane or ``spare_regblock1_xor2`` at the top.
From the top, a lane's spare cell is reached through the lane's instance,
as in ``u_lane3/spare_band3_xor2``. The tie net of a group is
``spare_<group>_tie``. The spare cells are in both hand-off netlists, the
DEF, the database and the GDS of their level. The lanes' groups are
therefore in the lane's folder, and in the top's GDS through the merged
lanes. Each level's cell counts (``D.counts.txt``) give the number of
spare cells and groups and list the spare cells by kind. The spares are
also included in the other figures of the counts, the SLVT share among
them. The spare flip-flops are not kept from timing repair, which may size
one up to ``SDFHx2_ASAP7_75t_R``, and the counts then list it under that
cell.

Every group is placed on legal sites right after global placement and
locked there, so that legalization and the later stages move the other
cells and leave the spares in place. The DEF gives each spare cell as
``FIXED``. The floorplan check (``make check-floorplan``) finds each
group, with the right cells, within its region on the placed and the final
layout of each level, and fails on a missing or moved one. On the release
2.0 layouts it found 20 of 20 groups in the lane and 25 of 25 at the top.
The lane's starting utilization, measured without spares, is 52.17%, and
52.63% with them.

A metal-only change, such as release 2.1, uses only these cells and
adds, removes or moves no cell, spare or not. It disconnects the inputs
that it needs from the group's tie net, connects them and the outputs to
the changed logic, and may take a constant 1 from the group's tie-high
cell. A spare flip-flop taken into the change keeps its clock, scan enable
and chain connections, and only its data input moves from the tie net to
the new logic, so the chain lengths stay as they are. The sign-off of such
a change checks the base layers against release 2.0 (the same cells in
the same places, fill included).

11. Measured figures
====================

The figures below are those of release 3.0. They come from the sign-off
runs signoff_lane_28 and signoff_top_44, made with ``--record`` on the
layouts of runs lane_route_28 and top_route_44 (the top with its ECO
stage), and from the project's cell count, scan shift, four-state reset,
SRAM clock slew, floorplan and flat timing checks on the same layouts, all
of which passed. The hand-off check on them is part of the release run
(Windsock-MFSR releases, section 6). A figure
that was not measured again for release 3.0 is given as that of an
earlier release and names its run. The release 2.0 figures come from the
sign-off runs signoff_lane_24 and signoff_top_37, made at commit
``b78f150`` on the layouts of runs lane_route_24 and top_route_37. The
release 1.0 figures come from a clean checkout of commit ``b208df9``
(layout runs lane_route_11 and top_route_31, sign-off runs
signoff_lane_07 and signoff_top_07). Figures that rest on the
typical-only SRAM timing model or on the SRAM power estimates are marked
as estimates, because the kit has no other SRAM views.

11.1 Sign-off status and cell counts
------------------------------------

Both levels are signed off. Run signoff_lane_28 gave SIGNOFF PASS with 28
checks passed and signoff_top_44 with 30, among them the top's check
that the lane it holds is signed off and its check that the testbench
catches each of the four faults planted in the read-only write term. The
frozen and rebuilt checks apply at neither level, because the
configurations list no frozen design or rebuilt view, and neither does
the antenna check, because the kit has no antenna rules. The lane holds
no hardened block and its configuration lists no fault, so the levels and
faults checks do not apply to it. Both runs were made with ``--record``,
so the record check wrote each run's figures instead of comparing them.
The goals check held both levels to the release 3.0 power goals
(section 11.3).

The worst slacks of each level are listed below, setup at SS and hold at
FF, with those of release 2.0.

=============  =======  ===============  =======  ===========  =================  ===========  =============
Level          Release  Sign-off run     Verdict  Setup, func  Setup, shift and   Hold, every  Layout run
                                                               capture            mode
=============  =======  ===============  =======  ===========  =================  ===========  =============
``mfsr_lane``  3.0      signoff_lane_28  PASS     +42.1 ps     +3,661 ps          +8.2 ps      lane_route_28
                                                  (estimate)   (estimate)         (estimate)
``mfsr``       3.0      signoff_top_44   PASS     +24.2 ps     +503 ps            +8.8 ps      top_route_44
``mfsr_lane``  2.0      signoff_lane_24  PASS     +50.1 ps     +3,696 ps          +17.2 ps     lane_route_24
                                                  (estimate)   (estimate)         (estimate)
``mfsr``       2.0      signoff_top_37   PASS     +23.3 ps     +583 ps            +6.5 ps      top_route_37
=============  =======  ===============  =======  ===========  =================  ===========  =============

The top's worst setup path runs from ``s_axis_tdata[63]`` into the capture
register ``u_distributor.capture_data[63]`` in the functional mode, and
assumes the external delays of section 4. Its worst hold path, the same
in all three modes, is a scan hop inside the normalizer, from
``u_normalizer.m_axis_tdata[5]`` to the scan input of
``u_normalizer.queue[0][44]``. The top's hold lies 2.3 ps above release
2.0's and 0.9 ps below release 1.0's +9.7 ps. The ECO stage's own timing
read +10.1 ps at FF, so it found nothing to repair (section 9).

The lane's worst setup path runs from its ``out_ready`` port into
``tail_data[41]`` in the functional mode. Its worst hold slack is 9.0 ps
below release 2.0's, on a path that runs, in all three modes, from its
``scan_in[4]`` port to the scan input of ``u_datapath.delay_row[2][14]``.
Both paths assume the lane's port budgets
(Windsock-MFSR specification, section 11.2). The project's flat timing
across both levels (``make flat-timing``) passed on the same layouts in
all three modes at SS and FF, with the top's worst slacks of +24.2 ps
(setup) and +8.8 ps (hold), and no endpoint more than 5 ps from the
levels' sign-off.

The routed cell counts are listed below (``make count-routed-lane`` and
``make count-routed-top`` on the DEF of each level, against the list that
``scripts/kit/restrict_kit.tcl`` writes), with those of release 2.0. No
cell may lie outside the list, and SLVT may take at most 25% of the
standard cells of each level. The counts include the spare cells
(section 10), of which none is in use and no flip-flop was resized.

=============  =======  ==============  ===========  ================  ======  =============
Level          Release  Standard cells  Spare cells  Outside the list  SLVT    Layout run
=============  =======  ==============  ===========  ================  ======  =============
``mfsr_lane``  3.0      31,656          320          0                 4.19%   lane_route_28
``mfsr``       3.0      38,682          400          0                 12.53%  top_route_44
``mfsr_lane``  2.0      33,347          320          0                 4.36%   lane_route_24
``mfsr``       2.0      38,609          400          0                 16.28%  top_route_37
=============  =======  ==============  ===========  ================  ======  =============

The same counts found 106,546 tap, fill and decap cells in the lane and
1,131,960 at the top, which the netlists leave out.

11.2 Clock insertion delays
---------------------------

The mean arrival of each clock at the registers is listed below, from
the sign-off runs signoff_top_44 and signoff_lane_28 for release 3.0,
signoff_top_37 and signoff_lane_24 for release 2.0, and signoff_top_07
and signoff_lane_07 for release 1.0. The range of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs in the hand-off
Liberty views, at a 20 ps input transition, was not measured again after
release 1.0. The release 1.0 range is kept for reference, and the SoC's
tree should be balanced against the arcs of the release 3.0 views
themselves.

=============================  ======  ==========  ==========  ==========  ====================
Clock                          Corner  Mean, 3.0   Mean, 2.0   Mean, 1.0   Liberty range, 1.0
=============================  ======  ==========  ==========  ==========  ====================
``merge_clk``, top             SS      534.8 ps    539.5 ps    602.3 ps    554.2 to 625.5 ps
``merge_clk``, top             TT      403.8 ps    404.7 ps    447.0 ps    412.8 to 470.4 ps
``merge_clk``, top             FF      329.5 ps    327.2 ps    358.2 ps    329.6 to 380.6 ps
``fabric_clk``, top            SS      172.6 ps    151.6 ps    156.2 ps    147.9 to 155.8 ps
``fabric_clk``, top            TT      128.7 ps    113.7 ps    118.2 ps    113.5 to 119.7 ps
``fabric_clk``, top            FF      103.6 ps    92.1 ps     96.1 ps     92.9 to 98.2 ps
``merge_clk``, lane alone      SS      331.3 ps    306.6 ps    333.2 ps    317.3 to 371.8 ps
``merge_clk``, lane alone      TT      245.7 ps    226.7 ps    247.9 ps    236.2 to 281.3 ps
``merge_clk``, lane alone      FF      196.8 ps    181.3 ps    198.9 ps    188.3 to 228.2 ps
=============================  ======  ==========  ==========  ==========  ====================

The lane's tree was built again with the SRAM gates, and the lane's own
registers see the clock later than in release 2.0, by 24.7 ps at SS,
19.0 ps at TT and 15.5 ps at FF. The top's tree is balanced against the
lane's views, and the top's own registers see ``merge_clk`` within 5 ps
of their release 2.0 arrival at every corner.

The sign-off runs of release 3.0 found 19.9 ps of clock skew at the top and
16.6 ps in the lane, and a worst clock pin slew at TT of 39.7 ps and
42.1 ps (release 2.0: 28.3 and 29.5 ps of skew, 40.1 and 39.5 ps of
slew). The arrival of ``merge_clk`` at the lanes' clock pins, behind the
lane clock gates, was read in the layout tools' own timing by the final
stage of top_route_44. It reached them 192.4 to 237.8 ps after the port
at SS and 117.1 to 146.8 ps at FF, and in release 1.0 227.6 to 269.3 ps
at SS and 135.7 to 161.7 ps at FF (final stage of top_route_31). It was
not measured for release 2.0. The lanes' own trees, through the unit
clock gates, add the lane's delay above.

11.3 Workload power
-------------------

The SoC's power budget for release 5.1, at 1.15 GHz, is the whole
block's workload power below, from run signoff_top_49 at 0.7 V with the
workload at 869 ps, with the current that it draws on ``VDD`` and returns
on ``VSS``. Each lane counts with the power of its own run
(signoff_lane_30). The SRAM part rests on typical-only views and the
fixed estimate, so the figures are estimates.

=====================================  ===================  ==============  ===================  ================
Part                                   Release 5.1          Current a rail  Release 3.0          Goal
=====================================  ===================  ==============  ===================  ================
Top's own cells                        16.9 mW              24.1 mA         14.7 mW              none
One lane                               38.5 mW (estimate)   55.0 mA         36.7 mW (estimate)   at most 45.0 mW
Six lanes                              231.0 mW (estimate)  330.0 mA        220.5 mW (estimate)  none
Whole block                            247.9 mW (estimate)  354.2 mA        235.2 mW (estimate)  at most 285.0 mW
=====================================  ===================  ==============  ===================  ================

The specification's estimate before the added registers was about 38 mW
a lane and 245 mW for the whole block (Windsock-MFSR specification,
section 13.1).

For release 3.0, at 1.05 GHz, the SoC's power budget for the block was the
whole block's workload power below, from run signoff_top_44 at 0.7 V, with
the current that it draws on ``VDD`` and returns on ``VSS``. Each lane
counts with the power of its own run. The figures are listed against release
2.0 (runs signoff_top_37 and signoff_lane_24) and the release 3.0 goals
(Windsock-MFSR specification, section 13.1).

=====================================  ===================  ==============  ===================  ================
Part                                   Release 3.0          Current a rail  Release 2.0          Goal
=====================================  ===================  ==============  ===================  ================
Top's own cells                        14.7 mW              21.0 mA         14.8 mW              none
One lane (run signoff_lane_28)         36.7 mW (estimate)   52.5 mA         60.5 mW (estimate)   at most 45.0 mW
Six lanes                              220.5 mW (estimate)  314.9 mA        363.2 mW (estimate)  none
Whole block                            235.2 mW (estimate)  336.0 mA        378.0 mW (estimate)  at most 285.0 mW
=====================================  ===================  ==============  ===================  ================

The lane's power is split below. Its SRAM part is an estimate in both
releases. The Liberty part comes from the SRAMs' typical-only views, and
the fixed part is the specification's 2.5 mW for each 256 x 64 and
1.5 mW for the 128 x 64, which the sign-off adds on top. The Liberty part
is the sign-off's macro power less the fixed part.

=================================  ===================  ===================
Part of one lane                   Release 3.0          Release 2.0
=================================  ===================  ===================
SRAMs, Liberty views               1.96 mW (estimate)   25.5 mW (estimate)
SRAMs, fixed estimate              21.5 mW (estimate)   21.5 mW (estimate)
Standard cells                     13.3 mW              13.5 mW
Clock network, in the above        3.1 mW               3.2 mW
Whole lane                         36.7 mW (estimate)   60.5 mW (estimate)
=================================  ===================  ===================

The SRAM views charge every clock edge, so clocking each SRAM only when
it is accessed took their part from 25.5 to 1.96 mW. The fixed estimate
does not depend on activity and is now 59% of the lane. The lane lies
39.3% below release 2.0 and 8.3 mW inside its goal, and the whole block
37.8% below release 2.0 and 49.8 mW inside its goal. The clock network
counts the clock buffers and every clock gate, the SRAM gates included.

11.4 IR drop
------------

The static drop of each rail, with the bump map of section 2.5 at the top
and the lane fed over its M5 pins, is listed below with that of release
2.0 (estimates, since the power above is).

=============  =======  ====================  ====================  ==============  ================
Level          Release  ``VDD``               ``VSS``               Limit           Run
=============  =======  ====================  ====================  ==============  ================
``mfsr``       3.0      1.09% (7.63 mV)       1.25% (8.74 mV)       2.25% a rail    signoff_top_44
``mfsr_lane``  3.0      0.14% (1.01 mV)       0.14% (1.01 mV)       0.75% a rail    signoff_lane_28
``mfsr``       2.0      1.79% (12.5 mV)       2.06% (14.4 mV)       2.25% a rail    signoff_top_37
``mfsr_lane``  2.0      0.27% (1.90 mV)       0.24% (1.65 mV)       0.75% a rail    signoff_lane_24
=============  =======  ====================  ====================  ==============  ================

The top's worst drop lies inside ``u_lane2`` on ``VDD`` and inside
``u_lane3`` on ``VSS``, as in release 2.0.

11.5 Scan chains
----------------

The chain lengths were read by the scan shift check on the final layouts
of lane_route_28 and top_route_44, the top's from its ECO stage (``make
scan-check-lane`` with ``SCAN_STAGE=6_final`` and ``make scan-check-top``
with ``SCAN_STAGE_TOP=7_eco``). The check also shifted a pattern through
every chain of both levels without a miss. The chains are listed below,
with the output polarity that follows from the inversions that the check
counted on each chain. The lengths and polarities are those of release
2.0 (layout runs lane_route_24 and top_route_37).

===================  ==========================  ===========  =====================
Top chains           Domain                      Flip-flops   Output against input
===================  ==========================  ===========  =====================
0 to 47 (lanes)      merge, inside ``u_lane*``   867 to 871   complemented
48 to 53             merge, top                  916          as shifted in
54                   merge, top                  914          as shifted in
55                   fabric, top                 497          complemented
===================  ==========================  ===========  =====================

Lane chains 0 to 6 hold 871 flip-flops and lane chain 7 holds 867. Chain
55 holds the two response flip-flops of the register block and the six
spare flip-flops of the register block's groups. The longest chain has
916 flip-flops, so a full load takes 916 shift cycles, or 9.16 us at
100 MHz.

11.6 Figures that rest on estimates
-----------------------------------

The SRAM macros have a typical-only timing model (0.7 V, 25 C), which the
sign-off takes at every corner, with the SRAMs' late delays 10% longer and
their early delays 10% shorter. The figures below rest on it or on the
SRAM power estimates.

* Every setup and hold slack of a path into or out of an SRAM, and so the
  lane's worst slacks in section 11.1, which cover those paths.
* The workload power of a lane, of the six lanes and of the whole block,
  the current a rail and the comparison with the release 3.0 goals,
  section 11.3. The fixed SRAM estimate alone is 59% of a lane's power.
* The IR drop of both levels, section 11.4.

The top's port timing, its clock insertion delays, the arrival at the
SRAM clock pins, the power of the top's own cells and the cell counts do
not depend on the SRAM models.

12. Release history
===================

The releases of the block are listed below, and the Windsock-MFSR
releases document gives each one's commit, figures and release run.
Release 1.0 is commit ``ce056ca``, release 1.1 commit ``9a706b2``,
release 2.0 commit ``b78f150`` and release 2.1 commit ``302bb4d``. Each
release is rebuilt from a clean checkout of its commit. Release 3.0 is
commit ``d2d2964``, whose release run is ``release_05``.

=======  ======  ===============================================================
Release  Tag     Change
=======  ======  ===============================================================
1.0      v1.0    first release of both levels
1.1      v1.1    ERROR response on unmapped addresses, as an ECO on the routed
                 release 1.0 top
2.0      v2.0    both levels implemented again with the ERROR response in the
                 RTL, spare cells, the capture mode and lane views on the
                 sign-off's extraction
2.1      v2.1    ERROR response to writes to read-only registers, as a
                 metal-only ECO with spare cells on the routed release 2.0 top
3.0      v3.0    both levels implemented again with the release 2.1 response in
                 the RTL and a clock gate for each SRAM
=======  ======  ===============================================================

12.1 Release 1.1
----------------

Release 1.1 answered an AHB-Lite transfer to an unmapped register address
with the two-cycle ERROR response (Windsock-MFSR interface, section 3.2),
and made ``ahb_hreadyout`` and ``ahb_hresp``, which were constant in
release 1.0, toggle. It was an ECO on the routed release 1.0 top, with the
release 1.0 lane. Its RTL and testbench changes were patches applied to a
copy, whose synthesis gave the two response flip-flops and their fan-in
cones, and a scripted stage put them into the routed top with every start
cell locked.

Release 1.1 is rebuilt only from its own commit ``9a706b2`` (tag v1.1).
The integration notes of that commit, section 11, describe the release
and its rebuild, and remain valid for it. Its files are no longer on main:
the patches under ``eco/``, ``flow/top/9_eco1.tcl``,
``signoff/mfsr_eco1.toml``, the ``make eco1`` targets and the database
folder ``build/pnr/top_eco1``.

12.2 Release 2.0
----------------

Release 2.0 implements both levels again on the frozen release 1.0
outlines, pins, macro places and channels, so the physical data of
section 2 are unchanged. The ERROR response of release 1.1 is now in the
RTL of the register block, with no other change to the RTL, and the
testbench runs it among its regular runs. ``ahb_hreadyout`` and
``ahb_hresp`` are driven by the QN pins of the register block's two
response flip-flops on ``fabric_clk``. Release 2.0 also adds the spare
cells (section 10), the timed capture mode (sections 4 and 7) with its
constraints in the hand-off folders, and the lane timing views on the
sign-off's extraction (section 1.1). Its hand-off folders hold the files
of section 1.

12.3 AHB response timing
------------------------

``ahb_hreadyout`` has toggled since release 1.1, and the SoC returns it to
``ahb_hready`` through its HREADY multiplexer within the same 2.5 ns
cycle. ``ahb_hready`` enters the block under the ordinary 1,250 ps input
budget. The output and input budgets together leave the multiplexer
75 ps at most, so the SoC should time this loop with the measured
clock-to-output of ``ahb_hreadyout`` rather than the budget.

In release 1.1, ``ahb_hreadyout`` was driven by the QN pin of a flip-flop
beside its pin, and reached the port 424 ps after the ``fabric_clk`` edge
at the clock port in the ECO stage's own timing at SS, which left 910 ps
of the 1,250 ps output budget. That figure is release 1.1's only. The
clock-to-output of ``ahb_hreadyout`` was not measured again for release
2.0 or 3.0. The SoC should take it from the arc of the top's slow Liberty view
in the hand-off folder, which times the port from the ``fabric_clk``
edge at the clock port.

12.4 Release 2.1
----------------

Release 2.1 answers an AHB-Lite write to a read-only register (``ID``,
``STATUS``, every ``DONE_COUNT_k`` and ``STALL_COUNT_k``) with the
two-cycle ERROR response (Windsock-MFSR interface, section 3.2). Such a
write still changes nothing. Software that wrote a read-only register and
relied on the OKAY response of release 2.0 now takes a bus fault there.
Nothing else changes at the ports: pins, port timing, clocks, resets, scan
chains and the register map are those of release 2.0.

The change was a metal-only ECO on the routed release 2.0 top, made with
five spare cells of group ``regblock0`` (Windsock-MFSR specification,
section 16.1). Every cell, fill included, keeps its place and master, and
only 13 signal nets differ from release 2.0, wired on M2 to M6 with vias
from M1 up to M6. The base layers, and M7 to M9 with their vias, are
those of release 2.0, so a mask set for release 2.1 differs from release
2.0's in metal and via layers only. The lanes are the release 2.0 lanes.

Release 2.1 is rebuilt only from its own commit ``302bb4d`` (tag
``v2.1``), whose release run is kept as record ``release_04``. In that
commit ``make eco2`` builds the release 2.1 top from the release 2.0
database, and ``make handoff`` gathers it into
``build/handoff/release_2.1``. These files are no longer on main: the
patches under ``eco/eco2``, the ECO stages ``flow/top/9_eco2*.tcl``,
``signoff/mfsr_eco2.toml``, the ``make eco2`` targets and the release 2.1
hand-off folder.

The release 2.0 figures that section 11 keeps hold for release 2.1 too.
Its sign-off run ``signoff_eco2_01`` gave the same worst setup and hold
slack in every mode and corner as ``signoff_top_37``, 2.06% of static
drop and 378.0 mW on the workload, and the routed counts differ only in
the five spare cells now in use. The worst hold on ``fabric_clk`` at FF
went from +10.2 ps to +10.0 ps. The new response paths keep at least
86 ps of hold at FF and 414 ps of setup at SS in the layout tools'
timing.

12.5 Release 3.0
----------------

Release 3.0 implements both levels again. Its ports, port timing
constraints (section 4), clocks, modes and resets are those of release
2.0, and so are the outlines, the pin places of both levels, the macro
places, the channels and the spare groups, so the physical data of
section 2 are unchanged. The hand-off views are new, because the layouts
are new, and have the same arcs and pins as those of release 2.0.

Two changes reach the SoC. The register block answers an AHB-Lite write
to a read-only register with the two-cycle ERROR response, as release 2.1
did, now from the RTL instead of a metal-only ECO (section 12.4). Each
SRAM of a lane is clocked through a clock gate of its own, which passes
an edge only when the SRAM is accessed (section 3.3), and the whole
block's workload power falls from 378.0 mW to 235.2 mW (section 11.3,
estimates). The register map, the function and the one-cycle SRAM read
path are those of release 2.0.

Inside the lane, each SRAM gate is resized in layout and fed by a clock
buffer of its own, and the lane's registers see the clock later than in
release 2.0, which the top's tree takes up (section 11.2). The top's ECO
stage now repairs hold to 10 ps (section 9). The scan chains are stitched
by the same script as before and have the release 2.0 lengths
(section 11.5). The measured figures of release 3.0 are those of
section 11.

12.6 Release 4.0
----------------

Release 4.0 is the 1.15 GHz speed grade of release 3.0. ``merge_clk`` runs
at 869 ps in the functional mode, at the same slow corner and with the
same uncertainty and derates, and hold is checked at FF. The fabric clock,
the shift and capture modes, the outlines, the pin places of both levels,
the macro places, the channels and the spare groups are those of release
3.0, so the physical data of section 2 are unchanged. The ports, the
protocol, the register map and the port delays in picoseconds are
unchanged as well (section 4). Only the merge-domain scan ports (348 ps,
40% of the period) and the bounds on the resets and the crossings (869 ps)
follow the period.

The changes that reach the SoC are listed below.

* ``s_axis_tready`` is driven from a flip-flop whose next value does not
  depend on ``s_axis_tvalid``, behind a two-beat input buffer. The port
  takes up to two beats in three cycles, where release 3.0 took one in
  two. While a beat waits in the block, such as a header before the
  register image is applied, the port still takes one more beat, and
  ``s_axis_tready`` falls once two beats wait (Windsock-MFSR interface,
  section 1.2).
* Each input beat takes one more ``merge_clk`` cycle to reach its lane.
  The output's pace and the lanes' latency are unchanged.
* Both clock trees are built from SLVT buffers. The mean arrival of
  ``merge_clk`` at the top's registers at SS falls from 534.8 ps to
  435.9 ps in the release 4.0 sign-off (run signoff_top_47), and the SoC's tree must be
  balanced against the insertion arcs of the release 4.0 Liberty views.
* The top's merge domain holds about 6,950 flip-flops, so chains 48 to 54
  grow toward 1,000 flip-flops each and a full load takes up to 1,000
  shift cycles (10 us at 100 MHz). Each of these chains now starts at its
  scan input in the south-west, runs north through the west half of the
  die and south through the east half, and ends by its scan output.

Both levels of release 4.0 gave SIGNOFF PASS at 869 ps (runs
signoff_lane_30 and signoff_top_47). The input stream's pins keep about
1.5 ps of setup at SS and 1.3 ps of hold at FF against the 619 ps input
delay, so the SoC's read engine must meet that delay as specified, with
no margin taken from it. The power of section 11.3 is that of release
4.0, and the other measured figures of section 11 are those of
release 3.0.

12.7 Release 5.0
----------------

Release 5.0 adds the compact top ``mfsr_compact`` (section 2.6) beside
the release 4.0 top, whose layout it leaves unchanged. The compact top is laid out by the same scripts with settings
of its own, from the same netlist, with the release 4.0 lane, and is
signed off at 869 ps in the ``func``, ``shift`` and ``capture`` modes (sign-off run
signoff_compact_03, on layout run compact_route_06). Its
ports, protocol, register map, port delays, clocks and modes are those of
release 4.0, so sections 3 to 8 hold for it unchanged, apart from the
figures below.

* The input stream's pins keep 5.3 ps of setup at SS and 1.1 ps of hold
  at FF against the 619 ps input delay, so the SoC's read engine must
  meet that delay exactly as specified.
* The mean arrival of ``merge_clk`` at the top's registers at SS is
  435.7 ps, as in release 4.0 (435.9 ps).
* The workload power is 247.96 mW (247.82 mW in release 4.0), and the
  static drop is 1.43% on VSS and 1.29% on VDD against the top's 2.25%
  share, with the supply fed at the 95 bumps of section 2.6.
* The scan chains, their ports and their lengths are those of release
  4.0. The mirrored rows' lane scan pins face north, and their wiring
  from the south edge crosses the lanes on M6 and M7.

12.8 Release 5.1
----------------

Release 5.1 holds ``irq`` low while ``STATUS.APPLIED`` is 0 (Windsock-MFSR
specification, section 6.1). Software sees ``irq`` at 0 from the second
``fabric_clk`` edge after the data phase of any write to ``LANE_EN``,
``CFA``, ``IRQ_STATUS``, ``IRQ_ENABLE`` or ``ERROR`` until the transfer
that carries the write has completed, about 8 fabric cycles at 869 ps and
2.5 ns, also where the write leaves the interrupt's enable and status as
they were. The ports, register map, port delays, clocks and modes are
those of release 5.0. Both tops were laid out again with the release 4.0
lane, so their netlists, views and the figures below are new.

* The release 4.0 top gave SIGNOFF PASS (sign-off run signoff_top_50, on
  layout run top_route_51). Its input stream pins keep 5.7 ps of setup at
  SS and 1.7 ps of hold at FF against the 619 ps input delay. The mean
  arrival of ``merge_clk`` at its port registers at SS is 418.7 ps. The
  workload power is 247.9 mW, and the static drop is 1.31% on VSS and
  1.14% on VDD.
* The compact top gave SIGNOFF PASS (sign-off run signoff_compact_07, on
  layout run compact_route_09). Its input stream pins keep 5.2 ps of
  setup at SS and 1.4 ps of hold at FF against the 619 ps input delay.
  The workload power is 247.9 mW, and the static drop is 1.43% on VSS
  and 1.29% on VDD.
* The scan chains and their ports are those of release 5.0, with 497 to
  992 flip-flops a chain at the release 4.0 top and 497 to 993 at the
  compact top.
