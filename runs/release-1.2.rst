release-1.2: txdfe release 1.2, change eco1 in metal only
==========================================================

Release 1.2 is commit 9b67ef1: release 1.1 (commit 1c95ac9) with change eco1,
STATUS[6] LBT_LAST and the metal revision in ID, made on release 1.1's final
layout with spare cells and metal alone. Release 1.1's RTL, bench, model,
flow and sign-off configuration are unchanged in it; the change is
``eco/eco1.patch`` (RTL, model, bench and the lbt vectors, applied to a copy),
``eco/eco1.tcl`` (its spare cells) and the metal-only stage. The view
scripts gained a setting that names the layout, with release 1.1's as the
default, and the power script an option for an opened spare group. The
commits after it change records and documents only.

Verdict
-------

``signoff run signoff/txdfe_eco1.toml --release --out build/signoff/release12``
(sign-off command 1.6d) on the layout of run eco1-01 in ``build/eco1``, with
the locked limits, their outline goal, the [frozen] table against release
1.1's final DEF and an empty ``tb/pending``, in 18 minutes::

  SIGNOFF PASS txdfe_eco1: 31 passed; not applicable: rebuilt, levels, faults

  PASS  lock         1 of 1 items passed
  PASS  frozen       7 of 7 items passed (base_layers, ports, pins, pin_order, outline, TopVia1, TopMetal1: 0 changes)
  PASS  record       18 of 18 items passed (every figure within its bound of signoff-06's)
  figures: setup_slack_ns=0.75693 hold_slack_ns=0.065258 power_mw=34.999 wire_length_um=3.0458e+06 synth_cells=51111

The figures equal those of signoff-06 on the same layout, which recorded
them under the name txdfe_eco1 before this run (review finding E5).

Masks
-----

``make eco1-compare`` compared the GDS of releases 1.1 and 1.2 layer by
layer, as merged geometry over the whole hierarchy
(``scripts/gds_layers.py``, about four minutes)::

  layer                      GDS  polygons     area um2  result
  Metal1.drawing             8/0         0        0.000  same
  Metal2.drawing            10/0       261      208.937  changed
  Via1.drawing              19/0       133        3.992  changed
  Via2.drawing              29/0       307       10.877  changed
  Metal3.drawing            30/0       201      382.926  changed
  Via3.drawing              49/0       116        4.188  changed
  Metal4.drawing            50/0       101      757.852  changed
  Via4.drawing              66/0        96        3.409  changed
  Metal5.drawing            67/0        47      812.180  changed
  TopVia1.drawing          125/0         0        0.000  same
  TopMetal1.drawing        126/0         0        0.000  same
  Changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing

Every other layer in either file (Activ, GatPoly, Cont, NWell, pSD, the
pin and text datatypes, prBoundary and the rest) is the same. So release 1.2
needs eight new masks, Via1 to Via4 and Metal2 to Metal5. Metal1 did not
change: the router keeps signals on Metal2 to Metal5 and the cells' Metal1
stayed. Both files hold no TopVia2 or TopMetal2 shape.

Views
-----

``make views`` wrote the 14 hand-off views of release 1.2 into
``build/eco1/views`` and read each back::

  View txdfe.gds: top cell txdfe, 265 cells, outline 1949.76 x 1232.28 um, 0 shapes on GDS layer 134
  View txdfe.lef: 1949.76 x 1232.28 um, 198 signal pins on Metal3/Metal2 at the edge, VDD 25 and VSS 26 stripes on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
  View txdfe.v: 58914 instances, 198 ports, 0 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe_func_slow_1p08V_125C.lib: cell txdfe, 198 pins as in txdfe.lef, 359 arc sets ..., clock to output 0.887 to 3.255 ns
  View txdfe.v, txdfe_slow_1p08V_125C.spef, txdfe_func.sdc: func at slow_1p08V_125C, 58914 instances linked, every driver annotated, worst setup slack 0.450 ns, worst hold slack 0.197 ns
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_func.sdc: func at fast_1p32V_m40C, ..., worst setup slack 2.738 ns, worst hold slack 0.055 ns

Release 1.1's views were built again from its final layout (``make views
VIEW_FROM=build/txdfe/6_final VIEWS=build/txdfe/views``) and read back. The
two LEF files are equal, byte for byte (``diff`` exit 0), so the chip's
abstract does not change. The timing models moved by a picosecond or two
at the ends of their clock-to-output ranges (func slow 3.254 to 3.255 ns,
shift fast 1.445 to 1.443 ns); which rerouted net moved them was not
traced.

