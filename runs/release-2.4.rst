release-2.4: txdfe release 2.4, revision 4
==========================================

Release 2.4 is the layout built from commit afdb0ff: release 2.3's pins,
outline, floorplan, port registers, scan architecture and flow with the
repaired RTL of revision 4 (commits f1de74a and 0f80e9c: hop_pending no
longer cleared by HOP_EN in the last cycle of a hop's wake time, ID
0x7DFE0400), the bench's new run ``hop_commit`` inside ``rules`` (commit
f34f1de) and one addition to the timing ECO stage, a buffer between a DAC
port register and a scan successor more than 60 um away (commit afdb0ff,
run route-13). The commits after afdb0ff add the sign-off record, records
and documents, and none changes the layout. No metal-only change was made
for it.

Verdict
-------

``signoff run signoff/txdfe.toml --release -j 4 --out build/signoff/release``
(sign-off command 1.6d) on the layout of route-13, after the record of run
signoff-13 (commit bb58726), with the locked limits and an empty
``tb/pending``, in 70 minutes beside the power runs, the extra-rule decks
and a clean clone's build::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed
  figures: synth_cells=50454 setup_slack_ns=0.66882 hold_slack_ns=0.053524 power_mw=34.517 wire_length_um=3.1011e+06

The figures equal signoff-13's on the same layout. ``signoff lock`` gives
``LOCK PASS`` (0 pending rows are not on the locked list).

Own checks, views and the rest
------------------------------

Each on route-13's layout, with sign-off's parasitics of signoff-13 where a
check needs them:

==================================  ==============================================================  =========
Check                               Result                                                          Run
==================================  ==============================================================  =========
scan shift (``scan_shift.py``)      RESULT PASS, 7,871 scan flops, 140 of them spares               route-13
reset from X (``reset_xcheck.py``)  RESULT PASS, dsp outputs known 3 edges after reset              route-13
latencies (``latency_check.py``)    RESULT PASS, mixer to DAC 7, L_CMD 1,287, frame end 1,223       route-13
utilization                         RESULT PASS, 52.4% against 52% (45 to 60% accepted)             route-13
pins against the pin table          198 of 198 equal in the final DEF and in the abstract           route-13
port registers at their pins        PASS, 93 dsp_clk port registers within 100 um (at most 50)      route-13
metal revision tie nets             pass, 2.67 to 10.13 um routed, ID[7:0] read as 0x00             route-13
hold buffers                        416 hold buffers and 193 delay cells, by class and stage        route-13
power and power-state rules         RESULT PASS; full load 48.764 mW, CW 42.8%, listening 13.6%     power-14
views, with their read-back         every view written and read back (``views.ok``)                 route-13
timer correlation                   every worst slack within 1.3 ps of sign-off's                   timing-06
metal revision drill                flip and flip back each proved, 0 cells changed; the flip       drill-06
                                    back equals the final DEF byte for byte
extra-rule DRC decks                0 markers in every deck (11,330 s)                              drc-09
clean-clone ``make signoff``        exit 0 in 77 minutes; same netlist, final DEF, verdict and power figures       this run
==================================  ==============================================================  =========

Every chain end's gate kept its name on this layout (``scan_out_gate_0`` to
``_7``). The views' read-back logs hold 560 ``STA-2200`` lines each, as on
releases 2.2 and 2.3; the read-back's findings are empty and it passes, and
the lines were not traced.

The views' read-back reports (``make views``)::

  View txdfe.gds: top cell txdfe, 265 cells, outline 1949.76 x 1232.28 um, 0 shapes on GDS layer 134
  View txdfe.lef: 1949.76 x 1232.28 um, 198 signal pins on Metal3/Metal2 at the edge, VDD 25 and VSS 26 stripes on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
  View txdfe.v: 58604 instances, 198 ports, 0 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_func.sdc: func at fast_1p32V_m40C, 58604 instances linked, every driver annotated, 176 ports timed, worst setup slack 2.754 ns, worst hold slack 0.054 ns
  View txdfe.v, txdfe_slow_1p08V_125C.spef, txdfe_func.sdc: func at slow_1p08V_125C, 58604 instances linked, every driver annotated, 176 ports timed, worst setup slack 0.668 ns, worst hold slack 0.200 ns

