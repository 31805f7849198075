..
   ==================================================================
   design_review.rst : plan review findings and their coverage
   ==================================================================

==============================
Windsock-MFSR design review
==============================

The implementation plan was reviewed against the requirements before any
design work, by working concrete cases through it: areas and pin counts
against the floorplan, budgets across the boundaries and corners, the clock
and power plans, and the design's own hazards. Findings R1 to R9 came from
the first reading and R10 to R13 from a second reading of the plan. Every
one of them held and was fixed in the plan and the Windsock-MFSR
specification. R14 and R15 came from the lane's design and its tests, and
R16 to R20 from reading the first full pass through layout and sign-off
(its scripts, run records, open items and layout pictures). R15 is fixed
by R18.

1. Findings
===========

The findings, their fixes and the runs that cover them are listed below.
The runs are those of the testbench (workload, edges, bands, order,
disable, stall, resets, reset_min and errors), the four-state reset check
(``make reset-x-check``) and the layout runs of each level.

.. list-table::
   :header-rows: 1
   :widths: 5 7 33 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A unit at rows 540 to 1079 needs tile rows 33 and 34 for its last
       eight rows, but only the tile rows that it touches (16 to 33) were
       sent. 45 of 60 units miss records at their first or last rows, and
       the lane waits for ever or reads a stale slot.
     - Records cover tile rows ``floor((y0 - 16) / 32)`` to
       ``floor((y0 + n - 17) / 32) + 1`` and tile columns -1 to 8, and the
       sender replicates them beyond the frame edge.
     - bands (first and last rows of the first three bands, including
       rows 1077 to 1079), edges (units at the frame edges and across tile
       rows)
   * - R2
     - High
     - The input order was open. Records sent first fill the three record
       slots behind samples and deadlock every lane, and units sent one
       after another let one lane pace the input at 83 pixels per 1000
       cycles against 474.
     - The stream order and the acceptance windows are fixed: headers,
       two tile rows of records, then input rows interleaved by lane, with
       each later tile row after a given input row.
     - workload (prints the throughput figure, which sign-off judges),
       order (misordered record and sample beats set ``ERROR.ORDER``
       without a hang)
   * - R3
     - High
     - A lane enable that is off at reset, or cleared by a merge reset,
       closes the clock gate before the synchronous reset reaches the lane,
       which restarts with random or stale state.
     - Every clock gate is held open during its domain's reset and for the
       depth of the reset pipeline after it, and the minimum reset length
       counts these cycles.
     - resets and reset_min (from a random start state), four-state reset
       check (no unknown control output or lane busy bit after minimum
       resets, with the lanes enabled and disabled)
   * - R4
     - High
     - A beat for a disabled lane meets a frozen ``in_ready``, so the input
       hangs for every lane or the words are lost silently. A frozen
       ``out_valid`` repeats a pixel record.
     - Beats for a disabled lane are dropped with ``ERROR.DISABLED``. The
       top masks a gated lane's ``in_ready`` and ``out_valid``, and a gate
       closes only when its lane is idle.
     - disable
   * - R5
     - High
     - Stall and unit-done events carried as toggles into the 400 MHz
       domain are lost when a lane stalls every cycle, and a merge reset
       that clears a toggle raises a false event and interrupt.
     - Counters and flags stay in the merge domain and are read as a
       snapshot through the configuration handshake. The interrupt crosses
       as a synchronized level.
     - stall (exact ``DONE_COUNT_k`` and ``STALL_COUNT_k``), resets
       (``IRQ_STATUS`` reads 0 after a merge reset alone)
   * - R6
     - High
     - A configuration write just before or after a merge reset alone is
       lost by the handshake, and the register reads back a value that the
       lanes never use.
     - A pending bit per shadow group is cleared only by a completed
       handshake. The whole image is sent again after either reset,
       ``STATUS.APPLIED`` shows it applied, and headers wait until then.
     - resets (``CFA`` written during a merge reset alone and used by the
       next units, writes in the first fabric cycle after a fabric reset),
       reset_min (minimum-length resets at 48 points after a write)
   * - R7
     - High
     - SRAM channels of 14 um cannot hold the window and shadow registers,
       select, extract and hold buffers (about 370 um2 in 420 um2 of rows).
     - The SRAMs stand in one row of four facing pairs with 16 um channels
       that hold only the active windows and extract. The shadows sit at
       the channel mouths, and the lane is about 200 x 66 um.
     - lane placement run (density in each channel, SRAM read slack at the
       slow corner)
   * - R8
     - High
     - Lane power pins on M6 make the lane's abstract block M6 over all six
       lanes, leaving too few tracks for the top's nets.
     - The lane's grid ends on M5 with M5 power pins, so M6 and M7 stay
       free over the lanes.
     - top global route (no overflow), lane abstract (no M6 obstruction)
   * - R9
     - High
     - At 1.5 to 2 W/mm2 with bumps 50 um apart and one feed point a bump,
       the top alone drops 2.6 to 3.3%, over a 2% top share.
     - The limit is shared as 2.25% at the top and 0.75% in the lane, each
       bump is modelled as the points under its pad on the M9 straps, and
       the bump pitch is stated in the specification.
     - sign-off IR drop at both levels
   * - R10
     - High
     - A prefetch at the row turnaround can read input row ``r + 4`` before
       it is written, because that row may finish late in output row ``r``.
     - The strip writer keeps a row-complete flag per frame and row slot.
       A shadow is read only from complete rows, and the lane stalls at the
       turnaround while its input is late.
     - stall (frame 3 of an input row held back at eight row
       turnarounds, up to the end of output row ``r`` and once 400 cycles
       beyond it, with ``dy`` moving frame 3 down two rows and the lane's
       output checked to stop at the turnaround)
   * - R11
     - High
     - A fabric reset in mid-unit deadlocks the merger if
       ``s_axis_tready`` stays low until the new image is applied, because
       the units in progress can then never finish.
     - Units in progress finish with the settings that they started with
       and keep accepting beats. Only the next headers wait for the new
       image.
     - resets (fabric reset alone in mid-unit, then units on the new
       image), reset_min (a header sent directly after each of 48 fabric
       resets waits for the new image and is dropped on it)
   * - R12
     - High
     - A register write during a configuration transfer is lost, yet
       ``STATUS.APPLIED`` reports it applied.
     - Each group has a changed flag, set by every write and cleared when
       the image is captured, and the group is sent again while it is set.
       ``STATUS.APPLIED`` is 1 only with no changed flag and no transfer
       carrying an older image.
     - reset_min (``LANE_EN`` written again at 24 points of the transfer
       that carries its first write, and ``IRQ_ENABLE`` in the next cycle,
       with lane 5's header and ``irq`` checked once ``STATUS.APPLIED``
       reads 1)
   * - R13
     - High
     - The record order contradicts the set of records that a unit needs.
       For the bottom unit (``y0 = 1620``, ``n = 540``) the formula asks for
       tile rows 50 to 67, but the order rule also places tile row 68 after
       input row 2144. For a short unit (``y0 = 36``, ``n = 36``) tile row 2
       has no place, because the first input row is 33.
     - Only the tile rows in the formula's range are sent, and tile row
       ``t + 1`` follows input row ``max(32 t, y0 - 3)``.
     - bands (short unit ``y0 = 36``, ``n = 36`` and bottom unit
       ``y0 = 2139``, ``n = 6``). The full bottom unit of 540 rows is not
       run.
   * - R14
     - Medium
     - The planned one-cycle SRAM read path (read, macro select and
       five-way extract into the window register) leaves the extract's
       select logic behind the macro's clock-to-output at the slow corner.
     - The extract moves behind the window register, so the SRAM path holds
       only the macro select. The window row still leaves the fetcher one
       cycle a row, and the fetcher stays one cycle longer in latency.
     - lane sign-off runs (SRAM read path slack of the layout runs, setup
       slack of signoff_lane_04), workload
   * - R15
     - Medium
     - Where the motion changes at a tile column, a two-word window load in
       frames 1 and 2 lands after cycle 10 of the slot, so that pixel takes
       13 cycles and the lane stalls one cycle at the tile edge.
     - Fixed as R18.
     - reset_min (pixel pace of 36 cycles a beat on a steady-motion unit);
       the stall itself was seen with the same check on a unit whose motion
       changes at every tile
   * - R16
     - High
     - The lane's floorplan stage sized the lane from the netlist's cell
       area at every build, and the top's outline and the lanes' positions
       followed from the lane. Any change of the netlist after RTL freeze
       would have moved both outlines off the frozen ones. The frozen top
       also left 12.006 um between the lane columns, over the 12 um limit.
     - Both floorplan stages take the frozen die, core and lane origins as
       numbers. The lane's stage reports its starting utilization against
       52% and stops when it lies more than 2 points away. The east lane
       column moves one M5 track west (11.958 um channel), and the top's
       stage stops on a channel over 12 um.
     - ``make check-stage-fails`` (an outline 6.2 um lower stops the lane's
       stage at 60.78%), ``make check-floorplan``, the die-area goals of
       both sign-off runs
   * - R17
     - High
     - The requirements ask for clock gates on lane and unit enables. The
       lane had one gate, in front of the kernel unit and the accumulator,
       which also opened whenever the fetcher was busy, and the strip
       writer and the window fetcher ran on the ungated lane clock.
     - Each unit is behind its own ``mfsr_clock_gate`` on an enable formed
       from its own state and inputs. The kernel unit and the accumulator
       share one gate, because they share one enable. The SRAMs are clocked
       with the fetcher, which takes their read data. Every gate is open in
       reset and for 16 cycles after it, and passes the clock in shift
       (specification, section 8.5).
     - The gate check (``tests/gates/run.sh``: an ungated copy of each unit
       beside it in every lane, compared every cycle, in every bench run;
       six faults and a gate held open refused with ``--fails``), the
       lane's equivalence check, closure_01, signoff_lane_07 and
       signoff_top_07
   * - R18
     - High
     - Every frame planned its next window at the pixel start. A two-word
       load needs four read cycles, of which frames 1 and 2 had only three
       before cycle 10 of the slot, so a pixel after a tile column where
       the motion changes took 13 cycles, and a refetch took up to 9 cycles
       from record to first window row.
     - Each frame takes its window in the cycle before its first window
       row and plans its next window in the cycle after it, and reads in
       the next four cycles, in which it issues nothing. Every load lands
       two cycles before it is needed, for any offsets within the clamps,
       and the first window row is complete 5 cycles after the record
       (specification, sections 8.2 and 8.4).
     - tile_edges (two seeds: units whose motion changes at every tile
       column in every frame, at the clamps and by small steps, across a
       tile row and at a unit's first column, every beat inside a row paced
       at 36 cycles), the fetcher checks bound into every fetcher in
       ``tests/run_bench.sh`` (12-cycle pixel starts, refetch within 5
       cycles, complete shadows, reads outside the frame's own cycles)
   * - R19
     - Medium
     - The input ports have a minimum input delay of 0, and their capture
       registers are clocked about 45 ps after the mean arrival. The 12 ps
       hold margin of the top's repair lost up to 16 ps to extraction and
       to the setup repair on global routes, which swapped hold buffers to
       faster cells, and ``s_axis_tdata[4]`` ended 0.7 ps short of hold at
       FF (signoff_top_04).
     - Input-port paths are repaired to a 25 ps hold margin after the setup
       repair on global routes, every other path keeping 12 ps. A scripted
       hold ECO stage (``flow/top/7_eco.tcl``, ``make eco-top``) times the
       routed top with extracted parasitics at SS and FF in both modes,
       repairs what is under 5 ps, routes the change incrementally and
       writes the database, GDS and views that sign-off reads.
     - top_eco_01 (hold -0.7 to +3.6 ps on the signoff_top_04 layout),
       top_eco_02, closure_01, signoff_top_07 (hold +9.7 ps at FF)
   * - R20
     - Medium
     - The project's flat run found -3.3 ps at SS on ``s_axis_tdata[214]``
       where the top's sign-off found +14.9 ps (signoff_top_03). Read
       flat, the top's constraints averaged the lanes' registers into the
       mean clock arrival from which the port budgets count, which moved
       every port path by about 16 ps and hid the 0.7 ps hold miss at FF.
       The kit's clock-gate views pass only the falling edge while the
       scan enable holds a gate open, so no lane register was timed in
       shift mode, and the lane's SRAM derate was missing.
     - The flat run reads the Liberty files, the constraints as read back,
       the netlists and the parasitics of both levels' sign-off runs, adds
       the lane's SRAM derates, compares every endpoint with its level's
       sign-off, and fails on an endpoint that it does not time, on a
       loaded net without parasitics and on an unparsed line.
     - flat_timing_02 (SS and FF, both modes, on the layouts of
       signoff_top_04 and signoff_lane_04), ``make check-flat-fails``, the
       flat run of the release sign-off


2. Release 1.1 change
=====================

The plan of the release 1.1 change (the ERROR response to unmapped
addresses, made as an ECO on the routed release 1.0 top) was reviewed once
against the requirements, the specification and the change alone. The
review found no fault in the register behaviour for ordinary AHB-Lite
sequences. Its findings and their coverage are listed below. Seven unclear
points in the specification text were answered in the interface
description, sections 3.1, 3.2, 4 and 5, and in the specification's
section 7.

.. list-table::
   :header-rows: 1
   :widths: 5 7 33 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R21
     - Medium
     - ``fabric_rst_n`` falls in the first ERROR cycle. Both response
       flops reset at the next edge, so the second cycle shows
       ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0, and a master that stayed
       out of reset would complete the transfer with OKAY.
     - No change. The change request asks for idle outputs while the
       fabric domain is in reset. ``fabric_rst_n`` is the fabric's bus
       reset and resets the master as well, which the interface
       description now states with the outcome.
     - Bench run ahb_error (reset in each ERROR cycle)
   * - R22
     - Low
     - The fabric reset is asserted asynchronously and reaches both
       response flops through their data logic. Falling inside the setup
       window of the edge that takes an unmapped address phase, it can
       leave ``response_okay`` set and ``response_first`` clear for one
       cycle, an ERROR cycle without its first half.
     - No change. Every fabric register with the synchronized reset shares
       this window, and the cycle falls inside the reset, during which the
       interface description allows no transfer.
     - Not testable in a zero-delay simulation; listed as a known
       limitation
   * - R23
     - Low
     - ``ahb_hreadyout`` now toggles, and the SoC returns it to
       ``ahb_hready`` through its HREADY multiplexer in the same cycle.
       With both port budgets used in full, 75 ps would remain for the
       multiplexer.
     - The integration notes give the measured clock-to-output of
       ``ahb_hreadyout`` and the input path of ``ahb_hready``, so that the
       SoC can close the loop.
     - ECO sign-off port timing; integration notes, release 1.1 section
   * - R24
     - Low
     - The scan flops have only a QN output, so ``ahb_hresp`` taken from a
       register holding the response would pass through an inverter.
     - The register holds OKAY (``response_okay``, reset to 1), and both
       outputs are driven by the QN pins of their flops.
     - ECO sign-off structure and equivalence; ECO netlist
   * - R25
     - Low
     - The plan named no testbench change, sign-off configuration,
       equivalence or new chain length.
     - The testbench change is a patch beside the RTL patch, the ECO has
       its own sign-off configuration with a frozen table and goals, the
       sign-off proves the ECO netlist equal to the patched synthesis, and
       the scan check reads chain 55 at 491 flops.
     - ECO sign-off, ``make eco1-scan-check``

3. Release 2.0 change
=====================

Release 2.0 implements both levels again on the frozen outlines, with the
release 1.1 ERROR response in the RTL, spare cell groups, a timed scan
capture mode and lane views extracted as the sign-off extracts them. Its
plan was reviewed twice. The first reading, against the requirements, the
built design and the draft limits, gave R26 to R29, which were fixed in
the plan. A second, independent reading of the requirements, the
specification and the plan of the change alone gave R30 to R36. With the
change in the RTL, R21 to R25 are covered by the release 2.0 top sign-off
and the regular testbench run ``ahb_error`` in place of the ECO runs.

.. list-table::
   :header-rows: 1
   :widths: 5 7 33 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R26
     - High
     - Spare flip-flops with tied clock pins and on no chain are
       unclocked registers to the timer, so the stage checks and the
       sign-off's constrained check fail in every mode, and the scan and
       floorplan checks find flip-flops on no chain.
     - Spare flip-flops are clocked before the tree is built, are not
       dont_touch, have their data input tied and are stitched into their
       region's chain.
     - Placed and routed stage checks, sign-off constrained check in all
       three modes, scan shift through every chain
   * - R27
     - High
     - A capture that pulses both clocks on one tester edge needs the
       latency difference of the two trees (several hundred ps) as hold
       on every crossing, which no stage repairs and which would load
       paths that ``func`` bounds at 952 ps.
     - A capture pulses one domain at a time. Crossings keep the ``func``
       bound and have no hold check, the specification states it for the
       test engineer, and ``capture`` joins the modes that the flow
       repairs.
     - Capture-mode sign-off at both levels, flat timing in capture
   * - R28
     - Medium
     - The lane's shift port budget was 60% in the specification and 40%
       in its constraints, and locked capture clocks match no mode until
       the capture constraints exist.
     - One lane port budget, 60% of the period outside the lane, in every
       mode. The limits, both capture constraint files and both
       configurations' ``capture`` modes land in one commit.
     - Sign-off sdc and constrained checks at both levels, CI's early run
   * - R29
     - Low
     - The spare group listed a MUX2, which the restricted kit lacks.
     - AO22 with an inverter stands for a multiplexer.
     - Layout stage that places the groups, routed counts of each spare
       cell kind
   * - R30
     - High
     - The lane's timing views are written under the functional case
       analysis, one for each corner, so the top's shift and capture
       sign-off times the lane's boundary from functional arcs, and the
       checks of the lane's scan inputs are not in the views.
     - Views written with the test ports free gave a model whose tied
       pins the timer could not resolve at the top, and the sign-off
       configuration takes one view for each corner, so the views stay
       functional. The lane's own sign-off times its scan ports in shift
       and capture, and the flat timing times both levels together in all
       three modes, lane scan inputs included.
     - Lane sign-off in shift and capture, flat timing in all three modes
   * - R31
     - High
     - Spare flip-flops on the root of ``merge_clk`` join the ungated
       tree, while the logic around them runs on a unit's gated branch. A
       spare taken into a later change would keep clocking while the unit
       is gated and sit at another insertion delay, which only a change of
       the base layers could mend.
     - Each spare flip-flop takes the clock net of the nearest functional
       flip-flop of its domain before the tree is built, and so shares its
       unit's branch.
     - Global placement log (clock net of each group), sign-off clocks
       check
   * - R32
     - Medium
     - CI runs the flow only through global placement, so spares could be
       first seen in the whole sign-off, and equivalence with spare
       flip-flops that the RTL lacks would be checked late.
     - The groups are inserted in the global placement stage, which CI
       runs, and its floorplan check finds them there. The sign-off's
       equivalence check compares the routed netlist, spares included,
       with scan held off.
     - CI floorplan check at global placement, sign-off equivalence
   * - R33
     - Medium
     - A metal-only change needs the release 2.0 base layers exactly as
       released, so a stage that differs between runs would leave it no
       base.
     - Every stage runs at a fixed thread count and is redone only when
       its inputs change. The routed lane came out with the same DEF and
       GDS hashes after a rerun from the floorplan, and the release run
       compares every figure with the recorded run.
     - Lane rerun (``runs/layout20_01.rst``), release run record check
   * - R34
     - Medium
     - Spare flip-flops are not dont_touch, so a repair could resize
       them, and each group's tie-low cell drives a dont_touch net of 27
       inputs that no repair may buffer.
     - The floorplan check accepts only the group's flip-flop kind and
       reports any other, and the routed count lists every spare kind.
       The constraints set no fanout limit, and the tie cell's Liberty
       gives no capacitance limit.
     - Floorplan check, routed counts, sign-off electrical check
   * - R35
     - Medium
     - ``scan_en`` is held by case analysis in both test modes, so its
       own network to the clock gates and scan multiplexers is timed in
       no mode.
     - No change. ``scan_en`` is a static test signal. The integration
       notes ask the tester to hold it low for dead cycles before a
       capture pulse and to pulse one domain at a time.
     - Not timed; listed as a known limitation
   * - R36
     - Low
     - The specification and the interface description gave the ERROR
       response to release 1.1 alone and named two modes.
     - Both documents state the response without a release qualifier, and
       the specification gives the capture mode and its budgets.
     - Bench run ``ahb_error``, sign-off of both levels in three modes

4. Release 2.1 change
=====================

Release 2.1 answers a write to a read-only register with the ERROR
response, as a metal-only ECO with spare cells on the routed release 2.0
top. The plan of the change was reviewed by reading, against the
requirements, the interface description, the specification's section on
spares and the register block, which gave R37 and R38. A second reading,
of the requirements, the specification and the change alone, worked the
read-only decode over every word address, the response flip-flops' next
state for back-to-back transfers and resets, and the gates and hold of
the new paths, and gave R39 to R42. The decode, the next-state cases and
the effect of a read-only write on the registers and on
``STATUS.APPLIED`` were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 7 33 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R37
     - Medium
     - The new term runs from ``ahb_hwrite`` and the address bits through
       a port buffer and two or three spare gates to the response
       flip-flops. The minimum input delay is 0 against 75 ps of fabric
       hold uncertainty, and three RVT cells give 35 to 50 ps at FF, so
       one spare buffer leaves a hold miss of about 25 ps in every mode.
     - The term taps nets that already carry release 2.0 hold padding
       (the taken write term at ``write_pending``, the address bits at
       their ``word_address`` selectors) and joins ``error_start`` ahead
       of both response flip-flops' hold buffers. The patched database
       is timed at FF in all three modes before routing.
     - ECO stage timing before and after routing, ECO sign-off hold at FF
       in ``func``, ``shift`` and ``capture``, flat timing in three modes
   * - R38
     - Medium
     - The detailed router on a routed database also moves neighbouring
       nets and the ``fabric_clk`` trunk, so ``nets_rerouted`` exceeds a
       goal derived from the changed nets, and a moved trunk shifts clock
       arrival at fabric flip-flops that release 2.0 left with about 5 ps
       of hold.
     - Only the changed nets are routed, in a scratch session in which
       every other net is held as special wiring, and their wiring is
       spliced into the patched DEF. No clock net is routed again.
     - ECO sign-off frozen check (``clock_tree``, ``base_layers``) and
       ``nets_rerouted`` goal, fabric hold at FF against release 2.0
   * - R39
     - High
     - The change came with an RTL patch and no testbench patch. The 2.0
       bench expects OKAY for a write to ``ID`` and fails on the patched
       RTL, and a bench that did not check the case would let a mutant
       that drops ``STATUS`` from the decode survive.
     - A testbench patch beside the RTL patch extends the ``ahb_error``
       run to every read-only word by write and by read, every writable
       register by write and the cases where requests meet. The 2.0
       bench stays for the 2.0 sign-off.
     - ECO sign-off bench, mutants and coverage on the patched RTL, the
       four planted faults of the new term
   * - R40
     - Medium
     - The specification's register section said that every listed
       register is answered OKAY, and that ``STATUS.APPLIED`` is 1 once
       every write has been carried, which read literally makes a write
       to ``STATUS`` clear it.
     - The register section gives OKAY to reads and to writes of writable
       registers, ERROR to read-only writes from release 2.1, and counts
       only writes to writable registers for ``STATUS.APPLIED``.
     - Bench run ``ahb_error`` (``STATUS.APPLIED`` after each read-only
       write)
   * - R41
     - Low
     - A ``nets_rerouted`` goal of a count alone could be set after the
       run and check nothing.
     - The count is derived from the patch before the first run, net by
       net, in the specification (section 16.1) and beside the goal, and
       the ECO stage writes the list of changed nets that it routes.
     - ECO sign-off goals, the ECO stage's changed-net list
   * - R42
     - Low
     - The specification gave the AHB-Lite inputs one external delay and
       no minimum, so the hold case that the change is signed off
       against was not stated.
     - The specification states the minimum input delay of 0 on every
       input, with each clock's hold uncertainty.
     - Sign-off sdc check against the locked limits

5. Release 3.0 change
=====================

Release 3.0 implements both levels again with each of a lane's nine SRAMs
clocked through a gate of its own, to lower the workload power, and with
the release 2.1 change in the RTL. The plan of the release was reviewed
before the work and gave R43 and R44. The specification text of the
change then had one fresh review, of the requirements, the specification
and the change alone, which gave R45 to R48. Its reviewer found the gates'
edges right in every kind of SRAM access, in resets of each domain, in
shift and in capture, and checked the power arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 7 33 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R43
     - High
     - The gate wrapper's ICGx2 drives the 25 fF SRAM clock pin on its own
       and gives it 112 to 121 ps of slew at TT, over the sign-off's
       60 ps, at all nine pins in every mode. Release 2.0 met the limit
       only through a BUFx8 at each pin, added after lane_route_07 failed
       at 144 ps. The release 2.0 tree stage looks for a register leaf on
       the SRAM's clock net and finds none on the gate's one-pin output
       net. Balanced as a register sink, the gate's 48 to 106 ps
       of delay lands the macro clock late, which costs about five more
       hold buffers on each of the 665 SRAM inputs at FF and about 106 ps
       of setup on the one-cycle read path at SS.
     - The gates leave the clock net while the tree is built. After it,
       each SRAM's clock runs from the net one tree buffer above the one
       that fed the release 2.0 buffer, never past the fetcher's gate,
       through a BUFx12 of its own a quarter of the way up the channel
       into the gate, which is placed at the SRAM's clock pin and resized
       to ICGx8DC to drive it. The 2.0 layout with a buffer behind each
       gate left the far gates' clock pins at up to 94 ps of slew at SS
       (run lane_route_25). The enable paths are timed at SS on the
       placed design (specification, sections 10.4 and 11.3).
     - Lane sign-off clocks, slack and electrical checks in ``func``,
       ``shift`` and ``capture``, the project's clock slew measurement at
       every pin of each SRAM's clock path at each corner and mode
       (``make sram-clock-slew``), the tree and final stages' report of
       each SRAM pin's arrival against release 2.0
   * - R44
     - Low
     - Locking the whole testbench folder before the power work would
       also lock the bound fetcher check, which names fetcher registers,
       and ``tb/files.f``, which the gate check compiles. A power change
       that renames a fetcher register group would then break a check
       that could not be mended.
     - Only the files that the sign-off's bench compiles and the
       reference model are locked. The bound checks and the file list
       stay the project's own.
     - The sign-off's lock check on every landing, the fetcher and gate
       checks in CI
   * - R45
     - Medium
     - The tree stage only printed a note when the climb from the leaf
       stopped short at the fetcher's gate, and no figure bounded an SRAM
       pin's arrival. A gate hung on the net that fed the leaf buffer
       would clock its SRAM about 40 ps late at SS, and cost about 20 ps
       more hold at FF on each of its 74 inputs, with every stage
       passing.
     - A short climb stops the stage. The tree and final stages fail
       where an SRAM pin's lead over the mean register arrival at SS
       exceeds its release 2.0 lead by more than 10 ps.
     - The tree and final stages of every lane run
       (``4_cts.sram_clocks.rpt``, ``6_final.sram_clocks.rpt``)
   * - R46
     - Low
     - The specification said that an SRAM pin fed one level above the
       2.0 net comes a buffer level later than its leaf's registers. The
       gate and its buffer stand in for two buffer levels, so the pin
       arrives with them, as in release 2.0, and the sentence would have
       taken a 40 ps late pin as expected.
     - Section 10.4 says the pin arrives with its leaf's registers and
       states the 10 ps bound of R45.
     - The SRAM clock reports of R45
   * - R47
     - Low
     - The common point of an SRAM's clock and its registers' clocks
       moves one buffer up the tree, so the unshared clock path grows
       from about 76 to 154 ps at SS, and the 5% derate takes about 4 ps
       more from the read path and about 2 ps more hold at FF. The
       specification called the read path that of release 2.0.
     - Sections 8.6 and 11.3 say that the logic of the read path is
       unchanged and give the derate's cost.
     - The lane sign-off's slack check at SS and FF in every mode
   * - R48
     - Low
     - The specification said that the SRAM clocks stop in the first
       cycle of a lane reset and that the macros keep their contents. The
       enables take the reset at the end of that cycle, so a buffer write
       set up in it still takes its edge and changes the macro.
     - Section 7 says that the clocks stop from the second cycle and
       that no read after a reset returns a word written before it.
     - The testbench's resets and reset_min runs, which reset the merge
       domain in mid-traffic and compare the next units with the model

6. Release 4.0 change
=====================

Release 4.0 is the 1.15 GHz speed grade of release 3.0, with the merge
clock at 869 ps at the same slow corner, uncertainty and derates, and with
the outlines, pin and macro places, channels, spare groups and port delays
of release 3.0. The plan of the release was reviewed before the work and
gave R49 to R53. Record speed_01 times the release 3.0 layouts at 869 ps,
and its figures give the failing cases. The specification text of the
change then had one fresh review, of the requirements, the specification
and the change alone, which gave R54 to R60. Its reviewer found the
throughput, port, lane, SRAM and reset arithmetic at 869 ps right, the
skid buffer free of lost, duplicated or reordered beats with the ready
copy delayed by one cycle, and seven credits the least that serves.

.. list-table::
   :header-rows: 1
   :widths: 5 7 33 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R49
     - High
     - The 619 ps input delay counts from the mean register arrival
       ``L``, with the 5% derate on both sides, so a capture register has
       an SS path of at most 869 - 619 - 30 - 18 - 0.10 L_SS =
       202 - 0.10 L_SS and an FF path of at least 24 + 0.10 L_FF. At the
       release 3.0 top (534.6 ps at SS, 329.3 ps at FF) that is 148.5 ps
       and 56.9 ps, and hold buffers, about 2.35 times slower at SS than
       at FF, take about 134 ps at SS to give 56.9 ps at FF. The capture
       registers, behind an enable multiplexer and three hold buffers,
       missed by 56.8 ps, and ``s_axis_tready``, decided from
       ``s_axis_tvalid`` in the same cycle, by 48.2 ps.
     - Pin registers with no logic before them, and ``s_axis_tready``
       registered from the count of a two-beat skid buffer. Both clock
       trees built from SLVT buffers, which bring the top's mean arrival
       at SS down toward 450 ps. The ports are judged at the clock tree
       stage and repaired to a hold margin of their own (6 ps)
       (specification, sections 8.7, 10.4 and 11.1).
     - Record speed_01, the stream window lines of the top's clock tree
       stage (``4_cts``), the top's sign-off setup at SS and hold at FF
       on the ``s_axis`` paths
   * - R50
     - High
     - The interpolator shares four lerp units over three steps of a job.
       A register inside a lerp breaks that schedule, yet its multiply
       was the lane's worst path at 869 ps (-40.8 ps, 17 cells, in the
       netlist synthesized for 952 ps).
     - No cut in the interpolator. The path is closed in layout. The
       release 3.0 RTL synthesized at 869 ps met it, and in the frozen
       floorplan its placement kept +29.1 ps and its tree +18.4 ps.
     - The testbench against the model on RTL and netlists, the lane's
       sign-off setup at SS
   * - R51
     - Medium
     - The lane's starting utilization must stay within 2 points of 52%
       in a frozen outline. The release 3.0 lane starts at 51.53%, and
       211 um2 of added cells take it to 54%, where the floorplan stage
       stops, so pipeline cuts in the lane cannot be afforded.
     - No pipeline cut in the lane. The registered gate enables add 2
       flip-flops.
     - The floorplan stage's starting utilization check (51.99% for the
       release 3.0 RTL synthesized at 869 ps)
   * - R52
     - Medium
     - The locked testbench holds the output pace exactly. A cut that
       changes a pixel's pace, the row turnaround, the credits or the
       queue of the normalizer fails runs that cannot be changed.
     - Only fixed latency is added, one input cycle. The pace, the
       turnaround, the credits and the queue are unchanged
       (specification, sections 8.7 and 8.8).
     - The locked tile_edges and reset_min runs on RTL and netlists, the
       workload figure of 496
   * - R53
     - Medium
     - The writer's gate enable missed setup by 5.1 ps at 952 ps after
       global routing. The gate's clock pin leads its registers by about
       150 ps, and the enable held a term formed in the same cycle.
     - The writer's and the fetcher's enables are flip-flops decoded one
       cycle early (specification, section 8.5).
     - The gating-check slack in the timing record and at sign-off, the
       gate check with its planted faults
   * - R54
     - High
     - The specification named the fetcher's ``row_end`` as the writer
       enable's term for ``row_start`` and ``unit_done`` without saying
       which cycle it is. Read as any other cycle, the writer's gate stays
       closed in the ``row_start`` cycle of a turnaround in which no word
       moves, the writer misses the row start, and the lane stalls.
     - No RTL change: ``row_end`` is the cycle of a row's last window
       row, and the fetcher sets ``row_start`` and ``unit_done`` at the
       edge that ends it. Section 8.5 now says so.
     - The gate check's assertion that each registered enable is high in
       every cycle of its same-cycle terms, in every testbench run, and
       its planted fault without ``row_end``
   * - R55
     - Medium
     - The input stream's window derated only the clock arrival. The 5%
       derate acts on the pin path's hold buffers too, which takes about
       13 ps from the window, so a pin register clocked after the mean or
       padded to a wide hold margin misses setup.
     - Section 11.1 says so. The input ports are repaired to 6 ps of hold,
       and the ECO takes a short pin's hold buffers to SLVT cells while it
       keeps 2 ps of hold.
     - Top sign-off setup at SS and hold at FF on the ``s_axis_*`` paths
   * - R56
     - Low
     - The reset asserts at once but ``s_axis_tready`` clears at the next
       edge, so a beat can transfer at that edge and is then discarded,
       while the interface said that nothing is accepted in a merge reset.
       Release 3.0 behaved the same.
     - No RTL change. The interface document states the discarded beat,
       as R22 states the AHB-Lite case.
     - The testbench's resets and reset_min runs against the model
   * - R57
     - Low
     - The specification called the ready copy a copy of
       ``s_axis_tready``. A copy taken in the same cycle loses one beat and
       counts another twice.
     - Section 8.7 says that the copy is ``s_axis_tready`` delayed by one
       cycle, which the RTL does.
     - The skid buffer's assertions and the distributor's unit test
   * - R58
     - Low
     - The specification did not say over which cycles
       ``bench_pixels_per_kcycle`` is taken. Over the whole workload run
       of nine rows it would read about 354, under the 474 required.
     - Section 9 says that the testbench measures over the steady state,
       from every lane's first output beat to the first unit's last beat.
     - The workload run's figure, 496
   * - R59
     - Low
     - ``merge_rst_n`` now feeds the gate enable registers of the lane as
       well as its own register, so the lane's reset pin has logic behind
       it that the lane port section did not cover.
     - Section 5 says so. The path is timed against the lane's 60% port
       budget like every lane port.
     - Lane sign-off setup at SS on the ``merge_rst_n`` paths
   * - R60
     - Low
     - The specification called 348 ps the scan output's budget. That is
       its external delay, and 491 ps remain inside the block.
     - Section 15 gives both.
     - Top sign-off setup at SS on the ``scan_out`` paths

