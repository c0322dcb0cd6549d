release-2.2: txdfe release 2.2, port registers at their pins
============================================================

Release 2.2 is the layout built from commit 14c1a5d: release 2.1's RTL,
bench, vectors, pins, outline and scan architecture, with synthesis putting
at most eight bits behind an inferred clock gate (commit 85cc6dd, run
tree-03) and the placement stage holding every port register and port
buffer of the controller, DAC, ADC and APB interfaces beside its pin, the
clock-tree and routing stages putting delay cells between a held port's
buffer and register where its hold needs them (commit 14c1a5d, run port-01).
Its layout is run route-11; the commits after 14c1a5d add the sign-off
record, the scan tracer's fix (commit 098729d), records and documents, and
none changes the layout. The bench and the vectors are the locked ones of
8ddf211, unchanged.

Verdict
-------

``signoff run signoff/txdfe.toml --release -j 4 --out build/signoff/release``
(sign-off command 1.6d) on the layout of route-11, after the record of run
signoff-10 (commit 7579b1b), with the locked limits and an empty
``tb/pending``, in 21 minutes beside other runs::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  figures: synth_cells=50553 setup_slack_ns=0.56341 hold_slack_ns=0.050432 power_mw=34.96 wire_length_um=3.1302e+06

The figures equal signoff-10's on the same layout. ``signoff lock`` gives
``LOCK PASS`` (0 of 14 locked files missing or changed, 0 pending rows).

Own checks, views and the rest
------------------------------

Each on route-11's layout, with sign-off's parasitics of signoff-10 where a
check needs them:

==================================  ==============================================================  =========
Check                               Result                                                          Run
==================================  ==============================================================  =========
scan shift (``scan_shift.py``)      RESULT PASS, 7,870 scan flops, 140 of them spares               route-11
reset from X (``reset_xcheck.py``)  RESULT PASS, dsp outputs known 3 edges after reset              route-11
latencies (``latency_check.py``)    RESULT PASS, mixer to DAC 7, L_CMD 1,287, frame end 1,223       route-11
utilization                         RESULT PASS, 52.3% against 52% (45 to 60% accepted)             route-11
pins against the pin table          198 of 198 equal in the final DEF and in the abstract           route-11
port registers at their pins        PASS, 93 dsp_clk port registers within 100 um (at most 50)      port-01
metal revision tie nets             pass, 2.78 to 10.35 um routed, ID[7:0] read as 0x00             route-11
hold buffers                        316 hold buffers and 172 delay cells, by class and stage        route-11
power and power-state rules         RESULT PASS; full load 49.051 mW, CW 44.2%, listening 13.6%     power-12
views, with their read-back         every view written and read back (``views.ok``)                 route-11
timer correlation                   every worst slack within 1 ps of sign-off's                     timing-04
metal revision drill                flip and flip-back each proved, 0 cells changed, 2 nets         drill-04
extra-rule DRC decks                0 markers in every deck                                         drc-07
clean-clone ``make signoff``        exit 0 in 25 minutes; same layout, verdict and power figures    this run
==================================  ==============================================================  =========

The first ``make own-checks`` on this layout stopped in the scan shift
check: the clock-tree stage's setup repair had rebuilt chain 1's
``scan_out_gate_1`` as ``remap16017`` (the same AND with test_mode, on the
same site), and the chain tracer knew the chain ends' gates by name only.
The tracer now knows them by their test_mode input (commit 098729d) and
still stops on a copy whose gate takes another net; the scan shift check
then passed on this layout (the table above). The flow does not yet keep
the chain ends' gates from the repair (implementation notes, section Open
items). The views' read-back logs hold 560 ``STA-2200`` lines each
(``get_property`` given no object) while the unannotated drivers are
listed; the read-back's findings are empty and it passes, and the lines
were not traced.

The views' read-back reports (``make views``)::

  View txdfe.lef: 1949.76 x 1232.28 um, 198 signal pins on Metal3/Metal2 at the edge, VDD 25 and VSS 26 stripes on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
  View txdfe.v: 58198 instances, 198 ports, 0 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_func.sdc: func at fast_1p32V_m40C, 58198 instances linked, every driver annotated, 176 ports timed, worst setup slack 2.760 ns, worst hold slack 0.051 ns
  View txdfe.v, txdfe_slow_1p08V_125C.spef, txdfe_func.sdc: func at slow_1p08V_125C, 58198 instances linked, every driver annotated, 176 ports timed, worst setup slack 0.563 ns, worst hold slack 0.168 ns

Against step 1 and release 2.1
------------------------------

=========================================  ===================  ======================  ======================
Figure                                     step 1 (route-08)    release 2.1 (route-10)  release 2.2 (route-11)
=========================================  ===================  ======================  ======================
full load, timed (mW)                      49.871               49.647                  49.051
clock network and hold cells, full (mW)    5.987                6.024                   6.183
mask filter's gated trees, full (mW)       1.061                1.241                   0.924
CW, timed                                  43.3%                42.6%                   44.2%
listening, timed (mW, ratio)               7.425, 14.9%         6.544, 13.2%            6.691, 13.6%
setup func slow, sign-off (ns)             +0.617               +0.597                  +0.563
DAC output setup, slow (ns)                +1.204               +0.844                  +1.211
hold fast, sign-off (ns)                   +0.062               +0.053                  +0.050
dsp_clk mean arrival, slow (ns)            1.579                1.713                   1.618
dsp_clk port registers from pins (um)      at most 979          at most 1,101           at most 50
hold buffers and delay cells               692                  513 and 82              316 and 172
global route overflow                      1 gcell edge         0                       0
=========================================  ===================  ======================  ======================

Against the guards of the plan (each against release 2.1): register-to-
register setup +0.563 ns (at least +0.5), hold +0.050 ns (at least +0.05),
full load 49.051 mW (at most 49.871), CW 44.2% (at most 55%), gating 98.9%
(at least 85%), 488 hold cells (at most 646), the 198 pins of the pin
table, no global-route overflow: met. Listening 13.6% against at most
13.5%: missed by 0.067 mW at this full load (run power-12). The clock
network and hold cells, 6.183 mW against step 1's 5.987 mW: missed, with
the mask filter's trees at 0.924 mW and the NCO's trees at 1.539 mW on
this placement (runs tree-03, power-12). Every locked limit of the
specification is met.

Clean clone
-----------

``git clone`` of the repository at 6a27d32 (the release's sources and flow
of 14c1a5d with signoff-10's record and the scan tracer's fix) into a
scratch folder, then ``make signoff`` there with an empty build folder and
an empty HOME, beside the extra-rule decks: exit 0 in 25 minutes.
Synthesis and every stage rebuilt the same netlist and final DEF byte for
byte as this checkout's (sha256 of ``6_final.def`` 1c271875...), sign-off
read ``SIGNOFF PASS txdfe: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`` (the lock has nothing to compare outside the project's own
tree) with its record check passing against ``runs/signoff.csv``, every own
check printed its pass (the scan shift check among them), the hold-cell
table gave 316 and 172, ``make power`` wrote the same summary as this
checkout's, and every view read back.
