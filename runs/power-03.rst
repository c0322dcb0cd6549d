power-03: listening with its own phasor, NCO gated in LISTEN
=============================================================

power-02 left listening at 22.1% of full load against 15%. The per-instance
power showed the NCO (its flops and gates about 1.6 mW, its logic about
1.0 mW) and the energy detector's every-cycle decimator sums, mixer and
filter histories as the main loads. The NCO's 20-bit CORDIC is far more than
the energy mixer's 12-bit phasor needs, so in LISTEN the NCO is now gated and
the energy detector has a phasor of its own: a 32-bit phase stepped by four
times the channel's increment once per decimated sample and a 129-entry
first-octant table (worst spur -58.7 dBc). The decimator keeps a held sample
and a pair sum instead of every-cycle sums, and the filter histories became
circular.

The estimate was made as in power-01 on a placement of the RTL of commit
2ac026b (placed setup slack +0.32 ns).

=========================  ================  ================  =======
State                      power-02          power-03          Target
=========================  ================  ================  =======
full load (workload)       30.82 mW          30.57 mW          -
carrier held (cw)          12.42 mW, 40.3%   12.13 mW, 39.7%   <= 55%
carrier off, listening     6.80 mW, 22.1%    4.07 mW, 13.3%    <= 15%
clock-gating share         98.8%             98.9%             >= 85%
=========================  ================  ================  =======

In LISTEN the NCO fell from 1.60 to 0.035 mW and the unnamed logic from 2.62
to 1.66 mW. A neighbour 200 kHz from the channel is still 45.6 dB down, and
the bench's listen and lbt runs pass.

The margin is small. The filter histories' shared data input still follows
the CIC output every cycle (about 0.2 mW), and the mixer multiplier with its
integrator adder takes about 0.9 mW; both are candidates if the routed
estimate moves up.
