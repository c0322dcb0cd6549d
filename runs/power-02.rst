power-02: CW fold through the NCO, scheduler timers gated
==========================================================

power-01 put CW at 67.2% of full load. In CW the NCO, the mixer and one
complex multiplier ran at the full rate, and they are most of the full-load
power too. The fold now hands the NCO's CORDIC the folded complex amplitude
C = G times the held envelope as its start vector, so the CORDIC output is the
DAC sample itself, and the mixer, every tap, the tap sum and the LUTs are
stopped by their clock gates. The scheduler's timers, counters and pulses got
gates of their own, which took its ungated flip-flops from 156 to 26.

The estimate was made the same way as power-01, on a placement of the RTL of
commit 1f216ae.

=========================  ================  ================  =======
State                      power-01          power-02          Target
=========================  ================  ================  =======
full load (workload)       31.66 mW          30.82 mW          -
carrier held (cw)          21.27 mW, 67.2%   12.42 mW, 40.3%   <= 55%
carrier off, listening     7.26 mW, 22.9%    6.80 mW, 22.1%    <= 15%
clock-gating share         97.0%             98.8%             >= 85%
=========================  ================  ================  =======

In CW the predistorter fell from 3.84 to 1.31 mW, the mixer from 1.71 to
0.08 mW and the unnamed logic from 8.49 to 4.51 mW. Placed setup slack stayed
at +0.50 ns (func, slow corner).

Listening still misses. The NCO, whose pipeline is already clocked once per
strobe in LISTEN, and the energy detector are each about 2.6 to 3 mW there.
The next change gives the listen path a cheaper phasor.
