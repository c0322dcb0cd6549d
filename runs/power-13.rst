power-13: release 2.3's three power states
==========================================

``make power`` (inside ``make own-checks``) on release 2.3's routed layout
(run route-12), with the parasitics of its sign-off (run signoff-11) and the
bench of commit 6920fd1: the three power runs with zero delay and with the
typical SDF of the routed netlist, then ``scripts/power_breakdown.py``.
Every timed run ended in ``BENCH PASS``, every flop output toggled as often
as with zero delay in every state (7,871 outputs), every power-state rule
held, and no run had a timing check violation after the first reset outside
the synchronizers' first stages. 43 minutes beside the release sign-off.

Timed mW, ratios of full load::

  full load (MOD)           workload   160945.344 to 296269.344 bench, mid-cycle    48.697     0.638  100.0%        -  -
  carrier held (CW)         cw         236125.344 to 257927.544 bench, mid-cycle    21.139     0.000   43.4%   <= 55%  pass
  carrier off, listening    listen     182251.356 to 247244.466 bench, mid-cycle     6.695     0.000   13.7%   <= 15%  pass
  Clock-gating share: 7782 of 7871 flip-flops behind 371 clock gates, 98.9% (target at least 85%): pass

======================  =========  ==============  =============  ===========  =================  ================
Routed layout           Full load  CW              Listening      Gated trees  Clock gates cells  Clock, hold rows
======================  =========  ==============  =============  ===========  =================  ================
step 1 (power-11)       49.871     21.582 (43.3%)  7.425 (14.9%)  5.024        -                  5.987
release 2.2 (power-12)  49.051     21.662 (44.2%)  6.691 (13.6%)  5.327        0.728              6.183
release 2.3             48.697     21.139 (43.4%)  6.695 (13.7%)  4.664        0.729              5.471
======================  =========  ==============  =============  ===========  =================  ================

The clock and hold rows are the dsp_clk tree ahead of the gates (0.792
mW), the gated trees (4.664 mW) and the hold cells (0.015 mW) at full load,
summed from the breakdown's rows as in run power-12. Zero-delay: full load
35.222 mW, CW 39.2%, listening 13.3%.

Against release 2.2, full load falls by 0.354 mW, and the clock and hold
rows by 0.712 mW, now 0.516 mW below step 1's 5.987: the NCO's gated trees
draw 1.034 mW against 1.539, within the 1.005 to 1.193 mW of the layouts
before release 2.2, and the predistorter's 1.454 mW. The mask filter's trees draw 0.893 mW (0.924 in release 2.2).
Listening is 6.695 mW against 6.691, and its ratio rises from 13.6% to
13.7% because full load fell; the energy detector draws 1.683 mW timed and
the ADC port 0.286 mW in it.

Against the targets: full load is 1.174 mW below step 1's 49.871 mW, CW
43.4% is inside the specification's 55%, listening 13.7% is inside its 15%
and over the aim of 13.5% that release 2.2 kept against release 2.1 (by
0.12 mW at this full load), and 98.9% of the flops are behind clock gates.

Not run: the NCO's trees were not traced past the breakdown's rows, so
which buffers the tree builder chose for the CORDIC stages on this placement
was not read.
