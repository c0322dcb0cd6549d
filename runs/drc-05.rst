drc-05: the kit's extra-rule DRC decks on the GDS of release 2.0
=================================================================

``make drc-extra`` ran on the GDS of run route-09 in ``build/txdfe``: the
sign-off configuration with ``extra_rules = true`` and ``patience = 8``,
``signoff run --only drc`` into its own folder. It started right after
signoff-08's record, beside the power runs, the release run, the drill
and a clean-clone ``make signoff``.

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 9286 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5, each with an empty item list). Density rules were not
run (no metal fill is drawn in the block), and the SRAMs were checked as
black boxes. The part extra4 alone took from 22:26 to 00:58, most of the
run, on a loaded machine.

====================  ============  ============  ============
Figure                drc-03        drc-04        drc-05
====================  ============  ============  ============
layout                route-07      eco1-01       route-09
release               1.1           1.2           2.0
markers, every deck   0             0             0
run time              5,970 s       6,818 s       9,286 s
====================  ============  ============  ============
