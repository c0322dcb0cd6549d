tree-03: the mask filter's gated trees, traced and cut
======================================================

Release 2.1's clock network and hold cells drew 6.024 mW at full load
against step 1's 5.987 mW, and the mask filter's gated trees 1.241 mW
against 1.061 (run power-11). ``scripts/gate_trees.py`` (``make
gate-trees``) walks every clock gate of ``u_mask_fir`` and the gates below
it on a routed DEF: its sinks' spread (half perimeter, mean and largest
distance from their centre), its tree buffers and their routed wire, the
subtree's power from the instance report of a power run, and the flops that
sit over 100 um and twice the mean from their gate's other sinks, with where
their data neighbours are. Each layout here was rebuilt from its commit in
this run and gave its record's figures again: step 1 (route-08, commit
d5dbcc2), the first layout of release 2.1's RTL (commit c49a61c, run
route-10) and release 2.1 (commit c5f10a0, the same final DEF as
signoff-09); ``make power`` on the latter two gave power-11's rows to the
microwatt.

The unit has two gates in the RTL. ``u_coef_gate`` opens only on a
coefficient write. ``u_gate`` is open whenever the filter runs, so at full
load its tree toggles in every cycle. Synthesis adds a gate for each group
of registers that share an enable, and those gates hang below ``u_gate``:
the 1,024 history flops, which shift on one enable about once in 32 cycles,
and the multiply-accumulate pipeline, which runs in nearly every cycle.

Where the power goes
--------------------

On release 2.1 (zero-delay full load, ``gate_trees.py --power``) the
always-running tree of ``u_gate`` draws 1.097 mW, its 240 gates below draw
0.668 mW in their own cells (0.612 mW of it internal power at the clock
pin, about 2.5 uW a gate whether it opens or not), and their subtrees
0.148 mW more. The breakdown's gated-tree row counts the tree buffers, and
its clock-gates row the gate cells.

=====================================  ==============  ==============  ===========
``u_gate``'s tree (routed DEF)         Step 1          First layout    Release 2.1
=====================================  ==============  ==============  ===========
gates below it (spare gates included)  202             239             240
its sinks                              240             277             278
sinks' half perimeter (um)             1,578           1,290           1,354
tree buffers (buf_8 of them)           45 (38)         61 (35)         65 (45)
tree wire (um)                         9,706           10,422          9,652
sinks set apart                        20              14              22
subtree power, zero-delay (mW)         not run         0.997           1.097
gated-tree row, timed (mW, power-11)   1.061           1.105           1.241
=====================================  ==============  ==============  ===========

The difference against step 1 is in the netlist. The same RTL gave 196
history gates of five or six flops on step 1 and 235 of five on release
2.1, whose synthesis reads the cell Liberty that sign-off reads (since
commit 12ea024, after step 1; run timing-01): left to cost and drive, the
gates' groups came out smaller. Release 2.0's netlist was not counted. Each
extra gate is one more sink of the always-running tree and 2.5 uW of clock
pin power, and the tree builder spent 20 more buffers on the 38 more sinks.
Between the first layout and release 2.1, one netlist, the sinks' geometry
is nearly the same (wire 10,422 against 9,652 um) and the difference is in
the leaf buffers: 45 buf_8 on release 2.1 against 35, where the leaves
there hold fewer sinks each (five leaves drive a single sink).

The flops set apart are the same on every layout: ``u_mask_fir``'s output
stage (``dout[15:0]``, ``result``, ``joined_valid``, ``rounded_valid`` and
the four gates of ``result``), 490 to 690 um from the rest. Their only
data neighbours are the halfband's input registers, and their centre lies
within 25 um of them, so the placer puts the stage with the halfband, which
each layout places elsewhere (north-west corner on release 2.1, north on
step 1, south-west on the first layout). That costs one long branch of
``u_gate``'s tree on each layout, and is not what moved the rows.

Fix
---

Synthesis now puts at most eight bits behind one inferred gate (the
kit's fanout limit): the history goes into 128 gates of eight. The
option applies to every inferred gate, so the design's inferred gates go
from 453 to 269 and every unit's count falls (the energy detector's from
110 to 66). The flops behind gates stay the same, so the gating share does
not change, and equivalence was proven as for every netlist. The fix was
built first on release 2.1's flow alone (candidate M1), then with the port
registers held at their pins (candidate R1, run port-01), so that each
gate's geometry is seen on two placements (L5):

=====================================  ==============  ============  ==============  ==============
Mask filter's trees (routed DEF)       Release 2.1     First layout  M1, 2.1's flow  R1, port regs
=====================================  ==============  ============  ==============  ==============
gates below ``u_gate``                 240             239           153             153
``u_gate``'s sinks                     278             277           191             191
``u_gate``'s tree buffers (buf_8)      65 (45)         61 (35)       37 (28)         45 (20)
``u_gate``'s tree wire (um)            9,652           10,422        9,128           8,973
gates below: buffers, wire (um)        184, 18,537     184, 17,689   147, 14,237     147, 15,201
all three trees: buffers, wire (um)    326, 38,634     325, 38,304   263, 34,348     272, 34,616
``u_gate`` subtree, zero-delay (mW)    1.097           0.997         0.732           0.723
gated-tree row, timed (mW)             1.241           1.105         0.927           0.924
clock-gates row, timed (mW)            0.666           0.678         0.403           0.401
=====================================  ==============  ============  ==============  ==============

On both placements the tree of ``u_gate`` has 87 fewer sinks and 20 to
28 fewer buffers, and the gated-tree row falls by 0.31 to 0.32 mW below
release 2.1's and 0.14 mW below step 1's.

Clock rows at full load
-----------------------

The clock network and hold cells at full load (timed mW, ``make power``):

=================================  ==========================  ===========  ==========  =====
Routed layout                      dsp_clk ahead of the gates  Gated trees  Hold cells  Total
=================================  ==========================  ===========  ==========  =====
step 1 (power-11)                  0.908                       5.024        0.055       5.987
release 2.1                        0.843                       5.161        0.020       6.024
first layout of 2.1's RTL          0.917                       5.123        0.042       6.082
M1, the fix on 2.1's flow          0.854                       4.970        0.005       5.829
R1, the fix with port registers    0.849                       5.323        0.008       6.180
=================================  ==========================  ===========  ==========  =====

On release 2.1's flow the rows meet step 1's bar by 0.158 mW. On R1 they
miss it by 0.193 mW, though the mask filter's trees stay at 0.924 mW: the
NCO's gated trees drew 1.539 mW there against 1.053 on M1, with the same
sinks and nearly the same wire (14,525 against 15,723 um). The tree
builder built the CORDIC stages' subtrees of buf_8 on R1 and of buf_2 on
M1 (each buf_8 draws about 9.9 uW of internal power at 133 MHz, a buf_2
2.8), as a probe that stopped right after the tree builder on R1's
placement showed, so it was the builder's choice on that placement and not
the repair's. The NCO's trees have now drawn 1.005 to 1.539 mW on four
layouts of the fixed sinks, the largest spread of any unit.
