power-01: first power estimate of the three states on the placed netlist
========================================================================

The project's power script simulated the placed netlist of the RTL of commit
6574c26
(scan flops swapped, chains not stitched) under the bench's workload, cw and
listen runs, each traced only inside the steady span the bench prints, and
read the traces into the power tool at the typical corner with wires
estimated from the placement. These figures are estimates: no clock tree, no
extracted parasitics, SRAM power from the macros' Liberty alone.

=========================  =========  ======  =======  =======
State                      Total mW   Ratio   Target   Result
=========================  =========  ======  =======  =======
full load (workload)       31.66      100%    -        -
carrier held (cw)          21.27      67.2%   <= 55%   miss
carrier off, listening     7.26       22.9%   <= 15%   miss
=========================  =========  ======  =======  =======

Clock-gating share: 7,071 of 7,290 flip-flops behind 352 clock gates, 97.0%
(target at least 85%).

Where the power goes, in mW (flip-flops and named cells of each unit; the
combinational logic is flattened by synthesis and is all under "other"):

==========  ========  ======  ======
Unit        workload  cw      listen
==========  ========  ======  ======
other       11.61     8.49    2.54
u_predist   6.90      3.84    0.02
u_nco       5.59      5.59    1.58
u_mixer     1.64      1.71    0.03
u_cic       1.64      0.01    0.01
u_mask_fir  1.43      0.02    0.02
u_sched     0.91      0.91    0.93
u_energy    0.12      0.12    1.53
==========  ========  ======  ======

In CW the NCO, the mixer and one complex multiplier run at the full rate,
and they are most of the full-load power too, so folding the taps alone can't
reach 55%. In LISTEN the NCO's CORDIC pipeline is clocked on every cycle
although its phase moves only one cycle in four, and the scheduler clocks
about 156 flip-flops on every cycle in every state.

The RTL changes that follow: in the fold the NCO's CORDIC rotates the folded
complex amplitude directly, so the mixer and every multiplier of the
predistorter are gated; in LISTEN the NCO pipeline is clocked only on the
strobe; the scheduler's long timers are gated outside the states in which
they count. A second estimate follows them (power-02).
