..
   ==================================================================
   integration.rst : notes for chip integration
   ==================================================================

================================
Windsock-MFSR integration notes
================================

Windsock-MFSR is the SoC's multi-frame Bayer super-resolution merger. It is
delivered as one hard macro ``mfsr``, which holds six hardened merge lanes
(``mfsr_lane``, instances ``u_lane0`` to ``u_lane5``) and 54 SRAM macros, in
ASAP7 on the yield-approved cell list. The outline is 464 x 232 um
(estimate, fixed at RTL freeze). Ports and registers are specified in the
Windsock-MFSR interface, and the function in the Windsock-MFSR
specification.

1. Clocks and resets
====================

The block has two asynchronous clocks and one reset for each. They are
listed below.

=================  ==============  ===============================================
Port               Value           Requirement on the SoC
=================  ==============  ===============================================
``merge_clk``      952 ps          30 ps setup and 8 ps hold uncertainty, 10 ns
                                   in scan shift
``fabric_clk``     2.5 ns          75 ps uncertainty, 10 ns in scan shift, no
                                   phase relation to ``merge_clk``
``merge_rst_n``    active low      at least 64 ``merge_clk`` and 24
                                   ``fabric_clk`` cycles, both clocks running
``fabric_rst_n``   active low      at least 24 ``fabric_clk`` and 64
                                   ``merge_clk`` cycles, both clocks running
=================  ==============  ===============================================

Either reset may be asserted at any time, alone or with the other, and is
synchronized inside the block. The minimum lengths are derived in the
Windsock-MFSR specification, section 12. ``scan_en`` and ``scan_mode`` must
be 0 in functional operation.

2. Port timing budgets
======================

The block is closed with the external delays below, each port modelled as
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The SoC must keep
its side of each path within the same figure.

==========================================  =========  ========================
Ports                                       Clock      External delay
==========================================  =========  ========================
``s_axis_tdata``, ``tvalid``, ``tlast``,    merge      619 ps input delay
``tdest``, ``tuser``
``s_axis_tready``                           merge      619 ps output delay
``m_axis_*``                                merge      380 ps each way
``ahb_*``, ``irq``                          fabric     1.25 ns each way
``scan_*``                                  either     40% of the period
every port in scan shift                    either     40% of 10 ns
==========================================  =========  ========================

3. What the block needs from the SoC
====================================

3.1 Supplies and bumps
----------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal, and is
signed off at 0.63 V (slow) and 0.77 V (fast). Its grid is on M8 and M9,
which carry only power. The IR-drop budget of the block assumes that each
rail is fed at bumps 50 um apart, and that each bump feeds the points under
its pad on the M9 straps. A coarser bump pitch, or a feed at fewer points,
must be checked again. Signals use M1 to M7, with the input stream on the
west edge, the output stream on the east edge, and ``ahb_*``, ``irq`` and
both clocks on the north edge.

3.2 Input stream
----------------

The input stream must follow the order of the specification, section 4:
the headers of all enabled lanes, two tile rows of records a lane, then the
input rows in order, each row lane by lane, with each later tile row of a
lane after the input row that the order gives. A stream that runs ahead of
the lanes is held by ``s_axis_tready`` and is never corrupted. For 4K60 the
read engine must keep each lane's next input row complete within one output
row (3,072 cycles), which takes 1,536 cycles of stream for all six lanes.
While one lane's row is sent, the block takes one beat every four cycles.

3.3 Start-up
------------

After both resets, software must set the block up in this order:

1. Wait until both resets have lasted their minimum length and have been
   released. The first AHB access is served at the third ``fabric_clk``
   edge after ``fabric_rst_n`` rises.
2. Write ``CFA``, ``IRQ_ENABLE`` and then ``LANE_EN``.
3. Read ``STATUS`` until ``APPLIED`` and ``MERGE_READY`` are both 1.
4. Start the input stream.

The same sequence applies after either reset alone. A header sent earlier
is held until the image has been applied. A lane is disabled by clearing
its ``LANE_EN`` bit. It finishes its unit first, and beats sent to it after
that are dropped with ``ERROR.DISABLED``.

4. Hand-off views
=================

``make signoff`` builds both levels from a clean checkout and signs them
off, and ``make handoff`` then gathers the views of each level into
``build/handoff/mfsr`` and ``build/handoff/mfsr_lane``. The SoC needs only
the top's views, which are listed below.

=================  ============================================  ==================
View               File                                          Corners or modes
=================  ============================================  ==================
Layout             ``mfsr.gds``                                  lanes merged in
Abstract           ``mfsr.lef``                                  M1 to M7 pins
Timing             ``mfsr_slow.lib``, ``mfsr_typical.lib``,      the kit's SS, TT
                   ``mfsr_fast.lib``                             and FF corners
Netlist            ``mfsr.v``                                    routed, lanes as
                                                                 instances
Parasitics         one SPEF per corner of the sign-off run       SS, TT, FF
Constraints        ``mfsr.func.sdc``, ``mfsr.shift.sdc``,        func, shift
                   ``mfsr.common.sdc``
=================  ============================================  ==================

The SRAM macros have a typical-only timing model, so every timing figure
through them is an estimate.

5. Cell list and threshold voltage
==================================

Every routed netlist is counted per level against the yield-approved list
(no ``xp33`` drive and no AOI33, OAI33, AOI333 or OAI333 cell) and for its
share of SLVT instances over all standard cells other than tap, filler and
decap cells. The limits and the counts of the last routed netlists are
listed below.

=============  ==================  ============  ==============================
Level          Outside the list    SLVT share    Last routed netlist
=============  ==================  ============  ==============================
``mfsr_lane``  0                   at most 25%   not yet routed
``mfsr``       0                   at most 25%   not yet routed
=============  ==================  ============  ==============================
