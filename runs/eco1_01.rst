..
   ==================================================================
   eco1_01.rst : release 1.1 ECO on the routed release 1.0 top
   ==================================================================

==========================================================
Runs top_eco1_01 to top_eco1_03 and signoff_eco1_01
==========================================================

1. Change
=========

Release 1.1 answers a transfer to an unmapped register address with the
two-cycle AHB-Lite ERROR response (interface description, section 3.2).
``eco/eco1/rtl.patch`` adds two flops to the register block,
``response_first`` (reset 0) and ``response_okay`` (reset 1), with the
decode of the address phase in front of them. ``ahb_hreadyout`` and
``ahb_hresp`` are their inverted outputs, so each port is driven by a
flop's QN pin. ``eco/eco1/tb.patch`` changes the testbench to match.

The patched top synthesizes to 22,501 cells. ``scripts/eco_cone.py``
compared it with the release 1.0 netlist and found two new registers and
no removed one, and took their fan-in cones::

   eco_cone: 2 new registers, 9 logic cells, 15 boundary nets, 10 new nets, 2 outputs

The boundary nets are ten address bits, ``ahb_hsel``, ``ahb_htrans[1]``,
``ahb_hready``, the fabric reset synchronizer's output and the new
``response_first`` output. The estimate for the goals, made from that
list, was 11 cells and about 30 nets, with hold buffers on top.

The patched bench passes all fourteen runs on the patched RTL
(``make bench-eco1``, 28 s of runs). Its ``ahb_error`` run failed on the
release 1.0 RTL (8,452 misses), and so did the ``errors`` run (64). It also
failed on each of eleven faults planted in copies of the patched RTL:
either decode boundary moved by one word, address bits above 8 ignored,
no second ERROR cycle, the ERROR start ignoring ``ahb_hready``,
``ahb_htrans`` or ``ahb_hsel``, the two outputs swapped, no reset of the
response flops, an asynchronous reset of them, and word 0x01C decoded as
``ID``.

2. Layout
=========

``flow/top/9_eco1.tcl`` starts from ``build/pnr/top/7_eco.odb``. The cells
that it added, removed and placed are listed below (report
``9_eco1.rpt`` of run top_eco1_03).

=========================================  =======================  ================  ==========================
Cells                                      Kind                     Place (um)        Reason
=========================================  =======================  ================  ==========================
``_39702_``, ``_39703_``                   HB1xp67, removed         north-west pins   port buffers of the ties
``_39681_``, ``_39703__11133``             TIEHI, TIELO, removed    same              left without loads
``u_regblock.response_first$_DFF_P_``,     SDFHx1                   17.3, 255.7       beside the two output
``u_regblock.response_okay$_DFF_P_``                                17.4, 256.0       pins on the north edge
``eco1_24802`` to ``eco1_39449`` (9)       decode and next state    34.8 to 35.7,     between the buffered
                                                                    230.3 to 230.9    address nets and the flops
``hold24746`` to ``hold24755`` (10)        BUFx4, BUFx2             17.0 to 18.0,     hold of the port inputs
                                                                    255.2 to 257.3;   and the scan input
                                                                    one at 30.4, 190
=========================================  =======================  ================  ==========================

The flops hang on ``clknet_leaf_1_fabric_clk``, the leaf of the nearest
fabric flop (``u_regblock.write_pending``), and join chain 55 right behind
it, ahead of ``u_regblock.irq``, which makes the chain 491 flops long. The
picture below shows the corner, with the added cells boxed in yellow
(``doc/images/eco1_corner.png``, drawn by ``scripts/eco_picture.tcl``
through ``make eco1``).

.. image:: ../doc/images/eco1_corner.png
   :width: 300

Every start cell was locked while the new cells were legalized. Filler
cells gave way where the new cells went and were inserted again.

3. Timing
=========

The stage times the layout on its own extraction before and after. The
sign-off figures of the start and the ECO layout are given beside them.

