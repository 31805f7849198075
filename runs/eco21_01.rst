..
   ==================================================================
   eco21_01.rst : release 2.1 metal-only ECO on the routed 2.0 top
   ==================================================================

=====================================
Runs top_eco2_01 and signoff_eco2_01
=====================================

1. Change
=========

Release 2.1 answers a write to a read-only register with the two-cycle
ERROR response (interface description, section 3.2). ``eco/eco2/rtl.patch``
adds one term to ``error_start`` in the register block::

   assign request_read_only = (request_word == WORD_ID)
                            | (request_word == WORD_STATUS)
                            | (request_word >= WORD_COUNT_FIRST);
   assign error_start       = address_valid & (~request_mapped | (ahb_hwrite & request_read_only));

``eco/eco2/tb.patch`` extends the testbench's response model and its
``ahb_error`` run (section 5). The patched RTL synthesizes to 22,629 cells
as the equivalence reference and is not laid out.

The change was made on the routed release 2.0 top (``7_eco.odb`` of commit
``b78f150``'s flow) by the stages ``9_eco2`` (edit and timing before
routing), ``9_eco2_route`` (scratch routing session), the DEF splice and
``9_eco2_final`` (checks, database, extraction, timing after), at the
committed 4 threads. The whole chain took under a minute, the views and
GDS about five.

2. Spare cells and nets
=======================

The stage found the tapped nets by query and printed them::

   top 9_eco2: taken_write  net net22754
   top 9_eco2: error_start  net net6405
   top 9_eco2: word0        net net888
   top 9_eco2: word1        net net889
   top 9_eco2: word2        net net17908
   top 9_eco2: word3        net net17912
   top 9_eco2: word4        net net17904
   top 9_eco2: 13 nets changed, 5 spare cells used

The taken write term is the data input net of ``write_pending``, behind
its 2.0 hold buffer, and each word address bit is the net at the data
selector of its ``word_address`` register, behind the 2.0 hold buffers of
bits 2 to 4. ``error_start`` is the first net back from
``response_first``'s data input through its five hold buffers that also
feeds ``response_okay``'s next-state gate. All five gates came from
``regblock0``, the group nearest ``write_pending``, so no west-strip
group was used. The cells used are listed below.

=========================  =========================================  ======================================
Spare cell                 Inputs                                     Output net
=========================  =========================================  ======================================
``spare_regblock0_xor2``   word1, word0                               ``u_regblock.eco_word_low_differ``
``spare_regblock0_nor2``   word2, XOR2 output                         ``u_regblock.eco_word_id_status``
``spare_regblock0_ao22``   taken write and word3, taken write and     ``u_regblock.eco_write_counter``
                           word4
``spare_regblock0_ao21``   taken write and NOR2 output, AO22 output   ``u_regblock.eco_write_read_only``
``spare_regblock0_or2``    ``error_start``, AO21 output               ``u_regblock.eco_error_start``, to the
                                                                      loads that ``error_start`` had
=========================  =========================================  ======================================

The 13 changed nets are the 13 of the goal's derivation (specification,
section 16.1): the five address nets, the taken write net, the five gate
outputs, ``error_start`` and ``spare_regblock0_tie``. The sign-off's
frozen check counted the same::

   pass nets_rerouted: 13 (at most 13)
   pass cells_added: 0 (at most 0)     pass cells_removed: 0 (at most 0)
   pass cells_resized: 0 (at most 0)   pass cells_moved: 0 (at most 0)
   pass base_layers: 0 changes         pass clock_tree: 0 changes

The scratch session held 40,198 nets as special wiring and routed the 13
nets with no violation. Their wiring, spliced into the patched DEF, lies
on the layers listed below (``reports/9_eco2.layers.rpt``). Most of it is
the new ``error_start`` net on M5, which runs 77 um from ``regblock0`` to
the response flip-flops at the north edge. No wire or via above M6 changed.

=======  ==========  =======  ======
Layer    Wire (um)   Via      Count
=======  ==========  =======  ======
M2       21.77       VIA12    44
M3       18.01       VIA23    35
M4       23.08       VIA34    26
M5       280.08      VIA45    25
M6       8.67        VIA56    2
=======  ==========  =======  ======

``doc/images/eco2_corner.png`` shows the register block corner (x 14 to
40 um, y 174 um to the north edge) with the five spares boxed in yellow
and the changed nets' wiring in cyan.

3. Timing
=========

The layout tools' timer, on the 2.0 extraction before the change and on
the extraction of the final ECO database after it, gave the figures below
(``reports/9_eco2.endpoints_*.rpt``). Before routing, the changed nets
were timed with pin loads only, which shortens their hold, and gave
86.6 ps and 62.0 ps of hold at FF on the two response flip-flops. Shift
and capture have the same hold as ``func`` at each corner, and setup
about 4.75 ns more.

