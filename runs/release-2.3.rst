release-2.3: txdfe release 2.3, revision 3
==========================================

Release 2.3 is the layout built from commit 6920fd1: release 2.2's pins,
outline, floorplan, port registers and scan architecture with the repaired
RTL of revision 3 (commits 1e5bb49 and 30e3ada: the CW fold's gain range,
the encoder's edge counter, the energy detector's restart and first sample,
the dwell in the wake time, ID 0x7DFE0300), the bench's new run ``rules``
(commit 6920fd1) and one flow setting, 40% of Metal2's tracks kept in global
routing (commit 78d544d, run route-12). Its layout is run route-12; the
commits after 6920fd1 add the sign-off record, records and documents, and
none changes the layout. No ECO or metal change was made for it.

Verdict
-------

``signoff run signoff/txdfe.toml --release -j 4 --out build/signoff/release``
(sign-off command 1.6d) on the layout of route-12, after the record of run
signoff-11, with the locked limits and an empty ``tb/pending``, in 56
minutes beside the power runs, the extra-rule decks and the clean clone::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed
  figures: synth_cells=50322 setup_slack_ns=0.39779 hold_slack_ns=0.055897 power_mw=34.072 wire_length_um=3.0476e+06

The figures equal signoff-11's on the same layout. ``signoff lock`` gives
``LOCK PASS`` (0 of 1 locked files missing or changed, 0 pending rows); the
lock now holds the limits and the pending list, and the testbench and the
vectors are the project's own.

Own checks, views and the rest
------------------------------

Each on route-12's layout, with sign-off's parasitics of signoff-11 where a
check needs them:

==================================  ==============================================================  =========
Check                               Result                                                          Run
==================================  ==============================================================  =========
scan shift (``scan_shift.py``)      RESULT PASS, 7,871 scan flops, 140 of them spares               route-12
reset from X (``reset_xcheck.py``)  RESULT PASS, dsp outputs known 3 edges after reset              route-12
latencies (``latency_check.py``)    RESULT PASS, mixer to DAC 7, L_CMD 1,287, frame end 1,223       route-12
utilization                         RESULT PASS, 52.1% against 52% (45 to 60% accepted)             route-12
pins against the pin table          198 of 198 equal in the final DEF and in the abstract           route-12
port registers at their pins        PASS, 93 dsp_clk port registers within 100 um (at most 50)      route-12
metal revision tie nets             pass, 2.15 to 5.46 um routed, ID[7:0] read as 0x00              route-12
hold buffers                        326 hold buffers and 186 delay cells, by class and stage        route-12
power and power-state rules         RESULT PASS; full load 48.697 mW, CW 43.4%, listening 13.7%     power-13
views, with their read-back         every view written and read back (``views.ok``)                 route-12
timer correlation                   every worst slack within 1.1 ps of sign-off's                   timing-05
metal revision drill                flip and flip-back each proved, 0 cells changed; the flip       drill-05
                                    back differs from the final DEF in one net's wiring
extra-rule DRC decks                0 markers in every deck                                                                  drc-08
clean-clone ``make signoff``        exit 0 in 81 minutes; same layout, verdict and power figures                                                      this run
==================================  ==============================================================  =========

Every chain end's gate kept its name on this layout (``scan_out_gate_0`` to
``_7``). The views' read-back logs hold 560 ``STA-2200`` lines each, as on
release 2.2; the read-back's findings are empty and it passes, and the lines
were not traced.

The views' read-back reports (``make views``)::

  View txdfe.lef: 1949.76 x 1232.28 um, 198 signal pins on Metal3/Metal2 at the edge, VDD 25 and VSS 26 stripes on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
  View txdfe.v: 57893 instances, 198 ports, 0 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_func.sdc: func at fast_1p32V_m40C, 57893 instances linked, every driver annotated, 176 ports timed, worst setup slack 2.775 ns, worst hold slack 0.056 ns
  View txdfe.v, txdfe_slow_1p08V_125C.spef, txdfe_func.sdc: func at slow_1p08V_125C, 57893 instances linked, every driver annotated, 176 ports timed, worst setup slack 0.397 ns, worst hold slack 0.211 ns

Function repairs
----------------

