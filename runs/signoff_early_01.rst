..
   ==================================================================
   signoff_early_01.rst : early sign-off of both placed levels
   ==================================================================

======================================================
Runs signoff_early_01 to signoff_early_11: both levels
======================================================

1. Runs
=======

Each placed level was given to the early sign-off in turn, never two at
once, after each placement of the lane and the top that decided
something::

   signoff run signoff/mfsr_lane.toml --early build/pnr/lane/3_place.def
   signoff run signoff/mfsr.toml --early build/pnr/top/3_place.def

Every lane run ended SIGNOFF PARTIAL with five checks passed and none
failed: lock (2 of 2), placement (2 of 2), exceptions (3 of 3),
constrained (19 of 19) and sdc (20 of 20), over 31,010 timed endpoints.

2. Top configuration
====================

Every top run with ``signoff/mfsr.toml`` ended SIGNOFF FAIL in sdc,
constrained and exceptions, before any judgement::

   error run: a macro's lib has no entry for TT, typical or typical

The early run judges every corner, and the lane's macro entry names only
its slow view. The flow now writes three timing views of the lane, one
corner to a session (``mfsr_lane.lib``, ``mfsr_lane_typical.lib`` and
``mfsr_lane_fast.lib``). A copy of the configuration outside the
repository, which differs only in naming the three, ended SIGNOFF PARTIAL
with five checks passed and none failed, over 22,828 timed endpoints
(28,556 on top_place_06) and with 1,824 endpoints under exceptions. The fault lies in the configuration,
not in the sign-off command.

3. Results
==========

The runs are listed below by the layout they judged.

================  ===============  ===========================  ==============
Run               Layout           Configuration                Verdict
================  ===============  ===========================  ==============
signoff_early_01  lane_place_02    signoff/mfsr_lane.toml       PARTIAL
signoff_early_02  top_place_02     signoff/mfsr.toml            FAIL
signoff_early_03  top_place_02     copy with the three views    PARTIAL
signoff_early_04  lane_place_03    signoff/mfsr_lane.toml       PARTIAL
signoff_early_05  top_place_04     signoff/mfsr.toml            FAIL
signoff_early_06  top_place_04     copy with the three views    PARTIAL
signoff_early_07  lane_place_04    signoff/mfsr_lane.toml       PARTIAL
signoff_early_08  top_place_05     signoff/mfsr.toml            FAIL
signoff_early_09  top_place_05     copy with the three views    PARTIAL
signoff_early_10  top_place_06     signoff/mfsr.toml            FAIL
signoff_early_11  top_place_06     copy with the three views    PARTIAL
================  ===============  ===========================  ==============

4. Not checked
==============

An early run judges constraints and taps only, with ideal clocks and no
parasitics. Slack, hold, the clock trees, routing and the decks were not
run. The typical and fast views of the lane were not compared with a flat
timing of the lane.
