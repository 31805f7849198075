..
   ==================================================================
   mutants_01.rst : mutant survivors of the testbench and their answers
   ==================================================================

=====================================
Run mutants_01: testbench survivors
=====================================

1. Run
======

The mutant check of the sign-off was run on the RTL and the
testbench of commit 7b8a9fb::

   signoff run signoff/mfsr.toml --only mutants --out build/signoff_mutants_fix

It passed both bars and left four survivors. The counts it printed are
given below.

===========  =====================  ============  ========
Draw         Caught                 Bar           Result
===========  =====================  ============  ========
all          27 of 30 (90 %)        at least 85   pass
control      19 of 20 (95 %)        at least 70   pass
===========  =====================  ============  ========

Its notes named these survivors::

   survivor 6 (all): rtl/top/mfsr_divider.sv:65: '~negative' stuck at 0 in
     'trial + operand + {17'd0, ~negative}', in the logic of
     u_normalizer.g_channel[2].u_divider.g_stage[2].next_partial
   survivor 22 (all): rtl/lane/mfsr_window_fetch.sv:414: 'stage_word[f] ==
     plan_word[f] + 6'd1' stuck at 0 as the condition of 'stage_mode[f] =
     MODE_SHIFT;', in the logic of u_lane0.u_fetch.stage_mode
   survivor 23 (all): rtl/lane/mfsr_window_fetch.sv:514: 'full ? !step[1] :
     step == 2'd0' inverted in 'sequence_fire[f] && (full ? !step[1] : step
     == 2'd0)', in the logic of u_lane2.u_fetch.middle_fire
   survivor 95 (control): rtl/lane/mfsr_window_fetch.sv:546: '!rst_n' stuck
     at 0, in the logic of u_lane4.u_fetch.land_valid

Each survivor was applied by hand to a copy of ``rtl/`` and the testbench
was run against the copy. The RTL itself was not changed.

2. Survivor 22: shift planned as a two-word load
================================================

Without the shift, the planner loads two words whenever the window moves
by one word, which is every fifth pixel. The data is the same, but a
two-word load takes four read cycles, and frames 1 and 2 cannot finish
one by cycle 10 of the slot. The lane then loses one cycle on each of
these pixels. No run measured the pixel pace, and the throughput figure is
judged only against its bar of 474.

The last unit of ``reset_min`` is now a lane-0 unit alone, with the same
motion in every tile (``mfsr_steady_unit``), so each frame's window only
holds or shifts inside a row. Every beat of that unit that holds no pixel
of column 0 must follow the previous one by exactly 36 cycles. The
unchanged design passes, and the mutated copy fails::

   m22      +test=reset_min          BENCH FAIL | MISS lane 0 beat 1 follows
            the previous one by 37 cycles, not 36 at 26189000 MISS lane 0
            beat 2 follows the previous one by 37 cycles, not 36 at 26224000

Note that the unchanged design also takes 37 cycles for a beat whose
pixels cross a tile column where the motion changes, because the window
then needs a two-word load. Section 8.4 of the specification allows four
cycles for such a load, so this is not counted as a miss, but the same
section's claim of no bubble "including at tile edges" holds only when the
motion of neighbouring tiles gives a hold or a shift.

3. Survivor 23: middle SRAM read in the other half of a load
============================================================

The inverted condition moves the reads of window row 0 (the middle SRAM of
the pair) from steps 0 and 1 of a two-word load to steps 2 and 3, and in a
shift from step 0 to step 1. The addresses, words and landing rows are
unchanged, and the last middle read lands no later than the last near
read, which alone sets the shadow ready. The windows, the pixel start
cycles and every output are therefore identical.

What does move is the cycle in which the middle SRAM is busy. A pending
write of the strip writer to that SRAM waits one cycle more or less, so
the cycle in which ``s_axis_tready`` falls, or in which a row is flagged
complete, can shift by one under a saturated input stream. The
specification fixes neither of these cycles, and both orders of the reads
keep every rule it does give (a frame reads only while it is idle, a load
takes four cycles and a shift two). No check from the specification can
tell the two apart. The mutated copy passes all eleven runs.

4. Survivor 95: fetcher read pipe not cleared by reset
======================================================

The lane reset reaches ``land_valid`` through the same condition as
STATE_WAIT. Without the reset term, a read that is in flight when the
reset is asserted still lands in the shadow window, in the first cycle of
the reset, because ``read_valid`` is itself cleared in that cycle. The
merge reset lasts at least 64 cycles, so nothing lands after it.

The shadow is a dead value at that point. Every unit passes STATE_WAIT
before it reads, which clears ``land_valid``, ``shadow_ready`` and the
sequence state again, and the first pixel of every row is planned as a
two-word load of all three rows of every frame, which overwrites the whole
shadow before ``shadow_ready`` can rise. Two copies passed all eleven
runs: one with the survivor alone (``land_valid`` cleared only in
STATE_WAIT), and a wider one without the reset term for the whole block
(``sequence_active``, ``shadow_ready``, ``read_valid`` and
``land_valid``).

5. Survivor 6: divider stage 2 carry
====================================

Stage 2 adds the carry ``~negative`` only when the partial remainder of
stage 1 is not negative, that is when quotient bit 13 is set. With the
carry stuck at 0 the remainder of stage 2 is one too low, and the
quotient bits below bit 13 may change, but bit 13 is already in the shift
register and the clamp then gives 0xFFF from it alone. ``weight_zero``
depends only on the divisor. When bit 13 is clear, ``~negative`` is 0 in
both versions. The output is therefore the same for every sum and weight,
not only for the sums that a lane can form, and no test can show this
mutant. A bit-level model of the fourteen stages agreed with the rounded
quotient ``min(4095, floor((2S + W) / 2W))`` on 400,000 random sums and
weights, including quotients near 4096 and 8192, and the mutated model
agreed with it on every one.

6. Result
=========

The mutant check was repeated with the new testbench, with the same
command and draw. Survivor 22 is now caught by ``test=reset_min``, and the
other three remain. The counts before and after are listed below.

===========  ==================  ==================
Draw         Before              After
===========  ==================  ==================
all          27 of 30 (90 %)     28 of 30 (93.3 %)
control      19 of 20 (95 %)     19 of 20 (95 %)
===========  ==================  ==================

All eleven runs pass on the unchanged RTL in 7.3 s together. The
survivors and their answers are summarised below.

========  ================================  ==========================
Survivor  Change                            Answer
========  ================================  ==========================
6         divider stage 2 carry             unobservable (clamp)
22        shift planned as two-word load    caught by ``reset_min``
23        middle read moved in a load       unobservable (timing left
                                            open by the specification)
95        read pipe kept through reset      unobservable (shadow is
                                            reloaded before use)
========  ================================  ==========================
