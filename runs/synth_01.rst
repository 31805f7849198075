..
   ==================================================================
   synth_01.rst : first full-size synthesis of both levels
   ==================================================================

=====================================
Run synth_01: trial synthesis, F = 4
=====================================

1. Run
======

Both levels were synthesized at full size from the RTL of commit ``ffbdf33``
(``make synth-lane synth-top``), on the restricted slow-corner kit, with the
lane's SRAMs as Liberty cells and the lane as a black box at the top. Flops
are mapped to RVT ``DFFHQN`` cells for the later scan swap, and registers
keep their names and polarity.

2. Results
==========

The figures of the run are listed below against the plan's estimates and
the specification's cell limits.

==========================  ==========  ==========  =================
Figure                      Lane        Top         Source
==========================  ==========  ==========  =================
Cells, plan estimate        25,000      14,000      plan
Cells, limit                50,000      28,000      specification
Cells, synthesized          28,635      19,286      this run
Flip-flops                  7,346       5,388       this run
Standard-cell area (um2)    4,043       2,684       this run
SLVT share                  5.93%       6.14%       this run
Cells outside the list      0           0           this run
Worst slack, ideal clocks   -59 ps      -112 ps     this run, before repair
==========================  ==========  ==========  =================

The lane netlist was proved equal to its RTL by the equivalence check
(``make equiv-lane``, exit 0), with ``scan_en`` held at 0.

3. Frame count
==============

F stays at 4. The lane is 14.5% over the plan's estimate and the top 38%.
The lane's excess is mostly enable multiplexers in front of the window and
shadow registers (about 6,300 OAI22 cells), because synthesis infers no
clock gates, and the registers that the keep policy preserves. The top's
excess is storage that its structure needs: six 256-bit beat buffers and
two 404-bit copies of the counter snapshot.

F = 3 was not synthesized, because the RTL is not parameterized by frame
count. From the flop breakdown it would remove about 950 window, shadow
and record-cache flops and their multiplexers, roughly 2,000 to 2,500 cells,
and bring the lane to about 26,000. That is nearer the estimate, but it
merges one aligned frame fewer than the specification's scope (a reference
and three aligned frames), which would cut function. Both levels lie well
inside their limits at F = 4.

4. Not checked
==============

The top's equivalence with its RTL was not run. Timing here is the
synthesis estimate with ideal clocks, before placement.
