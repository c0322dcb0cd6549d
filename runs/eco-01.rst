eco-01: the timing ECO stage on the routed layout of release 1.0
=================================================================

Release 1.0 ended its routing stage with a repair on extracted wires, run by
the layout tool's own command and extraction, which added 94 hold buffers
(run route-06). That repair is now the timing ECO stage (``flow/eco.tcl``,
``make eco``). We ran the new stage on the real case: the routing stage of
release 1.0 without its last repair. The flow of the stages before it is
unchanged, so the database is route-06's just before that repair; its clock
tree database (``4_cts.def``) came out byte for byte equal to route-06's.

On sign-off's parasitics (OpenROAD's extractor and the kit's rules, the files
that sign-off reads) that layout had no setup, slew, capacitance or fanout
miss, and 7 hold endpoints under the stage's margin of 0.05 ns, the worst at
+0.024 ns at the fast corner (``u_predist.g_tap[1].u_lut.u_macro/A_ADDR[1]``).
Nothing missed hold outright, so all 94 buffers of route-06 were padding to
its margin on the layout tool's extraction, which reads about 5% more
capacitance than sign-off's.

The first version of the stage called the hold repair with the layout tool's
defaults, which also pad endpoints that meet the margin narrowly: 158 hold
buffers and 48 resized cells for the 7 endpoints, and a slow-corner repair of
slew and capacitance that buffered four reset nets against crosstalk although
no limit was broken. The stage now runs each repair only for a check that
misses, and the hold repair pads only the endpoints under the margin (the
tool's option for that is passed from ``tools/tools.mk``). The result:

::

  [INFO FLW-0041] Checks short of the flow's margins on the routed layout: 0 setup, 7 hold, 0 slew, 0 capacitance, 0 fanout.
  [INFO RSZ-0046] Found 7 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0043] 8 cells changed, 16 nets to route again.
  [INFO FLW-0045] ECO: 1 cells added, 7 resized, 0 moved, 0 removed.
  [INFO FLW-0041] Checks short of the flow's margins after the ECO: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout.

  class                    added  resized  moved  removed
  -------------------------------------------------------
  SRAM inputs                  1        7      0        0
  -------------------------------------------------------
  total                        1        7      0        0

All eight cells are in front of SRAM inputs (data and address of LUT 1 and
the capture buffer). Six delay cells went one size up
(``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd3_1``), one buffer became a
delay cell, and one hold buffer was added. Only the 16 nets on those cells
lost their wires and were routed again; the router's check and the antenna
check found nothing afterwards, so no antenna round was needed.

==========================================  ============  ============  ==============
Figure                                      before the    route-06      ECO stage
                                            last repair   (old repair)
==========================================  ============  ============  ==============
hold buffers added after routing            -             94            1 (+7 resized)
nets routed again                           -             not counted   16
flow: worst hold, fast corner (ns)          +0.024        -             +0.053
flow: worst setup, func, slow (ns)          +0.393        -             +0.393
sign-off: hold slack (ns)                   +0.036        +0.094        +0.062
sign-off: setup slack (ns)                  +0.667        +0.667        +0.668
sign-off: slack and electrical checks       pass          pass          pass
==========================================  ============  ============  ==============

The flow's rows are the ECO stage's own timing, on sign-off's parasitics for
the unchanged nets; the nets that the repair made are not in those files and
are timed as the layout tool leaves them. The sign-off rows come from
``signoff run --only slack,electrical`` on each layout, with a copy of the
configuration pointed at its build folder; route-06's from run signoff-04.
Sign-off reads hold 9 to 12 ps better than the stage, so the stage's margin
of 0.05 ns holds with room. The flow's setup figure is 0.27 ns below
sign-off's on every one of these layouts, as in route-06; it does not move
with the ECO.

Run again on its own result, the stage found nothing under the margins,
wrote ``Nothing is short of the margins on sign-off's parasitics: no cell or
wire is changed.``, and its DEF was byte for byte the DEF that it read.

The stage takes about 20 s after the extraction (about 90 s at eight
threads). It timed the slow and fast corners in this run; the typical corner,
which sign-off also times, was added to the stage afterwards, and on the
layout of route-07 it changed no cell (the same final DEF). On the layout with spare cells (run route-07) it found one hold
endpoint at +0.046 ns and added one hold buffer.

Not run on this case: the rest of the sign-off (this layout has no spare
cells and is not a release). The whole sign-off of a layout that went through
this stage is run signoff-05.
