dac-01: the DAC outputs' setup loss of release 2.0, piece by piece
==================================================================

``scripts/dac_trace.tcl`` (``make dac-trace``) times the worst DAC output
paths of a routed layout at the slow corner in func mode and splits each into
the clock's arrival at the launching register (pin, region gate, buffers,
unit gate), clock to Q, the data cells, the port buffer and the output budget,
beside the mean dsp_clk arrival that the port budgets count from;
``scripts/dac_trace_table.py`` sets layouts side by side. Release 2.0's
figures are on sign-off's parasitics of signoff-08 and give its worst slack,
+0.2116 ns at dac_i[3], as sign-off does. Step 1's are on parasitics that
``flow/extract.tcl`` wrote from route-08's final DEF, not sign-off's own. The
placed-set candidate (its second form), the fallback's first layout and
release 2.1 (run route-10) are on the parasitics of ``signoff run --only
slack,electrical`` on each layout.

==================================  ===============  ====================  ====================  ========================  ====================
Piece (ns, slow, func)              Step 1 dac_q[9]  Release 2.0 dac_i[3]  Placed set dac_q[13]  Fallback, first dac_q[2]  Release 2.1 dac_i[9]
==================================  ===============  ====================  ====================  ========================  ====================
mean dsp_clk arrival                1.5797           2.1053                2.0863                1.6648                    1.7139
mean arrival of DAC port registers  1.6531           2.2597                2.1721                1.6931                    1.7746
region gate u_tx_gate               -                0.2376                0.1905                -                         -
clock arrival at register           1.6607           2.2568                2.1677                1.6945                    1.7410
register against mean arrival       0.0810           0.1515                0.0814                0.0297                    0.0271
clock to Q                          0.4173           0.4821                0.5139                0.3816                    0.3938
data cells before port buffer       0.2331           0.0000                0.0000                0.1181                    0.2248
port buffer                         0.3728           0.9378                0.4043                0.3214                    0.6420
data wires                          0.0057           0.0036                0.0082                0.0030                    0.0465
data arrival at port                2.6896           3.6804                3.0940                2.5186                    3.0482
slack                               1.2024           0.2116                0.7980                1.3734                    0.8438
port buffer to pin (um)             91.7100          34.1100               48.5100               15.7500                   530.6700
==================================  ===============  ====================  ====================  ========================  ====================

Release 2.0 lost 0.99 ns against step 1 at the worst port. The region gate
and its trunk moved the mean arrival 0.526 ns later (the gate itself 0.238
ns, five trunk buffers where step 1 had two), and the DAC registers sat 0.07
ns further behind that mean. The rest was the port buffers: the routing
stage's hold repair had sized all 28 up to delay cells (27 dlygate4sd3_1, one
dlygate4sd2_1), 0.94 ns at the slow corner against step 1's plain buffer and
two small hold buffers (0.61 ns). At the clock-tree stage those ports sat at
exactly the 0.1 ns hold margin in shift mode, whose output budget counts from
the mean arrival, and the repair on global routes found them just short; on
sign-off's parasitics the same ports hold +0.34 ns at the fast corner. Clock
to Q was 0.065 ns slower, as each DAC register's Q also drove a scan input
215 um away. Register placement and data wires were not a cause (15 um from
register to port buffer, under 4 ps of wire).

With the region gate out the mean arrival falls back to 1.665 to 1.714 ns.
On the fallback's first layout the DAC registers sat 0.03 ns from that mean,
every port buffer was a plain sg13g2_buf_1 within 40 um of its pin and the
routing stage padded no DAC port (two ports carry one hold buffer each from
the clock-tree stage), so its worst DAC output had +1.373 ns, 0.17 ns more
than step 1. Release 2.1's layout, placed again with the NCO's mode line by
its stages and two sites of padding on every ``a22oi`` (run route-10), put
the DAC registers and their port buffers some 530 um west of the pins: each
plain port buffer drives that wire (0.64 ns), and the routing stage added 36
hold buffers on the DAC paths (0.22 ns on the worst). Its worst DAC output
keeps +0.844 ns at the slow corner, over the +0.5 ns that was asked for;
what limits it there is that placement, which was not traced further. The
placed-set candidate, which kept the gate, reached +0.798 to +0.872 ns. The
DAC registers keep the tree's clock; an earlier tap for them was not tried.

A test on release 2.0's layout, not a fix that was kept: swapping the 28 port
buffers in a timer session on sign-off's parasitics (wires unchanged, cells not
legalized) gave +0.721 ns of setup with sg13g2_buf_1 and +0.082 ns of shift
hold at the fast corner, and +0.612 / +0.122 ns with dlygate4sd1_1.

Not checked: step 1's column is not on sign-off's own parasitics; the typical
corner was traced on release 2.0 only.
