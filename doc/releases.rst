..
   ==================================================================
   releases.rst : releases of the merger and their sign-off
   ==================================================================

======================
Windsock-MFSR releases
======================

Windsock-MFSR has been released eight times. Release 1.0 was the first
implementation of both levels, release 1.1 added the ERROR response to
unmapped register addresses as an ECO on the routed release 1.0 top,
release 2.0 implemented both levels again with that response in the RTL,
release 2.1 added the ERROR response to writes to read-only registers as
a metal-only ECO with spare cells on the routed release 2.0 top, and
release 3.0 implemented both levels again with a clock gate for each
SRAM, to lower the workload power, and the release 2.1 response in the
RTL, release 4.0 is the 1.15 GHz speed grade of release 3.0, release
5.0 adds the compact top ``mfsr_compact`` beside the release 4.0 top, and
release 5.1 holds ``irq`` low while ``STATUS.APPLIED`` is 0, with both
tops laid out again (section 9). Each release is rebuilt from a clean
checkout of its commit, and each was judged by a release run from such a
checkout, and tagged after its sign-off with ``--release``.

1. Releases
===========

The releases, their tags and the commits that build them are listed
below.

=======  ======  ===========  =================================================
Release  Tag     Commit       Change
=======  ======  ===========  =================================================
1.0      v1.0    ``ce056ca``  first release of both levels
1.1      v1.1    ``9a706b2``  ERROR response on unmapped addresses, as an ECO
                              on the routed release 1.0 top
2.0      v2.0    ``b78f150``  both levels implemented again with the ERROR
                              response in the RTL, spare cells, the capture
                              mode and lane views on the sign-off's extraction
2.1      v2.1    ``302bb4d``  ERROR response to writes to read-only registers,
                              as a metal-only ECO with spare cells on the
                              routed release 2.0 top
3.0      v3.0    ``d2d2964``  both levels implemented again with a clock gate
                              for each SRAM and the release 2.1 response in
                              the RTL, at the release 2.0 pin places
4.0      v4.0    ``80f5f84``  the 1.15 GHz speed grade (869 ps): input pin
                              registers behind a two-beat buffer, registered
                              gate enables, SLVT clock trees
5.0      v5.0    ``b1a7909``  the compact top ``mfsr_compact`` (493.02 x
                              246.51 um, 121,535 um2) beside the unchanged
                              release 4.0 top and lane
5.1      v5.1    ``971117a``  ``irq`` held low while ``STATUS.APPLIED`` is 0,
                              both tops laid out again with the release 4.0
                              lane
=======  ======  ===========  =================================================

2. Release 1.0
==============

2.1 Design and build
--------------------

Release 1.0 is the first release of ``mfsr_lane`` and ``mfsr``. It
answered a transfer to an unmapped register address with OKAY, held no
spare cells and timed scan in the shift mode only. It is built by commit
``ce056ca`` (tag ``v1.0``) with ``make signoff`` from a clean checkout of
that commit. The RTL and constraints of that commit are those of the
clean run of commit ``b208df9`` (record ``signoff_07``), and its flow
differs only in where the ECO stage takes the router's own hold-repair
option from.

2.2 Sign-off figures
--------------------

The figures of release 1.0 come from the clean run of commit ``b208df9``
(``signoff_07``), and the full-frame figures from ``make regress`` in run
``regress_02``. They are listed beside those of release 2.0 in
section 4.2.

2.3 Release run
---------------

The release run (record ``release_01``) ran the steps below from a clean
checkout of ``ce056ca``, with the verdicts shown.

==================================================  ===============================
Step                                                Verdict
==================================================  ===============================
``make signoff``                                    SIGNOFF PASS at both levels,
                                                    every own check passed
``signoff run signoff/mfsr_lane.toml --release``    SIGNOFF PASS
``signoff run signoff/mfsr.toml --release``         SIGNOFF PASS
``make handoff``                                    HANDOFF CHECK PASS at both
                                                    levels
