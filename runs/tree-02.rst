tree-02: release 2.1's candidates on clock-tree layouts
=======================================================

Each candidate was built through the clock-tree stage in the flow of
release 2.1 (every ``a22oi`` padded by a site, run route-10) and run by
``make power-cts``: the bench's three power runs on the clock-tree layout's
netlist with a typical SDF from wires estimated on the placement, beside
zero-delay runs, then ``scripts/power_breakdown.py``. As the review of the
plan found (K2), this stage reads the clock rows about 40% below a routed
layout and holds only the hold cells of the clock-tree stage, so the
candidates are compared here only with a baseline built at this stage in
the same flow: release 2.0's RTL (commit 38b4844), in place of tree-01's
rows, which had the older padding. The choice itself was made on the routed
layouts (run power-11).

Every timed run ended in ``BENCH PASS``, and every flop output toggled as
often as with zero delay in every state. The runs of the fallback had
setups at 4.6 to 4.9 ns, at the first clock edge, before the bench first
applies dsp_rst_n (49 on this stage, 4 on the routed layout); the power
script now reports those apart (commit b8c3b11) and they are the only ones
outside the synchronizers.

Timed mW:

=================================================  =========  ======  =========  ========  ============  ==============================
Clock-tree layout                                  Full load  CW      Listening  CW ratio  Listen ratio  Clock and hold rows, full load
=================================================  =========  ======  =========  ========  ============  ==============================
release 2.0's RTL (baseline)                       48.483     20.879  5.864      43.1%     12.1%         4.366
placed set                                         49.188     21.265  6.064      43.2%     12.3%         4.697
placed set, phase counter in region                49.122     21.284  6.011      43.3%     12.2%         4.557
fallback (no region gate)                          48.504     20.649  6.160      42.6%     12.7%         4.290
fallback, NCO mode line by its stages              48.252     20.617  6.075      42.7%     12.6%         4.078
the same, a22oi padded by two sites (release 2.1)  48.896     20.733  6.141      42.4%     12.6%         4.288
=================================================  =========  ======  =========  ========  ============  ==============================

The clock and hold rows at full load by group (timed mW; cells in
parentheses):

============================================  ==========================  ===================  ===========  ===========
Clock-tree layout                             dsp_clk ahead of the gates  Region gate's trunk  Gated trees  Hold cells
============================================  ==========================  ===================  ===========  ===========
release 2.0's RTL (baseline)                  0.354 (56)                  0.254 (41)           3.754        0.004 (467)
placed set                                    0.362 (52)                  0.313 (53)           4.017        0.005 (388)
placed set, phase counter in region           0.379 (61)                  0.303 (51)           3.865        0.010 (502)
fallback                                      0.523 (84)                  -                    3.723        0.044 (515)
fallback, NCO mode line by its stages         0.406 (45)                  -                    3.667        0.005 (427)
the same, two sites of padding (release 2.1)  0.451 (52)                  -                    3.833        0.004 (397)
============================================  ==========================  ===================  ===========  ===========

The placed set did not shorten the listening branch. Held in its region,
the energy detector moved to the south band by the capture buffer, and the
20 rarely open gates sat by the pin, but the branch kept 52 to 61 cells and
drew as much as the baseline's: it is balanced against the region gate's
trunk (about 2 ns at the slow corner), and the 50 ungated flops of the
scheduler and the register file, which the plan leaves by their loads,
still spread from 350 to 1,000 um east. The transmit units displaced by the
region drew 0.11 to 0.26 mW more in their gated trees. Listening rose, not
fell, against the baseline (6.011 and 6.064 against 5.864 mW). Of the two
forms of the encoder's phase counter, the one inside the detector's region
was the cheaper in every state (0.066 mW less at full load, 0.053 less in
listening), so it was the form routed for the choice.

Without the region gate the tree ahead of the gates runs in every state
(0.406 to 0.523 mW), and listening reads 6.075 to 6.160 mW, 12.6 to 12.7%
of full load; the baseline's region gate saves 0.3 mW of listening and costs
0.08 mW of clock rows at full load on this stage, the reverse of what the
routed layouts show (run power-11).

Gated trees: the fallback's routed layout draws 5.123 mW in the transmit
units' gated trees against step 1's 5.024, nearly all in the NCO (1.193
against 1.060 mW, power-11). Its ten CORDIC stage gates each clock one bit of
the NCO's mode line besides their stage's 60 or so flops. The mode line is
a shift register whose bits load only one another, so the placer packs it
at the pipeline's start (x about 1,010 um on that layout) while the stages
run east to 1,900 um, and each stage's gated tree reaches back to its mode
bit: the later stages' trees spanned 740 to 1,035 um (sinks' half perimeter)
and carried 146 to 194 fF each on sign-off's parasitics, against 86 to 166 fF
on step 1's layout, whose pipeline was compact. Placing each mode bit at the
centre of its gate's other flops after the timed pass
(``flow/clock_followers.tcl``, commit dde67af) cut the NCO's gated trees on
this stage from 157 cells and 0.841 mW to 143 cells and 0.730 mW (0.742 mW
on the release's layout, which also pads every ``a22oi`` by two sites, run
route-10), and on the routed layouts from 1.193 to 1.005 mW (run power-11).
With one site of padding that layout stopped at the global-route gate; with
two it routed (commits dde67af and 435e91f, run route-10).

Not checked: one run of each state on each layout; the spread between
layouts of one RTL is about 0.5 mW at full load (tree-01).
