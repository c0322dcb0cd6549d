release-2.1: txdfe release 2.1, revision 2 without the region gate
===================================================================

Release 2.1 is the layout built from commit c5f10a0: release 2.0's function,
bench, vectors and pins, the transmit units' region gate and its proof taken
out again (commit a30fdf4), the NCO's mode-line bits placed with their CORDIC
stage's flops and every ``a22oi`` padded by two sites (commit c5f10a0). Its
layout is run route-10; the commits after c5f10a0 add the sign-off record,
the drill's [frozen] start for the flip back (run drill-03), records and
documents, and none changes the layout. The bench and the vectors are the locked ones of
8ddf211, unchanged. It was chosen between routed layouts by the plan's rule
(run power-11).

Verdict
-------

``signoff run signoff/txdfe.toml --release -j 4 --out build/signoff/release``
(sign-off command 1.6d) on the layout of route-10, after the record of run
signoff-09, with the locked limits and an empty ``tb/pending``, in 52
minutes beside other runs::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  figures: setup_slack_ns=0.59656 hold_slack_ns=0.053389 power_mw=34.822 wire_length_um=3.02e+06 synth_cells=50818

The figures equal signoff-09's on the same layout. ``signoff lock`` gives
``LOCK PASS`` (0 of 14 locked files missing or changed, 0 pending rows).

Own checks, views and the rest
------------------------------

Each on route-10's layout, with sign-off's parasitics of signoff-09 where a
check needs them:

==================================  ==============================================================  =========
Check                               Result                                                          Run
==================================  ==============================================================  =========
scan shift (``scan_shift.py``)      RESULT PASS, 7,870 scan flops, 140 of them spares               route-10
reset from X (``reset_xcheck.py``)  RESULT PASS, dsp outputs known 3 edges after reset              route-10
latencies (``latency_check.py``)    RESULT PASS, mixer to DAC 7, L_CMD 1,287, frame end 1,223       route-10
utilization                         RESULT PASS, 52.5% against 52% (45 to 60% accepted)             route-10
pins against the pin table          198 of 198 equal in the final DEF and in the abstract           route-10
metal revision tie nets             pass, 2.15 to 5.72 um routed, ID[7:0] read as 0x00              route-10
hold buffers                        513 (step 1: 692, release 2.0: 837), table by class and stage   route-10
power and power-state rules         RESULT PASS; full load 49.647 mW, CW 42.6%, listening 13.2%     power-11
views, with their read-back         every view written and read back (``views.ok``)                 route-10
timer correlation                   every worst slack within 2 ps of sign-off's                     timing-03
metal revision drill                flip and flip-back each proved, 0 cells changed, 2 and 2 nets   drill-03
extra-rule DRC decks                0 markers in every deck                                         drc-06
clean-clone ``make signoff``        exit 0 in 69 minutes; same layout, verdict and power figures    this run
==================================  ==============================================================  =========

The views' read-back reports (``make views``)::

  View txdfe.lef: 1949.76 x 1232.28 um, 198 signal pins on Metal3/Metal2 at the edge, VDD 25 and VSS 26 stripes on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
  View txdfe.v: 58796 instances, 198 ports, 0 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_func.sdc: func at fast_1p32V_m40C, 58796 instances linked, every driver annotated, 176 ports timed, worst setup slack 2.656 ns, worst hold slack 0.054 ns
  View txdfe.v, txdfe_slow_1p08V_125C.spef, txdfe_func.sdc: func at slow_1p08V_125C, 58796 instances linked, every driver annotated, 176 ports timed, worst setup slack 0.595 ns, worst hold slack 0.212 ns
  pin_check: 198 signal pins of build/txdfe/views/txdfe.lef and 198 signal pins of build/txdfe/6_final.def equal flow/pin_table.tsv in name, direction, layer and rectangle, the DEF pins fixed

Against step 1 and release 2.0
------------------------------

=========================================  ===================  ======================  ======================
Figure                                     step 1 (route-08)    release 2.0 (route-09)  release 2.1 (route-10)
=========================================  ===================  ======================  ======================
full load, timed (mW)                      49.871               50.244                  49.647
clock network and hold cells, full (mW)    5.987                6.613                   6.024
CW, timed                                  43.3%                43.7%                   42.6%
listening, timed (mW, ratio)               7.425, 14.9%         6.108, 12.2%            6.544, 13.2%
setup func slow, sign-off (ns)             +0.617               +0.212 (DAC output)     +0.597
DAC output setup, slow (ns)                +1.204               +0.212                  +0.844
hold fast, sign-off (ns)                   +0.062               +0.052                  +0.053
dsp_clk mean arrival, slow (ns)            1.579                2.105                   1.713
hold buffers (register to register)        692 (75)             837 (244)               513 (2)
global route overflow                      1 gcell edge         0                       0
=========================================  ===================  ======================  ======================

What this release does not meet: the clock network and hold cells draw
0.037 mW more at full load than step 1's, the bar that the plan of release
2.1 set; no routed candidate met it, and the rule took the lowest (run
power-11). Every locked limit of the specification is met.

Clean clone
-----------

``git clone`` of the repository at 0484216 (the release's sources and flow
of c5f10a0 with signoff-09's record) into a scratch folder, then ``make
signoff`` there with an empty build folder, beside the release run and the
extra-rule decks: exit 0 in 69 minutes. Synthesis and every stage rebuilt
the same netlist and final DEF byte for byte as this checkout's (sha256 of
``6_final.def`` 62af4cf8...), sign-off read ``SIGNOFF PASS txdfe: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults`` (the lock
has nothing to compare outside the project's own tree) with its record
check passing against ``runs/signoff.csv``, every own check printed its
pass, the hold-buffer table gave 513, ``make power`` wrote the same summary
as this checkout's line for line, and every view read back.