``make regress``                                    REGRESS PASS, 16,848,468 cycles
==================================================  ===============================

3. Release 1.1
==============

3.1 Design and build
--------------------

Release 1.1 answers an AHB-Lite transfer to an unmapped register address
with the two-cycle ERROR response (Windsock-MFSR interface, section 3.2).
``ahb_hreadyout`` and ``ahb_hresp`` come from two new flops in the
register block, and every listed register behaves as in release 1.0. The
change was made as an ECO. The RTL and testbench changes are patches in
``eco/eco1`` that make applies to a copy, and the patched RTL is
synthesized on its own as the reference. The scripted stage
``flow/top/9_eco1.tcl`` then copies the new registers' cones into the
routed release 1.0 top without moving any of its cells. The lanes keep
their release 1.0 layout and views. The plan of the change had one
review, whose findings are R21 to R25 (Windsock-MFSR design review,
section 2).

Release 1.1 is built by commit ``9a706b2`` (tag ``v1.1``) from a clean
checkout of that commit with ``make final-lane final-top eco1``, its
sign-off with ``signoff run signoff/mfsr_eco1.toml`` and ``make
handoff``, as its release run did. Its patches, ECO stage and sign-off
configuration are not on the current main, where release 2.0 holds the
same ERROR response in the RTL.

3.2 Sign-off figures
--------------------

The figures below come from ``signoff run signoff/mfsr_eco1.toml
--record`` on commit ``8ef2cae`` (run ``signoff_eco1_01``, record
``eco1_01``), and from the project's own checks of the same layout.

==================================  ====================  ==================
Target                              Limit or goal         Release 1.1 top
==================================  ====================  ==================
Merge clock setup at SS             slack >= 0            +10.1 ps
Hold at FF                          slack >= 0            +4.6 ps
Start cells moved                   0                     0
Cells added                         <= 24                 21
Nets routed again                   <= 40                 40
Static IR drop                      2.25%                 2.05%
Coverage, lines and branches        >= 90%                99.6%, 99.5%
Mutants caught, all and control     85%, 70%              28/30, 17/20
Cells outside the approved list     0                     0
SLVT share of instances             <= 25%                15.30%
Scan chain 55                       every chain shifts    491 flip-flops
Four-state reset, routed netlists   no unknown output     pass
==================================  ====================  ==================

Power on the workload stays at 376.7 mW (estimate).

3.3 Release run
---------------

The release run (record ``release_02``) rebuilt both release 1.0 levels
from a clean checkout of ``9a706b2`` and ran the steps below.

==========================================  ===================================
Step                                        Verdict
==========================================  ===================================
Lane sign-off, ``--release``                SIGNOFF PASS
ECO configuration sign-off, ``--release``   SIGNOFF PASS
Own checks of the ECO layout                pass
Release 1.1 hand-off                        HANDOFF CHECK PASS
``make signoff`` of release 1.0             not run
``make regress``                            not run
==========================================  ===================================

``make signoff`` of release 1.0 was left out for want of time, and ``make
regress`` was not run because the ERROR response lies outside its
register accesses. No input of the release 1.0 build has changed since
``v1.0``, whose release run passed both, and the top's layout came out
with the same figures.

3.4 Open items
--------------

Three items stayed open for release 1.1. The hold of the new port paths
was thin (+4.6 ps at FF, ``ahb_hsel`` into ``response_okay``), the
rerouted nets were at their bound of 40, and review finding R22 stayed
open. Release 2.0 keeps R22.

4. Release 2.0
==============

4.1 Design and build
--------------------

Release 2.0 is the production base for later metal-only changes. It holds
the release 1.1 ERROR response in the RTL, 20 spare cell groups in each
lane and 25 at the top (Windsock-MFSR specification, section 16), a timed
scan capture mode (Windsock-MFSR specification, section 15.1) and lane
timing views extracted as the sign-off extracts them. The plan of the
change had two reviews, whose findings are R26 to R36 (Windsock-MFSR
design review, section 3).

