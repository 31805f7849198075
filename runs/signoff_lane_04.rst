..
   ==================================================================
   signoff_lane_04.rst : lane strap pitch and the first passing run
   ==================================================================

================================================
Runs lane_route_09 and signoff_lane_04: IR drop
================================================

1. Cause and fix
================

Run signoff_lane_03 failed on static IR drop alone among the layout
checks::

   drop/VDD  0.92% of supply against 0.75% (6.47 mV), worst at
             clkbuf_leaf_102_merge_clk (122.5, 37.5 um)
   drop/VSS  0.80% of supply against 0.75% (5.6 mV)

The worst points lay in the SRAM channels just below the SRAM row, where
the M2 rails reach the M5 straps, the lane's supply pins, only every
5.4 um. The drop had passed in signoff_lane_02 and grew past the lane's
share once the 227 port buffers were added. Layout run lane_route_09 sets
the M5 strap pitch to 2.7 um, which halves the rail length between via
stacks. It was built by ``make final-lane`` from commit ``932bf6e``, which
also carries the fetcher rewrite of commit ``7b8a9fb``, so synthesis gave
28,011 cells where the previous netlist had 29,203 and the outline shrank
to 206.01 x 73.44 um at 51.83% starting utilization.

2. Results
==========

The figures of the two sign-off runs are listed below.

===========================  ===============  ===============
Figure                       signoff_lane_03  signoff_lane_04
===========================  ===============  ===============
Verdict                      FAIL             PASS
Setup slack (ps)             +27.3            +26.1
Hold slack (ps)              +14.8            +15.4
IR drop, worst rail          0.92%            0.23%
Synthesized cells            29,203           28,011
Die (um2)                    15,519           15,129
Power (mW)                   not recorded     62.7
===========================  ===============  ===============

Run signoff_lane_04 passed all 27 checks that apply, mutants included,
and was made with ``--record``, which wrote the lane's rows of
``runs/signoff.csv``.

3. Not checked
==============

The SRAM power is the specification's estimate, so the drop is an
estimate too. The shift mode's own drop was not computed.
