timing-06: the flow's final timing against sign-off's on release 2.4's layout
=============================================================================

``make timing-correlation`` on release 2.4's final layout (run route-13)
with sign-off's SPEF files of run signoff-13, as in run timing-05: the
final database timed as the ECO stage times it, one corner a session, and
its worst 100 setup and hold endpoints of each mode and corner joined with
sign-off's::

  mode   corner           check   matched  flow worst  sign-off worst  mean diff  max diff  in both worst
  func   slow_1p08V_125C  setup   100/100     +0.6675         +0.6688    -0.0005   -0.0015         99/100
  func   slow_1p08V_125C  hold    100/100     +0.2005         +0.2006    +0.0000   +0.0009        100/100
  func   typ_1p20V_25C    setup   100/100     +2.2053         +2.2057    -0.0003   -0.0008        100/100
  func   typ_1p20V_25C    hold    100/100     +0.1107         +0.1105    +0.0001   -0.0006         99/100
  func   fast_1p32V_m40C  setup   100/100     +2.7230         +2.7234    -0.0011   -0.0318        100/100
  func   fast_1p32V_m40C  hold    100/100     +0.0536         +0.0535    -0.0003   -0.0205         98/100
  shift  slow_1p08V_125C  setup   100/100     +6.2670         +6.2671    -0.0004   -0.0022        100/100
  shift  slow_1p08V_125C  hold    100/100     +0.2004         +0.2006    -0.0032   -0.1617         98/100
  shift  typ_1p20V_25C    setup   100/100     +6.7602         +6.7604    -0.0001   -0.0008         99/100
  shift  typ_1p20V_25C    hold    100/100     +0.1107         +0.1105    -0.0012   -0.0627         97/100
  shift  fast_1p32V_m40C  setup   100/100     +7.0333         +7.0333    -0.0001   -0.0009        100/100
  shift  fast_1p32V_m40C  hold    100/100     +0.0536         +0.0535    -0.0023   -0.0673         95/100

Every worst slack agrees within 1.3 ps. The largest single differences are
on DAC output ports in shift mode, whose hold counts from the mean arrival
of a reference register: ``dac_q[8]`` and ``dac_i[8]`` at the slow corner
(+0.282 and +0.309 ns in the flow, +0.444 and +0.471 ns in sign-off),
``dac_i[4]``, ``dac_i[8]`` and ``dac_q[8]`` at the fast corner (67 ps
apart, the flow at +0.062 to +0.091 ns), all of them ports whose register
drives a scan buffer of the ECO stage; the next are the controller outputs
at func, fast setup (32 ps). They were not traced endpoint by endpoint; the
flow's reading is again the lower one, so the ECO stage's hold margin of
0.05 ns covered these ports with more to spare at sign-off.