Release 2.0 is built by commit ``b78f150`` (tag ``v2.0``) with ``make
signoff`` and ``make regress`` from a clean checkout of that commit. The
commits between it and the record of its release run change only
documents, pictures and run records.

``make handoff`` builds one folder for each level under ``build/handoff``.
It holds the GDS, the LEF abstract, Liberty at the slow, typical and fast
corners, the routed netlist with and without power pins, SPEF at each
corner, the SDC of the ``func``, ``shift`` and ``capture`` modes, the
routed database and its DEF, and a cell count with the limit and the
spare cells beside each figure. Its check fails on a missing or empty
view or one that names the wrong design, corner or mode. None of these
views is committed. The Windsock-MFSR integration notes describe them for
chip integration.

4.2 Sign-off figures
--------------------

Every release 2.0 figure comes from the sign-off runs ``signoff_lane_24``
and ``signoff_top_37`` on the layouts of commit ``b78f150`` and from the
project's checks of the same layouts (record ``layout20_01``). The 1.0
figures come from the clean run of commit ``b208df9`` (``signoff_07``).
The full-frame figures come from ``make regress``, in the release run
``release_03`` (2.0) and in run ``regress_02`` (1.0). The targets of the
requirements and the specification are listed below against both
releases.

=================================  ====================  ===============  ===============  ===============  ===============
Target                             Limit                 Lane 2.0         Top 2.0          Lane 1.0         Top 1.0
=================================  ====================  ===============  ===============  ===============  ===============
Merge clock, setup at SS, 5% OCV   952 ps, slack >= 0    +50.1 ps         +23.3 ps         +40.9 ps         +10.1 ps
Hold at FF, 8 ps uncertainty       slack >= 0            +17.2 ps         +6.5 ps          +9.5 ps          +9.7 ps
Shift and capture setup at SS      10 ns, slack >= 0     +3,696 ps        +583 ps          shift only       shift only
Shift and capture hold at FF       slack >= 0            +17.2 ps         +6.5 ps          shift only       shift only
Throughput, workload run           >= 474 px/kcycle      496              496              496              496
Throughput, whole frame            <= 17,500,000 cycles  n/a              16,848,468       n/a              16,848,468
Static IR drop                     0.75% lane,           0.27%            2.06%            0.24%            2.05%
                                   2.25% top
Workload power (estimate)          none                  60.5 mW          378.0 mW         60.4 mW          376.7 mW
Cells outside the approved list    0 per level           0                0                0                0
SLVT share of instances            <= 25% per level      4.36%            16.28%           5.48%            15.31%
Spare groups, spare cells          about 1%              20, 320 (0.96%)  25, 400 (1.04%)  none             none
Routed standard cells              none                  33,347           38,609           n/r              n/r
Synthesized cells (plan)           25,000 / 14,000       28,588           22,495           28,588           22,611
Starting utilization of the lane   52% +- 2 points       52.17%, 52.63%   n/a              52.17%           n/a
                                                         with spares
Die area, frozen outline           15,129 / 133,810 um2  15,129.4 um2     133,810.0 um2    same             same
DRC and LVS                        no error              pass             pass             pass             pass
Coverage, lines and branches       >= 90%                99.7%, 99.6%     99.6%, 99.5%     99.7%, 99.6%     99.6%, 99.5%
Mutants caught, all and control    85%, 70%              27/30, 19/20     28/30, 17/20     27/30, 19/20     28/30, 17/20
Scan chains, flip-flops a chain    <= about 1,000        867 to 871       497 to 916       862 to 866       489 to 910
Four-state reset, RTL and gates    no unknown output     pass             pass             pass             pass
Flat timing, 3 modes, SS and FF    slack >= 0            n/a              +23.3, +6.5 ps   n/a              +10.1, +9.5 ps
Floorplan check with spare groups  every group found     20 of 20         25 of 25         n/a              n/a
=================================  ====================  ===============  ===============  ===============  ===============

