release-2.0: txdfe release 2.0, revision 2 with the listening-power recovery
=============================================================================

Release 2.0 is the layout built from commit c53c73e: revision 2's sources
(release 1.2's function with STATUS[6] LBT_LAST in the RTL, ID 0x7DFE0200
with the metal revision in tie cells), the transmit region gate and the
energy detector's changes, the pins of release 1.2 from the pin table, and
the flow timing with sign-off's cell Liberty. Its layout is run route-09;
the commits after c53c73e change records and documents only. The bench and
the vectors are the locked ones of 8ddf211, unchanged.

Verdict
-------

``signoff run signoff/txdfe.toml --release -j 4 --out build/signoff/release``
(sign-off command 1.6d) on the layout of route-09, after the record of run
signoff-08, with the locked limits and an empty ``tb/pending``, in 47
minutes beside other runs::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  figures: setup_slack_ns=0.21206 hold_slack_ns=0.052159 power_mw=35.675 wire_length_um=3.0657e+06 synth_cells=50795

The figures equal signoff-08's on the same layout.

Own checks, views and the rest
------------------------------

Each on route-09's layout, with sign-off's parasitics of signoff-08 where a
check needs them:

==================================  ============================================================  =========
Check                               Result                                                        Run
==================================  ============================================================  =========
scan shift (``scan_shift.py``)      RESULT PASS, 7,870 scan flops, 140 of them spares             route-09
reset from X (``reset_xcheck.py``)  RESULT PASS, dsp outputs known 3 edges after reset            route-09
latencies (``latency_check.py``)    RESULT PASS, mixer to DAC 7, L_CMD 1,287, frame end 1,223     route-09
utilization                         RESULT PASS, 52.8% against 52% (45 to 60% accepted)           route-09
pins against the pin table          198 of 198 equal in the final DEF and in the abstract         route-09
metal revision tie nets             pass, 1.67 to 3.69 um routed, ID[7:0] read as 0x00            route-09
hold buffers                        837 (step 1: 692), table by class and stage                   route-09
power and power-state rules         RESULT PASS; listening 12.2%, CW 43.7%; full load 50.244 mW   power-10
views, with their read-back         every view written and read back (``views.ok``)               route-09
timer correlation                   every worst slack within 1 ps of sign-off's                   timing-02
metal revision drill                flip and flip-back each proved, 0 cells changed               drill-02
extra-rule DRC decks                0 markers in every deck                                       drc-05
clean-clone ``make signoff``        exit 0 in 61 minutes; same layout, verdict and power figures  this run
==================================  ============================================================  =========

The views' read-back reports (``make views``)::

  View txdfe.lef: 1949.76 x 1232.28 um, 198 signal pins on Metal3/Metal2 at the edge, VDD 25 and VSS 26 stripes on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
  View txdfe.v: 59049 instances, 198 ports, 0 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_func.sdc: func at fast_1p32V_m40C, 59049 instances linked, every driver annotated, 176 ports timed, worst setup slack 2.451 ns, worst hold slack 0.052 ns
  View txdfe.v, txdfe_slow_1p08V_125C.spef, txdfe_func.sdc: func at slow_1p08V_125C, 59049 instances linked, every driver annotated, 176 ports timed, worst setup slack 0.255 ns, worst hold slack 0.179 ns
  pin_check: 198 signal pins of build/txdfe/views/txdfe.lef and 198 signal pins of build/txdfe/6_final.def equal flow/pin_table.tsv in name, direction, layer and rectangle, the DEF pins fixed

Against step 1 of revision 2
----------------------------

=================================  ===================  ======================
Figure                             step 1 (route-08)    release 2.0 (route-09)
=================================  ===================  ======================
listening, timed (mW, ratio)       7.425, 14.9%         6.108, 12.2%
CW, timed                          43.3%                43.7%
full load, timed (mW)              49.871               50.244
setup func slow, sign-off (ns)     +0.617               +0.212 (DAC output)
hold fast, sign-off (ns)           +0.062               +0.052
flow against sign-off, setup (ns)  -0.285               -0.0005
hold buffers                       692                  837
pins against release 1.2           DAC +44.64 um north  equal
views' read-back                   ADC hold -0.008 ns   pass
metal revision nets                230 to 368 um        1.7 to 3.7 um
global route overflow              1 gcell edge         0
=================================  ===================  ======================

What this release does not meet: full load is 0.373 mW above step 1's, and
the recovery's plan keeps a change only if full load does not rise (run
power-10 gives the cause, the two clock trees). Every locked limit of the
specification is met.

Clean clone
-----------

``git clone`` of the repository at c53c73e into a scratch folder, then
``make signoff`` there with an empty build folder, beside the extra-rule
decks: exit 0 in 61 minutes. Synthesis and every stage rebuilt the same
netlist and final DEF byte for byte as this checkout's (sha256 of
``6_final.def`` 78b24fa0...), sign-off read ``SIGNOFF PASS txdfe: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults`` (the lock
has nothing to compare outside the project's own tree) with its record
check passing against ``runs/signoff.csv``, every own check printed its
pass, the hold-buffer table gave 837, ``make power`` wrote the same summary
as power-10's line for line, and every view read back.
