power-14: release 2.4's three power states
==========================================

``make power`` (inside ``make own-checks``) on release 2.4's routed layout
(run route-13), with the parasitics of its sign-off (run signoff-13) and the
bench of commit f34f1de: the three power runs with zero delay and with the
typical SDF of the routed netlist, then ``scripts/power_breakdown.py``.
Every timed run ended in ``BENCH PASS``, every flop output toggled as often
as with zero delay in every state (7,871 outputs), every power-state rule
held, and no run had a timing check violation after the first reset outside
the synchronizers' first stages. About an hour beside the release sign-off,
the extra-rule DRC decks and a clean clone's build.

Timed mW, ratios of full load::

  full load (MOD)           workload   160945.344 to 296269.344 bench, mid-cycle    48.764     0.638  100.0%        -  -
  carrier held (CW)         cw         236125.344 to 257927.544 bench, mid-cycle    20.893     0.000   42.8%   <= 55%  pass
  carrier off, listening    listen     182251.356 to 247244.466 bench, mid-cycle     6.608     0.000   13.6%   <= 15%  pass
  Clock-gating share: 7782 of 7871 flip-flops behind 371 clock gates, 98.9% (target at least 85%): pass

======================  =========  ==============  =============  ===========  ================
Routed layout           Full load  CW              Listening      Gated trees  Clock, hold rows
======================  =========  ==============  =============  ===========  ================
step 1 (power-11)       49.871     21.582 (43.3%)  7.425 (14.9%)  5.024        5.987
release 2.2 (power-12)  49.051     21.662 (44.2%)  6.691 (13.6%)  5.327        6.183
release 2.3 (power-13)  48.697     21.139 (43.4%)  6.695 (13.7%)  4.664        5.471
release 2.4             48.764     20.893 (42.8%)  6.608 (13.6%)  4.843        5.776
======================  =========  ==============  =============  ===========  ================

The clock and hold rows are the dsp_clk tree ahead of the gates (0.910
mW), the gated trees (4.843 mW) and the hold cells (0.023 mW) at full load,
summed from the breakdown's rows as in runs power-12 and power-13.
Zero-delay: full load 35.679 mW, CW 39.6%, listening 13.6%.

Against release 2.3, full load rises by 0.067 mW, CW falls by 0.246 mW and
listening by 0.087 mW, so the listening ratio is 13.55% (13.75% on release
2.3). The clock and hold rows rise by 0.305 mW and stay 0.211 mW below step
1's 5.987: the tree ahead of the gates draws 0.910 mW against 0.792 and the
gated trees 4.843 against 4.664 (the mask filter's 0.941, the NCO's 1.046
and the predistorter's 1.510 mW, each a little over release 2.3's 0.893,
1.034 and 1.454).

Against the targets: full load is 1.107 mW below step 1's 49.871 mW, CW
42.8% is inside the specification's 55%, listening 13.55% is inside its 15%
and over the aim of 13.5% that release 2.2 kept against release 2.1 (by
0.025 mW at this full load), and 98.9% of the flops are behind clock gates.

Not run: the trees were not traced past the breakdown's rows, so why the
tree ahead of the gates draws 0.118 mW more on this placement was not read.