In the table, n/r marks a figure that the release 1.0 record does not
give. The top's worst hold slack in release 2.0 (+6.5 ps at FF) is
thinner than release 1.0's +9.7 ps. On the lane's boundary paths the
release 2.0 flat timing differs from the top's sign-off by -1.3 to
+2.5 ps in every mode and corner, where release 1.0's lane views
differed by up to 15 ps.

4.3 Release run
---------------

The release run (record ``release_03``) ran the steps below from a clean
checkout of ``b78f150``. Its layouts came out byte for byte equal to
those of the sign-off runs of section 4.2.

==========================================  ===================================
Step                                        Verdict
==========================================  ===================================
``make signoff SIGNOFF_ARGS=--release``     SIGNOFF PASS for both levels in
                                            all three modes, the record check
                                            included, and all 18 steps with
                                            every own check
``make regress``                            16,848,468 cycles for a whole
                                            frame, 492 pixels per 1,000 cycles
``make handoff``                            pass
==========================================  ===================================

5. Release 2.1
==============

5.1 Design and build
--------------------

Release 2.1 answers a write to a read-only register with the two-cycle
ERROR response (Windsock-MFSR interface, section 3.2). The release 2.0
RTL, constraints and layout scripts stay as they are, and the RTL and
testbench changes are the patches under ``eco/eco2``, which ``make``
applies to a copy. The top is the release 2.0 top with five spare cells of
``regblock0`` wired into the register block's ERROR start term and 13
nets routed again (Windsock-MFSR specification, section 16.1). The lanes
are the release 2.0 lanes. Commit ``302bb4d`` (tag ``v2.1``) builds it
with ``make signoff`` from a clean checkout, which also rebuilds release
2.0, and ``make handoff`` gathers it into ``build/handoff/release_2.1``.

After release 2.1 the change was written into the register block and the
testbench as the patches gave it, and the patches, the ECO stages and the
ECO's configuration left main. Release 2.1 is rebuilt from its own commit
``302bb4d`` only, never from a later one. Its four planted faults of the
read-only term stay in the top's sign-off configuration.

5.2 Sign-off figures
--------------------

The ECO's sign-off run ``signoff_eco2_01`` gave the figures below (record
``eco21_01``). The lane's are those of release 2.0.

=================================  ===================  ====================
Figure                             Release 2.0 top      Release 2.1 top
=================================  ===================  ====================
Setup at SS, func                  +23.3 ps             +23.3 ps
Hold at FF, every mode             +6.5 ps              +6.5 ps
Shift and capture setup at SS      +583 ps              +583 ps
Fabric clock hold at FF            +10.2 ps             +10.0 ps
Static IR drop, worst rail         2.06%                2.06%
Workload power (estimate)          378.0 mW             378.0 mW
Cells added, removed, resized,     n/a                  0, 0, 0, 0
moved
Nets routed again                  n/a                  13 (goal at most 13)
Spare cells used                   none                 5 of 400
Synthesized cells                  22,495               22,629 (reference
                                                        only)
Coverage, lines and branches       99.6%, 99.5%         99.6%, 99.5%
Mutants caught, all and control    28/30, 17/20         28/30, 17/20
Planted faults of the new term     n/a                  4 of 4 caught
=================================  ===================  ====================

5.3 Release run
---------------

The release run (record ``release_04``) ran the steps below from a clean
checkout of commit ``302bb4d``, and every step passed.

================================  =========================================
Step                              Verdict
================================  =========================================
``make signoff``, ``--release``   25 passed, 0 failed: SIGNOFF PASS for
                                  ``mfsr_lane``, ``mfsr`` and ``mfsr_eco2``
                                  with their record checks, and every own
                                  check on the 2.0 and ECO layouts
``make regress``                  REGRESS PASS, 16,848,468 cycles
``make handoff``                  HANDOFF CHECK PASS for releases 2.0 and
                                  2.1 at both levels
================================  =========================================

6. Release 3.0
==============

6.1 Design and build
--------------------

