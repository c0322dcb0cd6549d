timing-05: the flow's final timing against sign-off's on release 2.3's layout
=============================================================================

``make timing-correlation`` on release 2.3's final layout (run route-12)
with sign-off's SPEF files of run signoff-11, as in run timing-04: the
final database timed as the ECO stage times it, one corner a session, and
its worst 100 setup and hold endpoints of each mode and corner joined with
sign-off's::

  mode   corner           check   matched  flow worst  sign-off worst  mean diff  max diff  in both worst
  func   slow_1p08V_125C  setup   100/100     +0.3967         +0.3978    -0.0005   -0.0014        100/100
  func   slow_1p08V_125C  hold    100/100     +0.2115         +0.2115    +0.0001   +0.0009        100/100
  func   typ_1p20V_25C    setup   100/100     +2.2428         +2.2431    -0.0003   -0.0009         99/100
  func   typ_1p20V_25C    hold    100/100     +0.1197         +0.1196    -0.0009   -0.1007         99/100
  func   fast_1p32V_m40C  setup   100/100     +2.7428         +2.7428    -0.0014   -0.0440        100/100
  func   fast_1p32V_m40C  hold    100/100     +0.0560         +0.0559    -0.0004   -0.0441         99/100
  shift  slow_1p08V_125C  setup   100/100     +6.2437         +6.2441    -0.0004   -0.0027        100/100
  shift  slow_1p08V_125C  hold    100/100     +0.2115         +0.2115    -0.0171   -0.1568         89/100
  shift  typ_1p20V_25C    setup   100/100     +6.7419         +6.7419    -0.0002   -0.0010        100/100
  shift  typ_1p20V_25C    hold    100/100     +0.1197         +0.1196    -0.0009   -0.1008         98/100
  shift  fast_1p32V_m40C  setup   100/100     +7.0121         +7.0121    -0.0001   -0.0005        100/100
  shift  fast_1p32V_m40C  hold    100/100     +0.0559         +0.0559    -0.0092   -0.0678         86/100

Every worst slack agrees within 1.1 ps. The large single differences are
of the kind that timing-04 found, endpoints whose budgets count from the
mean arrival of a reference register, which the two sessions take
differently; they were not traced endpoint by endpoint on this layout. The
flow's reading is again the lower one.