======================  =========  =========  =========  =========
Figure                  func SS    func FF    shift SS   shift FF
======================  =========  =========  =========  =========
Setup before (stage)    +13.0      +141.1     +506.0     +742.4
Hold before (stage)     +25.5      +8.8       +25.5      +8.8
Hold, cells inserted    +10.6      -38.9      +10.6      -38.9
Setup after (stage)     +13.0      +141.1     +506.0     +742.4
Hold after (stage)      +25.5      +8.6       +25.5      +8.6
Setup, signoff_top_07   +10.1      +141.6     +512.3     +744.8
Hold, signoff_top_07    +37.2      +9.7       +37.2      +9.7
Setup, signoff_eco1_01  +10.1      +141.6     +512.3     +744.8
Hold, signoff_eco1_01   +37.2      +4.6       +37.2      +4.6
======================  =========  =========  =========  =========

All figures are in ps. The new flops sit 66 um from the clock leaf, so
their clock comes late, and with the cells only inserted the port paths
into them missed hold by 38.9 ps at FF. Ten hold buffers mended that. The
sign-off's worst hold is now one of those paths::

   hold/func/FF  0.004631 ns (at least 0), ahb_hsel to u_regblock.response_okay$_DFF_P_/D

The stage read 8.6 ps there, and the sign-off 4.6 ps, as on the release
1.0 port paths, where the two extractions differ by a few picoseconds.
``ahb_hreadyout`` leaves its flop 424 ps after the clock edge at SS
(output hold +28.6 ps at FF).

Power on the workload is unchanged at 376.7 mW (estimate), and the drop
at 2.05%.

4. Sign-off
===========

``signoff run signoff/mfsr_eco1.toml --record`` on commit ``8ef2cae`` with
the layout above gave SIGNOFF PASS (run signoff_eco1_01)::

   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mfsr_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================  ==========  ===============================
Figure                      Goal        signoff_eco1_01
==========================  ==========  ===============================
cells_moved                 0           0
cells_added                 <= 24       21
cells_removed               n/a         4 (listed under except)
nets_rerouted               <= 40       40
Mutants, all and control    85%, 70%    28/30, 17/20
Coverage, lines, branches   90%         99.6%, 99.5%
==========================  ==========  ===============================

No mutant of the drawn sixty fell in the new logic. The survivors are
those of release 1.0 (record mutants_02).

5. Failures on the way
======================

* top_eco1_01 stopped on its own check: ``repair_design`` over the whole
  top resized five start cells and buffered eight release 1.0 nets. The
  stage now repairs hold with buffers only (``-skip_size_down``) and
  leaves slew and load to the sign-off's electrical check, which passes.
* top_eco1_02 stopped on the same check, which counted seven filler cells
  whose master changed where the new cells went. Filler cells are now
  counted apart (198 changed in top_eco1_03), and the sign-off's frozen
  placement does not count them either.
* The sign-off's layout reader refused the start database (schema
  revision 0.139 against 0.129), so ``[frozen]`` starts from
  ``7_eco.def``, which the same stage writes.
* The first bench build of the patched copy missed the gate check's
  bench, which ``tb/files.f`` lists. The copy now holds ``tests/gates``.
* ``nets_rerouted`` equals its bound of 40, which was set from the
  estimate above with ten nets in hand for hold buffers and ties.

6. Own checks
=============

The project's own checks on the same layout all passed:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
``make eco1-scan-check``               every chain shifts, chain 55 with 491 flops
``make eco1-flat-timing``              setup +10.1 ps (SS), hold +4.6 ps (FF), both
                                       modes, the same worst paths as sign-off
``make eco1-count``                    38,159 cells, 0 outside the list, SLVT 15.30%
``make eco1-floorplan``                pass, 0 misses
``make eco1-reset-x``                  pass on the routed netlists with kit models
=====================================  ==============================================

7. Not done
===========

The hold of the new port paths at FF (+4.6 ps) is the block's thinnest.
The stage repairs to a 5 ps threshold on its own extraction; aiming at
the port margin of 10 ps would have buffered release 1.0 port paths too,
outside the change.