Release 3.0 lowers the workload power. Each of a lane's nine SRAMs takes
its clock from a clock gate of its own, enabled by the term that drives
its ``ce`` (Windsock-MFSR specification, sections 8.6 and 10.4), because
the SRAM views charge every clock edge whether or not the macro is
accessed (record ``power_01``). The register block answers a write to a
read-only word with the ERROR response in the RTL, as release 2.1 did by
a metal-only ECO. The testbench and the reference model are those of
release 2.1, locked before the work began. Outlines, pin places, macro
places, channels, spare groups, clocks, modes and ports are those of
release 2.0, and the timing views are new. The plan's review gave R43
and R44 and a fresh review of the change R45 to R48 (Windsock-MFSR design
review, section 5).

Release 3.0 is built by commit ``d2d2964`` (tag ``v3.0``) with ``make
signoff``, ``make regress`` and ``make handoff`` from a clean checkout of
that commit. The commits between it and the record of its release run
change only documents and run records.

6.2 Sign-off figures
--------------------

The release 3.0 figures come from the sign-off runs ``signoff_lane_28``
and ``signoff_top_44`` and from the project's checks on the layouts of
runs ``lane_route_28`` and ``top_route_44`` (record ``layout30_01``), and
release 2.0's from ``signoff_lane_24`` and ``signoff_top_37``. The
figures that changed are listed below, and every other target of section
4.2 holds at release 3.0 as the README lists it.

=================================  ====================  ===============  ===============  ===============  ===============
Figure                             Goal or limit         Lane 3.0         Top 3.0          Lane 2.0         Top 2.0
=================================  ====================  ===============  ===============  ===============  ===============
Workload power (estimate)          45.0 / 285.0 mW       36.7 mW          235.2 mW         60.5 mW          378.0 mW
SRAMs, Liberty view part           none                  2.0 mW           n/a              25.5 mW          n/a
Clock network power                none                  3.1 mW           3.5 mW           3.2 mW           3.3 mW
Merge clock, setup at SS           slack >= 0            +42.1 ps         +24.2 ps         +50.1 ps         +23.3 ps
Hold at FF, every mode             slack >= 0            +8.2 ps          +8.8 ps          +17.2 ps         +6.5 ps
Static IR drop                     0.75% / 2.25%         0.14%            1.25%            0.27%            2.06%
SLVT share of instances            <= 25%                4.19%            12.53%           4.36%            16.28%
Routed standard cells              none                  31,656           38,682           33,347           38,609
Synthesized cells                  25,000 / 14,000       27,404           22,629           28,588           22,495
Starting utilization of the lane   52% +- 2 points       51.53%           n/a              52.17%           n/a
Mutants caught, all and control    85%, 70%              28/30, 19/20     28/30, 17/20     27/30, 19/20     28/30, 17/20
=================================  ====================  ===============  ===============  ===============  ===============

6.3 Release run
---------------

The release run (record ``release_05``) ran the steps below from a clean
checkout of ``d2d2964``. Its layouts came out byte for byte equal to
those of the sign-off runs of section 6.2.

==========================================  ===================================
Step                                        Verdict
==========================================  ===================================
``make signoff SIGNOFF_ARGS=--release``     SIGNOFF PASS for both levels in
                                            all three modes, the record check
                                            included, and all 20 steps with
                                            every own check
``make regress``                            REGRESS PASS, 16,848,468 cycles
                                            for a whole frame, 492 pixels per
                                            1,000 cycles
``make handoff``                            HANDOFF CHECK PASS at both levels
==========================================  ===================================

7. Release 4.0
==============

7.1 Design and build
--------------------

Release 4.0 is the 1.15 GHz speed grade of release 3.0, with the merge
clock at 869 ps at the same slow corner, uncertainty and derates. The
release 3.0 layouts timed at 869 ps (record ``speed_01``) gave its changes
(Windsock-MFSR specification, sections 8.5, 8.7, 8.8 and 11): the input
stream's pin registers with a registered ready behind a two-beat skid
buffer, the normalizer's ``m_axis_tready`` select, and the writer's and
fetcher's gate enables registered a cycle early. One cycle of input
latency is added, and the output pace, the ports, the register map and
the testbench are unchanged. Both levels were laid out again at the
release 3.0 outlines, pin places, macro places, channels and spare groups,
with SLVT clock trees (record ``layout40_01``). The plan's review gave R49
to R53 and a fresh review of the change R54 to R60 (Windsock-MFSR design
review, section 6). RTL freeze is at ``b888bfb``.

