..
   ==================================================================
   speed_01.rst : release 3.0 layouts timed at 869 ps
   ==================================================================

=================================================
Record speed_01: release 3.0 layouts at 869 ps
=================================================

1. Source
=========

The release 3.0 layouts of both levels were timed at the 1.15 GHz merge
clock (869 ps) in mode func, setup at SS and hold at FF, before any RTL
change. The layouts are those of release run ``release_05`` (commit
``d2d2964``), whose DEFs are equal to sign-off runs ``signoff_lane_28``
and ``signoff_top_44``. Each session reads the routed netlist, the
sign-off's own extraction for the corner, the Liberty files of the
sign-off's timing session and the func SDC of this commit, in which only
the period (869 ps), the reset and crossing bounds (869 ps) and the
scan ports' delay (40%, 348 ps) changed. The port budgets of the input
and output streams stay at the specification's 619 ps and 380 ps. The
command was::

   make timing-record RECORD_SIGNOFF=/var/cache/mfsr-release30/build/signoff

``scripts/timing_record.tcl`` writes one report for each level and
corner. Run with an unknown corner, it stopped with ``timing record: FAIL
unknown corner TT``.

2. Failing endpoints
====================

Hold holds at FF at both levels (+9.6 ps in the lane, +8.7 ps at the
top, as at 952 ps). Setup at SS fails at 166 lane endpoints and 362 top
endpoints, which fall into the groups below.

=====  ============================  =======  =========  ========
Level  Unit                          Group    Endpoints  Worst ps
=====  ============================  =======  =========  ========
lane   ``u_datapath.u_kernel``       reg2reg  77         -40.8
lane   ``u_datapath.u_accumulator``  reg2reg  88         -37.6
lane   ``u_fetch``                   reg2reg  1          -9.1
top    ``u_distributor``             in2reg   264        -56.8
top    ``u_normalizer``              reg2reg  75         -49.9
top    ``u_normalizer``              in2reg   23         -17.2
=====  ============================  =======  =========  ========

3. Worst paths
==============

The worst path of each start and end register group is listed below
with its logic depth in cells and the launch clock's lead on the capture
clock, as the timer gives it before reconvergence credit. The mean
register arrival is 331.3 ps in the lane and 534.6 ps at the top.

======  =====  =====  ===========================================================
Slack   Depth  Skew   Start and end
======  =====  =====  ===========================================================
-40.8   17     43.7   ``u_kernel.u_interp.weight_near`` to ``u_interp.far``
-37.6   21     43.1   ``u_accumulator.product_match`` to ``entry_data``
-37.2   20     43.3   ``u_kernel.u_interp.weight_far`` to ``u_interp.far``
-34.7   22     39.4   ``u_datapath.delay_row`` to ``u_accumulator.product_high``
-27.1   21     ..     ``u_interp.done_offset_y`` to ``u_quad_form.first_sum_i``
-23.7   25     ..     ``u_kernel.row_down`` to ``u_quad_form.index``
-9.1    14     ..     ``u_fetch.plan_right`` to ``u_fetch.stage_word``
-56.8   8      port   ``s_axis_tdata`` to ``u_distributor.capture_data``
-49.9   30     29.5   ``u_divider.partial`` to ``u_divider.partial`` (channel 2)
-48.2   9      port   ``s_axis_tvalid`` to ``s_axis_tready`` (D)
-26.4   27     41.1   ``u_normalizer.record_data`` to ``u_divider.dividend``
-17.2   14     port   ``m_axis_tready`` to ``u_normalizer.credit_count``
======  =====  =====  ===========================================================

The interpolator's worst path is a multiply in one lerp (a carry chain of
full adders, 17 cells) between registers of the datapath gate, clocked
44 ps apart. The divider's worst path is one non-restoring step (an
18-bit add, 30 cells). Every datapath path above comes from netlists that
were synthesized for 952 ps. Synthesis of the same RTL at 869 ps, with
nothing else changed, gave these estimates:

=======  ======  =========  ========  =================================================
Level    Cells   Registers  Area um2  Estimate at 869 ps
=======  ======  =========  ========  =================================================
lane     28,214  6,924      9,728.1   met, 1 ps to spare (``u_quad_form.index`` to ``kernel_value``)
top      22,627  6,861      3,241.8   missed by 11 ps (``u_merge_status.done_count``)
=======  ======  =========  ========  =================================================

The lane netlist of that synthesis was placed and given its tree in the
frozen floorplan (starting utilization 51.99%). It reached +29.1 ps at
placement and +18.4 ps after the tree at 869 ps, with no failing
endpoint. The release 3.0 layouts landed 24 to 42 ps above their own
synthesis estimates at 952 ps.

4. Clock gate enables
=====================

Every gate enable passes at 869 ps. The gate clock pin and its lead on
the mean register arrival decide the margin of the unit gates.

======================  =================  ===============
Gate                    Slack ps           Clock pin ps
======================  =================  ===============
``u_writer_gate``       +59.4              220.9
``u_fetch_gate``        +61.9              122.6
``u_datapath_gate``     +115.8             149.5
SRAM gates (nine)       +104.9 to +294.2   268.7 to 286.8
top lane gates (six)    +90.8 to +291.3    169.5 to 189.9
======================  =================  ===============

The writer's enable comes from ``u_writer.row_relative`` and
``word_pop``, which the writer decides from the queue head in the same
cycle, and the fetcher's from ``reset_n`` through the gate hold. Both
launch from registers clocked near the mean, about 110 ps (writer) and
210 ps (fetcher) after the gate's own clock pin.

5. Stream ports
===============

The input stream's 619 ps delay counts from the mean register arrival,
with the 5% derate on both sides, so a capture register has an SS path
of at most 869 - 619 - 30 - 18 - 0.10 L_SS = 202 - 0.10 L_SS and an FF
path of at least 24 + 0.10 L_FF, where L is the mean register arrival.
At L_SS = 534.6 ps and L_FF = 329.3 ps that is 148.5 ps and 56.9 ps.

=================  =====  ============  ============  ==========
Port               Ports  SS path ps    FF path ps    SS slack
=================  =====  ============  ============  ==========
``s_axis_tdata``   256    202.0         69.7          -56.8
``s_axis_tvalid``  1      176.2         75.6          -48.2
``s_axis_tlast``   1      179.6         73.4          -38.5
``s_axis_tdest``   3      193.5         74.0          -56.2
``s_axis_tuser``   2      167.8         71.9          -48.6
``m_axis_tready``  1      370.3         73.5          -17.2
=================  =====  ============  ============  ==========

The capture registers take their data through an enable mux and three
hold buffers, and ``s_axis_tready`` is decided from ``s_axis_tvalid`` in
the same cycle. The output ports pass: ``s_axis_tready`` +18.1 ps and
the output stream +189.7 ps or more at SS.

The top's paths into the lanes take at most 452.0 ps after the launch
clock (``u_lane4/in_data[36]``, +44.5 ps), inside the 521 ps (60%) that
the lane's port budget leaves to the top at 869 ps, so the lane keeps
60% of the period for the top on each side.

6. Conclusions
==============

The changes of release 4.0 follow from the lines above.

* Input stream (-56.8 ps and -48.2 ps, section 5). The window is shut
  with logic before the capture registers. They move to the pins with no
  logic before them, and ``s_axis_tready`` comes from registered state
  through a skid buffer of two beats.
* Writer and fetcher gates (+59.4 ps and +61.9 ps, section 4). Both pass
  only because their registers are clocked near the mean, and the
  writer's enable is partly combinational. Each enable becomes a register
  on the free-running clock, decoded a cycle early.
* Datapath (-40.8 ps to -49.9 ps, section 3). The paths come from
  netlists synthesized for 952 ps, and the same RTL synthesized at
  869 ps meets them by estimate and in the lane's placement and tree. No
  pipeline cut is made ahead of the layout, so the kernel, accumulator
  and normalizer keep their latencies and the lane its area. A path that
  still misses in the 869 ps layouts is cut then.
* ``m_axis_tready`` (-17.2 ps) is left to the layout.