Function repair
---------------

A CTRL write that clears HOP_EN and takes effect in the last cycle of a
hop's wake time (HOP_EN low from p + 41, p the first cycle with
ctl_hop_pending high) cleared hop_pending after the state machine had
committed the hop: with LBT_EN clear a waiting word was taken in the tuning
cycles and the retune and HOP_DONE were lost while the hop list index moved,
and with LBT_EN set the flush ended in OFF and the carrier came back on the
old channel. The bench's run ``hop_commit`` (in ``rules``) holds it; on
release 2.3's RTL it ends in ``BENCH FAIL (12 failed checks)``, with lines
such as::

  CHECK FAIL hop_commit: LBT_EN clear, HOP_EN low from p + 41: ctl_hop_pending low from p + 42, expected p + 50 with the retune
  CHECK FAIL hop_commit: LBT_EN clear, HOP_EN low from p + 41, a word waiting: the waiting word taken at p + 45, expected after p + 50
  CHECK FAIL hop_commit: LBT_EN set, HOP_EN low from p + 41: ctl_hop_pending low from p + 42, before the end of the flush

and on the repaired RTL in ``BENCH PASS``, in both simulators and with
PD_TAPS = 3 in the two-state build, and on the synthesized and final
netlists from four starts each (run signoff-13). In the wake time's last
cycle hop_pending now only holds or rises (``hop_pending | (HOP_EN & dwell
>= DWELL)``), so a dwell running out in that cycle of a carrier-off's wake
time still raises it. The reference model follows; ``tests/gen_cases.py``
gives the same vectors, since no case clears HOP_EN in a wake time. A
throwaway run of the model alone, with the write seen from p + 37 to p + 44,
gave ctl_hop_pending low from the cycle after the write up to p + 40 and
from p + 50 (LBT_EN clear) or p + 5130 (LBT_EN set) from p + 41 on, where
release 2.3's model fell at p + 42.

Against release 2.3
-------------------

=========================================  ======================  ======================
Figure                                     release 2.3 (route-12)  release 2.4 (route-13)
=========================================  ======================  ======================
full load, timed (mW)                      48.697                  48.764
clock network and hold cells, full (mW)    5.471                   5.776
CW, timed                                  43.4%                   42.8%
listening, timed (mW, ratio)               6.695, 13.75%           6.608, 13.55%
setup func slow, sign-off (ns)             +0.398                  +0.669
DAC output setup, slow (ns)                +1.280                  +1.184
hold fast, sign-off (ns)                   +0.056                  +0.054
dsp_clk mean arrival, slow (ns)            1.572                   1.612
hold buffers and delay cells               326 and 186             416 and 193
synthesized cells                          50,322                  50,454
global route overflow                      0                       0
=========================================  ======================  ======================

Every locked limit of the specification is met. Two aims are missed: the
DAC output's +1.2 ns by 16 ps (run signoff-13) and listening's 13.5% by
0.025 mW (run power-14).

Clean clone
-----------

``git clone`` of the repository at bb58726 (the release's sources and flow
of afdb0ff with signoff-13's record) into a scratch folder, then ``make
signoff`` there with an empty build folder and an empty HOME, beside the
release sign-off, the power runs and the extra-rule decks: exit 0 in 77
minutes. Synthesis and every stage rebuilt the same netlist and final DEF
byte for byte as this checkout's (sha256 of ``synth.v`` da866c12... and of
``6_final.def`` 58513c40...), sign-off read ``SIGNOFF PASS txdfe: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults`` (the lock
has nothing to compare outside the project's own tree) with its record
check passing against ``runs/signoff.csv``, every own check printed its
pass, the hold-cell table gave 416 and 193, ``make power`` gave the same
three states' figures as this checkout's (48.764, 20.893 and 6.608 mW
timed), and every view read back.
