release-1.0: txdfe release 1.0
===============================

Release 1.0 is commit 4f12277: the RTL of commit 2ac026b (frozen), the flow
of commit b1f06f9, whose layout is run route-06, and the bench of commit
4f12277, which added the APB master's PRDATA check. The commits after it
change records and documents only.

Verdict
-------

``signoff run signoff/txdfe.toml --release --out build/signoff/release``
(sign-off command 1.6d) on the routed layout of route-06 in ``build/txdfe``,
with the locked limits, their outline goal and an empty ``tb/pending``, in
about 20 minutes on this machine::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpts of the report::

  goals die_area_um2                 2.4027e+06 (at most 2.403e+06)
  record die_area_um2                2.4027e+06, recorded as 2.4026e+06 (18 of 18 figures within their bounds)
  slack setup/func/slow_1p08V_125C   0.66695 ns (at least 0)
  slack output_setup/func/slow       0.93408 ns, u_predist.dac_i[9] to dac_i[9]
  slack hold/func/fast_1p32V_m40C    0.094456 ns (at least 0), u_capture.mem_addr[1] to u_capture.u_cap_ram.u_macro/A_ADDR[1]
  clocks port_skew/func/slow/dsp_clk 0.11997 ns (at most 0.5), mean 1.708; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     115.84 ps (at most 150), 0 of 7729 pins over
  power total                        35.06 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.055917 %, 0.053667 % (at most 3)
  lvs top/txdfe                      compared 359924 instances, 58032 nets and 200 ports
  coverage                           lines 98.9 %, branches 97.7 %
  mutants                            29 of 30 (all), 18 of 20 (control) caught
  drc                                3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells

The figures equal those of signoff-04 on the same layout. The control
mutants now read 18 of 20, after the bench's PRDATA check.

Extra-rule DRC
--------------

The kit's extra-rule decks ran apart on the same GDS content (run drc-02,
``make drc-extra``'s configuration pointed at the build folder of route-06,
whose DEF equals the released one): ``PASS drc 3 of 3 items passed, 7891 s``,
0 markers in every deck (front, back, wells, extra0 to extra5).

Views
-----

``make views`` on the same layout wrote the 14 hand-off views into
``build/txdfe/views`` and read each one back::

  View txdfe.gds: top cell txdfe, 265 cells, outline 1949.76 x 1232.28 um, 0 shapes on GDS layer 134
  View txdfe.lef: 1949.76 x 1232.28 um, 198 signal pins on Metal3/Metal2 at the edge, VDD 25 and VSS 26 stripes on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
  View txdfe.v: 57777 instances, 198 ports, 0 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe_pwr.v: 57777 instances, 200 ports, 115558 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe_func_slow_1p08V_125C.lib: cell txdfe, 198 pins as in txdfe.lef, 359 arc sets ..., clock to output 0.901 to 3.293 ns
  View txdfe_shift_fast_1p32V_m40C.lib: cell txdfe, 198 pins as in txdfe.lef, 398 arc sets ..., clock to output 0.364 to 1.490 ns
  View txdfe.v, txdfe_slow_1p08V_125C.spef, txdfe_func.sdc: func at slow_1p08V_125C, 57777 instances linked, every driver annotated, worst setup slack 0.409 ns, worst hold slack 0.222 ns
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_func.sdc: func at fast_1p32V_m40C, ..., worst setup slack 2.768 ns, worst hold slack 0.071 ns
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_shift.sdc: shift at fast_1p32V_m40C, ..., worst setup slack 6.924 ns, worst hold slack 0.071 ns

The netlist views are timed by the layout tool's timer, which reads the
same netlist and parasitics a little more pessimistically than sign-off's
(hold 0.071 against 0.094 ns at the fast corner, setup 0.409 against
0.667 ns at the slow one). The SPEF views equal sign-off's parasitics
(extracted by the same engine and rules, run route-05). The timing models
count no input driver, since the top's own cells drive the ports.

The three power states, from the same layout (run power-06): full load
36.23 mW, carrier held 39.5%, carrier off and listening 14.6%, 98.9% of the
flops behind clock gates, every power-state rule met. Latencies on the routed
netlist (own checks): mixer to DAC 7 cycles, L_CMD 1,287 cycles, last edge to
ctl_frame_end 1,223 cycles.

From a clean clone
------------------

``make signoff`` from a clean clone of commit ba1da84 (later commits change
records and documents only; an empty ``build/`` that is no link, next to the
locked limits, so the lock check compared them) rebuilt synthesis, every
layout stage and the GDS, ran the whole sign-off, the own checks and the
views, and ended with exit 0 after 50 minutes::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  full load (MOD)         workload  160942 to 296266 bench  36.230  0.641  100.0%       -  -
  carrier held (CW)       cw        236122 to 257924 bench  14.304  0.000   39.5%  <= 55%  pass
  carrier off, listening  listen     99539 to 164539 bench   5.289  0.000   14.6%  <= 15%  pass
  Rules: pass
  RESULT PASS

Its routed DEF was byte for byte the released one (md5 6ecdfbfe...). The
scan shift, reset, latency, utilization and hold-buffer scripts passed with
the figures above, and the views step printed the same summary lines as in
``build/txdfe``. A second ``make views`` in the clone then found every view up
to date and ended with exit 0 after 1 second.

The CI command (``.ci/run``, which runs ``make check``) passed on a clean
clone of commit 4475dbd with an empty HOME in 327 seconds.

What was not run
----------------

* The kit's extra-rule DRC decks are not part of the release run (the
  command leaves them out above 10,000 cells); they ran apart as above.
* Density rules: no metal fill is drawn in the block.
* The SRAMs are black boxes in LVS and DRC; IR uses ideal supplies at the
  TopMetal1 pins, and the drop with one feed at one end of each strap is a
  calculation (2.7%, the specification, section Power grid).
* No top-level integration was run against the LEF and timing models; they
  were read back and linked in a wrapper only.
* Power leaves out glitches and takes the SRAMs from their Liberty views.