Release 4.0 is built by commit ``80f5f84`` (tag ``v4.0``) with ``make
signoff``, ``make regress`` and ``make handoff`` from a clean checkout of
that commit. Release 3.0 is rebuilt from its commit ``d2d2964`` (tag
``v3.0``) in the same way. The commits between ``80f5f84`` and the
record of its release run change only documents and run records.

7.2 Sign-off figures
--------------------

The release 4.0 figures come from the sign-off runs ``signoff_lane_30``
and ``signoff_top_47`` on the layouts of runs ``lane_route_29`` and
``top_route_48``, and release 3.0's from ``signoff_lane_28`` and
``signoff_top_44``. The figures that changed are listed below, and every
other target holds at release 4.0 as the README lists it.

=================================  ====================  ===============  ===============  ===============  ===============
Figure                             Goal or limit         Lane 4.0         Top 4.0          Lane 3.0         Top 3.0
=================================  ====================  ===============  ===============  ===============  ===============
Merge clock period                 <= 0.869 ns (4.0)     0.869 ns         0.869 ns         0.952 ns         0.952 ns
Setup at SS                        slack >= 0            +30.3 ps         +1.5 ps          +42.1 ps         +24.2 ps
Hold at FF, every mode             slack >= 0            +12.3 ps         +1.3 ps          +8.2 ps          +8.8 ps
Mean register arrival at SS        none                  256 ps           436 ps           331 ps           535 ps
Workload power (estimate)          45.0 / 285.0 mW       38.5 mW          247.8 mW         36.7 mW          235.2 mW
Static IR drop                     0.75% / 2.25%         0.18%            1.31%            0.14%            1.25%
SLVT share of instances            <= 25%                7.26%            16.60%           4.19%            12.53%
Synthesized cells                  25,000 / 14,000       27,945           23,368           27,404           22,629
Starting utilization of the lane   52% +- 2 points       51.88%           n/a              51.53%           n/a
SRAM clock slew, worst at SS       60 ps                 55.0 ps          n/a              59.4 ps          n/a
Mutants caught, all and control    85%, 70%              27/30, 18/20     27/30, 16/20     28/30, 19/20     28/30, 17/20
=================================  ====================  ===============  ===============  ===============  ===============

7.3 Release run
---------------

The release run (record ``release_06``) ran the steps below from a clean
checkout of ``80f5f84`` placed beside the locked files, so that the lock
check ran. Its layouts came out byte for byte equal to those of the
sign-off runs of section 7.2.

==========================================  ===================================
Step                                        Verdict
==========================================  ===================================
``make signoff SIGNOFF_ARGS=--release``     SIGNOFF PASS for both levels in
                                            all three modes, the lock and
                                            record checks included, and all
                                            20 steps with every own check
``make regress``                            REGRESS PASS, 16,848,041 cycles
                                            for a whole frame, 492 pixels per
                                            1,000 cycles
``make handoff``                            HANDOFF CHECK PASS at both levels
==========================================  ===================================

8. Release 5.0
==============

8.1 Design and build
--------------------

