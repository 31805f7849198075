..
   ==================================================================
   mutants_02.rst : lane mutant survivors and their answers
   ==================================================================

========================================
Run mutants_02: lane testbench survivors
========================================

1. Run
======

Sign-off run signoff_lane_06 of the lane passed and left six mutant
survivors. Its counts are given below.

===========  =====================  ============  ========
Draw         Caught                 Bar           Result
===========  =====================  ============  ========
all          27 of 30 (90 %)        at least 85   pass
control      17 of 20 (85 %)        at least 70   pass
===========  =====================  ============  ========

Its notes named these survivors::

   survivor 18 (all): rtl/lane/mfsr_window_fetch.sv:381: '!record_write_next'
     stuck at 1, in the logic of u_fetch.cache_ready
   survivor 24 (all): u_fetch.request_final[2] stuck at 1 in 'memwr_v2', in
     the logic of u_fetch.read_final
   survivor 27 (all): rtl/lane/mfsr_window_fetch.sv:353: u_fetch.raw_valid
     stuck at 1 in 'if (record_write_next) begin', in the logic of
     u_fetch.next_terms
   survivor 93 (control): rtl/lane/mfsr_window_fetch.sv:279: bit 2 of a
     constant inverted in 'if (state == STATE_WAIT && rows_present &&
     records_present) begin', in the logic of u_fetch.record_total
   survivor 106 (control): rtl/lane/mfsr_strip_writer.sv:319:
     u_writer.record_rows[4] stuck at 0 in 'record_rows + 5'd1'
   survivor 109 (control): rtl/lane/mfsr_lane.sv:406: reset_n stuck at 1 in
     'if (!reset_n) begin', in the logic of sts_order_error

None of them is a survivor of run mutants_01 under a new number. Each was
applied by hand to a copy of ``rtl/`` and the bench of ``tests/run_bench.sh``
was run against the copy. The RTL itself was not changed.

2. Survivor 93: sixteen records read as twenty
==============================================

The inverted bit turns the row load of ``record_total`` from 16 into 20.
The four extra reads repeat the first four addresses and land the same
words in the same cache entries, so every window and term is unchanged.
They do hold ``record_reads_done`` low for four more cycles, which now
ends one cycle after ``cache_ready`` rises, so the fetcher leaves
STATE_LOAD one cycle late at every row start. The row turnaround grows
from 24 cycles to 25.

Section 8.4 of the specification gives 24 cycles for the turnaround with
input on time, but no run timed it, because the pace check skips every
beat that holds a row's first pixel. Such a beat must now follow the
previous one by 3 x 12 + 23 cycles, and ``reset_min`` also counts that its
steady unit timed each of its two turnarounds. The tile edge units are
timed the same way.

3. Survivor 106: record rows counted modulo 16
==============================================

With bit 4 stuck at 0 the count of stored record tile rows of a unit goes
from 16 back to 1 instead of 17. The fetcher then never again sees the
records of its tile row as present and stalls at the next turnaround. A
unit needs at least 17 tile rows of records for this, that is about 480
rows, while the tallest unit of any run had 39.

The stall run now ends with one unit of a whole band (540 rows, the
normal unit height) on a random lane at a random band and column, with
the watchdog raised for it. It takes 19 tile rows of records and adds
about 13 s to the run, so the twelve runs of the sign-off take about 31 s
of their 40. The unit was first placed at the end of the workload run,
where it passed, but there it would have diluted the open shares that the
gate check bounds, so it was moved.

4. Survivor 109: order flag kept for one cycle of a reset
=========================================================

Without its reset term, ``sts_order_error`` takes ``order_error`` in the
first cycle of the lane's reset as well. The writer's own flag is cleared
at the same edge, so the port differs from the design for exactly one
cycle, and only when the writer dropped a word just before the reset
reached it. The top ignores it: the distributor and the status block are
in the same merge reset a cycle earlier, and both clear the gate history
and the error flags, so no register or port of ``mfsr`` can differ.

The lane's port does differ, which the sign-off's bench cannot see.
``tb/mfsr_lane_check.sv`` is bound into every lane by ``tb/files.f`` and
requires the three status pulses to be low from the third edge of
``merge_rst_n`` at the lane, because the lane's reset register delays
its reset by one edge. ``reset_min`` now also asserts four merge resets
while lane 0 drops a burst of record beats, so that an order pulse is in
the lane when the reset arrives. The mutated copy fails every run, at
power-up in each lane whose order flag starts at 1 and, in
``reset_min``, at three of the four new resets::

   MISS mfsr_tb.dut.u_lane0.u_lane_check: status pulse 100 in reset at
     10075000

Only the bound check sees it, so the sign-off's mutant run still counts
survivor 109 as a survivor.

5. Survivor 24: middle read marked final
========================================