==================================  ======  ==============  ==============  ==============  ==============
Endpoint or path                    Corner  Setup, 2.0      Setup, 2.1      Hold, 2.0       Hold, 2.1
==================================  ======  ==============  ==============  ==============  ==============
whole block                         SS      +25.6 ps        +25.6 ps        +25.2 ps        +25.2 ps
whole block                         FF      +142.5 ps       +142.5 ps       +6.8 ps         +6.8 ps
``response_first/D``                SS      +739.7 ps       +414.6 ps       +145.5 ps       +276.6 ps
``response_first/D``                FF      +964.1 ps       +806.6 ps       +23.0 ps        +91.4 ps
``response_okay/D``                 SS      +746.7 ps       +420.7 ps       +131.9 ps       +222.6 ps
``response_okay/D``                 FF      +971.3 ps       +811.3 ps       +22.6 ps        +62.1 ps
``write_pending/D``                 FF      +973.4 ps       +965.0 ps       +16.2 ps        +24.6 ps
through ``spare_regblock0_xor2/Y``  FF      n/a             +917.2 ps       n/a             +92.0 ps
through ``spare_regblock0_ao22/Y``  FF      n/a             +806.6 ps       n/a             +121.6 ps
through ``spare_regblock0_or2/Y``   FF      n/a             +806.6 ps       n/a             +86.4 ps
==================================  ======  ==============  ==============  ==============  ==============

Every new path runs through the 2.0 hold buffers of the response
flip-flops, so its hold at FF is at least 86 ps in every mode and no
spare buffer was needed. The setup of the response flip-flops fell by
about 325 ps at SS, since the longest path now runs from ``ahb_htrans[1]``
through ``write_pending``'s padded input, AO22, AO21, OR2 and the 77 um
net, and keeps 414.6 ps.

The sign-off gave the same worst slacks as release 2.0's ``signoff_top_37``
in every mode and corner: setup +23.3 ps (func, SS), hold +6.5 ps (func,
FF, a scan hop in the normalizer's divider), and +6.5 ps of hold also in
shift and capture. The worst hold on ``fabric_clk`` at FF is a scan hop
into ``response_okay/SI``: +10.2 ps in release 2.0 and +10.0 ps in 2.1,
in all three modes. No clock net was routed again.

4. Sign-off and own checks
==========================

``signoff run signoff/mfsr_eco2.toml --record`` (run ``signoff_eco2_01``,
30 minutes) ended::

   PASS  frozen       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed     lines 99.579 %, branches 99.456 %
   PASS  mutants      2 of 2 items passed     28 of 30, control 17 of 20
   PASS  equiv        6 of 6 items passed
   PASS  slack        57 of 57 items passed
   PASS  ir           2 of 2 items passed     VDD 1.7919 %, VSS 2.0554 % (at most 2.25)
   PASS  goals        8 of 8 items passed
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS mfsr_eco2: 31 passed; not applicable: antenna, rebuilt, record

Power on the workload is 377.99 mW against 2.0's 377.99 mW, wire length
383,735 um against 383,516 um. The mutant draw is that of the 2.0 top,
with the same five survivors (``runs/mutants_02.rst``), and none of its
mutants fell in the new term. The four planted faults of the term stand
for it and were each caught by the bench::

   read_answered_error       caught by test=workload: MISS AHB hreadyout 0 hresp 1 hrdata 00000002 at address 00c, expected 1 0
   hwrite_ignored            caught by test=ahb_error: MISS AHB hreadyout 1 hresp 0 hrdata 00000000 at address 000, expected 0 1
   ro_word_left_out          caught by test=ahb_error: MISS AHB hreadyout 1 hresp 0 hrdata 00000000 at address 04c, expected 0 1
   writable_taken_read_only  caught by test=workload: MISS AHB hreadyout 0 hresp 1 hrdata 00000000 at address 014, expected 1 0

The project's own checks on the ECO layout, with the 2.0 lanes, all
passed:

=====================================  ===============================================================
Check                                  Result
=====================================  ===============================================================
Scan shift (``make eco2-scan-check``)  6,907 flip-flops in chains, every top chain and lane link, PASS
Four-state reset (``eco2-reset-x``)    routed ECO netlist with the 2.0 lane netlist, PASS
Flat timing (``eco2-flat-timing``)     SS and FF in func, shift and capture, worst hold +6.5 ps, pass
Routed counts (``eco2-count``)         38,609 cells, 0 outside the list, SLVT 16.28%, 5 spares used
                                       (XOR2, NOR2, AO22, AO21, OR2), 395 left
Floorplan (``eco2-floorplan``)         25 of 25 spare groups in place, 0 misses
Hand-off (``make handoff``)            ``build/handoff/release_2.1``, HANDOFF CHECK PASS for both
                                       levels
=====================================  ===============================================================

5. What failed on the way
=========================

* The first edit run stopped with "no word address register for bit 0":
  the register name was built with a Tcl format string in braces, which
  kept the backslashes before the brackets. The name is now built in
  quotes.
* The first routed counts listed every spare cell as used, because the
  script read only the first line of each DEF net. It now reads each net
  to its semicolon, and the 2.0 top reads 0 used.
* The corner picture stopped twice: on a Tcl function name, and because
  OpenROAD's Tcl has no wire shape iterator. The routing session now
  writes the changed nets' wire segments, which the picture script draws.

6. Not checked
==============

* The pre-route timing gives the changed nets no wire, and is only a
  first look. The routed figures above are the layout tools' own, and the
  sign-off's are those of section 3.
* The splice script checks that each spliced net keeps its pins, and the
  frozen check finds any other net changed, but no planted fault has been
  run against the splice itself.
* The bench checks ``DONE_COUNT_k`` and ``STALL_COUNT_k`` reads at their
  value 0 only in the new sequences, and one seed of the ERROR run.
