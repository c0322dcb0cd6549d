power-05: the three states on route-04 with sign-off's parasitics
=================================================================

``make own-checks`` ran the power script on the routed layout of run
route-04 (flow of commit 3203e7f, RTL of commit 2ac026b) with the typical
parasitics that sign-off extracted in run signoff-03. Bench runs and windows
are those of power-04.

=========================  ================  ================  =======
State                      power-04          power-05          Target
=========================  ================  ================  =======
full load (workload)       36.95 mW          35.29 mW          -
carrier held (cw)          14.89 mW, 40.3%   13.76 mW, 39.0%   <= 55%
carrier off, listening     5.75 mW, 15.6%    5.11 mW, 14.5%    <= 15%
clock-gating share         98.9%             98.9%             >= 85%
=========================  ================  ================  =======

Excerpt of ``build/txdfe/power/summary.txt``::

  full load (MOD)         workload  160942 to 296266 bench  35.285  0.641  100.0%       -  -
  carrier held (CW)       cw        236122 to 257924 bench  13.760  0.000   39.0%  <= 55%  pass
  carrier off, listening  listen     99539 to 164539 bench   5.110  0.000   14.5%  <= 15%  pass
  Clock-gating share: 7641 of 7729 flip-flops behind 448 clock gates, 98.9% (target at least 85%): pass
  RESULT PASS

Read from the per-instance report of the listening run: the dsp_clk tree
ahead of the clock gates drew 0.79 mW (1.33 mW in power-04), the gated parts
of the tree that run while listening 0.21 mW, the energy detector's flops and
gates 1.45 mW, the ADC port 0.29 mW, and logic outside the named units 1.7 mW
(the energy datapath's, for the most part: flat synthesis leaves its gates
unnamed). Listening passes with 0.5 points in hand. The estimate leaves out
glitch power (zero-delay activity) and takes the SRAMs from their Liberty
views alone, as the earlier runs did.

The same layout was measured before this run from an extraction made with
the same rules file and commands as sign-off's (its net capacitances equal
sign-off's typical SPEF net for net on route-03), with the same figures.
Sign-off's own power check read 34.13 mW for the workload (run signoff-03).

The script was run again on the same layout after commit 529e3c6 (which
leaves out bench reals whose trace code starts with ``#``; none did here) and
gave the same figures to the last digit.
