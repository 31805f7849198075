..
   ==================================================================
   signoff_top_01.rst : first whole sign-off of the routed top
   ==================================================================

============================================
Run signoff_top_01: routed top, whole run
============================================

1. Setup
========

The run judged the layout of run top_route_12 with the lane's routed
abstract, timing views and GDS. The configuration was the top's, with
the lane's macro entry pointed at the routed views and GDS under
``build/pnr/lane/final``, since the committed entry still names the
placed lane's views, whose clock pin carries no insertion delay. Each
supply was fed at the bump points of the specification's section 13.

2. Results
==========

Every check of the layout passed. Its figures are listed below.

=================================  ===========
Figure                             Value
=================================  ===========
Setup slack, slow corner (ps)      +23.3
Hold slack, fast corner (ps)       +4.7
Clock skew (ps)                    20.0
Clock latency (ps)                 562
Port skew (ps)                     9.6
IR drop                            0.96%
Router violations                  0
DRC violations (stock markers)     0 (132,801)
Wire length (um)                   374,889
Power (mW)                         14.3
=================================  ===========

The run failed on the checks below, none of which the layout decides.

============  ===================================================================
Check         Cause
============  ===================================================================
structure     70 constant outputs and 39 unread inputs are not listed as allowed
crossings     457 crossings have no entry, among them both reset synchronizers
bench         the pending rows of run/test=order and run/test=resets now pass
mutants       the workload fails on the RTL as the mutation tool reads it
levels        no run of the lane's own has judged its current GDS
goals         the pending row of bench_pixels_per_kcycle now passes (495)
record        the run was made without ``--record``
============  ===================================================================

3. Not checked
==============

The top was timed with the lane's Liberty views, not flat, and the
lane's own drop adds to the top's 0.96%. Setup and hold were compared
with the flow's extracted figures of run top_route_12 (+19.0 ps and
+6.6 ps), which sign-off beat by 4.3 ps of setup and missed by 1.9 ps
of hold.
