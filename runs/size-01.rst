size-01: first synthesis and the choice of PD_TAPS
==================================================

The whole RTL was first synthesized at the slow corner with registers kept by
name and inferred clock gates. It came to 53,411 cells, 1.7 times the planned
31,000 and far more than the plan's per-unit estimates. Reading the cell
report showed where: 8,306 flip-flops (40% of the area) against the plan's
5,800, and 8,032 a22oi cells, most of them wide read multiplexers.

=============  ======  =======================================================
Unit           Cells   Cause
=============  ======  =======================================================
mask_fir       9,381   64 x 16 history with a reset on every flop, two
                       accumulators
energy         9,675   19-tap channel filter with a 19:1 read multiplexer,
                       full-width mixer and CIC clocked every cycle
predist        15,398  eight 16 x 16 multipliers for two complex taps
nco            6,935   16 CORDIC rotations at 20 bits
=============  ======  =======================================================

Three changes followed, each keeping the ports' behaviour or re-deriving the
model with the RTL. The FIR history lost its reset (a fill count masks words
not yet written), so synthesis gates its shift enable, and its accumulators
merged. The halfband builds its midpoint serially over the 16 cycles between
its outputs. The energy detector got an 11-tap filter with rotating
histories, a 16 x 12 mixer and narrowed CIC stages. The predistorter and the
NCO were left as they are: their multipliers and rotations are the function.

================================  ==========  ==========
Figure                            PD_TAPS 2   PD_TAPS 3
================================  ==========  ==========
synthesized cells (macros apart)  47,374      53,686
registers                         7,290       7,669
area with macros (mm2)            0.989       1.115
================================  ==========  ==========

Both columns come from the same RTL (commit 5367a5b and later, before the
scan swap), synthesized with the project's script at 4 threads.

PD_TAPS stays at 2, the count nearest 31,000. The block is still about 1.5
times the planned size. The specification's ceiling for the synthesized count
(1.5 times 62,000) is far away, so the size check is not at risk, but the
outline and the power figures are larger than planned.

Not done: a further cut of the predistorter (three-multiplier complex
products) and of the NCO, which were judged to cost more risk than they save
at this stage.