The stuck bit marks every landing of macro 2 as the final one of frame 1.
When macro 2 holds the middle row of frame 1, its word lands up to three
cycles before the near rows and sets ``shadow_ready[1]`` early. Nothing at
the ports changes, because frame 1 takes its window at phase 2 of the
slot, long after all its reads have landed, and at a row start the first
pixel waits for STATE_RUN, which follows the last record landing by more
than the whole load. The bound fetcher check in ``tests/run_bench.sh``
catches it in all 13 runs of the testbench of commit ``e63091c``::

   MISS mfsr_tb.dut.u_lane0.u_fetch.u_fetch_check.miss: frame 1 shadow
     ready with words 111010 missing at 11880000

No check of the ports fails in the mutated copy.

6. Survivor 18: cache ready on a side buffer record
===================================================

The mutant lets a record of the side buffer set ``cache_ready`` when
``record_landed`` is 15. The counter restarts at every ``record_go``, and
a side buffer load is eight records that start only in STATE_RUN, after
every record of the row load has landed, so it never reaches 15 and the
removed term is implied by the count. The mutated copy passed all 13 runs
of the testbench of commit ``e63091c``.

7. Survivor 27: side buffer written in every cycle
==================================================

The mutant writes ``next_terms`` in every cycle in which ``raw_next`` is
set instead of only when a record lands. The capture registers change
only with a landing, so each extra write repeats the last landing's write,
with the same word to the same entry, and ``next_terms`` has no other
writer. After a reset the capture registers hold arbitrary values, but
every row loads all eight side buffer entries at column 0 and the first
pixel that takes them over (column 16) waits for ``next_ready``. The
contents at every use are therefore those of the design, and the mutated
copy passed all 13 runs of the final testbench.

8. Result
=========

The mutant check was repeated on the testbench of commit ``7086f03``,
together with the coverage and bench checks, with the same draw::

   signoff run signoff/mfsr_lane.toml -j 3 --only mutants,coverage,bench
     --out build/signoff/lane_mut

It ended in SIGNOFF PARTIAL, as every ``--only`` run does, with all three
checks passed. Survivor 93 is now caught by ``test=reset_min`` and
survivor 106 by ``test=stall``. The counts before and after are listed
below.

===========  ==================  ==================
Draw         signoff_lane_06     lane_mut
===========  ==================  ==================
all          27 of 30 (90 %)     27 of 30 (90 %)
control      17 of 20 (85 %)     19 of 20 (95 %)
lines        99.7 % (1008/1011)  99.7 % (1008/1011)
branches     99.6 % (541/543)    99.6 % (541/543)
===========  ==================  ==================

The lines and branches left uncovered are the same three lines and two
branches of the strip writer as before. All 13 runs of
``tests/run_bench.sh`` pass on the unchanged RTL in 26.3 s together, of
which the stall run takes 17.0 s, and the gate check passes with open
shares of 11.8 %, 97.6 % and 66.2 % for the writer, fetcher and datapath,
the same as before because the workload run was not changed. The survivors
and their answers are summarised below.

========  ================================  ==============================
Survivor  Change                            Answer
========  ================================  ==============================
18        cache ready on a side record      unobservable (implied by the
                                            record count)
24        middle read marked final          unobservable at the ports,
                                            caught by the bound fetcher
                                            check
27        side buffer written every cycle   unobservable (repeats the
                                            last write)
93        twenty records at a row start     caught by ``reset_min``
106       record rows counted modulo 16     caught by ``stall``
109       order flag kept into reset        unobservable at the ports of
                                            the top, caught at the lane's
                                            port by the bound lane check
========  ================================  ==============================

9. Survivors of the top's run
=============================

The top's whole run signoff_top_05 drew its own mutants over both levels
and caught 28 of 30 (93.3%) and 17 of 20 (85%), against bars of 85% and
70%. Its survivors were not applied by hand, and the answers below are
argued from the RTL.

========  ================================  ==============================
Survivor  Change                            Answer
========  ================================  ==============================
6         divider stage 2 carry stuck at 0  unobservable, as in
                                            ``mutants_01``
22        a one-word shift planned as a     unobservable: since the
          two-word load                     fetcher change of R18 every
                                            load lands two cycles before
                                            it is needed, so the pixel
                                            pace is the same and only the
                                            SRAM reads differ
95        fetcher read pipe not cleared by  unobservable, as in
          reset                             ``mutants_01``
99, 109   the unit gates' reset term stuck  every unit gate held open,
          at 1 or inverted                  which changes power alone;
                                            caught by the open-share
                                            bounds of
                                            ``tests/gates/run.sh``, which
                                            the sign-off's bench does not
                                            run
========  ================================  ==============================

10. Not done
============

Survivors 93 and 106 were not applied by hand to the final testbench. The
sign-off's own mutants show them caught, and the bench did not print the
turnaround of the mutated copy. Survivor 27 was applied by hand only to
the ``next_terms`` write and not to ``next_motion``, which the mutant does
not touch. The ``--fails`` mode of the gate check was not repeated,
because the lane and the workload run are unchanged. Survivors 18, 24, 27
and 109 remain survivors of the sign-off, whose bench sees only the ports
and whose bars they do not threaten.
