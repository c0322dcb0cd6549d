timing-02: the flow's final timing against sign-off's on release 2.0's layout
=============================================================================

Run timing-01 traced the flow's 0.285 ns of setup pessimism to the cell
Liberty: the flow read the kit's revision 0.1.4, whose input pins carry
capacitance ranges, and sign-off the flow scripts' platform copy 0.1.3 with
single values. Since commits 12ea024 and da842ca every stage, synthesis,
the views and the placement checks read sign-off's file from its installed
place, so the repairs of the clock-tree, routing and ECO stages act on the
loads that sign-off sees.

``make timing-correlation`` on the final layout (run route-09) with
sign-off's SPEF files of run signoff-08 gives::

  mode   corner           check   matched  flow worst  sign-off worst  mean diff  max diff  in both worst
  func   slow_1p08V_125C  setup   100/100     +0.2116         +0.2121    -0.0005   -0.0012        100/100
  func   slow_1p08V_125C  hold    100/100     +0.1805         +0.1804    +0.0001   +0.0009        100/100
  func   typ_1p20V_25C    setup   100/100     +1.6255         +1.6262    -0.0004   -0.0009         99/100
  func   typ_1p20V_25C    hold    100/100     +0.1163         +0.1166    -0.0001   -0.0008         99/100
  func   fast_1p32V_m40C  setup   100/100     +2.4351         +2.4352    -0.0008   -0.0856        100/100
  func   fast_1p32V_m40C  hold    100/100     +0.0522         +0.0522    +0.0000   -0.0005         99/100
  shift  slow_1p08V_125C  setup   100/100     +5.9574         +5.9573    -0.0001   -0.0009         99/100
  shift  slow_1p08V_125C  hold    100/100     +0.1805         +0.1804    +0.0001   +0.0008        100/100
  shift  typ_1p20V_25C    setup   100/100     +6.5593         +6.5596    -0.0001   -0.0006        100/100
  shift  typ_1p20V_25C    hold    100/100     +0.1162         +0.1166    -0.0001   -0.0008         99/100
  shift  fast_1p32V_m40C  setup   100/100     +6.8960         +6.8963    -0.0001   -0.0003        100/100
  shift  fast_1p32V_m40C  hold    100/100     +0.0522         +0.0522    +0.0000   -0.0005         99/100

Every worst slack agrees within 1 ps and every mean difference is under
1 ps. One endpoint is further apart: the port ``ctl_hop_pending`` at func,
fast setup, +3.689 ns in the flow against +3.774 ns in sign-off, a port whose
budget counts from the mean arrival of a reference register that the two
sessions pick differently (timing-01 saw the same on port endpoints). Its
slack is far from binding.

======================  ===================  ====================
Func, slow setup (ns)   step 1 (timing-01)   release 2.0 (timing-02)
======================  ===================  ====================
flow, worst             +0.3323              +0.2116
sign-off, worst         +0.6171              +0.2121
mean difference         -0.3066              -0.0005
======================  ===================  ====================

The worst setup endpoint is now the DAC output ``dac_i[3]``, timed from the
clock at the block's pin: the region gate adds its delay to every transmit
register's clock (sign-off's mean dsp_clk arrival at the slow corner is
2.105 ns, against 1.579 ns at step 1), and the DAC register's output path
loses that much. The worst register-to-register setup is +0.442 ns
(signoff-08).

Not checked here: the correlation covers the worst 100 endpoints of each
list, not every endpoint.