7. Release 5.0 compact top
==========================

Release 5.0 adds the compact top ``mfsr_compact``, the same module
``mfsr`` with the release 4.0 lane in an outline of at most 124,000 um2
in the same 2:1 shape, built beside the release 4.0 top. Its plan was
reviewed before the work and gave R61 to R63.

.. list-table::
   :header-rows: 1
   :widths: 5 7 33 33 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R61
     - High
     - A 2:1 die of at most 124,000 um2 is at most 249.0 um high. With
       the release 4.0 margins and three rows, each over a channel of its
       own, the stack is 256.3 um, and a separation of a few um between
       two rows that share a channel already overruns the slot.
     - Rows 1 and 2 are mirrored, so that rows 0 and 1 face one shared
       channel and row 2 faces the channel between rows 1 and 2, with no
       channel at the south edge: 493.02 x 246.51 um (121,535 um2) on the
       row and site grid. The arrangement with only the middle row
       mirrored (497.34 x 248.67 um) was laid out first and left, since
       its clock tree reached the south row's gates through the strips
       and put the mean register arrival 60 ps later at SS.
     - Records compact_01 and compact_02, the shared channel's use at
       global route, the floorplan check's channel widths, the
       ``die_area_um2`` goal of the compact sign-off
   * - R62
     - Medium
     - The outline fixes the strips at about 33 to 36 um. The release 4.0
       spare grid puts strip groups at a quarter and three quarters of
       each strip, and a group needs 10 um of row east of its site, so
       the outer column finds no strip row and its groups fall into
       channel rows or are not placed at all.
     - The compact top's strip groups stand in one column of eight in
       each strip, and the floorplan check takes the columns and rows
       from the same settings. Register block groups whose sites fall in
       the same rows are moved north past each other, as the check
       expects. The release 4.0 top keeps its grid.
     - The floorplan check on the compact top, with a strip group moved
       12 um and a register block group moved 10 um refused
   * - R63
     - Medium
     - The compact top keeps the cell name ``mfsr``, so both tops'
       netlists, DEFs, abstracts, Liberty views and GDS name one cell
       with two outlines. A hand-off folder named by the cell would be
       overwritten, and a library holding both resolves ``mfsr`` to one
       of two abstracts.
     - The hand-off folder is named by the level (``mfsr_compact``) and
       its files by the cell. The hand-off check compares every view's
       cell name with the module and every physical view's outline with
       the level's die. The integration notes say that the two macros
       must never share one library.
     - ``make handoff`` and its check on all three levels, and the
       compact folder with the release 4.0 abstract in it refused on the
       outline
