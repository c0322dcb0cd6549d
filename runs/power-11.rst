power-11: release 2.1's candidates on their routed layouts, and the choice
=========================================================================

``make power`` on each routed layout of run route-10, with the parasitics of
that layout's ``signoff run --only slack,electrical`` (the same extraction as
a whole sign-off's), the locked bench of 8ddf211: the bench's three power
runs with zero delay and with the typical SDF on the routed netlist, then
``scripts/power_breakdown.py``. Every timed run ended in ``BENCH PASS``,
every flop output toggled as often as with zero delay in every state (7,870
outputs, 0 differ), and every power-state rule held. Step 1's rows are run
power-09's (route-08), release 2.0's run power-10's. The fallback's first
layout had four setups at its first clock edge, 4.6 ns into the run and
before the bench first applies dsp_rst_n; the power script now reports such
checks apart (commit b8c3b11), and no run had a timing-check violation
after the first reset outside the synchronizers' first stages.

Timed mW, ratios of full load:

===================================================  =========  ==============  =============  ==========================  ============  ===========  ==========  ===================
Routed layout                                        Full load  CW              Listening      dsp_clk ahead of the gates  Region trunk  Gated trees  Hold cells  Clock and hold rows
===================================================  =========  ==============  =============  ==========================  ============  ===========  ==========  ===================
step 1 (route-08)                                    49.871     21.582 (43.3%)  7.425 (14.9%)  0.908                       -             5.024        0.055       5.987
release 2.0 (route-09)                               50.244     21.966 (43.7%)  6.108 (12.2%)  0.569                       0.697         5.239        0.108       6.613
placed set                                           50.075     21.662 (43.3%)  6.255 (12.5%)  0.552                       0.596         5.506        0.033       6.687
placed set, phase counter in region                  49.923     21.692 (43.5%)  6.165 (12.3%)  0.520                       0.598         5.251        0.017       6.386
fallback, first layout                               49.373     21.201 (42.9%)  6.565 (13.3%)  0.917                       -             5.123        0.042       6.082
release 2.1 (fallback, NCO mode line by its stages)  49.647     21.169 (42.6%)  6.544 (13.2%)  0.843                       -             5.161        0.020       6.024
===================================================  =========  ==============  =============  ==========================  ============  ===========  ==========  ===================

The clock rows are the breakdown's rows at full load: the dsp_clk tree
ahead of the gates (in the placed-set layouts the listening branch), the
region gate's trunk, every unit's gated tree, and the hold cells.

The choice follows the plan's rule. The placed set, in its cheaper form
(the phase counter in the detector's region, run tree-02), draws 6.386 mW of
clock network and hold cells at full load, above step 1's 5.987 mW, so it is
not taken; its listening branch drew 0.520 mW with 61 cells against release
2.0's 0.569 mW and 51 cells, and its gated trees 5.251 mW. The fallback's
rows are also above 5.987 mW: 6.082 mW on its first layout and 6.024 mW with
the NCO's mode line placed by its stages (run tree-02, K3), 0.037 mW over.
So the rule's last case applies, the layout with the lowest rows that meets
every limit, which is the second fallback layout, and it is release 2.1.
Its miss against step 1's rows is 0.037 mW (0.6%), within what the tree rows
moved between two layouts of one netlist here (6.082 and 6.024 mW). The
region gate, its clock requests and its proof are out (commit a30fdf4): on
these layouts the gate's trunk and the branch beside it drew 1.1 to 1.3 mW at
full load, where one tree draws 0.84 to 0.92 mW.

Against step 1, release 2.1 draws 0.224 mW less at full load (49.647 against
49.871 mW), CW stays at 42.6%, and listening falls from 7.425 to 6.544 mW,
13.2% of full load: within the specification's 15% and the aim of 13.5%.
Against release 2.0 it draws 0.597 mW less at full load and 0.436 mW more
in listening, where the region gate had stopped the transmit units' tree.
The clock-gating share is 98.9% (7,781 of 7,870 flops behind 554 gates).

The gated trees: NCO 1.005 mW (step 1 1.060, the first fallback layout
1.193), mask filter 1.241 (1.061, 1.105), predistorter 1.531 (1.552, 1.517),
CIC 0.482, encoder 0.307, mixer 0.327, halfband 0.223. The NCO's fix held;
the mask filter's tree drew 0.14 mW more on this placement than on the
first, which is the spread between placements that the rows above show.

This record's release figures are repeated on the release build by ``make
power`` in the own checks of run release-2.1, on sign-off's own parasitics.

Not checked: one run of each state on each layout.
