dac-02: the DAC outputs of release 2.2, piece by piece
======================================================

``make dac-trace`` on release 2.2's layout (run route-11) with the
parasitics of its sign-off (run signoff-10), at the slow corner in func
mode. The DAC ports are timed against dsp_clk at the block's pin, so the
allowance is 7.518 - 0.226 (uncertainty) - 3.4 (output delay) = 3.892 ns
counted from the clock edge at the pin, and every picosecond of the
registers' clock arrival counts in full (L4). The columns of step 1 and
release 2.1 are run dac-01's, on the same layouts (release 2.1's rebuilt
byte for byte in run tree-03).

==================================  ===============  ====================  ====================
Piece (ns, slow, func)              Step 1 dac_q[9]  Release 2.1 dac_i[9]  Release 2.2 dac_i[2]
==================================  ===============  ====================  ====================
mean dsp_clk arrival                1.5797           1.7139                1.6176
mean arrival of DAC port registers  1.6531           1.7746                1.6622
clock arrival at register           1.6607           1.7410                1.6551
register against mean arrival       0.0810           0.0271                0.0375
clock to Q                          0.4173           0.3938                0.4283
data cells before port buffer       0.2331           0.2248                0.2632
port buffer                         0.3728           0.6420                0.3310
data wires                          0.0057           0.0465                0.0035
data arrival at port                2.6896           3.0482                2.6810
slack                               1.2024           0.8438                1.2110
==================================  ===============  ====================  ====================

Release 2.2's worst DAC port has +1.211 ns, over the aim of +1.2 ns and
step 1's +1.202, and the 28 ports have +1.211 to +1.459 ns (mean +1.354).
The registers sit 17 to 50 um from their port buffers, each buffer within
15 um of its pin, so the buffer's own delay falls from 0.642 to 0.331 ns
and the data wires from 0.047 to 0.004 ns. The clock arrives 0.086 ns
earlier than on release 2.1, with the whole tree's mean.

What stays in the budget is the hold cell: ``dac_i[2]`` carries the one
``dlygate4sd1_1`` that ``repair_port_hold`` put between Q and the port
buffer at the clock-tree stage (0.263 ns here; 11 of the 28 ports have
one), for the shift mode's hold, which ends at +0.102 ns at the fast corner
(run port-01). No port buffer was sized up (all 28 are ``buf_1``). The
second worst port, ``dac_i[4]`` (+1.217 ns), has no hold cell but a clock
to Q of 0.586 ns: its Q drives the scan input of a tap-1 delay-line flop
275 um away, which the timed pass moved after the chains were stitched.