Against release 1.1
-------------------

==========================================  ==============  ==============
Figure                                      release 1.1     release 1.2
==========================================  ==============  ==============
commit, layout                              1c95ac9,        9b67ef1,
                                            route-07        eco1-01
ID                                          0x7DFE0100      0x7DFE0101
cells, fill aside (spares in use)           58,910 (0)      58,910 (26)
setup, func, slow (ns)                      +0.757          +0.757
hold, fast (ns)                             +0.065          +0.065
setup, shift, slow (ns)                     +6.064          +6.059
power, workload, sign-off (mW)              35.00           35.00
CW, listening (power script)                39.3%, 14.5%    39.3%, 14.5%
wire length (m)                             3.042           3.046
bench runs                                  9               10
masks changed                               -               Via1 to Via4,
                                                            Metal2 to
                                                            Metal5
==========================================  ==============  ==============

From a clean clone
------------------

``make signoff`` from a clean clone of commit 9b67ef1 in a folder beside
the working copy (an empty ``build/`` that is no link) rebuilt release
1.1's synthesis, every layout stage and its GDS, then change eco1 (the
patched copy, its synthesis, the metal-only stage, its timing check and GDS),
ran the whole sign-off of both configurations, the own checks of the
change's layout and its views, and ended with exit 0 after 3,632 seconds
(61 minutes, with the extra-rule DRC running beside it)::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS txdfe_eco1: 31 passed; not applicable: rebuilt, levels, faults
  full load (MOD)         workload        160942 to 296266 bench    36.174     0.641  100.0%        -  -
  carrier held (CW)       cw              236122 to 257924 bench    14.226     0.000   39.3%   <= 55%  pass
  carrier off, listening  listen           99539 to 164539 bench     5.249     0.000   14.5%   <= 15%  pass
  RESULT PASS

Both final DEF files were byte for byte those of the working copy (release
1.1 md5 703bf382..., release 1.2 md5 8ef9297d...), so release 1.1's layout
is still the one that run release-1.1 signed off, and its configuration
still passes on it, the lock and record checks included. The change's GDS
differs from the working copy's only in the 266 date fields of its library
and structure headers (a record-by-record comparison), and the 15 view
read-back lines were the same. The clone sat beside the working copy, so
its lock check compared the locked limits this time.

The CI command (``.ci/run``, which runs ``make check``) passed on a clean
clone of commit 5f431a8 (the same flow as 9b67ef1, with documents) with an
empty environment apart from ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` and a
HOME that does not exist, in 346 seconds. It runs the lock, design and bench
checks on release 1.1's sources and on the change's patched copy.

Extra-rule DRC
--------------

``make drc-extra`` ran the kit's extra-rule decks on the change's GDS (run
drc-04): ``PASS drc 3 of 3 items passed, 6818 s``, 0 markers in every deck
(front, back, wells, extra0 to extra5).

What was not run
----------------

* The kit's extra-rule DRC decks are not part of the release run (the
  command leaves them out above 10,000 cells); they ran apart as above.
* Density rules: no metal fill is drawn in the block.
* The hold-buffer table was not run on the change's layout, which adds no
  cell; its counts are release 1.1's.
* The stage's antenna repair by a spare diode and its stop on a missing
  cell were not exercised: the change broke no antenna rule and needed no
  repair. A repair by moving a net to a higher metal is not scripted.
* The mutant draw placed no mutant in the change's logic; five faults made
  by hand in a scratch copy stand in (run eco1-02) and are not part of the
  project.
* The SRAMs are black boxes in LVS and DRC; IR uses ideal supplies at the
  TopMetal1 pins.
* No top-level integration was run against the new views; they were read
  back and linked in a wrapper only.
* Power leaves out glitches and takes the SRAMs from their Liberty views.