The five faults were found at release 2.2's ports. The bench's run
``rules`` holds each; on release 2.2's RTL it ends in ``BENCH FAIL (17
failed checks)``, with lines such as::

  CHECK FAIL rules: G = 1.5 + 0.8: CW fold changed the carrier, dac 5000 0 at cycle 2654 after the first ready slot against 5749 0 before the hold
  CHECK FAIL rules: EDGE_LEN 8 to 14 in CW: EDGE_LEN raised in CW reopened the finished edge, dac_i 3500 at cycle 2401 after the first ready slot, CW level 2000 (2600 samples off)
  CHECK FAIL rules: cut-off listen moved the next one's done: first ready slot 2759 cycles after the carrier request, 2887 after an uninterrupted listen (cut 0 cycles past output 4)
  CHECK FAIL rules: listen 3 of the same input: ENERGY 17362448, listen 1 read 17364148; the result depends on what came before energy_start
  CHECK FAIL rules: dwell run out in the wake time dropped: ctl_hop_pending rose at cycle 1258, due at cycle 1242 after the carrier request (request low 2 cycles before the dwell's end, a word waiting)

and on the repaired RTL in ``BENCH PASS``, in both simulators, and on the
synthesized and final netlists from four starts each (run signoff-11).

==============================  ============================================================
Fault                           Repair
==============================  ============================================================
CW fold, G outside Q2.14        ``predist_fold`` flags whether both parts of the rounded G
                                fit Q2.14; the fold is allowed only then, otherwise the
                                hold keeps the full tap sum
EDGE_LEN raised in CW           the encoder's edge counter rests at 127 once an edge ends,
                                above any EDGE_LEN (1 to 64)
listen after a cut-off listen   start returns the channel filter's sequencer to rest and
                                both history pointers to entry 0
ENERGY depends on the past      start clears the mixer's sample registers, so the sample
                                completed in the start cycle, mixed with the old phase,
                                is dropped
dwell ends in the wake time     ctl_hop_pending follows the dwell in CW_WAKE as in CW_RUN
==============================  ============================================================

The reference model follows each repair, and ``tests/gen_cases.py``
regenerated the lbt case, the only one that changed: its four listens of one
input read 0x2D423025 each, where release 2.2's model read 0x2D41E816,
0x2D423025, 0x2D423025 and 0x2D42795C, so its last segment, with THRESH one
above every reading, is now clear.

Against release 2.2
-------------------

=========================================  ======================  ======================
Figure                                     release 2.2 (route-11)  release 2.3 (route-12)
=========================================  ======================  ======================
full load, timed (mW)                      49.051                  48.697
clock network and hold cells, full (mW)    6.183                   5.471
CW, timed                                  44.2%                   43.4%
listening, timed (mW, ratio)               6.691, 13.6%            6.695, 13.7%
setup func slow, sign-off (ns)             +0.563                  +0.398
DAC output setup, slow (ns)                +1.211                  +1.280
hold fast, sign-off (ns)                   +0.050                  +0.056
dsp_clk mean arrival, slow (ns)            1.618                   1.572
hold buffers and delay cells               316 and 172             326 and 186
synthesized cells                          50,553                  50,322
global route overflow                      0                       0 (1 edge with 35% kept)
=========================================  ======================  ======================

Every locked limit of the specification is met. Listening stays over the
aim of 13.5% that release 2.2 was held to, now by 0.12 mW, because full load
fell while the listening power stayed (run power-13).

Clean clone
-----------

``git clone`` of the repository at 53fd7b0 (the release's sources and flow
of 6920fd1 with signoff-11's record) into a scratch folder, then ``make
signoff`` there with an empty build folder and an empty HOME, beside the
release sign-off, the power runs and the extra-rule decks: exit 0 in 81
minutes. Synthesis and every stage rebuilt the same netlist and final DEF
byte for byte as this checkout's (sha256 of ``6_final.def``
06ccc3ad...), sign-off read ``SIGNOFF PASS txdfe: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults`` (the lock has nothing to
compare outside the project's own tree) with its record check passing
against ``runs/signoff.csv``, every own check printed its pass, the
hold-cell table gave 326 and 186, ``make power`` wrote the same summary as
this checkout's, and every view read back.
