timing-04: the flow's final timing against sign-off's on release 2.2's layout
=============================================================================

``make timing-correlation`` on release 2.2's final layout (run route-11)
with sign-off's SPEF files of run signoff-10, as in run timing-03: the
final database timed as the ECO stage times it, one corner a session, and
its worst 100 setup and hold endpoints of each mode and corner joined with
sign-off's::

  mode   corner           check   matched  flow worst  sign-off worst  mean diff  max diff  in both worst
  func   slow_1p08V_125C  setup   100/100     +0.5631         +0.5634    -0.0005   -0.0010        100/100
  func   slow_1p08V_125C  hold    100/100     +0.1678         +0.1678    +0.0001   +0.0013        100/100
  func   typ_1p20V_25C    setup   100/100     +2.2282         +2.2291    -0.0003   -0.0010         99/100
  func   typ_1p20V_25C    hold    100/100     +0.0967         +0.0965    +0.0001   +0.0006        100/100
  func   fast_1p32V_m40C  setup   100/100     +2.7295         +2.7292    -0.0015   -0.0473        100/100
  func   fast_1p32V_m40C  hold    100/100     +0.0506         +0.0504    -0.0004   -0.0467         99/100
  shift  slow_1p08V_125C  setup   100/100     +6.2755         +6.2755    -0.0002   -0.0011        100/100
  shift  slow_1p08V_125C  hold    100/100     +0.1677         +0.1677    -0.0226   -0.1618         86/100
  shift  typ_1p20V_25C    setup   100/100     +6.7503         +6.7504    -0.0004   -0.0019        100/100
  shift  typ_1p20V_25C    hold    100/100     +0.0967         +0.0965    -0.0151   -0.1010         85/100
  shift  fast_1p32V_m40C  setup   100/100     +7.0289         +7.0288    -0.0001   -0.0007        100/100
  shift  fast_1p32V_m40C  hold    100/100     +0.0506         +0.0504    -0.0004   -0.0665         84/100

Every worst slack agrees within 1 ps. The large single differences are the
DAC outputs' hold in shift mode, which the flow reads 0.162 ns lower than
sign-off at the slow corner, 0.101 at typical and 0.067 at fast
(``dac_i[8]``: +0.329 against +0.491 ns at slow), and, as in timing-03, a
few controller ports at func, fast setup. Both are ports whose budgets count
from the mean arrival of a reference register, which the two sessions take
differently. The flow's reading is the lower, so ``repair_port_hold``,
which works on it, put its 11 DAC delay cells against a hold that sign-off
reads up to 0.067 ns higher at the fast corner; some of them may not be
needed by sign-off's count. That was not tried.