Release 5.0 adds the compact top ``mfsr_compact`` for an SoC slot of at
most 124,000 um2 in the same 2:1 shape (Windsock-MFSR architecture,
section 16). It is the release 4.0 netlist of module ``mfsr`` with the
release 4.0 lane, its views unchanged, laid out by the top's scripts with
settings of its own (``flow/compact/config.tcl``): an outline of 493.02 x
246.51 um, rows 1 and 2 of lanes mirrored so that rows 0 and 1 share one
12 um channel and row 2 faces the channel above it, strips of 33.48 and
33.40 um with one column of eight spare groups each, frozen pin places
and its own bump points. The RTL, ports, clocks, modes, port budgets and
testbench are those of release 4.0, and the release 4.0 lane and top keep
their layouts byte for byte. The record of the release 4.0 top's use of
its area (record ``compact_01``) derived the outline, and the layout
trials and sign-off are in record ``compact_02``. The plan's review gave
R61 to R63 (Windsock-MFSR design review, section 7).

Release 5.0 is built by commit ``b1a7909`` (tag ``v5.0``) with ``make
signoff``, ``make regress`` and ``make handoff`` from a clean checkout of
that commit. The commits after ``b1a7909`` change only documents and run
records.

8.2 Sign-off figures
--------------------

The compact top's figures come from sign-off run ``signoff_compact_03``
on layout run ``compact_route_06``, and the release 4.0 top's from
``signoff_top_47`` on ``top_route_48``. The lane is the release 4.0 lane
(``signoff_lane_30``). Every other target of the top holds at the compact
top as the README lists it.

=================================  ====================  ===============  ===============
Figure                             Goal or limit         Top 4.0          Compact 5.0
=================================  ====================  ===============  ===============
Die area                           124,000 um2 (5.0)     133,810.0 um2    121,534.4 um2
Outline                            2:1                   517.32 x 258.66  493.02 x 246.51
Setup at SS                        slack >= 0            +1.5 ps          +5.3 ps
Hold at FF, every mode             slack >= 0            +1.3 ps          +1.1 ps
Mean register arrival at SS        none                  436 ps           436 ps
Workload power (estimate)          285.0 mW              247.8 mW         247.96 mW
Static IR drop                     2.25%                 1.31%            1.43%
SLVT share of instances            <= 25%                16.60%           16.57%
Routed standard cells              none                  39,427           38,739
Spare cells                        about 1%              400 (1.01%)      400 (1.03%)
Wire length                        none                  383,792 um       358,550 um
=================================  ====================  ===============  ===============

8.3 Release run
---------------

The release run (record ``release_07``) ran the steps below from a clean
checkout of ``b1a7909`` placed beside the locked files, so that the lock
check ran at all three levels. The lane's and the release 4.0 top's DEF
came out equal, byte for byte, to those of release 4.0, and the compact
top's to that of layout run ``compact_route_06``.

==========================================  ===================================
Step                                        Verdict
==========================================  ===================================
``make signoff SIGNOFF_ARGS=--release``     SIGNOFF PASS for all three levels
                                            in all three modes, the lock and
                                            record checks included, and all
                                            29 steps with every own check
                                            on both tops
``make regress``                            REGRESS PASS, 16,848,041 cycles
                                            for a whole frame, 492 pixels per
                                            1,000 cycles
``make handoff``                            HANDOFF CHECK PASS at all three
                                            levels
==========================================  ===================================

9. Release 5.1
==============

9.1 Design and build
--------------------

Release 5.1 holds ``irq`` low while ``STATUS.APPLIED`` is 0 (Windsock-MFSR
specification, section 6.1). The register block's ``irq`` flip-flop takes
the synchronized merge-domain level and ``APPLIED``, and the merge domain
registers that level from the next state of ``IRQ_STATUS``, the enable
and the image, so that it leaves the merge domain at the same edge as the
acknowledge of the transfer that changed it. The testbench's ``errors``
run checks ``irq`` after each write that clears ``APPLIED``, at 869 ps
and with a 5 ns ``merge_clk``.

The change is in the top's netlist, so both tops were laid out again from
synthesis with the release 4.0 lane, whose DEF is release 4.0's (``make
check-release40``). The outlines, pin places, floorplans and settings are
those of release 5.0. Two changes to the scripts came with the layouts
(record ``layout51_01``). The top's ECO gives an input stream pin that it
leaves under its hold or setup floor SLVT hold buffers, and the scan
stitch keeps the first stage of every synchronizer off a chain's end.

