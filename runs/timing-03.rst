timing-03: the flow's final timing against sign-off's on release 2.1's layout
=============================================================================

``make timing-correlation`` on release 2.1's final layout (run route-10)
with sign-off's SPEF files of run signoff-09, as in run timing-02: the
final database timed as the ECO stage times it, one corner a session, and
its worst 100 setup and hold endpoints of each mode and corner joined with
sign-off's::

  mode   corner           check   matched  flow worst  sign-off worst  mean diff  max diff  in both worst
  func   slow_1p08V_125C  setup   100/100     +0.5950         +0.5966    -0.0007   -0.0016         99/100
  func   slow_1p08V_125C  hold    100/100     +0.2122         +0.2122    +0.0001   +0.0008        100/100
  func   typ_1p20V_25C    setup   100/100     +1.9773         +1.9769    -0.0003   -0.0013        100/100
  func   typ_1p20V_25C    hold    100/100     +0.1255         +0.1254    +0.0001   +0.0006        100/100
  func   fast_1p32V_m40C  setup   100/100     +2.5056         +2.5054    -0.0017   -0.0504         99/100
  func   fast_1p32V_m40C  hold    100/100     +0.0536         +0.0534    +0.0001   -0.0008        100/100
  shift  slow_1p08V_125C  setup   100/100     +6.2776         +6.2776    +0.0001   +0.0015        100/100
  shift  slow_1p08V_125C  hold    100/100     +0.2122         +0.2122    +0.0001   +0.0008        100/100
  shift  typ_1p20V_25C    setup   100/100     +6.7484         +6.7486    -0.0000   +0.0008        100/100
  shift  typ_1p20V_25C    hold    100/100     +0.1255         +0.1254    +0.0001   +0.0006        100/100
  shift  fast_1p32V_m40C  setup   100/100     +7.0182         +7.0182    +0.0000   +0.0008        100/100
  shift  fast_1p32V_m40C  hold    100/100     +0.0536         +0.0534    +0.0001   -0.0008        100/100

Every worst slack agrees within 2 ps and every mean difference is under
2 ps. The largest single differences, 50 ps at func, fast setup, are the
controller ports ``ctl_frame_end``, ``ctl_cmd_ready`` and
``ctl_hop_pending`` (+3.830 ns in the flow against +3.880 ns in sign-off at
the first), whose budgets count from the mean arrival of a reference
register that the two sessions pick differently, as timing-01 and -02 found
on port endpoints; they are far from binding.

======================  ===================  ======================  ======================
Func, slow setup (ns)   step 1 (timing-01)   release 2.0 (timing-02)  release 2.1 (timing-03)
======================  ===================  ======================  ======================
flow, worst             +0.3323              +0.2116                 +0.5950
sign-off, worst         +0.6171              +0.2121                 +0.5966
mean difference         -0.3066              -0.0005                 -0.0007
======================  ===================  ======================  ======================

Without the region gate the worst setup endpoint is again register to
register, a predistorter path from LUT 0's read data into its complex
multiplier; the DAC output follows at +0.844 ns (signoff-09).

Not checked here: the correlation covers the worst 100 endpoints of each
list, not every endpoint.