Release 5.1 is built by commit ``971117a`` (tag ``v5.1``) with ``make
signoff`` from a clean checkout. Its layouts are those of commit
``e322c62``, which set the compact top's port hold floor of 8 ps; the
commits from there to ``971117a`` change only run records, documents,
``runs/signoff.csv`` and ``signoff/pending``, and the commits after it
only documents, pictures and run records.

9.2 Sign-off figures
--------------------

The figures of both tops are listed below against release 5.0. They come
from sign-off runs ``signoff_top_50`` on layout run ``top_route_51`` and
``signoff_compact_07`` on ``compact_route_09``, and from the project's
counts on the same layouts, in the release run ``release_09``. The lane
is the release 4.0 lane, signed off again by ``signoff_lane_32`` with the
same figures.

=================================  ===============  ===============  ===============  ===============
Figure                             Top 5.0          Top 5.1          Compact 5.0      Compact 5.1
=================================  ===============  ===============  ===============  ===============
Setup at SS                        +1.5 ps          +5.7 ps          +5.3 ps          +5.2 ps
Hold at FF, every mode             +1.3 ps          +1.7 ps          +1.1 ps          +1.4 ps
Shift and capture setup at SS      +435 ps          +438 ps          +459 ps          +476 ps
Workload power (estimate)          247.8 mW         247.9 mW         247.96 mW        247.9 mW
Static IR drop, worst rail         1.31%            1.31%            1.43%            1.43%
SLVT share of instances            16.60%           16.52%           16.57%           16.32%
Routed standard cells              39,427           40,489           38,739           40,176
Spare cells                        400 (1.01%)      400 (0.99%)      400 (1.03%)      400 (1.00%)
Wire length                        383,792 um       388,153 um       358,550 um       357,880 um
=================================  ===============  ===============  ===============  ===============

9.3 Release runs
----------------

The first release run (record ``release_08``) ran ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of ``79bdc63`` placed beside
the locked files. ``mfsr_lane`` and ``mfsr`` gave SIGNOFF PASS, and every
own check on them passed. ``mfsr_compact`` failed the crossing check,
because a scan chain ended on a synchronizer's first stage. Commit
``872262e`` keeps that stage off every chain's end, and commit
``e322c62`` raises the compact top's port hold floor from 4.5 to 8 ps,
after a layout of the compact top in the working build
(``compact_route_08``) missed hold at FF by 1.4 ps at sign-off.

The second release run (record ``release_09``) ran the same command from
a clean checkout of ``c43d000``. It rebuilt all three levels from
synthesis, and every level gave SIGNOFF PASS; every own check passed,
both tops' flat timing included. CI passed 16 of 16 on ``c43d000``.
Each level's sign-off was then run again with ``--release`` on the same
build, at commit ``971117a``, with the open items emptied.

==========================================  ===================================
Step                                        Verdict
==========================================  ===================================
``make signoff SIGNOFF_ARGS=--record``,     SIGNOFF PASS for ``mfsr_lane`` and
``79bdc63``                                 ``mfsr``, FAIL for
                                            ``mfsr_compact`` (crossings), 26
                                            of 29 steps passed (record
                                            ``release_08``)
``make signoff SIGNOFF_ARGS=--record``,     SIGNOFF PASS for all three levels
``c43d000``                                 (``signoff_lane_32``,
                                            ``signoff_top_50``,
                                            ``signoff_compact_07``), 29 of 29
                                            steps passed (record
                                            ``release_09``)
``signoff run ... --release`` for each      SIGNOFF PASS for all three levels
level, ``971117a``                          (``signoff_lane_33``,
                                            ``signoff_top_51``,
                                            ``signoff_compact_08``), the
                                            record check included
``make regress``                            REGRESS PASS, 16,848,041 cycles
                                            for a whole frame, 492 pixels per
                                            1,000 cycles
``make handoff``                            HANDOFF CHECK PASS at all three
                                            levels (``release_09``)
==========================================  ===================================
